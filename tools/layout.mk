# Layout rules: OpenROAD-flow-scripts driven by laypnr

LAYOUT_TOOL ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
NUM_CORES ?= 4
BUILD ?= build

LAYOUT_DIR = $(abspath $(BUILD))/layout
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/sky130hd/photon_compressor/base
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/sky130hd/photon_compressor/base
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/sky130hd/photon_compressor/base
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
LAYOUT_CONFIG = $(abspath flow/config.mk)

# Inputs, by the front end's names where it is included
SYNTH_NETLIST ?= $(BUILD)/synth/photon_compressor.v
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(abspath constraints/func.sdc)
LAYOUT_MACRO_DIR = $(abspath $(or $(MACRO_DIR),$(BUILD)/macros))
LAYOUT_CELL_DIR = $(abspath $(or $(CELLS_DIR),$(BUILD)/cells))
LAYOUT_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
LAYOUT_SRAM_LEFS = $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_MACRO_DIR)/$(m).lef)
LAYOUT_SRAM_LIBS = $(foreach m,$(LAYOUT_SRAMS),$(LAYOUT_MACRO_DIR)/$(m)_TT_1p8V_25C.lib)
LAYOUT_SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LAYOUT_TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
LAYOUT_FAST_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LAYOUT_PLATFORM_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# The flow's own make, one list of stages at a time, in order also under make -j
LAYOUT_FLOW = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) PROJECT_DIR=$(CURDIR) WORK_HOME=$(LAYOUT_DIR) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(LAYOUT_SDC) \
  MACRO_VIEW_DIR=$(LAYOUT_MACRO_DIR) CELL_LIST_DIR=$(LAYOUT_CELL_DIR) NET_LAYERS_HOOK=$(LAYOUT_NET_LAYERS_HOOK) \
  CTS_TOOL_ARGS="$(LAYOUT_CTS_ARGS)"

# The router's command that keeps a net to a range of layers, for the layout scripts
LAYOUT_NET_LAYERS_HOOK = $(CURDIR)/tools/net_layers.tcl

# The tree builder's own option that lets no tree wait for a later one
LAYOUT_CTS_ARGS = -no_tree_balance

# A layout script on a saved stage
LAYOUT_SCRIPT = FLOW_HOME=$(FLOW_HOME) OMP_NUM_THREADS=$(NUM_CORES) $(LAYOUT_TOOL) -threads $(NUM_CORES) -no_splash -exit

LAYOUT_FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_CONFIG) $(LAYOUT_SRAM_LEFS) $(LAYOUT_SRAM_LIBS) \
  $(LAYOUT_CELL_DIR)/dont_use.txt $(LAYOUT_CELL_DIR)/cts_buffers.txt \
  $(addprefix flow/,floorplan.tcl sram_grid.tcl pins.tcl scan_swap.tcl macro_place.tcl pdn.tcl sram_power.tcl power_sources.tcl)
LAYOUT_GLOBAL_PLACE_INPUTS = flow/scan_stitch.tcl flow/lane_guide.tcl
LAYOUT_DETAIL_PLACE_INPUTS = flow/padding.tcl flow/lane_release.tcl flow/spares.tcl
LAYOUT_REPORT_INPUTS = flow/place_report.tcl flow/clock_trunk.tcl
LAYOUT_CTS_INPUTS = flow/clock_tree.tcl flow/post_cts.tcl flow/padding.tcl tools/net_layers.tcl
LAYOUT_GLOBAL_ROUTE_INPUTS = flow/global_route.tcl flow/antennas.tcl tools/net_layers.tcl
LAYOUT_ECO_INPUTS = flow/eco.tcl flow/antenna_check.tcl
LAYOUT_GDS_INPUTS = flow/gds_pins.py

# Rewrite a stamp only when the sums of its inputs change
define layout_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: $(notdir $@) changed"; fi
endef

.PHONY: layout-force
layout-force:

$(LAYOUT_STAMPS)/floorplan.sha: layout-force $(LAYOUT_NETLIST) $(MACRO_LEFS) $(MACRO_LIBERTY) $(CELLS_LISTS)
	$(call layout_stamp,$(LAYOUT_FLOORPLAN_INPUTS))

$(LAYOUT_STAMPS)/global_place.sha: layout-force
	$(call layout_stamp,$(LAYOUT_GLOBAL_PLACE_INPUTS))

