# Layout settings for the 90 MHz speed grade

# The grade is the derivative laid out anew in the same frozen outline, with
# the same spine, lane feeds, chains and spare grid; only its constraints,
# which the build passes as the SDC, set the 11.111 ns period.
include $(dir $(lastword $(MAKEFILE_LIST)))config_full_rate.mk

# Release 1.5 puts each context word behind a clock gate of its own, below its
# lane's context gate. The tree builder's inverter pairs between the context
# gate and the 64 word gates put the latest word registers at 3.66 ns at the
# slow corner at placement, so that net gets one level of clkbuf_8, at most 16
# word gates each, in place of the tree: 3.66 ns as well, and no tree builder
# between the lane feed and the word gates.
export CLOCK_GATE_NET_FANOUT = 16
