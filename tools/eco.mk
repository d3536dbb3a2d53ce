# Layout of the functional ECO budget: laypnr on the routed release

# The Makefile names the budget folder after this file is read, so the
# targets below take the folder from BUILD.
BUDGET_DIR = $(abspath $(BUILD))/budget
BUDGET_LAYOUT_DIR = $(BUDGET_DIR)/layout
BUDGET_RESULTS = $(BUDGET_LAYOUT_DIR)/results/sky130hd/photon_compressor/base
BUDGET_REPORTS = $(BUDGET_LAYOUT_DIR)/reports/sky130hd/photon_compressor/base
BUDGET_LOGS = $(BUDGET_LAYOUT_DIR)/logs/sky130hd/photon_compressor/base
BUDGET_STAMPS = $(BUDGET_LAYOUT_DIR)/stamps
BUDGET_STAGE = 7_eco
BUDGET_SYNTH = $(BUDGET_DIR)/synth/photon_compressor.v
BUDGET_EDITS = $(BUDGET_RESULTS)/eco_edits.tcl
BUDGET_ODB = $(BUDGET_RESULTS)/$(BUDGET_STAGE).odb
BUDGET_FINAL_DIR = $(BUDGET_DIR)/final
BUDGET_FINAL = $(addprefix $(BUDGET_FINAL_DIR)/photon_compressor,.odb .def .gds .v _synth.v)
BUDGET_ANTENNA_ROUNDS = 3

# The patched netlist, by the synthesis rules with their own stamps
$(BUDGET_SYNTH): FORCE
	$(MAKE) --no-print-directory budget-synth

# Netlist comparison: the edits, rewritten only when an input's content changes
$(BUDGET_STAMPS)/cones.sha: $(LAYOUT_RESULTS)/1_2_yosys.v $(BUDGET_SYNTH) $(LAYOUT_RESULTS)/7_eco.def \
  flow/eco_cones.py $(LAYOUT_TYPICAL_LIB) FORCE
	$(call content_stamp,budget cones)

$(BUDGET_EDITS): $(BUDGET_STAMPS)/cones.sha
	mkdir -p $(BUDGET_RESULTS) $(BUDGET_LOGS) $(BUDGET_REPORTS)
	$(PYTHON) flow/eco_cones.py --old $(LAYOUT_RESULTS)/1_2_yosys.v --new $(BUDGET_SYNTH) \
	  --def $(LAYOUT_RESULTS)/7_eco.def --liberty $(LAYOUT_TYPICAL_LIB) --tcl $@.new \
	  > $(BUDGET_LOGS)/eco_cones.log 2>&1 || (tail -20 $(BUDGET_LOGS)/eco_cones.log; exit 1)
	@grep -v '  changed ' $(BUDGET_LOGS)/eco_cones.log
	mv $@.new $@

$(BUDGET_STAMPS)/stage.sha: $(LAYOUT_RESULTS)/7_eco.odb flow/eco_budget.tcl flow/eco.tcl flow/antenna_check.tcl FORCE
	$(call content_stamp,budget stage)

# The ECO round, then a diode beside each pin that the antenna check names
# Each diode round is release 1.0's own routed repair stage, started on the
# ECO's database in a folder of its own.
BUDGET_ANTENNA_PINS = $(BUDGET_REPORTS)/$(BUDGET_STAGE)_antenna_pins.txt
BUDGET_ANTENNA_CHECK = LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$(BUDGET_RESULTS)/$(BUDGET_STAGE).def \
  REPORT_FILE=$(BUDGET_REPORTS)/$(BUDGET_STAGE)_antenna.rpt PINS_FILE=$(BUDGET_ANTENNA_PINS) \
  $(LAYOUT_EXTRACTOR) -threads $(NUM_CORES) -no_init -no_splash -exit $(CURDIR)/flow/antenna_check.tcl
BUDGET_DIODE_DIR = $(BUDGET_LAYOUT_DIR)/diodes
budget_eco_script = cd $(BUDGET_LAYOUT_DIR) && ECO_START=$(LAYOUT_RESULTS)/7_eco.odb ECO_EDITS=$(BUDGET_EDITS) \
  ECO_STAGE=$(BUDGET_STAGE) RESULTS_DIR=$(BUDGET_RESULTS) REPORTS_DIR=$(BUDGET_REPORTS) SDC_FILE=$(LAYOUT_SDC) \
  PDK_ROOT=$(PDK_ROOT) $(LAYOUT_CORNER_LIBS) DONT_USE_CELLS="$$(cat $(LAYOUT_CELL_DIR)/dont_use.txt)" \
  FILL_CELLS="$(LAYOUT_FILL_CELLS)" $(LAYOUT_SCRIPT) $(CURDIR)/flow/eco_budget.tcl

