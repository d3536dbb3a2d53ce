# Power goal of the 90 MHz grade on the workload, release 1.5's target: the
# power recovery brings the workload's figure from release 1.4's 137.3 mW to at
# most 115.0 mW at 11.111 ns with the locked macro estimates
[[goal]]
figure = "power_mw"
max = 115.0
