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
include tools/eco.mk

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

# Sign-off of every layout, then the project's own checks on it
# Release 1.0 and the ECO budget on its layout are signed off in turn. The
# full-rate derivative with its ECO saturate, and the 90 MHz speed grade,
# follow them, or run beside them under make -j once release 1.0's routed
# layout, which their frozen checks read, is built. Every check runs, and the
# target fails if any of them failed. SIGNOFF_ARGS passes
# options such as --record or --release to the sign-off command.
SIGNOFF_CONFIG = signoff/photon_compressor.toml
SIGNOFF_FAILED = $(BUILD)/signoff.failed
FULL_RATE_FAILED = $(BUILD)/signoff_full_rate.failed
SPEED_FAILED = $(BUILD)/signoff_speed_90mhz.failed
.PHONY: signoff-channel signoff-full-rate signoff-speed
signoff: signoff-channel signoff-full-rate signoff-speed
	@test ! -e $(SIGNOFF_FAILED) && test ! -e $(FULL_RATE_FAILED) && test ! -e $(SPEED_FAILED) \
	    && echo "signoff: no check failed that $(PENDING) does not list, see each verdict above" \
	    || { echo "signoff: a check failed, see above"; exit 1; }

# A project check whose key is a row of the pending list fails as a listed
# miss; once it passes, the row must go.
# $(1) key, $(2) command, $(3) failure flag, $(4) file of listed misses
PENDING = tb/pending
define listed_check
	-@status=0; $(2) || status=$$?; \
	if grep -q '^$(1)[[:space:]]' $(PENDING); then \
	    if [ $$status -ne 0 ]; then echo "$(1): FAIL, listed in $(PENDING)"; echo $(1) >> $(4); \
	    else echo "$(1): passes, but $(PENDING) still lists it"; touch $(3); fi; \
	elif [ $$status -ne 0 ]; then touch $(3); fi
endef

signoff-channel: $(LAYOUT_FINAL) $(CELLS_LISTS)
	@rm -f $(SIGNOFF_FAILED)
	-signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D build=$(BUILD) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory clock-report STAGE=7_eco || touch $(SIGNOFF_FAILED)
	-$(LAYOUT_CHECK) --def $(LAYOUT_FINAL_DIR)/photon_compressor.def || touch $(SIGNOFF_FAILED)
	-$(PYTHON) flow/offlist_count.py --approved $(CELLS_DIR)/approved.txt \
	    --clock-cells $(CELLS_DIR)/clock_cells.txt $(LAYOUT_FINAL_DIR)/photon_compressor.def || touch $(SIGNOFF_FAILED)
	-$(CLOCK_DRIVERS) $(LAYOUT_FINAL_DIR)/photon_compressor.v || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_FINAL_DIR)/photon_compressor.v || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory reset-x || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory reset-x-netlist RESET_X_NETLIST=$(LAYOUT_FINAL_DIR)/photon_compressor.v || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory budget-gds || touch $(SIGNOFF_FAILED)
	-signoff run $(BUDGET_CONFIG) -j $(NUM_CORES) -D build=$(BUILD) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory budget-checks || touch $(SIGNOFF_FAILED)
	-$(PYTHON) flow/offlist_count.py --approved $(CELLS_DIR)/approved.txt \
	    --clock-cells $(CELLS_DIR)/clock_cells.txt $(BUDGET)/final/photon_compressor.def || touch $(SIGNOFF_FAILED)
	-$(CLOCK_DRIVERS) $(BUDGET)/final/photon_compressor.v || touch $(SIGNOFF_FAILED)

signoff-full-rate: $(LAYOUT_FINAL) $(LAYOUT_RESULTS)/3_3_place_gp.def
	@rm -f $(FULL_RATE_FAILED)
	-$(MAKE) --no-print-directory full-rate-signoff || touch $(FULL_RATE_FAILED)
	-$(MAKE) --no-print-directory full-rate-checks || touch $(FULL_RATE_FAILED)
	-$(MAKE) --no-print-directory full-rate-dense-ir || touch $(FULL_RATE_FAILED)
	-$(MAKE) --no-print-directory saturate-signoff || touch $(FULL_RATE_FAILED)
	-$(MAKE) --no-print-directory saturate-checks || touch $(FULL_RATE_FAILED)
	-$(MAKE) --no-print-directory saturate-dense-ir || touch $(FULL_RATE_FAILED)

# The 90 MHz speed grade, release 1.4: its sign-off, project checks and dense IR
signoff-speed: $(LAYOUT_FINAL) $(LAYOUT_RESULTS)/3_3_place_gp.def
	@rm -f $(SPEED_FAILED)
	-$(MAKE) --no-print-directory speed-signoff || touch $(SPEED_FAILED)
	-$(MAKE) --no-print-directory speed-checks || touch $(SPEED_FAILED)
	-$(MAKE) --no-print-directory speed-equiv || touch $(SPEED_FAILED)
	-$(MAKE) --no-print-directory speed-dense-ir || touch $(SPEED_FAILED)
	-$(MAKE) --no-print-directory speed-power-breakdown || touch $(SPEED_FAILED)

check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	$(LAYOUT_CHECK) --def $<

# Nets with several drivers in a netlist, with their drive: only clock spine
# stages and lane feeds may have them
CLOCK_DRIVERS = $(PYTHON) flow/clock_drivers.py $(addprefix --liberty ,$(LAYOUT_TYPICAL_LIB) $(LAYOUT_SRAM_LIBS)) \
    --allow 'clock_spine_*' --allow 'clock_lane_feed_*'

# Floorplan and scan check, off-list count and the nets with several drivers of
# the routed layout as it stands
.PHONY: check-final
check-final: $(CELLS_LISTS)
	$(LAYOUT_CHECK) --def $(LAYOUT_FINAL_DIR)/photon_compressor.def $(LAYOUT_CHECK_ARGS)
	$(PYTHON) flow/offlist_count.py --approved $(CELLS_DIR)/approved.txt \
	    --clock-cells $(CELLS_DIR)/clock_cells.txt $(LAYOUT_FINAL_DIR)/photon_compressor.def
	$(CLOCK_DRIVERS) $(LAYOUT_FINAL_DIR)/photon_compressor.v