$(LAYOUT_STAMPS)/detail_place.sha: layout-force
	$(call layout_stamp,$(LAYOUT_DETAIL_PLACE_INPUTS))

$(LAYOUT_STAMPS)/report.sha: layout-force
	$(call layout_stamp,$(LAYOUT_REPORT_INPUTS))

$(LAYOUT_STAMPS)/cts.sha: layout-force
	$(call layout_stamp,$(LAYOUT_CTS_INPUTS))

$(LAYOUT_STAMPS)/global_route.sha: layout-force
	$(call layout_stamp,$(LAYOUT_GLOBAL_ROUTE_INPUTS))

$(LAYOUT_STAMPS)/eco.sha: layout-force
	$(call layout_stamp,$(LAYOUT_ECO_INPUTS))

$(LAYOUT_STAMPS)/gds.sha: layout-force
	$(call layout_stamp,$(LAYOUT_GDS_INPUTS))

# Floorplan: outline, pins, scan swap, macros, taps, grid
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.sha
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan

# Global placement with the chains stitched
$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_STAMPS)/global_place.sha
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb $(LAYOUT_STAMPS)/detail_place.sha
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Trunk, clock tree and timing repair on the tree
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_STAMPS)/cts.sha
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts
	-$(MAKE) --no-print-directory clock-report STAGE=4_cts

# Global route with repair and antenna diodes
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_STAMPS)/global_route.sha
	$(LAYOUT_FLOW) do-5_1_grt
	@grep -E 'GRT-0096|overflow|antenna' $(LAYOUT_LOGS)/5_1_grt.log | tail -5

# Detailed route and fill cells
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and extracted timing
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Routed timing repair
LAYOUT_CORNER_LIBS = SLOW_LIB_FILES="$(LAYOUT_SLOW_LIB) $(LAYOUT_SRAM_LIBS)" \
  TYPICAL_LIB_FILES="$(LAYOUT_TYPICAL_LIB) $(LAYOUT_SRAM_LIBS)" \
  FAST_LIB_FILES="$(LAYOUT_FAST_LIB) $(LAYOUT_SRAM_LIBS)"
LAYOUT_ANTENNA_PINS = $(LAYOUT_REPORTS)/7_eco_antenna_pins.txt
layout_eco = cd $(LAYOUT_DIR) && $(1) RESULTS_DIR=$(LAYOUT_RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) SDC_FILE=$(LAYOUT_SDC) PDK_ROOT=$(PDK_ROOT) \
  ECO_SPEF_DIR=$(if $(ECO_SPEF_DIR),$(abspath $(ECO_SPEF_DIR))) $(LAYOUT_CORNER_LIBS) \
  DONT_USE_CELLS="$$(cat $(LAYOUT_CELL_DIR)/dont_use.txt)" FILL_CELLS="$(LAYOUT_FILL_CELLS)" \
  $(LAYOUT_SCRIPT) $(CURDIR)/flow/eco.tcl
# The antenna check of the routed wires runs in OpenROAD, as sign-off's does,
# since laypnr's own check passed a pin that sign-off's found.
LAYOUT_ANTENNA_CHECK = LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$(LAYOUT_RESULTS)/7_eco.def \
  REPORT_FILE=$(LAYOUT_REPORTS)/7_eco_antenna.rpt PINS_FILE=$(LAYOUT_ANTENNA_PINS) \
  $(LAYOUT_EXTRACTOR) -threads $(NUM_CORES) -no_init -no_splash -exit $(CURDIR)/flow/antenna_check.tcl

