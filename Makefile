# photon_compressor build

PYTHON ?= python3
NUM_CORES ?= 8
BUILD ?= build

# Kit and flow locations, passed on to every tool that the rules start
export PDK_ROOT ?= /opt/pdk
export PDK ?= sky130A
export FLOW_HOME ?= /opt/orfs/flow

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk

.PHONY: all cells synth floorplan place cts route final eco gds signoff picture check-floorplan check-floorplan-selftest equiv ci-flow clean \
  scan-shift scan-shift-selftest

all: place

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

# Place through detailed placement, with the DEF and the timing report
place: $(LAYOUT_RESULTS)/3_place.def

# Clock trunk and tree, with timing repair on the tree
cts: $(LAYOUT_RESULTS)/4_cts.odb

# Global and detailed route, fill cells and the final database
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.odb

# Timing repair on the routed database
eco: $(LAYOUT_RESULTS)/7_eco.odb

# GDS, DEF and netlists for hand-off and sign-off
gds: $(LAYOUT_FINAL)

picture: $(LAYOUT_PICTURE) $(LAYOUT_FINAL_PICTURE)

# Sign-off of the final layout, then the project's own checks on it
# Every check runs, and the target fails if any of them failed.
SIGNOFF_CONFIG = signoff/photon_compressor.toml
SIGNOFF_FAILED = $(BUILD)/signoff.failed
signoff: $(LAYOUT_FINAL) $(CELLS_LISTS)
	@rm -f $(SIGNOFF_FAILED)
	-signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D build=$(BUILD) || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory clock-report STAGE=7_eco || touch $(SIGNOFF_FAILED)
	-$(PYTHON) flow/offlist_count.py --approved $(CELLS_DIR)/approved.txt \
	    --clock-cells $(CELLS_DIR)/clock_cells.txt $(LAYOUT_FINAL_DIR)/photon_compressor.def || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_FINAL_DIR)/photon_compressor.v || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory reset-x || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory reset-x-netlist RESET_X_NETLIST=$(LAYOUT_FINAL_DIR)/photon_compressor.v || touch $(SIGNOFF_FAILED)
	@test ! -e $(SIGNOFF_FAILED)

check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	$(LAYOUT_CHECK) --def $<

# Synthesis, global placement with the chains, and the floorplan checks
ci-flow: $(LAYOUT_RESULTS)/3_3_place_gp.def $(LAYOUT_PLACED_NETLIST)
	$(LAYOUT_CHECK) --def $<

clean:
	rm -rf $(BUILD)/layout $(BUILD)/place $(BUILD)/scan_shift $(BUILD)/reset_x

# The floorplan check must fail on a pin moved to the north edge
check-floorplan-selftest: $(MACRO_LEFS) $(MACRO_LIBERTY)
	@echo "check-floorplan-selftest: out_valid sits on the north edge of tests/cases/floorplan_pin_north.def"
	@out=$$($(LAYOUT_CHECK) --only pins --def tests/cases/floorplan_pin_north.def 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'out_valid is on the north edge'; then \
	    echo "check-floorplan-selftest: PASS, the misplaced pin was caught"; \
	else echo "check-floorplan-selftest: FAIL, exit $$status"; exit 1; fi

# Scan shift through every chain, on the placed netlist unless another is named
SCAN_NETLIST ?= $(LAYOUT_PLACED_NETLIST)
SCAN_DIR = $(BUILD)/scan_shift
SCAN_THREADS ?= 2
SCAN_SHIFT = $(PYTHON) flow/scan_shift.py --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS)

scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/run

# The simulation must fail on a copy with one scan data pin tied low and one scan enable cut
SCAN_SELFTEST = $(SCAN_DIR)/selftest
scan-shift-selftest: $(SCAN_NETLIST)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_SELFTEST) --faulty $(SCAN_SELFTEST)/faulty.v
	@{ $(SCAN_SHIFT) --netlist $(SCAN_SELFTEST)/faulty.v --work $(SCAN_SELFTEST); echo $$? > $(SCAN_SELFTEST)/status; } \
	    2>&1 | tee $(SCAN_SELFTEST)/result.log
	@status=$$(cat $(SCAN_SELFTEST)/status); result=$(SCAN_SELFTEST)/result.log; \
	if [ "$$status" = 1 ] && grep -q 'chain 3: broken' $$result && grep -q 'chain 5: .*FAIL' $$result \
	    && grep -q 'chain 0: .*PASS' $$result; then \
	    echo "scan-shift-selftest: PASS, the tied scan data and the cut enable were caught"; \
	else echo "scan-shift-selftest: FAIL, exit $$status"; exit 1; fi

# Continuous integration, the test command of the README
CI_OUT = $(BUILD)/signoff/ci
.PHONY: ci ci-model ci-function ci-selftests ci-early
ci: ci-model ci-function ci-selftests ci-flow offlist equiv-placed ci-early
	@echo "ci: PASS"

ci-model:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/review_checks.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	    -D build=$(BUILD) --out $(CI_OUT)/function

ci-selftests:
	$(MAKE) --no-print-directory offlist-selftest check-floorplan-selftest reset-x reset-x-selftest

ci-early: $(LAYOUT_RESULTS)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D build=$(BUILD) --early $< --out $(CI_OUT)/early

# Hand-off views of the final layout, checked against the ports
.PHONY: handoff handoff-selftest
HANDOFF_CHECK = $(PYTHON) flow/handoff_check.py --verilog $(HANDOFF_DIR)/photon_compressor.v --liberty $(HANDOFF_LIBERTY)
handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/photon_compressor.lef

# The view check must fail on an abstract with out_valid moved to met2
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
handoff-selftest: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_SELFTEST)
	@awk '/^  PIN out_valid$$/ {pin = 1} pin && /^ +LAYER met3 ;$$/ {sub("met3", "met2"); pin = 0} {print}' \
	    $(HANDOFF_DIR)/photon_compressor.lef > $(HANDOFF_SELFTEST)/out_valid_met2.lef
	@echo "handoff-selftest: out_valid sits on met2 in $(HANDOFF_SELFTEST)/out_valid_met2.lef"
	@out=$$($(HANDOFF_CHECK) --lef $(HANDOFF_SELFTEST)/out_valid_met2.lef 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'out_valid is on met2'; then \
	    echo "handoff-selftest: PASS, the pin off met3 was caught"; \
	else echo "handoff-selftest: FAIL, exit $$status"; exit 1; fi

# Instances of the final layout by class, with cell area, then damaged copies that must be refused
# The kit's own LEFs give the sizes, so the target builds nothing and reads a finished layout as it is.
.PHONY: instance-classes
instance-classes:
	$(PYTHON) flow/instance_classes.py $(LAYOUT_FINAL_DIR)/photon_compressor.def --selftest \
	    --lef $(CELLS_LEF) $(foreach name,$(MACRO_NAMES),$(KIT)/sky130_sram_macros/lef/$(name).lef)

# Picture of the routed layout for the README, scaled down from the final picture
doc/layout.png: $(LAYOUT_FINAL_PICTURE)
	convert $< -resize 1000x -strip $@

.PHONY: doc-picture
doc-picture: doc/layout.png