# The driver report must fail on a net outside the clock spine with two drivers
CLOCK_DRIVERS_SELFTEST = $(BUILD)/clock_drivers_selftest
.PHONY: clock-drivers-selftest
clock-drivers-selftest:
	@mkdir -p $(CLOCK_DRIVERS_SELFTEST)
	@printf '%s\n' 'module photon_compressor (clk);' ' input clk;' \
	    ' sky130_fd_sc_hd__clkinv_8 clock_spine_2_0 (.A(clock_spine_1), .Y(clock_spine_2));' \
	    ' sky130_fd_sc_hd__clkinv_8 clock_spine_2_1 (.A(clock_spine_1), .Y(clock_spine_2));' \
	    ' sky130_fd_sc_hd__buf_4 _01_ (.A(n1), .X(out_valid));' \
	    ' sky130_fd_sc_hd__buf_2 _02_ (.A(n2), .X(out_valid));' 'endmodule' > $(CLOCK_DRIVERS_SELFTEST)/fight.v
	@out=$$($(CLOCK_DRIVERS) $(CLOCK_DRIVERS_SELFTEST)/fight.v 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q '^out_valid: 2 drivers (buf_2, buf_4), drive 6, not allowed'; then \
	    echo "clock-drivers-selftest: PASS, the second driver of out_valid was caught"; \
	else echo "clock-drivers-selftest: FAIL, exit $$status"; exit 1; fi

# The latest register of a clock report that its pending row lists, against
# the figure that the row gives
CLOCK_LISTED = $(PYTHON) flow/clock_listed.py --pending $(PENDING) --key clock_report

# The comparison must fail on a report later than the row's figure and on a
# line that it cannot read, and pass a report at the figure
CLOCK_LISTED_SELFTEST = $(BUILD)/clock_listed_selftest
.PHONY: clock-listed-selftest
clock-listed-selftest:
	@mkdir -p $(CLOCK_LISTED_SELFTEST)
	@printf '%s\n' 'clock_report   release 1.5: the latest clk register at 3.732 ns at the slow corner against 3.5 ns' \
	    > $(CLOCK_LISTED_SELFTEST)/pending
	@for late in 3.732:0 3.733:1; do \
	  printf 'Clock report: clk      slow     registers 13482  min 1.857  mean 3.067  max %s ns  port registers  61\n' \
	    $${late%%:*} > $(CLOCK_LISTED_SELFTEST)/clock_$${late%%:*}.rpt; \
	  $(PYTHON) flow/clock_listed.py --pending $(CLOCK_LISTED_SELFTEST)/pending --report $(CLOCK_LISTED_SELFTEST)/clock_$${late%%:*}.rpt; \
	  status=$$?; if [ $$status -ne $${late#*:} ]; then echo "clock-listed-selftest: FAIL, exit $$status at $${late%%:*} ns"; exit 1; fi; done
	@{ cat $(CLOCK_LISTED_SELFTEST)/clock_3.732.rpt; echo 'garbled line'; } > $(CLOCK_LISTED_SELFTEST)/garbled.rpt
	@out=$$($(PYTHON) flow/clock_listed.py --pending $(CLOCK_LISTED_SELFTEST)/pending --report $(CLOCK_LISTED_SELFTEST)/garbled.rpt); \
	status=$$?; echo "$$out"; if [ $$status -eq 1 ] && echo "$$out" | grep -q 'line 2 not understood'; then \
	    echo "clock-listed-selftest: PASS, the later register and the garbled line were caught"; \
	else echo "clock-listed-selftest: FAIL, exit $$status on the garbled report"; exit 1; fi

# Synthesis, global placement with the chains, and the floorplan checks
ci-flow: $(LAYOUT_RESULTS)/3_3_place_gp.def $(LAYOUT_PLACED_NETLIST)
	$(LAYOUT_CHECK) --def $< $(LAYOUT_CHECK_ARGS)

clean:
	rm -rf $(BUILD)/layout $(BUILD)/place $(BUILD)/scan_shift $(BUILD)/reset_x

# The floorplan check must fail on a pin moved to the north edge
check-floorplan-selftest: $(MACRO_LEFS) $(MACRO_LIBERTY)
	@echo "check-floorplan-selftest: out_valid sits on the north edge of tests/cases/floorplan_pin_north.def"
	@out=$$($(LAYOUT_CHECK) --only pins --def tests/cases/floorplan_pin_north.def 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'out_valid is on the north edge'; then \
	    echo "check-floorplan-selftest: PASS, the misplaced pin was caught"; \
	else echo "check-floorplan-selftest: FAIL, exit $$status"; exit 1; fi

# The macro comparison must fail on a reference with one macro mirrored
.PHONY: check-macros-selftest
check-macros-selftest: $(LAYOUT_RESULTS)/3_3_place_gp.def $(MACRO_LEFS)
	@mkdir -p $(BUILD)/selftest
	@sed -E 's/^( *- u_segment0\.u_macro .*\) )N ;/\1FN ;/' $< > $(BUILD)/selftest/segment0_mirrored.def
	@cmp -s $< $(BUILD)/selftest/segment0_mirrored.def && { echo "check-macros-selftest: FAIL, the copy was not changed"; exit 1; } || true
	@echo "check-macros-selftest: u_segment0 is mirrored in $(BUILD)/selftest/segment0_mirrored.def"
	@out=$$($(LAYOUT_CHECK) --only macros --def $< --macros-like $(BUILD)/selftest/segment0_mirrored.def 2>&1); status=$$?; \
	echo "$$out" | tail -3; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'u_segment0.u_macro is .* here and .*FN'; then \
	    echo "check-macros-selftest: PASS, the mirrored macro was caught"; \
	else echo "check-macros-selftest: FAIL, exit $$status"; exit 1; fi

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

# Functional ECO budget: a patched copy of the RTL, model, cases and testbench
# The copy and its design description live in the build folder, so rtl/, model/,
# tb/ and tests/cases/ stay those of release 1.0.
BUDGET = $(BUILD)/budget
BUDGET_SRC = $(BUDGET)/src
BUDGET_PATCH = eco/budget/budget.patch
BUDGET_TREES = rtl model tb tests/cases doc
BUDGET_BASE = design.json $(sort $(wildcard $(addsuffix /*,$(filter-out doc,$(BUDGET_TREES))) doc/*.rst))
BUDGET_DESIGN = $(BUDGET_SRC)/design.json
BUDGET_CONFIG = signoff/photon_compressor_budget.toml

$(BUDGET)/src.sha256: $(BUDGET_PATCH) flow/patched_design.py $(BUDGET_BASE) FORCE
	$(call content_stamp,budget copy)

$(BUDGET_DESIGN): $(BUDGET)/src.sha256
	rm -rf $(BUDGET_SRC)
	mkdir -p $(BUDGET_SRC)
	cp -r --parents design.json $(BUDGET_TREES) $(BUDGET_SRC)/
	patch -d $(BUDGET_SRC) -p1 -s --no-backup-if-mismatch < $(BUDGET_PATCH)
	$(PYTHON) flow/patched_design.py $(BUDGET_SRC)/design.json --prefix $(BUDGET_SRC)
	@echo "budget: $(BUDGET_PATCH) applied to a copy in $(BUDGET_SRC)"

BUDGET_SOURCES = $(addprefix $(BUDGET_SRC)/,$(SYNTH_DESIGN_FILES))

.PHONY: budget-copy budget-model budget-synth budget-function
budget-copy: $(BUDGET_DESIGN)

# Model checks of the patched copy, with its own cases and loss table
budget-model: $(BUDGET_DESIGN)
	cd $(BUDGET_SRC) && $(PYTHON) model/gen_cases.py --check
	cd $(BUDGET_SRC) && $(PYTHON) -m unittest discover -s model
	cd $(BUDGET_SRC) && $(PYTHON) model/review_checks.py
	cd $(BUDGET_SRC) && $(PYTHON) model/budget_loss.py --check

# Synthesis of the patched RTL, in the ECO's own build folder
budget-synth: $(BUDGET_DESIGN)
	$(MAKE) --no-print-directory synth BUILD=$(BUDGET) SYNTH_SOURCES="$(BUDGET_SOURCES)"

# Rewrite the frozen table's exceptions of the ECO from its edits and layout
.PHONY: budget-frozen
budget-frozen: $(LAYOUT_FINAL) $(BUDGET_FINAL)
	$(PYTHON) flow/frozen_except.py --start $(LAYOUT_FINAL_DIR)/photon_compressor.def \
	    --eco $(BUDGET_FINAL_DIR)/photon_compressor.def --edits $(BUDGET_EDITS) --toml $(BUDGET_CONFIG)

# Hand-off views of the ECO's layout, by the release's rules in folders of its own
BUDGET_HANDOFF = HANDOFF_DIR=$(abspath $(BUDGET))/handoff HANDOFF_WORK=$(BUDGET_LAYOUT_DIR)/handoff \
  HANDOFF_FINAL_DIR=$(BUDGET_FINAL_DIR) HANDOFF_CLOCK_REPORT=$(BUDGET_REPORTS)/7_eco_clock.rpt \
  HANDOFF_SIGNOFF="$(BUDGET_CONFIG) signoff/photon_compressor.limits.toml" \
  HANDOFF_STAMP=$(BUDGET_STAMPS)/handoff.sha LAYOUT_LOGS=$(BUDGET_LOGS)
.PHONY: budget-handoff
budget-handoff: $(BUDGET_FINAL)
	$(MAKE) --no-print-directory budget-clock-report
	$(MAKE) --no-print-directory handoff HANDOFF_BUDGET=0 $(BUDGET_HANDOFF)

# Continuous integration, the test command of the README
CI_OUT = $(BUILD)/signoff/ci
.PHONY: ci ci-model ci-function ci-selftests ci-early
ci: ci-model ci-function ci-selftests mutant-proofs mutant-slot-monitor mutant-slot-monitor-selftest ci-flow offlist equiv-placed ci-early ci-budget ci-full-rate ci-saturate ci-speed
	@echo "ci: PASS"

ci-model:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/review_checks.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	    -D build=$(BUILD) --out $(CI_OUT)/function

ci-selftests:
	$(MAKE) --no-print-directory offlist-selftest check-floorplan-selftest check-macros-selftest clock-drivers-selftest \
	    clock-listed-selftest reset-x reset-x-selftest

# The ECO's model checks and its bench on the patched copy
.PHONY: ci-budget
ci-budget: budget-model
	signoff run $(BUDGET_CONFIG) --only lock,design,bench -j $(NUM_CORES) \
	    -D build=$(BUILD) --out $(CI_OUT)/budget
	$(MAKE) --no-print-directory budget-hold

# The derivative's dense case, its design check, the flow through detailed
# placement with the floorplan and scan check, equivalence of the placed
# netlist, early checks, the spare check and the revision checks. Its bench
# runs in make signoff; CI runs the ECO's bench, which holds every run of it.
.PHONY: ci-full-rate
ci-full-rate: full-rate-copy dense-case-check dense-case-selftest
	signoff run $(FULL_RATE_CONFIG) --only lock,design -j $(NUM_CORES) \
	    -D build=$(BUILD) --out $(CI_OUT)/full_rate
	$(FULL_RATE_MAKE) ci-flow equiv-placed place
	signoff run $(FULL_RATE_CONFIG) -j $(NUM_CORES) -D build=$(BUILD) \
	    --early $(abspath $(FULL_RATE))/layout/results/sky130hd/photon_compressor/base/3_3_place_gp.def --out $(CI_OUT)/full_rate_early
	$(MAKE) --no-print-directory spare-check spare-check-selftest SPARE_DEF=$(FULL_RATE_PLACED_DEF)
	$(MAKE) --no-print-directory revision-check revision-check-selftest revision-runs revision-runs-selftest \
	    REVISION_NETLIST=$(FULL_RATE)/place/photon_compressor.v

# The ECO's design check, its long run with the self-test, the stop case on its
# copy, and sign-off's early checks of its configuration on release 1.3's
# placement. The ECO's bench runs in make signoff; CI runs the speed grade's,
# which holds every run of it with the grade's ID.
FULL_RATE_PLACED_DEF = $(abspath $(FULL_RATE))/layout/results/sky130hd/photon_compressor/base/3_place.def
.PHONY: ci-saturate
ci-saturate: saturate-copy
	signoff run $(SATURATE_CONFIG) --only lock,design -j $(NUM_CORES) \
	    -D build=$(BUILD) --out $(CI_OUT)/saturate
	$(MAKE) --no-print-directory saturate-long-run saturate-long-run-selftest saturate-stop-run
	signoff run $(SATURATE_CONFIG) -j $(NUM_CORES) -D build=$(BUILD) --early $(FULL_RATE_PLACED_DEF) --out $(CI_OUT)/saturate_early

# The speed grade's bench, its coverage, which also runs the dense, saturate and
# stop benches, the stop case's check and self-test, its flow through detailed placement with the floorplan
# and scan check, sign-off's early checks, the spare check and the revision
# checks on the placed netlist, and last the stop case in the simulator with
# its self-test. The equivalence of its netlists runs in make signoff.
SPEED_PLACED = $(abspath $(SPEED))/layout/results/sky130hd/photon_compressor/base
.PHONY: ci-speed
ci-speed: speed-copy stop-case-check stop-case-selftest
	signoff run $(SPEED_CONFIG) --only lock,design,bench,coverage -j $(NUM_CORES) \
	    -D build=$(BUILD) --out $(CI_OUT)/speed_90mhz
	$(SPEED_MAKE) ci-flow place
	signoff run $(SPEED_CONFIG) -j $(NUM_CORES) -D build=$(BUILD) --early $(SPEED_PLACED)/3_3_place_gp.def --out $(CI_OUT)/speed_90mhz_early
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(SPEED_PLACED)/3_place.def
	$(MAKE) --no-print-directory revision-check REVISION_NETLIST=$(SPEED)/place/photon_compressor.v
	$(MAKE) --no-print-directory revision-runs BUILD=$(SPEED) REVISION_NETLIST=$(SPEED)/place/photon_compressor.v REVISION_ID=0x50430200
	$(MAKE) --no-print-directory endpoint-report-selftest
	$(MAKE) --no-print-directory power-breakdown-selftest
	$(MAKE) --no-print-directory speed-stop-run speed-stop-run-selftest

ci-early: $(LAYOUT_RESULTS)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D build=$(BUILD) --early $< --out $(CI_OUT)/early

# Hand-off views of the final layout, checked against the port table and the routed clock tree
.PHONY: handoff handoff-selftest handoff-latency-selftest handoff-order-selftest
HANDOFF_CHECK = $(PYTHON) flow/handoff_check.py --interface doc/interface.rst --verilog $(HANDOFF_DIR)/photon_compressor.v \
  --clock-report $(HANDOFF_CLOCK_REPORT) --sdc $(HANDOFF_VIEW_SDC) \
  --kit-liberty $(LAYOUT_SLOW_LIB) $(LAYOUT_TYPICAL_LIB) $(LAYOUT_FAST_LIB)
HANDOFF_LEF = $(HANDOFF_DIR)/photon_compressor.lef
# The views of release 1.0 come first, then those of releases 1.1, 1.3, 1.3.1 and 1.4.
HANDOFF_BUDGET ?= 1
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CLOCK_REPORT)
	$(HANDOFF_CHECK) --lef $(HANDOFF_LEF) --liberty $(HANDOFF_LIBERTY) --stamped $(HANDOFF_STAMPED)
	$(if $(filter 1,$(HANDOFF_BUDGET)),$(MAKE) --no-print-directory budget-handoff full-rate-handoff saturate-handoff speed-handoff)

# Run the view check on a damaged copy, which it must refuse with the given message
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
define handoff_refused
	@out=$$($(HANDOFF_CHECK) $(2) 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q '$(3)'; then \
	    echo "$(1): PASS, $(4) was caught"; \
	else echo "$(1): FAIL, exit $$status"; exit 1; fi
endef

# The view check must fail on an abstract with out_valid moved to met2
handoff-selftest: $(HANDOFF_VIEWS) $(HANDOFF_CLOCK_REPORT)
	@mkdir -p $(HANDOFF_SELFTEST)
	@awk '/^  PIN out_valid$$/ {pin = 1} pin && /^ +LAYER met3 ;$$/ {sub("met3", "met2"); pin = 0} {print}' \
	    $(HANDOFF_LEF) > $(HANDOFF_SELFTEST)/out_valid_met2.lef
	@echo "handoff-selftest: out_valid sits on met2 in $(HANDOFF_SELFTEST)/out_valid_met2.lef"
	$(call handoff_refused,handoff-selftest,--lef $(HANDOFF_SELFTEST)/out_valid_met2.lef --liberty $(HANDOFF_LIBERTY),out_valid is on met2,the pin off met3)

# The view check must fail on a slow view whose clk tree paths are 50 ps late
HANDOFF_LATE_VIEW = $(HANDOFF_SELFTEST)/clk_late_ss_100C_1v60.lib
HANDOFF_LATE_MESSAGE = clk_late_ss_100C_1v60.lib: clk m.. latency .* differs from the routed
handoff-latency-selftest: $(HANDOFF_VIEWS) $(HANDOFF_CLOCK_REPORT)
	@mkdir -p $(HANDOFF_SELFTEST)
	@awk '/pin\("clk"\)/ {clock = 1} clock && /timing_type : (min|max)_clock_tree_path;/ {tree = 1} \
	    tree && /values\("/ {split($$0, quoted, "\""); count = split(quoted[2], delays, ","); late = ""; \
	        for (i = 1; i <= count; i++) late = late (i > 1 ? "," : "") sprintf("%.5f", delays[i] + 0.05); \
	        sub(/"[^"]*"/, "\"" late "\""); changed++; if (changed % 2 == 0) tree = 0} \
	    changed == 4 {clock = 0} {print}' \
	    $(HANDOFF_DIR)/photon_compressor_ss_100C_1v60.lib > $(HANDOFF_LATE_VIEW)
	@echo "handoff-latency-selftest: clk tree paths 50 ps late in $(HANDOFF_LATE_VIEW)"
	$(call handoff_refused,handoff-latency-selftest,--lef $(HANDOFF_LEF) --liberty $(HANDOFF_LATE_VIEW),$(HANDOFF_LATE_MESSAGE),the late clock)

# The view check must fail on an abstract with out_valid listed after out_ready
HANDOFF_ORDER_MESSAGE = pin order: place [0-9]* of the abstract holds out_ready
handoff-order-selftest: $(HANDOFF_VIEWS) $(HANDOFF_CLOCK_REPORT)
	@mkdir -p $(HANDOFF_SELFTEST)
	@awk '/^  PIN out_valid$$/ {hold = 1} hold {moved = moved $$0 "\n"; if (/^  END out_valid$$/) hold = 0; next} \
	    {print} /^  END out_ready$$/ {printf "%s", moved}' $(HANDOFF_LEF) > $(HANDOFF_SELFTEST)/out_valid_late.lef
	@echo "handoff-order-selftest: out_valid follows out_ready in $(HANDOFF_SELFTEST)/out_valid_late.lef"
	$(call handoff_refused,handoff-order-selftest,--lef $(HANDOFF_SELFTEST)/out_valid_late.lef --liberty $(HANDOFF_LIBERTY),$(HANDOFF_ORDER_MESSAGE),the pin out of order)

# Instances of the final layout by class, with cell area, then damaged copies that must be refused
# The kit's own LEFs give the sizes, so the target builds nothing and reads a finished layout as it is.
.PHONY: instance-classes
instance-classes:
	$(PYTHON) flow/instance_classes.py $(LAYOUT_FINAL_DIR)/photon_compressor.def --selftest \
	    --lef $(CELLS_LEF) $(foreach name,$(MACRO_NAMES),$(KIT)/sky130_sram_macros/lef/$(name).lef)

# Picture of release 1.1's routed layout for the README, scaled down
BUDGET_PICTURE = $(BUDGET_FINAL_DIR)/photon_compressor.png
$(BUDGET_PICTURE): $(BUDGET_FINAL) flow/picture.tcl
	LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$(BUDGET_FINAL_DIR)/photon_compressor.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/picture.tcl

doc/layout.png: $(BUDGET_PICTURE)
	convert $< -resize 1000x -strip $@

# Picture of the derivative's routed layout of release 1.3.1, with each spare
# cluster marked, scaled down
SATURATE_PICTURE = $(abspath $(SATURATE))/final/photon_compressor.png
.PHONY: doc/layout_full_rate.png
doc/layout_full_rate.png: saturate-copy
	$(MAKE) --no-print-directory saturate-gds
	LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$(abspath $(SATURATE))/final/photon_compressor.def \
	  PICTURE=$(SATURATE_PICTURE) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON) flow/picture_marks.py --def $(abspath $(SATURATE))/final/photon_compressor.def \
	  --picture $(SATURATE_PICTURE) --out $(SATURATE_PICTURE:.png=_spares.png)
	convert $(SATURATE_PICTURE:.png=_spares.png) -resize 1000x -strip $@

# Picture of the speed grade's routed layout of release 1.4, with each spare
# cluster marked, scaled down
SPEED_PICTURE = $(SPEED_FINAL_DIR)/photon_compressor.png
.PHONY: doc/layout_90mhz.png
doc/layout_90mhz.png: speed-copy
	$(SPEED_MAKE) gds
	LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$(SPEED_FINAL_DIR)/photon_compressor.def \
	  PICTURE=$(SPEED_PICTURE) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON) flow/picture_marks.py --def $(SPEED_FINAL_DIR)/photon_compressor.def \
	  --picture $(SPEED_PICTURE) --out $(SPEED_PICTURE:.png=_spares.png)
	convert $(SPEED_PICTURE:.png=_spares.png) -resize 1000x -strip $@

.PHONY: doc-picture
doc-picture: doc/layout.png doc/layout_full_rate.png doc/layout_90mhz.png

# Full-rate derivative: release 1.1's sources at eight lanes, laid out anew in
# the frozen outline, in a build folder of its own. Derivative patches, if
# any, apply on top of the budget patch.
FULL_RATE = $(BUILD)/full_rate
FULL_RATE_SRC = $(FULL_RATE)/src
FULL_RATE_PATCHES = $(sort $(wildcard eco/full_rate/*.patch))
FULL_RATE_DEFINES = PHOTON_COMPRESSOR_LANES=8
FULL_RATE_DESIGN = $(FULL_RATE_SRC)/design.json
FULL_RATE_DENSE_DESIGN = $(FULL_RATE_SRC)/design_dense.json
FULL_RATE_CONFIG = signoff/photon_compressor_full_rate.toml
# The revision patch adds the revision bit's own file ahead of the register block
FULL_RATE_FILES = $(patsubst rtl/control_regs.sv,rtl/revision_bit.sv rtl/control_regs.sv,$(SYNTH_DESIGN_FILES))
FULL_RATE_SOURCES = $(addprefix $(FULL_RATE_SRC)/,$(FULL_RATE_FILES))
FULL_RATE_FINAL_DIR = $(abspath $(FULL_RATE))/final
FULL_RATE_LAYOUT_CONFIG ?= $(abspath flow/config_full_rate.mk)
FULL_RATE_MAKE = $(MAKE) --no-print-directory BUILD=$(FULL_RATE) LAYOUT_CONFIG=$(FULL_RATE_LAYOUT_CONFIG) \
  SYNTH_SOURCES="$(FULL_RATE_SOURCES)" SYNTH_DEFINES="$(FULL_RATE_DEFINES)" NUM_CORES=$(NUM_CORES) \
  LAYOUT_CHECK_ARGS="--macros-like $(FULL_RATE_MACRO_REFERENCE)" ECO_SCAN_ENABLE_FANOUT=32
# The macros keep release 1.0's places and orientations, as its global placement
# has them. The routed repair splits any scan enable net over the floorplan and
# scan check's 32 enables, which the repairs made at eight lanes.
FULL_RATE_MACRO_REFERENCE = $(LAYOUT_RESULTS)/3_3_place_gp.def

$(FULL_RATE)/src.sha256: $(BUDGET_PATCH) $(FULL_RATE_PATCHES) flow/patched_design.py $(BUDGET_BASE) \
  tests/dense/photon_compressor_dense_tb.sv FORCE
	$(call content_stamp,full-rate copy $(FULL_RATE_DEFINES))

$(FULL_RATE_DESIGN): $(FULL_RATE)/src.sha256
	rm -rf $(FULL_RATE_SRC)
	mkdir -p $(FULL_RATE_SRC)
	cp -r --parents design.json $(BUDGET_TREES) $(FULL_RATE_SRC)/
	patch -d $(FULL_RATE_SRC) -p1 -s --no-backup-if-mismatch < $(BUDGET_PATCH)
	for patch in $(FULL_RATE_PATCHES); do patch -d $(FULL_RATE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/patched_design.py $(FULL_RATE_DESIGN) --prefix $(FULL_RATE_SRC) $(addprefix --define ,$(FULL_RATE_DEFINES)) \
	    --variant $(FULL_RATE_DENSE_DESIGN) photon_compressor_dense_tb tests/dense/photon_compressor_dense_tb.sv \
	    --variant-plusargs +test=dense
	@echo "full-rate: $(BUDGET_PATCH) $(FULL_RATE_PATCHES) applied to a copy in $(FULL_RATE_SRC)"

# Sign-off of the derivative, then power and IR from the dense run's activity
FULL_RATE_SIGNOFF = signoff run $(FULL_RATE_CONFIG) -j $(NUM_CORES) -D build=$(BUILD)
.PHONY: full-rate-copy full-rate-signoff full-rate-dense-ir full-rate-checks
full-rate-copy: $(FULL_RATE_DESIGN)

full-rate-signoff: $(FULL_RATE_DESIGN)
	$(FULL_RATE_MAKE) gds cells
	$(FULL_RATE_SIGNOFF) $(SIGNOFF_ARGS)

full-rate-dense-ir: $(FULL_RATE_DESIGN)
	$(FULL_RATE_MAKE) gds
	$(FULL_RATE_SIGNOFF) -D design_file=design_dense.json --only power,ir --out $(BUILD)/signoff/full_rate_dense

# Hand-off views of the derivative, by the release's rules in its own build folder
.PHONY: full-rate-handoff
full-rate-handoff: $(FULL_RATE_DESIGN)
	$(FULL_RATE_MAKE) handoff HANDOFF_BUDGET=0 \
	    HANDOFF_SIGNOFF="$(FULL_RATE_CONFIG) signoff/photon_compressor_full_rate.limits.toml"

# Project checks of the derivative's layout: clock report, floorplan and scan
# check, off-list count, scan shift of every chain and the four-state reset run
FULL_RATE_CHECKS_FAILED = $(FULL_RATE)/checks.failed
full-rate-checks: $(FULL_RATE_DESIGN)
	@rm -f $(FULL_RATE_CHECKS_FAILED)
	-$(FULL_RATE_MAKE) clock-report STAGE=7_eco || touch $(FULL_RATE_CHECKS_FAILED)
	-$(FULL_RATE_MAKE) check-final || touch $(FULL_RATE_CHECKS_FAILED)
	-$(FULL_RATE_MAKE) scan-shift SCAN_NETLIST=$(FULL_RATE_FINAL_DIR)/photon_compressor.v || touch $(FULL_RATE_CHECKS_FAILED)
	-$(FULL_RATE_MAKE) reset-x-netlist RESET_X_NETLIST=$(FULL_RATE_FINAL_DIR)/photon_compressor.v || touch $(FULL_RATE_CHECKS_FAILED)
	-$(MAKE) --no-print-directory spare-check || touch $(FULL_RATE_CHECKS_FAILED)
	-$(MAKE) --no-print-directory revision-check || touch $(FULL_RATE_CHECKS_FAILED)
	-$(MAKE) --no-print-directory revision-runs || touch $(FULL_RATE_CHECKS_FAILED)
	-$(MAKE) --no-print-directory base-fingerprint-check || touch $(FULL_RATE_CHECKS_FAILED)
	@test ! -e $(FULL_RATE_CHECKS_FAILED) && echo "full-rate-checks: PASS" || { echo "full-rate-checks: FAIL"; exit 1; }

full-rate-%: $(FULL_RATE_DESIGN)
	$(FULL_RATE_MAKE) $*

# Revision bits of the derivative: each read bit's tie output reaches the read
# data register of its own bit in the routed netlist
REVISION_VALUE ?= 0x00
.PHONY: revision-check revision-check-selftest
revision-check:
	$(PYTHON) flow/revision_check.py --netlist $(REVISION_NETLIST) --revision $(REVISION_VALUE)

revision-check-selftest:
	$(PYTHON) flow/revision_check.py --netlist $(REVISION_NETLIST) --revision $(REVISION_VALUE) \
	    --selftest --work $(BUILD)/revision/check_selftest

# Equivalence of the placed netlist of release 1.3 to the RTL of release 1.2.1,
# the derivative's sources without the revision patch: the revision cells
# change no function
.PHONY: revision-equiv
revision-equiv: $(FULL_RATE_DESIGN) $(BUDGET_DESIGN)
	$(FULL_RATE_MAKE) $(FULL_RATE)/place/photon_compressor.v
	$(FULL_RATE_MAKE) equiv-netlist SYNTH_SOURCES="$(BUDGET_SOURCES)" EQUIV_NAME=release_121 \
	    EQUIV_NETLIST=$(FULL_RATE)/place/photon_compressor.v

# Spare clusters: their count by type and every standard cell's distance to a complete one
SPARE_DEF ?= $(FULL_RATE_FINAL_DIR)/photon_compressor.def
SPARE_CHECK = $(PYTHON) flow/spare_check.py --config flow/config_full_rate.mk \
  --lef $(LAYOUT_PLATFORM_LEFS) $(foreach name,$(MACRO_NAMES),$(KIT)/sky130_sram_macros/lef/$(name).lef)
.PHONY: spare-check spare-check-selftest
spare-check:
	$(SPARE_CHECK) --def $(SPARE_DEF)

spare-check-selftest:
	$(SPARE_CHECK) --def $(SPARE_DEF) --selftest --work $(BUILD)/spare_check/selftest

# Base fingerprint of release 1.3: instances and base layers of the routed layout
# make base-fingerprint writes the committed file from the layout as built.
BASE_FINGERPRINT = runs/base_fingerprint.txt
BASE_LAYOUT = --def $(FULL_RATE_FINAL_DIR)/photon_compressor.def --gds $(FULL_RATE_FINAL_DIR)/photon_compressor.gds
.PHONY: base-fingerprint base-fingerprint-check base-fingerprint-selftest
base-fingerprint:
	$(PYTHON) flow/base_fingerprint.py --write $(BASE_FINGERPRINT) $(BASE_LAYOUT)

base-fingerprint-check:
	$(PYTHON) flow/base_fingerprint.py --check $(BASE_FINGERPRINT) $(BASE_LAYOUT)

base-fingerprint-selftest:
	$(PYTHON) flow/base_fingerprint.py --selftest --work $(BUILD)/base_fingerprint/selftest $(BASE_LAYOUT)

# Metal-only ECO saturate: the derivative's sources with the saturate patch in a
# copy of their own, synthesized for the equivalence check, and mapped onto the
# spare cells of release 1.3's routed layout by the stage in tools/eco.mk
SATURATE = $(BUILD)/saturate
SATURATE_SRC = $(SATURATE)/src
SATURATE_PATCH = eco/saturate/saturate.patch
SATURATE_TREES = $(BUDGET_TREES) tests/dense
SATURATE_DESIGN = $(SATURATE_SRC)/design.json
SATURATE_DENSE_DESIGN = $(SATURATE_SRC)/design_dense.json
SATURATE_CONFIG = signoff/photon_compressor_saturate.toml
SATURATE_SOURCES = $(addprefix $(SATURATE_SRC)/,$(FULL_RATE_FILES))

$(SATURATE)/src.sha256: $(BUDGET_PATCH) $(FULL_RATE_PATCHES) $(SATURATE_PATCH) flow/patched_design.py $(BUDGET_BASE) \
  tests/dense/photon_compressor_dense_tb.sv FORCE
	$(call content_stamp,saturate copy $(FULL_RATE_DEFINES))

$(SATURATE_DESIGN): $(SATURATE)/src.sha256
	rm -rf $(SATURATE_SRC)
	mkdir -p $(SATURATE_SRC)
	cp -r --parents design.json $(SATURATE_TREES) $(SATURATE_SRC)/
	for patch in $(BUDGET_PATCH) $(FULL_RATE_PATCHES) $(SATURATE_PATCH); do \
	  patch -d $(SATURATE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/patched_design.py $(SATURATE_DESIGN) --prefix $(SATURATE_SRC) $(addprefix --define ,$(FULL_RATE_DEFINES)) \
	    --variant $(SATURATE_DENSE_DESIGN) photon_compressor_dense_tb $(SATURATE_SRC)/tests/dense/photon_compressor_dense_tb.sv \
	    --variant-plusargs +test=dense
	@echo "saturate: $(BUDGET_PATCH) $(FULL_RATE_PATCHES) $(SATURATE_PATCH) applied to a copy in $(SATURATE_SRC)"

SATURATE_MAKE = $(MAKE) --no-print-directory BUILD=$(SATURATE) SYNTH_SOURCES="$(SATURATE_SOURCES)" \
  SYNTH_DEFINES="$(FULL_RATE_DEFINES)" NUM_CORES=$(NUM_CORES)

.PHONY: saturate-copy saturate-synth
saturate-copy: $(SATURATE_DESIGN)

# Synthesis of the patched RTL, for the equivalence of the ECO's netlist
saturate-synth: $(SATURATE_DESIGN)
	$(SATURATE_MAKE) synth

# The base's routed layout, the patched netlist, then the ECO stage and its views
.PHONY: saturate-gds
saturate-gds: $(SATURATE_DESIGN)
	$(FULL_RATE_MAKE) gds
	$(SATURATE_MAKE) synth
	$(MAKE) --no-print-directory saturate-final

# Sign-off of the ECO, then power and IR from the dense run's activity
SATURATE_SIGNOFF = signoff run $(SATURATE_CONFIG) -j $(NUM_CORES) -D build=$(BUILD)
.PHONY: saturate-signoff saturate-dense-ir
saturate-signoff: $(SATURATE_DESIGN)
	$(MAKE) --no-print-directory saturate-gds
	$(SATURATE_SIGNOFF) $(SIGNOFF_ARGS)

saturate-dense-ir: $(SATURATE_DESIGN)
	$(MAKE) --no-print-directory saturate-gds
	$(SATURATE_SIGNOFF) -D design_file=design_dense.json --only power,ir --out $(BUILD)/signoff/saturate_dense

# Hand-off views of release 1.3.1, by the release's rules in folders of its own
SATURATE_HANDOFF = HANDOFF_DIR=$(abspath $(SATURATE))/handoff HANDOFF_WORK=$(SATURATE_LAYOUT_DIR)/handoff \
  HANDOFF_FINAL_DIR=$(SATURATE_FINAL_DIR) HANDOFF_CLOCK_REPORT=$(SATURATE_REPORTS)/7_eco_clock.rpt \
  HANDOFF_SIGNOFF="$(SATURATE_CONFIG) signoff/photon_compressor_full_rate.limits.toml" \
  HANDOFF_STAMP=$(SATURATE_STAMPS)/handoff.sha LAYOUT_LOGS=$(SATURATE_LOGS)
.PHONY: saturate-handoff
saturate-handoff: $(SATURATE_DESIGN)
	$(MAKE) --no-print-directory saturate-gds
	$(MAKE) --no-print-directory saturate-clock-report
	$(MAKE) --no-print-directory handoff HANDOFF_BUDGET=0 $(SATURATE_HANDOFF)

# Project checks of the ECO's layout: clock report, floorplan and scan check,
# off-list count, scan shift, the four-state reset run with the ECO's bench,
# the revision bits, and the spare count and distance
SATURATE_CHECKS_FAILED = $(SATURATE)/checks.failed
SATURATE_NETLIST = $(abspath $(SATURATE))/final/photon_compressor.v
.PHONY: saturate-checks
saturate-checks: $(SATURATE_DESIGN)
	@rm -f $(SATURATE_CHECKS_FAILED)
	-$(MAKE) --no-print-directory saturate-clock-report || touch $(SATURATE_CHECKS_FAILED)
	-$(FULL_RATE_MAKE) check-final LAYOUT_FINAL_DIR=$(abspath $(SATURATE))/final || touch $(SATURATE_CHECKS_FAILED)
	-$(FULL_RATE_MAKE) scan-shift SCAN_NETLIST=$(SATURATE_NETLIST) SCAN_DIR=$(SATURATE)/scan_shift || touch $(SATURATE_CHECKS_FAILED)
	-$(FULL_RATE_MAKE) reset-x-netlist RESET_X_NETLIST=$(SATURATE_NETLIST) RESET_X_DIR=$(SATURATE)/reset_x \
	    RESET_X_BENCH=$(SATURATE_SRC)/tb/reset_x_tb.sv || touch $(SATURATE_CHECKS_FAILED)
	-$(MAKE) --no-print-directory revision-check REVISION_NETLIST=$(SATURATE_NETLIST) REVISION_VALUE=0x01 || touch $(SATURATE_CHECKS_FAILED)
	-$(MAKE) --no-print-directory spare-check SPARE_DEF=$(abspath $(SATURATE))/final/photon_compressor.def || touch $(SATURATE_CHECKS_FAILED)
	-$(MAKE) --no-print-directory saturate-long-run || touch $(SATURATE_CHECKS_FAILED)
	@test ! -e $(SATURATE_CHECKS_FAILED) && echo "saturate-checks: PASS" || { echo "saturate-checks: FAIL"; exit 1; }

# Speed grade photon_compressor_90mhz, release 1.5: release 1.3.1's sources
# with the grade's own patch (release 1.4) and the power recovery's patch,
# laid out anew at 11.111 ns in a build folder of its own, with the grade's
# constraints by mode. Release 1.4 builds from its tag v1.4.
SPEED = $(BUILD)/speed_90mhz
SPEED_SRC = $(SPEED)/src
SPEED_PATCH = eco/speed_90mhz/speed_90mhz.patch
POWER_PATCH = eco/power/power.patch
SPEED_PATCHES = $(BUDGET_PATCH) $(FULL_RATE_PATCHES) $(SATURATE_PATCH) $(SPEED_PATCH) $(POWER_PATCH)
SPEED_DESIGN = $(SPEED_SRC)/design.json
SPEED_DENSE_DESIGN = $(SPEED_SRC)/design_dense.json
SPEED_CONFIG = signoff/photon_compressor_90mhz.toml
SPEED_LIMITS = signoff/photon_compressor_90mhz.limits.toml
SPEED_SOURCES = $(addprefix $(SPEED_SRC)/,$(FULL_RATE_FILES))
SPEED_SDC_DIR = constraints/speed_90mhz
SPEED_LAYOUT_CONFIG = $(abspath flow/config_90mhz.mk)
SPEED_FINAL_DIR = $(abspath $(SPEED))/final
# The layout of a set of sources at the grade's period, by build folder and
# sources. The routed repair also brings each port tap's registers to within
# 90 ps below the mean clock arrival on extracted parasitics, half a clkbuf_2
# stage, since the tree stage's estimate left them up to 0.24 ns early, and
# then repairs hold to 100 ps on the inputs that those registers capture.
SPEED_PORT_TAP_WINDOW = 0.09
SPEED_PORT_TAP_HOLD_MARGIN = 0.1
speed_make = $(MAKE) --no-print-directory BUILD=$(1) LAYOUT_CONFIG=$(SPEED_LAYOUT_CONFIG) \
  SYNTH_SOURCES="$(2)" SYNTH_DEFINES="$(FULL_RATE_DEFINES)" NUM_CORES=$(NUM_CORES) \
  SYNTH_SDC=$(SPEED_SDC_DIR)/func.sdc LAYOUT_SDC=$(abspath $(SPEED_SDC_DIR)/func.sdc) \
  HANDOFF_SDC_DIR=$(SPEED_SDC_DIR) LAYOUT_CHECK_ARGS="--macros-like $(FULL_RATE_MACRO_REFERENCE)" ECO_SCAN_ENABLE_FANOUT=32 \
  ECO_PORT_TAP_WINDOW=$(SPEED_PORT_TAP_WINDOW) ECO_PORT_TAP_HOLD_MARGIN=$(SPEED_PORT_TAP_HOLD_MARGIN)
SPEED_MAKE = $(call speed_make,$(SPEED),$(SPEED_SOURCES))

$(SPEED)/src.sha256: $(SPEED_PATCHES) flow/patched_design.py $(BUDGET_BASE) tests/dense/photon_compressor_dense_tb.sv FORCE
	$(call content_stamp,speed grade copy $(FULL_RATE_DEFINES))

$(SPEED_DESIGN): $(SPEED)/src.sha256
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_SRC)
	cp -r --parents design.json $(SATURATE_TREES) $(SPEED_SRC)/
	for patch in $(SPEED_PATCHES); do patch -d $(SPEED_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/patched_design.py $(SPEED_DESIGN) --prefix $(SPEED_SRC) $(addprefix --define ,$(FULL_RATE_DEFINES)) \
	    --flow-config flow/config_90mhz.mk --flow-sdc $(SPEED_SDC_DIR)/func.sdc \
	    --variant $(SPEED_DENSE_DESIGN) photon_compressor_dense_tb $(SPEED_SRC)/tests/dense/photon_compressor_dense_tb.sv \
	    --variant-plusargs +test=dense
	@echo "speed grade: $(SPEED_PATCHES) applied to a copy in $(SPEED_SRC)"

.PHONY: speed-copy speed-baseline speed-release13-endpoints speed-endpoints
speed-copy: $(SPEED_DESIGN)

# Setup endpoints of a saved stage at the slow corner below ENDPOINT_SLACK_MAX,
# grouped by unit: a placed stage on the placement estimate, a routed one on
# the parasitics named by ENDPOINT_SPEF
ENDPOINT_SLACK_MAX ?= 1.0
ENDPOINT_SPEF ?=
ENDPOINT_REPORT = $(LAYOUT_REPORTS)/$(STAGE)_endpoints$(ENDPOINT_SUFFIX).rpt
.PHONY: endpoint-report
endpoint-report:
	@mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	cd $(LAYOUT_DIR) && STAGE=$(STAGE) RESULTS_DIR=$(LAYOUT_RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) SDC_FILE=$(LAYOUT_SDC) \
	  ENDPOINT_REPORT=$(ENDPOINT_REPORT) ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) SPEF_FILE=$(ENDPOINT_SPEF) \
	  SLOW_LIB_FILES="$(LAYOUT_SLOW_LIB) $(LAYOUT_SRAM_LIBS)" $(LAYOUT_SCRIPT) $(CURDIR)/flow/endpoint_report.tcl \
	  > $(LAYOUT_LOGS)/$(STAGE)_endpoints$(ENDPOINT_SUFFIX).log 2>&1 || (tail -20 $(LAYOUT_LOGS)/$(STAGE)_endpoints$(ENDPOINT_SUFFIX).log; exit 1)
	$(PYTHON) flow/endpoints_by_unit.py --report $(ENDPOINT_REPORT)

# The grouping must refuse a report with a line it cannot read, and with
# --fail-below an endpoint under that slack
ENDPOINT_SELFTEST = $(BUILD)/endpoint_selftest
.PHONY: endpoint-report-selftest
endpoint-report-selftest:
	@mkdir -p $(ENDPOINT_SELFTEST)
	@printf '%s\n' '# stage 3_place, slow corner, placement estimate, ideal clocks, constraints speed_90mhz/func.sdc' \
	    '# worst slack -0.100 ns, endpoints below 1.0 ns: 2' '# slack_ns start end' \
	    '-0.100 g_lane[2].u_lane.fifo_count[3]$$_DFF_PP0_/Q u_segment_buffer.word_addr[5]$$_DFF_P_/D' \
	    > $(ENDPOINT_SELFTEST)/negative.rpt
	@{ cat $(ENDPOINT_SELFTEST)/negative.rpt; echo 'garbled line'; } > $(ENDPOINT_SELFTEST)/garbled.rpt
	@out=$$($(PYTHON) flow/endpoints_by_unit.py --report $(ENDPOINT_SELFTEST)/garbled.rpt 2>&1); status=$$?; echo "$$out" | tail -1; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'line 5 not understood'; then echo "endpoint-report-selftest: the garbled line was caught"; \
	else echo "endpoint-report-selftest: FAIL, exit $$status on the garbled report"; exit 1; fi
	@out=$$($(PYTHON) flow/endpoints_by_unit.py --report $(ENDPOINT_SELFTEST)/negative.rpt --fail-below 0 2>&1); status=$$?; echo "$$out" | tail -1; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'FAIL, 1 endpoints below 0'; then echo "endpoint-report-selftest: PASS, the negative endpoint was caught"; \
	else echo "endpoint-report-selftest: FAIL, exit $$status on the negative endpoint"; exit 1; fi

# The breakdown must refuse an instance table with a line that it cannot read
# and an instance that the netlist lacks, and pass a small good one
POWER_BREAKDOWN_SELFTEST = $(BUILD)/power_breakdown_selftest
.PHONY: power-breakdown-selftest
power-breakdown-selftest:
	@mkdir -p $(POWER_BREAKDOWN_SELFTEST)
	@cd $(POWER_BREAKDOWN_SELFTEST) && printf '%s\n' 'module photon_compressor (clk);' ' input clk;' ' wire n1;' \
	    ' sky130_fd_sc_hd__dfxtp_1 \\g_lane[0].u_lane.in_live$$_DFF_P_  (.CLK(clk), .D(n1), .Q(n2));' \
	    ' sky130_fd_sc_hd__inv_1 _01_ (.A(n3), .Y(n1));' 'endmodule' > netlist.v && \
	  printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > good.tsv && \
	  printf 'g_lane[0].u_lane.in_live$$_DFF_P_\tsky130_fd_sc_hd__dfxtp_1\t1e-5\t0\t0\t1e-5\n' >> good.tsv && \
	  printf '_01_\tsky130_fd_sc_hd__inv_1\t1e-6\t1e-6\t0\t2e-6\n' >> good.tsv && \
	  { cat good.tsv; echo 'garbled line'; } > garbled.tsv && \
	  { cat good.tsv; printf 'u_packer.lost\tsky130_fd_sc_hd__inv_1\t0\t0\t0\t0\n'; } > missing.tsv
	@$(PYTHON) flow/power_breakdown.py --instances $(POWER_BREAKDOWN_SELFTEST)/good.tsv --netlist $(POWER_BREAKDOWN_SELFTEST)/netlist.v \
	    > $(POWER_BREAKDOWN_SELFTEST)/good.out && grep -q '^lane 0  *1  *0.00  *0.01  *0.00  *0.00  *0.01' $(POWER_BREAKDOWN_SELFTEST)/good.out \
	    || { cat $(POWER_BREAKDOWN_SELFTEST)/good.out; echo "power-breakdown-selftest: FAIL on the good table"; exit 1; }
	@for bad in garbled:'line 4 not understood' missing:'u_packer.lost of the power table is not in the netlist'; do \
	  out=$$($(PYTHON) flow/power_breakdown.py --instances $(POWER_BREAKDOWN_SELFTEST)/$${bad%%:*}.tsv \
	    --netlist $(POWER_BREAKDOWN_SELFTEST)/netlist.v 2>&1); status=$$?; \
	  if [ $$status -eq 1 ] && echo "$$out" | grep -q "$${bad#*:}"; then echo "power-breakdown-selftest: the $${bad%%:*} table was refused"; \
	  else echo "$$out" | tail -3; echo "power-breakdown-selftest: FAIL, exit $$status on the $${bad%%:*} table"; exit 1; fi; done
	@echo "power-breakdown-selftest: PASS"

# Release 1.3.1's sources, without the grade's patch, placed at the grade's
# period with its constraints: the endpoints within 1 ns of missing before any
# RTL change
SPEED_BASELINE = $(BUILD)/speed_90mhz_baseline
speed-baseline: $(SATURATE_DESIGN)
	$(call speed_make,$(SPEED_BASELINE),$(SATURATE_SOURCES)) place
	$(call speed_make,$(SPEED_BASELINE),$(SATURATE_SOURCES)) endpoint-report STAGE=3_place

# Release 1.3's routed layout, as built at 13.333 ns, timed at the grade's
# period on its own extracted parasitics: the endpoints that miss
speed-release13-endpoints: $(FULL_RATE_DESIGN)
	$(FULL_RATE_MAKE) gds
	$(FULL_RATE_MAKE) clock-parasitics STAGE=7_eco NUM_CORES=2
	$(FULL_RATE_MAKE) endpoint-report STAGE=7_eco ENDPOINT_SLACK_MAX=0 ENDPOINT_SUFFIX=_90mhz \
	    LAYOUT_SDC=$(abspath $(SPEED_SDC_DIR)/func.sdc) ENDPOINT_SPEF=$(abspath $(FULL_RATE))/layout/reports/sky130hd/photon_compressor/base/7_eco_clock_slow.spef

# The grade's own endpoints within 1 ns of missing, placed and routed
speed-endpoints: $(SPEED_DESIGN)
	$(SPEED_MAKE) place
	$(SPEED_MAKE) endpoint-report STAGE=3_place
	$(SPEED_MAKE) gds
	$(SPEED_MAKE) clock-parasitics STAGE=7_eco NUM_CORES=2
	$(SPEED_MAKE) endpoint-report STAGE=7_eco \
	    ENDPOINT_SPEF=$(abspath $(SPEED))/layout/reports/sky130hd/photon_compressor/base/7_eco_clock_slow.spef

# Sign-off of the grade, then power and IR from the dense run's activity
SPEED_SIGNOFF = signoff run $(SPEED_CONFIG) -j $(NUM_CORES) -D build=$(BUILD)
.PHONY: speed-signoff speed-dense-ir speed-checks speed-handoff speed-equiv speed-long-run
speed-signoff: $(SPEED_DESIGN)
	$(SPEED_MAKE) gds cells
	$(SPEED_SIGNOFF) $(SIGNOFF_ARGS)

speed-dense-ir: $(SPEED_DESIGN)
	$(SPEED_MAKE) gds
	$(SPEED_SIGNOFF) -D design_file=design_dense.json -D power_workload="test=dense +period_ns=11.111" -D power_run=dense \
	    --only power,ir --out $(BUILD)/signoff/speed_90mhz_dense

# Power of the grade by unit and group, with each clock gate's open share, from
# the instance table and activity of sign-off's power check on the workload and
# of the dense run's check, read with the routed netlist that both ran on
SPEED_POWER_RUNS = photon_compressor_90mhz:workload speed_90mhz_dense:dense
.PHONY: speed-power-breakdown
speed-power-breakdown:
	@for run in $(SPEED_POWER_RUNS); do folder=$(BUILD)/signoff/$${run%%:*}; name=$${run##*:}; \
	  $(PYTHON) flow/power_breakdown.py --instances $$folder/power/instances.tsv --activity $$folder/activity/activity.tcl \
	    --netlist $(SPEED_NETLIST) --title "Power by unit and group, $$name run" > $(SPEED)/power_$$name.rst \
	    || { cat $(SPEED)/power_$$name.rst; exit 1; }; echo "speed-power-breakdown: $(SPEED)/power_$$name.rst"; done

# Hand-off views of release 1.4, with the grade's constraints by mode
speed-handoff: $(SPEED_DESIGN)
	$(SPEED_MAKE) handoff HANDOFF_BUDGET=0 HANDOFF_SIGNOFF="$(SPEED_CONFIG) $(SPEED_LIMITS)"

# Equivalence of the synthesized and placed netlists to the grade's patched RTL.
# The routed netlist drives each spine stage and lane feed from parallel
# inverters, which the equivalence tool refuses as nets with two sources, so
# sign-off's own equivalence check proves that one.
speed-equiv: $(SPEED_DESIGN)
	$(SPEED_MAKE) equiv equiv-placed

# The saturate ECO's long run on the grade's sources, at the grade's period
speed-long-run: $(SPEED_DESIGN)
	$(MAKE) --no-print-directory saturate-long-run SATURATE_SOURCES="$(SPEED_SOURCES)" SATURATE_SRC=$(SPEED_SRC) \
	    SATURATE_LONG_DIR=$(SPEED)/long_run SATURATE_LONG_PERIOD_NS=11.111

# Base fingerprint of release 1.4, which a metal-only ECO of the grade keeps
SPEED_FINGERPRINT = BASE_FINGERPRINT=runs/base_fingerprint_90mhz.txt FULL_RATE_FINAL_DIR=$(SPEED_FINAL_DIR)
.PHONY: speed-fingerprint speed-fingerprint-check
speed-fingerprint:
	$(MAKE) --no-print-directory base-fingerprint $(SPEED_FINGERPRINT)

speed-fingerprint-check:
	$(MAKE) --no-print-directory base-fingerprint-check $(SPEED_FINGERPRINT)

# Project checks of the grade's layout: clock report (with the latest register
# against the figure of its pending row while one lists it), floorplan and scan check,
# off-list count, scan shift of every chain, the four-state reset run with the
# grade's bench, the spare clusters, the revision bits and their nine ID runs,
# the base fingerprint and the saturate long run
SPEED_CHECKS_FAILED = $(SPEED)/checks.failed
SPEED_CHECKS_OPEN = $(SPEED)/checks.open
SPEED_NETLIST = $(SPEED_FINAL_DIR)/photon_compressor.v
SPEED_CLOCK_SUMMARY = $(SPEED)/layout/reports/sky130hd/photon_compressor/base/7_eco_clock.rpt
speed-checks: $(SPEED_DESIGN)
	@rm -f $(SPEED_CHECKS_FAILED) $(SPEED_CHECKS_OPEN) $(SPEED_CLOCK_SUMMARY)
	$(call listed_check,clock_report,$(SPEED_MAKE) clock-report STAGE=7_eco,$(SPEED_CHECKS_FAILED),$(SPEED_CHECKS_OPEN))
	-@if grep -q '^clock_report[[:space:]]' $(PENDING); then \
	    $(CLOCK_LISTED) --report $(SPEED_CLOCK_SUMMARY) || touch $(SPEED_CHECKS_FAILED); fi
	-$(SPEED_MAKE) check-final || touch $(SPEED_CHECKS_FAILED)
	-$(SPEED_MAKE) scan-shift SCAN_NETLIST=$(SPEED_NETLIST) || touch $(SPEED_CHECKS_FAILED)
	-$(SPEED_MAKE) reset-x-netlist RESET_X_NETLIST=$(SPEED_NETLIST) RESET_X_DIR=$(SPEED)/reset_x \
	    RESET_X_BENCH=$(SPEED_SRC)/tb/reset_x_tb.sv || touch $(SPEED_CHECKS_FAILED)
	-$(MAKE) --no-print-directory spare-check SPARE_DEF=$(SPEED_FINAL_DIR)/photon_compressor.def || touch $(SPEED_CHECKS_FAILED)
	-$(MAKE) --no-print-directory revision-check REVISION_NETLIST=$(SPEED_NETLIST) REVISION_VALUE=0x00 || touch $(SPEED_CHECKS_FAILED)
	-$(MAKE) --no-print-directory revision-runs BUILD=$(SPEED) REVISION_NETLIST=$(SPEED_NETLIST) REVISION_ID=0x50430200 \
	    || touch $(SPEED_CHECKS_FAILED)
	-$(MAKE) --no-print-directory speed-fingerprint-check || touch $(SPEED_CHECKS_FAILED)
	-$(MAKE) --no-print-directory speed-long-run || touch $(SPEED_CHECKS_FAILED)
	@test ! -e $(SPEED_CHECKS_FAILED) || { echo "speed-checks: FAIL"; exit 1; }
	@test ! -e $(SPEED_CHECKS_OPEN) && echo "speed-checks: PASS" \
	    || echo "speed-checks: OPEN, every check passed but $$(cat $(SPEED_CHECKS_OPEN)), listed in $(PENDING)"

speed-%: $(SPEED_DESIGN)
	$(SPEED_MAKE) $*

# Dense case of the derivative: generator check and simulation
include tests/dense/dense.mk
include tests/mutants/mutants.mk
include tools/dense.mk

# Stop case of the speed grade: generator check and self-test
include tests/stop/stop.mk
