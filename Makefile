# photon_compressor build

PYTHON ?= python3
NUM_CORES ?= 4
BUILD ?= build

include tools/synth.mk
include tools/layout.mk

.PHONY: all cells synth floorplan place picture check-floorplan check-floorplan-selftest equiv ci-flow clean

all: place

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

# Place through detailed placement, with the DEF and the timing report
place: $(LAYOUT_RESULTS)/3_place.def

picture: $(LAYOUT_PICTURE)

check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	$(LAYOUT_CHECK) --def $<

# Synthesis, global placement with the chains, and the floorplan checks
ci-flow: $(LAYOUT_RESULTS)/3_3_place_gp.def $(LAYOUT_PLACED_NETLIST)
	$(LAYOUT_CHECK) --def $<

clean:
	rm -rf $(BUILD)/layout $(BUILD)/place

# The floorplan check must fail on a pin moved to the north edge
check-floorplan-selftest:
	@echo "check-floorplan-selftest: out_valid sits on the north edge of tests/cases/floorplan_pin_north.def"
	@out=$$($(LAYOUT_CHECK) --only pins --def tests/cases/floorplan_pin_north.def 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'out_valid is on the north edge'; then \
	    echo "check-floorplan-selftest: PASS, the misplaced pin was caught"; \
	else echo "check-floorplan-selftest: FAIL, exit $$status"; exit 1; fi