$(BUDGET_ODB): $(BUDGET_EDITS) $(BUDGET_STAMPS)/stage.sha
	mkdir -p $(BUDGET_LOGS) $(BUDGET_REPORTS)
	$(budget_eco_script) > $(BUDGET_LOGS)/$(BUDGET_STAGE).log 2>&1 || (tail -20 $(BUDGET_LOGS)/$(BUDGET_STAGE).log; exit 1)
	@grep -E '^ECO budget:' $(BUDGET_LOGS)/$(BUDGET_STAGE).log
	@for round in $$(seq 1 $(BUDGET_ANTENNA_ROUNDS)); do \
	  $(BUDGET_ANTENNA_CHECK) > $(BUDGET_LOGS)/$(BUDGET_STAGE)_antenna.log 2>&1 || { tail -20 $(BUDGET_LOGS)/$(BUDGET_STAGE)_antenna.log; exit 1; }; \
	  grep -E '^Antenna check:' $(BUDGET_LOGS)/$(BUDGET_STAGE)_antenna.log; \
	  test -s $(BUDGET_ANTENNA_PINS) || exit 0; \
	  rm -rf $(BUDGET_DIODE_DIR); mkdir -p $(BUDGET_DIODE_DIR); \
	  cp $(BUDGET_ANTENNA_PINS) $(BUDGET_REPORTS)/$(BUDGET_STAGE)_antenna_round_$$round.txt; \
	  ln -s $(BUDGET_RESULTS)/$(BUDGET_STAGE).odb $(BUDGET_DIODE_DIR)/6_final.odb; \
	  (cd $(BUDGET_LAYOUT_DIR) && RESULTS_DIR=$(BUDGET_DIODE_DIR) REPORTS_DIR=$(BUDGET_DIODE_DIR) SDC_FILE=$(LAYOUT_SDC) PDK_ROOT=$(PDK_ROOT) \
	    ECO_SPEF_DIR= ECO_ANTENNA_PINS=$(BUDGET_REPORTS)/$(BUDGET_STAGE)_antenna_round_$$round.txt $(LAYOUT_CORNER_LIBS) \
	    DONT_USE_CELLS="$$(cat $(LAYOUT_CELL_DIR)/dont_use.txt)" FILL_CELLS="$(LAYOUT_FILL_CELLS)" \
	    $(LAYOUT_SCRIPT) $(CURDIR)/flow/eco.tcl) > $(BUDGET_LOGS)/$(BUDGET_STAGE)_diodes_$$round.log 2>&1 \
	    || { tail -20 $(BUDGET_LOGS)/$(BUDGET_STAGE)_diodes_$$round.log; exit 1; }; \
	  grep -E '^ECO:' $(BUDGET_LOGS)/$(BUDGET_STAGE)_diodes_$$round.log; \
	  for kind in odb def v; do mv $(BUDGET_DIODE_DIR)/7_eco.$$kind $(BUDGET_RESULTS)/$(BUDGET_STAGE).$$kind; done; \
	done; \
	$(BUDGET_ANTENNA_CHECK) > $(BUDGET_LOGS)/$(BUDGET_STAGE)_antenna.log 2>&1; \
	grep -E '^Antenna check:' $(BUDGET_LOGS)/$(BUDGET_STAGE)_antenna.log; \
	if [ -s $(BUDGET_ANTENNA_PINS) ]; then rm -f $@; exit 1; fi

# Final views: merged GDS with pin shapes, DEF, netlists and the database
# The technology file names its LEFs relative to the DEF, so a copy names
# them by full path.
BUDGET_LYT = $(BUDGET_LAYOUT_DIR)/klayout.lyt
BUDGET_LYT_LEFS = $(LAYOUT_OBJECTS)/klayout_tech.lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_SRAM_LEFS)