# One round of repair, then a second with a diode beside each pin that the
# antenna check names, which must leave none
$(LAYOUT_RESULTS)/7_eco.odb: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_STAMPS)/eco.sha
	$(call layout_eco) > $(LAYOUT_LOGS)/7_eco.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/7_eco.log; exit 1)
	@grep -E '^ECO:' $(LAYOUT_LOGS)/7_eco.log
	$(LAYOUT_ANTENNA_CHECK) > $(LAYOUT_LOGS)/7_eco_antenna.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/7_eco_antenna.log; exit 1)
	@grep -E '^Antenna check:' $(LAYOUT_LOGS)/7_eco_antenna.log
	@if [ -s $(LAYOUT_ANTENNA_PINS) ]; then \
	  cp $(LAYOUT_ANTENNA_PINS) $(LAYOUT_REPORTS)/7_eco_antenna_first.txt; \
	  $(call layout_eco,ECO_ANTENNA_PINS=$(LAYOUT_REPORTS)/7_eco_antenna_first.txt) > $(LAYOUT_LOGS)/7_eco_diodes.log 2>&1 \
	    || (tail -20 $(LAYOUT_LOGS)/7_eco_diodes.log; exit 1); \
	  grep -E '^ECO:' $(LAYOUT_LOGS)/7_eco_diodes.log; \
	  $(LAYOUT_ANTENNA_CHECK) > $(LAYOUT_LOGS)/7_eco_antenna.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/7_eco_antenna.log; exit 1); \
	  grep -E '^Antenna check:' $(LAYOUT_LOGS)/7_eco_antenna.log; \
	  if [ -s $(LAYOUT_ANTENNA_PINS) ]; then rm -f $@; exit 1; fi; \
	fi
	-$(MAKE) --no-print-directory clock-report STAGE=7_eco

# Hand-off views: GDS with drawn pin shapes, DEF, netlists
LAYOUT_FINAL_DIR = $(abspath $(BUILD))/final
LAYOUT_FINAL = $(addprefix $(LAYOUT_FINAL_DIR)/photon_compressor,.gds .def .v _synth.v)
LAYOUT_FILL_CELLS = $(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)
LAYOUT_GDS_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach m,$(LAYOUT_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)
LAYOUT_OBJECTS = $(LAYOUT_DIR)/objects/sky130hd/photon_compressor/base
LAYOUT_STREAM = klayout

$(LAYOUT_FINAL) &: $(LAYOUT_RESULTS)/7_eco.odb $(LAYOUT_STAMPS)/gds.sha
	mkdir -p $(LAYOUT_FINAL_DIR)
	$(LAYOUT_FLOW) do-klayout_tech do-klayout
	$(LAYOUT_STREAM) -zz -rd design_name=photon_compressor -rd in_def=$(LAYOUT_RESULTS)/7_eco.def \
	  -rd in_files="$(LAYOUT_GDS_FILES)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(LAYOUT_RESULTS)/7_eco_merged.gds -rd tech_file=$(LAYOUT_OBJECTS)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_LOGS)/7_eco_merge.log 2>&1 \
	  || (tail -20 $(LAYOUT_LOGS)/7_eco_merge.log; exit 1)
	@grep -iE 'error|warn' $(LAYOUT_LOGS)/7_eco_merge.log | head -5 || true
	$(PYTHON) flow/gds_pins.py $(LAYOUT_RESULTS)/7_eco_merged.gds $(LAYOUT_FINAL_DIR)/photon_compressor.gds
	cp $(LAYOUT_RESULTS)/7_eco.def $(LAYOUT_FINAL_DIR)/photon_compressor.def
	cp $(LAYOUT_RESULTS)/7_eco.v $(LAYOUT_FINAL_DIR)/photon_compressor.v
	cp $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_FINAL_DIR)/photon_compressor_synth.v

# Parasitics of a routed stage for the clock report, by the open extractor
# laypnr's own extraction read the mean clk arrival 0.16 ns (4%) below
# sign-off's on the same layout and rules, so the report takes OpenROAD's.
LAYOUT_EXTRACTOR ?= openroad
LAYOUT_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
LAYOUT_EXTRACT = LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" \
  $(LAYOUT_EXTRACTOR) -threads $(NUM_CORES) -no_init -no_splash -exit $(CURDIR)/flow/extract.tcl

