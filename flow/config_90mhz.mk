# Layout settings for the 90 MHz speed grade

# The grade is the derivative laid out anew in the same frozen outline, with
# the same spine, lane feeds, chains and spare grid; only its constraints,
# which the build passes as the SDC, set the 11.111 ns period.
include $(dir $(lastword $(MAKEFILE_LIST)))config_full_rate.mk

# Release 1.5 puts each context word behind a clock gate of its own, below its
# lane's context gate. The tree builder's inverter pairs between the context
# gate and the 64 word gates put the latest word registers at 3.66 ns at the
# slow corner at placement, and one clkbuf_8 for each 16 word gates still left
# them at 3.83 ns routed: the context gate took 0.74 ns into the four buffers
# and each buffer 0.59 ns into its 16 gates. So the context gate's 64 word
# gates are split by x into six groups of at most 11, each driven by a copy of
# the context gate at its middle (the gate itself drives the first), with no
# buffer and no tree builder between the lane feed and the word gates. A copy
# takes about 0.8 ns into 11 gates, and the word registers arrive by 3.41 ns.
# The latest registers are then lane 5's coding registers below its coder
# gate's tree, at 3.53 ns routed, whose registers lie 663 um apart in x.
export CLOCK_GATE_NET_FANOUT = 11
export CLOCK_GATE_CLONES = 1