$(BUDGET_FINAL) &: $(BUDGET_ODB) $(LAYOUT_STAMPS)/gds.sha
	mkdir -p $(BUDGET_FINAL_DIR)
	test -s $(LAYOUT_OBJECTS)/klayout.lyt || $(LAYOUT_FLOW) do-klayout_tech do-klayout
	sed -E 's#(<lef-files>[^<]*</lef-files>)+#$(foreach lef,$(BUDGET_LYT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(LAYOUT_OBJECTS)/klayout.lyt > $(BUDGET_LYT)
	$(LAYOUT_STREAM) -zz -rd design_name=photon_compressor -rd in_def=$(BUDGET_RESULTS)/$(BUDGET_STAGE).def \
	  -rd in_files="$(LAYOUT_GDS_FILES)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(BUDGET_RESULTS)/$(BUDGET_STAGE)_merged.gds -rd tech_file=$(BUDGET_LYT) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUDGET_LOGS)/$(BUDGET_STAGE)_merge.log 2>&1 \
	  || (tail -20 $(BUDGET_LOGS)/$(BUDGET_STAGE)_merge.log; exit 1)
	@grep -iE 'error|warn' $(BUDGET_LOGS)/$(BUDGET_STAGE)_merge.log | head -5 || true
	$(PYTHON) flow/gds_pins.py $(BUDGET_RESULTS)/$(BUDGET_STAGE)_merged.gds $(BUDGET_FINAL_DIR)/photon_compressor.gds
	cp $(BUDGET_RESULTS)/$(BUDGET_STAGE).odb $(BUDGET_FINAL_DIR)/photon_compressor.odb
	cp $(BUDGET_RESULTS)/$(BUDGET_STAGE).def $(BUDGET_FINAL_DIR)/photon_compressor.def
	cp $(BUDGET_RESULTS)/$(BUDGET_STAGE).v $(BUDGET_FINAL_DIR)/photon_compressor.v
	cp $(BUDGET_SYNTH) $(BUDGET_FINAL_DIR)/photon_compressor_synth.v

.PHONY: budget-eco budget-gds budget-checks budget-clock-report
budget-eco: $(BUDGET_ODB)
budget-gds: $(BUDGET_FINAL)

# The release's clock report, pointed at the ECO's layout folder
budget-clock-report: $(BUDGET_ODB)
	$(MAKE) --no-print-directory clock-report STAGE=$(BUDGET_STAGE) LAYOUT_DIR=$(BUDGET_LAYOUT_DIR)

# Floorplan and scan check, scan shift, reset run and clock report of the ECO
# Every check runs, and the target fails if any of them failed.
BUDGET_CHECKS_FAILED = $(BUDGET_DIR)/checks.failed
budget-checks: $(BUDGET_FINAL)
	@rm -f $(BUDGET_CHECKS_FAILED)
	-$(LAYOUT_CHECK) --def $(BUDGET_FINAL_DIR)/photon_compressor.def || touch $(BUDGET_CHECKS_FAILED)
	-$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUDGET_FINAL_DIR)/photon_compressor.v \
	  SCAN_DIR=$(BUDGET_DIR)/scan_shift || touch $(BUDGET_CHECKS_FAILED)
	-$(MAKE) --no-print-directory reset-x-netlist RESET_X_NETLIST=$(BUDGET_FINAL_DIR)/photon_compressor.v \
	  RESET_X_DIR=$(BUDGET_DIR)/reset_x || touch $(BUDGET_CHECKS_FAILED)
	-$(MAKE) --no-print-directory budget-clock-report || touch $(BUDGET_CHECKS_FAILED)
	@test ! -e $(BUDGET_CHECKS_FAILED) && echo "budget-checks: PASS" || { echo "budget-checks: FAIL"; exit 1; }