# Each corner's extraction runs beside the others, from the stage's own DEF
# as it stands, so that a report never remakes a stage.
LAYOUT_RC_CORNERS = slow:max typical:nom fast:min
.PHONY: clock-parasitics
clock-parasitics:
	@test -s $(LAYOUT_RESULTS)/$(STAGE).def || { echo "clock-parasitics: no $(LAYOUT_RESULTS)/$(STAGE).def"; exit 1; }
	@mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	@for pair in $(LAYOUT_RC_CORNERS); do corner=$${pair%%:*}; rules=$${pair##*:}; \
	  DEF_FILE=$(LAYOUT_RESULTS)/$(STAGE).def SPEF_FILE=$(LAYOUT_REPORTS)/$(STAGE)_clock_$$corner.spef \
	  RC_RULES=$(LAYOUT_RC_RULES).$$rules.calibre $(LAYOUT_EXTRACT) > $(LAYOUT_LOGS)/$(STAGE)_extract_$$corner.log 2>&1 & \
	  done; wait; status=0; \
	  for pair in $(LAYOUT_RC_CORNERS); do corner=$${pair%%:*}; \
	    grep -q '^Extract: wrote' $(LAYOUT_LOGS)/$(STAGE)_extract_$$corner.log || { tail -5 $(LAYOUT_LOGS)/$(STAGE)_extract_$$corner.log; status=1; }; \
	  done; exit $$status

# Insertion delay and port register spread of a stage, by STAGE
.PHONY: clock-report
clock-report:
	$(if $(filter 5_2% 6_% 7_%,$(STAGE)),$(MAKE) --no-print-directory clock-parasitics STAGE=$(STAGE) NUM_CORES=2)
	cd $(LAYOUT_DIR) && STAGE=$(STAGE) RESULTS_DIR=$(LAYOUT_RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) SDC_FILE=$(LAYOUT_SDC) PDK_ROOT=$(PDK_ROOT) \
	  $(if $(CLOCK_LATENCY_LIMIT),CLOCK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT)) $(if $(PORT_SPREAD_LIMIT),PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT)) \
	  $(LAYOUT_CORNER_LIBS) $(LAYOUT_SCRIPT) $(CURDIR)/flow/clock_report.tcl > $(LAYOUT_LOGS)/$(STAGE)_clock.log 2>&1; \
	  status=$$?; grep -E '^Clock report:' $(LAYOUT_LOGS)/$(STAGE)_clock.log; exit $$status

# Clock path of the latest registers of a stage, by STAGE, stage by stage
.PHONY: clock-path
clock-path:
	$(if $(filter 5_2% 6_% 7_%,$(STAGE)),@test -s $(LAYOUT_REPORTS)/$(STAGE)_clock_slow.spef || \
	  $(MAKE) --no-print-directory clock-parasitics STAGE=$(STAGE) NUM_CORES=2)
	cd $(LAYOUT_DIR) && STAGE=$(STAGE) RESULTS_DIR=$(LAYOUT_RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) SDC_FILE=$(LAYOUT_SDC) \
	  SLOW_LIB_FILES="$(LAYOUT_SLOW_LIB) $(LAYOUT_SRAM_LIBS)" CLOCK_PATH_COUNT=$(or $(CLOCK_PATH_COUNT),3) \
	  $(LAYOUT_SCRIPT) $(CURDIR)/flow/clock_path.tcl > $(LAYOUT_LOGS)/$(STAGE)_clock_path.log 2>&1; \
	  status=$$?; grep -E '^Clock path:' $(LAYOUT_LOGS)/$(STAGE)_clock_path.log; exit $$status

# Routed wire of the clock spine's nets by layer
CLOCK_NET_NAMES = clk clock_spine_* clock_lane_feed_*_out clock_tap_*_out clock_port_tap_*_out
.PHONY: clock-nets
clock-nets:
	$(PYTHON) flow/clock_nets.py $(LAYOUT_RESULTS)/$(or $(STAGE),7_eco).def $(CLOCK_NET_NAMES)

