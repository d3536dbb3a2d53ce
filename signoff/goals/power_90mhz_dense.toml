# Power goal of the 90 MHz grade on the dense run (make speed-dense-ir, which
# sets power_run = "dense"), release 1.5's target: at most 130.0 mW at
# 11.111 ns with the locked macro estimates, from release 1.4's 143.4 mW
[[goal]]
figure = "power_mw"
max = 130.0