# Layout of the metal-only ECO saturate: laypnr on release 1.3's routed layout
# The base is the derivative's routed layout, which the Makefile builds first.
SATURATE_DIR = $(abspath $(BUILD))/saturate
SATURATE_LAYOUT_DIR = $(SATURATE_DIR)/layout
SATURATE_RESULTS = $(SATURATE_LAYOUT_DIR)/results/sky130hd/photon_compressor/base
SATURATE_REPORTS = $(SATURATE_LAYOUT_DIR)/reports/sky130hd/photon_compressor/base
SATURATE_LOGS = $(SATURATE_LAYOUT_DIR)/logs/sky130hd/photon_compressor/base
SATURATE_STAMPS = $(SATURATE_LAYOUT_DIR)/stamps
SATURATE_STAGE = 7_eco
SATURATE_BASE = $(abspath $(BUILD))/full_rate
SATURATE_BASE_RESULTS = $(SATURATE_BASE)/layout/results/sky130hd/photon_compressor/base
SATURATE_BASE_OBJECTS = $(SATURATE_BASE)/layout/objects/sky130hd/photon_compressor/base
SATURATE_BASE_FINAL = $(addprefix $(SATURATE_BASE)/final/photon_compressor,.def .gds)
SATURATE_FINGERPRINT = runs/base_fingerprint.txt
SATURATE_PLAN = eco/saturate/saturate.plan
SATURATE_EDITS = $(SATURATE_RESULTS)/eco_edits.tcl
SATURATE_ODB = $(SATURATE_RESULTS)/$(SATURATE_STAGE).odb
SATURATE_SYNTH = $(SATURATE_DIR)/synth/photon_compressor.v
SATURATE_FINAL_DIR = $(SATURATE_DIR)/final
SATURATE_FINAL = $(addprefix $(SATURATE_FINAL_DIR)/photon_compressor,.def .gds .v _synth.v)

# The base must be the one that release 1.3 recorded, before any edit is made
$(SATURATE_STAMPS)/base.sha: $(SATURATE_BASE_FINAL) $(SATURATE_FINGERPRINT) flow/base_fingerprint.py FORCE
	$(call content_stamp,saturate base)

$(SATURATE_STAMPS)/base.pass: $(SATURATE_STAMPS)/base.sha
	@rm -f $@
	mkdir -p $(SATURATE_LOGS)
	@status=0; $(PYTHON) flow/base_fingerprint.py --check $(SATURATE_FINGERPRINT) --def $(word 1,$(SATURATE_BASE_FINAL)) \
	  --gds $(word 2,$(SATURATE_BASE_FINAL)) > $(SATURATE_LOGS)/base_fingerprint.log 2>&1 || status=$$?; \
	  cat $(SATURATE_LOGS)/base_fingerprint.log; \
	  if [ $$status != 0 ]; then echo "saturate: the base differs from $(SATURATE_FINGERPRINT), the ECO does not start"; exit 1; fi
	touch $@

# Gate plan onto the spare cells of the base
$(SATURATE_STAMPS)/edits.sha: $(SATURATE_BASE_RESULTS)/7_eco.def $(SATURATE_PLAN) flow/eco_spares.py $(LAYOUT_TYPICAL_LIB) FORCE
	$(call content_stamp,saturate edits)

$(SATURATE_EDITS): $(SATURATE_STAMPS)/edits.sha $(SATURATE_STAMPS)/base.pass
	mkdir -p $(SATURATE_RESULTS) $(SATURATE_LOGS) $(SATURATE_REPORTS)
	$(PYTHON) flow/eco_spares.py --def $(SATURATE_BASE_RESULTS)/7_eco.def --liberty $(LAYOUT_TYPICAL_LIB) \
	  --plan $(SATURATE_PLAN) --tcl $@.new > $(SATURATE_LOGS)/eco_spares.log 2>&1 || (tail -20 $(SATURATE_LOGS)/eco_spares.log; exit 1)
	@cat $(SATURATE_LOGS)/eco_spares.log
	mv $@.new $@

$(SATURATE_STAMPS)/stage.sha: $(SATURATE_BASE_RESULTS)/7_eco.odb flow/eco_saturate.tcl flow/antenna_check.tcl FORCE
	$(call content_stamp,saturate stage)