# The clock report must fail when the port registers are held to 10 ps
.PHONY: clock-report-selftest
clock-report-selftest:
	@echo "clock-report-selftest: $(or $(STAGE),7_eco) with PORT_SPREAD_LIMIT=0.01 must fail"
	@out=$$($(MAKE) --no-print-directory clock-report STAGE=$(or $(STAGE),7_eco) PORT_SPREAD_LIMIT=0.01 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q 'FAIL clk port register'; then \
	    echo "clock-report-selftest: PASS, the spread was caught"; \
	else echo "clock-report-selftest: FAIL, exit $$status"; exit 1; fi

# DEF, netlist, slow-corner timing and clock trunk of a saved stage
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb $(LAYOUT_STAMPS)/report.sha
	cd $(LAYOUT_DIR) && STAGE=$* RESULTS_DIR=$(LAYOUT_RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) \
	  SLOW_LIB_FILES="$(LAYOUT_SLOW_LIB) $(LAYOUT_SRAM_LIBS)" \
	  $(LAYOUT_SCRIPT) $(CURDIR)/flow/place_report.tcl > $(LAYOUT_LOGS)/$*_report.log 2>&1 \
	  || (tail -20 $(LAYOUT_LOGS)/$*_report.log; exit 1)
	@grep -E '^(Report|Trunk):|^(wns|tns|worst slack)' $(LAYOUT_LOGS)/$*_report.log
	@if grep -E 'STA-0(349|351|363|366|471|473)' $(LAYOUT_LOGS)/$*_report.log; then \
	  echo "layout: constraints that match nothing in $(LAYOUT_SDC)"; rm -f $@; exit 1; fi
	test -s $@

# Netlist of the last stage that CI reaches, for the equivalence proof
LAYOUT_PLACED_NETLIST = $(or $(PLACED_NETLIST),$(BUILD)/place/photon_compressor.v)
$(LAYOUT_PLACED_NETLIST): $(LAYOUT_RESULTS)/3_3_place_gp.def
	mkdir -p $(dir $@)
	cp $(LAYOUT_RESULTS)/3_3_place_gp.v $@

# Picture of the placed layout
LAYOUT_PICTURE = $(LAYOUT_DIR)/photon_compressor_place.png
$(LAYOUT_PICTURE): $(LAYOUT_RESULTS)/3_place.def flow/picture.tcl
	LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$< PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/picture.tcl

# Picture of the routed layout
LAYOUT_FINAL_PICTURE = $(LAYOUT_FINAL_DIR)/photon_compressor.png
$(LAYOUT_FINAL_PICTURE): $(LAYOUT_FINAL) flow/picture.tcl
	LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$(LAYOUT_FINAL_DIR)/photon_compressor.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/picture.tcl

# Floorplan and scan checks on a placed DEF
LAYOUT_CHECK = $(PYTHON) flow/check_floorplan.py \
  --lef $(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS) --config $(LAYOUT_CONFIG)

# Hand-off views of the final layout, in laypnr sessions that each load one
# corner: parasitics and timing view by corner, constraints by mode, then the
# abstract, netlist, GDS and sign-off configuration
HANDOFF_DIR = $(abspath $(BUILD))/handoff
HANDOFF_WORK = $(LAYOUT_DIR)/handoff
HANDOFF_FINAL_DIR = $(LAYOUT_FINAL_DIR)
HANDOFF_FINAL = $(addprefix $(abspath $(HANDOFF_FINAL_DIR))/photon_compressor,.def .gds)
HANDOFF_CLOCK_REPORT = $(LAYOUT_REPORTS)/7_eco_clock.rpt
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift capture
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/photon_compressor_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/photon_compressor_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/photon_compressor_$(mode).sdc)
HANDOFF_SIGNOFF = signoff/photon_compressor.toml signoff/photon_compressor.limits.toml
HANDOFF_STAMPED = $(addprefix $(HANDOFF_DIR)/photon_compressor,.gds .lef .v) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) \
  $(HANDOFF_SDC) $(addprefix $(HANDOFF_DIR)/signoff/,$(notdir $(filter-out %.limits.toml,$(HANDOFF_SIGNOFF))))
HANDOFF_VIEWS = $(HANDOFF_STAMPED) $(addprefix $(HANDOFF_DIR)/signoff/,$(notdir $(filter %.limits.toml,$(HANDOFF_SIGNOFF)))) \
  $(HANDOFF_DIR)/README.rst
HANDOFF_STAMP = $(LAYOUT_STAMPS)/handoff.sha
# Constraints by mode, from the release's own folder of them
HANDOFF_SDC_DIR ?= constraints
HANDOFF_VIEW_SDC = $(abspath $(HANDOFF_SDC_DIR)/func.sdc)
HANDOFF_INPUTS = flow/handoff.tcl flow/handoff_check.py doc/interface.rst $(HANDOFF_SIGNOFF) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(mode).sdc)
HANDOFF_PORT_ORDER = $(HANDOFF_WORK)/port_order.txt
HANDOFF_SCRIPT = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_COMMIT=$(HANDOFF_COMMIT) PDK_ROOT=$(PDK_ROOT) \
  LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$(word 1,$(HANDOFF_FINAL)) \
  $(LAYOUT_SCRIPT) $(CURDIR)/flow/handoff.tcl

$(HANDOFF_STAMP): layout-force
	$(call layout_stamp,$(HANDOFF_INPUTS))

