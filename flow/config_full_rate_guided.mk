# Layout settings for the full-rate derivative with its lanes in plane order

include $(dir $(lastword $(MAKEFILE_LIST)))config_full_rate.mk

# Lane regions
# Each lane's registers, clock gates and the logic that feeds that lane alone
# go into a slot of their own, lanes 0 to 3 from west to east in the south
# half and 4 to 7 in the north half, for global placement only.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_FLOW_DIR)/lane_guide.tcl
export PRE_RESIZE_TCL = $(LAYOUT_FLOW_DIR)/lane_release.tcl
export LANE_GUIDE_MARGIN = 60
export LANE_GUIDE_ROWS = 2