# The ECO round, then the antenna check of its wires, which must find nothing
SATURATE_ANTENNA_PINS = $(SATURATE_REPORTS)/$(SATURATE_STAGE)_antenna_pins.txt
$(SATURATE_ODB): $(SATURATE_EDITS) $(SATURATE_STAMPS)/stage.sha
	mkdir -p $(SATURATE_LOGS) $(SATURATE_REPORTS)
	cd $(SATURATE_LAYOUT_DIR) && ECO_START=$(SATURATE_BASE_RESULTS)/7_eco.odb ECO_EDITS=$(SATURATE_EDITS) \
	  ECO_STAGE=$(SATURATE_STAGE) RESULTS_DIR=$(SATURATE_RESULTS) REPORTS_DIR=$(SATURATE_REPORTS) SDC_FILE=$(LAYOUT_SDC) \
	  PDK_ROOT=$(PDK_ROOT) $(LAYOUT_CORNER_LIBS) FILL_CELLS="$(LAYOUT_FILL_CELLS)" \
	  $(LAYOUT_SCRIPT) $(CURDIR)/flow/eco_saturate.tcl > $(SATURATE_LOGS)/$(SATURATE_STAGE).log 2>&1 \
	  || (tail -20 $(SATURATE_LOGS)/$(SATURATE_STAGE).log; exit 1)
	@grep -E '^ECO saturate:' $(SATURATE_LOGS)/$(SATURATE_STAGE).log
	LEF_FILES="$(LAYOUT_PLATFORM_LEFS) $(LAYOUT_SRAM_LEFS)" DEF_FILE=$(SATURATE_RESULTS)/$(SATURATE_STAGE).def \
	  REPORT_FILE=$(SATURATE_REPORTS)/$(SATURATE_STAGE)_antenna.rpt PINS_FILE=$(SATURATE_ANTENNA_PINS) \
	  $(LAYOUT_EXTRACTOR) -threads $(NUM_CORES) -no_init -no_splash -exit $(CURDIR)/flow/antenna_check.tcl \
	  > $(SATURATE_LOGS)/$(SATURATE_STAGE)_antenna.log 2>&1 || (tail -20 $(SATURATE_LOGS)/$(SATURATE_STAGE)_antenna.log; exit 1)
	@grep -E '^Antenna check:' $(SATURATE_LOGS)/$(SATURATE_STAGE)_antenna.log
	@if [ -s $(SATURATE_ANTENNA_PINS) ]; then echo "saturate: antenna faults on the ECO's wires"; rm -f $@; exit 1; fi

# Final views: merged GDS with pin shapes, DEF and netlists
SATURATE_LYT = $(SATURATE_LAYOUT_DIR)/klayout.lyt
SATURATE_LYT_LEFS = $(SATURATE_BASE_OBJECTS)/klayout_tech.lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(LAYOUT_SRAM_LEFS)

$(SATURATE_FINAL) &: $(SATURATE_ODB) $(SATURATE_SYNTH) $(LAYOUT_STAMPS)/gds.sha
	mkdir -p $(SATURATE_FINAL_DIR)
	sed -E 's#(<lef-files>[^<]*</lef-files>)+#$(foreach lef,$(SATURATE_LYT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)#' \
	  $(SATURATE_BASE_OBJECTS)/klayout.lyt > $(SATURATE_LYT)
	$(LAYOUT_STREAM) -zz -rd design_name=photon_compressor -rd in_def=$(SATURATE_RESULTS)/$(SATURATE_STAGE).def \
	  -rd in_files="$(LAYOUT_GDS_FILES)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(SATURATE_RESULTS)/$(SATURATE_STAGE)_merged.gds -rd tech_file=$(SATURATE_LYT) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SATURATE_LOGS)/$(SATURATE_STAGE)_merge.log 2>&1 \
	  || (tail -20 $(SATURATE_LOGS)/$(SATURATE_STAGE)_merge.log; exit 1)
	@grep -iE 'error|warn' $(SATURATE_LOGS)/$(SATURATE_STAGE)_merge.log | head -5 || true
	$(PYTHON) flow/gds_pins.py $(SATURATE_RESULTS)/$(SATURATE_STAGE)_merged.gds $(SATURATE_FINAL_DIR)/photon_compressor.gds
	cp $(SATURATE_RESULTS)/$(SATURATE_STAGE).def $(SATURATE_FINAL_DIR)/photon_compressor.def
	cp $(SATURATE_RESULTS)/$(SATURATE_STAGE).v $(SATURATE_FINAL_DIR)/photon_compressor.v
	cp $(SATURATE_SYNTH) $(SATURATE_FINAL_DIR)/photon_compressor_synth.v

.PHONY: saturate-final saturate-base-check saturate-clock-report
saturate-final: $(SATURATE_FINAL)
saturate-base-check: $(SATURATE_STAMPS)/base.pass

# The release's clock report, pointed at the ECO's layout folder
saturate-clock-report: $(SATURATE_ODB)
	$(MAKE) --no-print-directory clock-report STAGE=$(SATURATE_STAGE) LAYOUT_DIR=$(SATURATE_LAYOUT_DIR) \
	  LAYOUT_MACRO_DIR=$(SATURATE_BASE)/macros
