# Photon frame compressor channel, 90 MHz speed grade: sign-off limits

kind = "block"
kit = "sky130hd"

# planned at 65,000 cells as placed, at eight lanes; sign-off allows 1.5 times
# this setting, so the ceiling is 130,000 synthesized cells
cells = 86667

[limits]
ir_drop_pct = 3

# met5 belongs to the chip's straps
[routing]
top_layer = "met4"
top_supply_layer = "met4"

# macro power estimates, scaled to 90 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.4

# core clock, 90 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# control clock
[[timing.clock]]
name = "ctl_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# pixel input
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30
against = "mean"

# compressed output
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30
against = "mean"

# register port
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30
against = "mean"

# test ports, and every port in the scan modes
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30
against = "mean"

# core-clock insertion delay, the mean arrival at the registers; the latest
# register is the project's own clock report
[[goal]]
figure = "clock_latency_ns"
max = 3.5

# sustained throughput of LANES/8 pixels per cycle over 16 stripes
[[goal]]
figure = "sustained_throughput_ratio"
value = "bench_pixels_per_cycle * 8 / bench_lanes"
min = 1.0

# the frozen outline of the four-lane channel: die of 3875.96 by 1128.80 um
[[goal]]
figure = "die_area_um2"
max = 4375200

# eight coder lanes, one plane each
[[goal]]
figure = "bench_lanes"
min = 8
