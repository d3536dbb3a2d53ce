# Layout settings for the full-rate derivative

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Frozen outline
# The die, core, pins and macros are those of the four-lane channel, so the
# core is given and the cell area only sets the utilization, about 52% with
# every flop counted as its scan twin.
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_CELL_AREA =
export FLOORPLAN_FROZEN_CORE = 10.12 16.32 3865.84 1112.48

# Clock tree
# Eight lanes put twice the feeds on the spine segment over the lanes, so each
# stage is three clkinv_8 in parallel. The placer leaves lane clock gates by
# their enable logic, so the tree script moves them to their registers.
export CLOCK_SPINE_WIDTH = 3
export CLOCK_GATES_TO_SINKS = 1
# At the layers' own spacing the spine and lane feeds run straight between the
# grid's via stacks. At triple spacing they changed track at every strap,
# which doubled a segment's extracted resistance. Feeds of two inverters then
# pay for their load on the spine.
export CLOCK_SPINE_SPACING = 1
export CLOCK_FEED_WIDTH = 2
# The shift mode holds the ends of the scan chains to the mean arrival, which the
# lanes put 0.4 ns later than in the channel, so they go on the port taps.
export CLOCK_SCAN_ENDS_AS_PORTS = 1
# Global routing holds the spine's other nets on met3 and met4 too
export CLOCK_LAYER_NETS = clk clock_spine_* clock_lane_feed_*_out clock_tap_*_out clock_port_tap_*_out

# Spare cells
# Clusters of 16 gates and flops with their own tie cell, fixed before repair
# and detailed placement on a staggered grid: rows a radius apart, points two
# radii apart, odd rows shifted by one radius. Any row site left beyond the
# distance below gets a cluster of its own.
export PRE_RESIZE_TCL = $(LAYOUT_FLOW_DIR)/spares.tcl
export SPARE_RADIUS = 108.8
export SPARE_MAX_DISTANCE = 140
export SPARE_TIE_CELL = sky130_fd_sc_hd__conb_1
export SPARE_CLUSTER_CELLS = sky130_fd_sc_hd__sdfrtp_1:1 sky130_fd_sc_hd__inv_2:2 sky130_fd_sc_hd__buf_2:2 \
  sky130_fd_sc_hd__nand2_1:2 sky130_fd_sc_hd__nand3_1:1 sky130_fd_sc_hd__sdfrtp_1:1 sky130_fd_sc_hd__nor2_1:2 \
  sky130_fd_sc_hd__nor3_1:1 sky130_fd_sc_hd__a21oi_1:1 sky130_fd_sc_hd__o21ai_1:1 sky130_fd_sc_hd__mux2_1:1 \
  sky130_fd_sc_hd__xor2_1:1
