# Layout settings for photon_compressor

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
LAYOUT_FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = photon_compressor
export DESIGN_NICKNAME = photon_compressor
export PLATFORM = sky130hd

# Inputs
SYNTH_NETLIST ?= $(BUILD_DIR)/synth/photon_compressor.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
# The scan stitch hands this file to later stages, since the flow's own copy
# predates the chains that the scan exceptions name.
export PROJECT_SDC_FILE = $(SDC_FILE)

# Macros
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_VIEW_DIR ?= $(BUILD_DIR)/macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(MACRO_VIEW_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(MACRO_VIEW_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Approved cells
CELL_LIST_DIR ?= $(BUILD_DIR)/cells
export DONT_USE_CELLS = $(shell cat $(CELL_LIST_DIR)/dont_use.txt)
# Floorplan
export FLOORPLAN_UTILIZATION = 45
export FLOORPLAN_ASPECT_RATIO = 3.5
# Fix the outline at RTL freeze: the scan netlist's cell area of the frozen RTL
export FLOORPLAN_CELL_AREA ?= 388809
export PRE_FLOORPLAN_TCL = $(LAYOUT_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LAYOUT_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_FLOW_DIR)/macro_place.tcl
# Keep the flow's own SRAM halo at zero, since macro_place.tcl cuts the rows
# by each edge's pin count.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(LAYOUT_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_FLOW_DIR)/sram_power.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
# The logic fills about a third of the free rows, so a target density of one
# half keeps each unit together without crowding it.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_FLOW_DIR)/padding.tcl

# Clock tree
# A spine of clkinv_8 stages about 950 um apart runs east from the clk pin,
# with a tap on each segment. The lane clock gates are fed from the spine
# over two inverters, and the port registers of each edge hang on a tap of
# their own. The tree builder builds only below those, from drive 4 and 8
# cells, since a drive 1 or 2 stage with one load takes 0.27 to 0.30 ns at the
# slow corner.
export CLOCK_REPEATER_SPACING = 950
export CLOCK_SPINE_WIDTH = 2
export CTS_BUF_LIST = $(filter %clkbuf_4 %clkbuf_8 %clkinv_4 %clkinv_8,$(shell cat $(CELL_LIST_DIR)/clock_cells.txt))
export CTS_MAX_SKEW = 0.2
export CTS_MAX_SLEW = 0.21
export CTS_TREE_ARGS = -max_slew $(CTS_MAX_SLEW)
export PRE_CTS_TCL = $(LAYOUT_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_FLOW_DIR)/post_cts.tcl
# Nets that global routing keeps on met3 and met4, besides the spine and lane
# feeds, which the tree script holds there itself
export CLOCK_LAYER_NETS = clk clock_tap_*

# Timing repair at both corners
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/antennas.tcl