# One session by log name, session kind and cell library, with its own settings
define handoff_session
	@echo "handoff: $(1) session, log in $(LAYOUT_LOGS)/8_handoff_$(1).log"
	@cd $(HANDOFF_WORK) && HANDOFF_SESSION=$(2) LIB_FILES="$(3) $(LAYOUT_SRAM_LIBS)" $(4) $(HANDOFF_SCRIPT) \
	  > $(LAYOUT_LOGS)/8_handoff_$(1).log 2>&1 || (tail -20 $(LAYOUT_LOGS)/8_handoff_$(1).log; exit 1)
	@grep -E '^Handoff: (wrote|.* wns)' $(LAYOUT_LOGS)/8_handoff_$(1).log
endef

# A corner's timing view, from the parasitics that OpenROAD extracted for it
handoff_corner = HANDOFF_CORNER=$(1) SDC_FILE=$(HANDOFF_VIEW_SDC) HANDOFF_PARASITICS=$(HANDOFF_WORK)/photon_compressor_$(1).spef

# A mode's constraints, timed on the slow corner's parasitics
handoff_mode_sdc = SDC_FILE=$(abspath $(HANDOFF_SDC_DIR)/$(1).sdc) HANDOFF_SPEF=$(HANDOFF_DIR)/photon_compressor_ss_100C_1v60.spef

$(HANDOFF_VIEWS) &: $(HANDOFF_FINAL) $(MACRO_LEFS) $(MACRO_LIBERTY) $(HANDOFF_STAMP)
	@test -n "$(HANDOFF_COMMIT)" || (echo "handoff: no commit from git describe"; exit 1)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(LAYOUT_LOGS)
	$(PYTHON) flow/handoff_check.py --interface doc/interface.rst --port-order > $(HANDOFF_PORT_ORDER)
	@for pair in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do corner=$${pair%%:*}; rules=$${pair##*:}; \
	  DEF_FILE=$(word 1,$(HANDOFF_FINAL)) SPEF_FILE=$(HANDOFF_WORK)/photon_compressor_$$corner.spef \
	  RC_RULES=$(LAYOUT_RC_RULES).$$rules.calibre $(LAYOUT_EXTRACT) > $(LAYOUT_LOGS)/8_handoff_extract_$$corner.log 2>&1 & \
	  done; wait; status=0; for corner in $(HANDOFF_CORNERS); do \
	    grep -q '^Extract: wrote' $(LAYOUT_LOGS)/8_handoff_extract_$$corner.log || { tail -5 $(LAYOUT_LOGS)/8_handoff_extract_$$corner.log; status=1; }; \
	  done; exit $$status
	$(call handoff_session,ss_100C_1v60,corner,$(LAYOUT_SLOW_LIB),$(call handoff_corner,ss_100C_1v60))
	$(call handoff_session,tt_025C_1v80,corner,$(LAYOUT_TYPICAL_LIB),$(call handoff_corner,tt_025C_1v80))
	$(call handoff_session,ff_n40C_1v95,corner,$(LAYOUT_FAST_LIB),$(call handoff_corner,ff_n40C_1v95))
	$(call handoff_session,func,mode,$(LAYOUT_SLOW_LIB),HANDOFF_MODE=func $(call handoff_mode_sdc,func))
	$(call handoff_session,shift,mode,$(LAYOUT_SLOW_LIB),HANDOFF_MODE=shift $(call handoff_mode_sdc,shift))
	$(call handoff_session,capture,mode,$(LAYOUT_SLOW_LIB),HANDOFF_MODE=capture $(call handoff_mode_sdc,capture))
	$(call handoff_session,layout,layout,$(LAYOUT_SLOW_LIB),PORT_ORDER=$(HANDOFF_PORT_ORDER) \
	  GDS_FILE=$(word 2,$(HANDOFF_FINAL)) PHYSICAL_CELLS="$(LAYOUT_FILL_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1" \
	  SIGNOFF_FILES="$(abspath $(HANDOFF_SIGNOFF))" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)")

# Clock report of the routed layout, which the view check compares with
$(LAYOUT_REPORTS)/7_eco_clock.rpt: $(LAYOUT_RESULTS)/7_eco.odb
	-$(MAKE) --no-print-directory clock-report STAGE=7_eco
	test -s $@
