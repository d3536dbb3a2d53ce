# Simulation rules: four-state reset run and the scan shift simulator

PDK_ROOT ?= /opt/pdk
BUILD ?= build
PYTHON ?= python3
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SIM_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SIM_SOURCES ?= $(or $(SIM_DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))

# Scan shift: the script builds and runs this simulator on the cell models
SCAN_SIMULATOR ?= verilator

# Four-state run from unknown state, with the kit's models for the clock gate cell and the SRAMs
RESET_X_DIR = $(BUILD)/reset_x
RESET_X_SEED ?= 1
RESET_X_BENCH ?= tb/reset_x_tb.sv
RESET_X_MODELS = -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
    -v $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(foreach name,$(SIM_SRAMS),-v $(SIM_KIT)/sky130_sram_macros/verilog/$(name).v)

# $(1) folder, $(2) design sources; leaves the exit code in $(1)/status
define reset_x_run
	@mkdir -p $(1)
	@printf '%s\n' $(RESET_X_MODELS) $(2) $(RESET_X_BENCH) > $(1)/files.f
	@echo "reset-x: simulating $(words $(2)) files in four states, log in $(1)/sim.log"
	@status=0; poppy sim -f $(1)/files.f --top reset_x_tb --seed $(RESET_X_SEED) --threads 1 --build-threads 2 > $(1)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status; \
	grep -E '^reset-x:|^ERROR|^%Error|^poppy: error' $(1)/sim.log || tail -20 $(1)/sim.log
endef

# $(1) folder of a run that must pass
define reset_x_verdict
	@status=$$(cat $(1)/status); \
	if [ "$$status" = 0 ] && grep -q '^reset-x: PASS after' $(1)/sim.log; then \
	    echo "reset-x: PASS"; \
	else echo "reset-x: FAIL, exit $$status"; exit 1; fi
endef

.PHONY: reset-x reset-x-netlist reset-x-selftest
reset-x:
	$(call reset_x_run,$(RESET_X_DIR)/rtl,$(SIM_SOURCES))
	$(call reset_x_verdict,$(RESET_X_DIR)/rtl)

# The same run on a netlist, the placed one unless another is named
RESET_X_NETLIST ?= $(LAYOUT_PLACED_NETLIST)
reset-x-netlist: $(RESET_X_NETLIST)
	$(call reset_x_run,$(RESET_X_DIR)/netlist,$(RESET_X_NETLIST))
	$(call reset_x_verdict,$(RESET_X_DIR)/netlist)

# The run must fail on a copy of the packer whose out_valid flop has lost its reset
RESET_X_BROKEN = $(RESET_X_DIR)/selftest/stripe_packer.sv
reset-x-selftest:
	@mkdir -p $(dir $(RESET_X_BROKEN))
	@test "$$(grep -c 'out_valid <= 1.b0;' rtl/stripe_packer.sv)" = 1 \
	    || { echo "reset-x-selftest: FAIL, the reset of out_valid is not found in rtl/stripe_packer.sv"; exit 1; }
	@sed '/out_valid <= 1.b0;/d' rtl/stripe_packer.sv > $(RESET_X_BROKEN)
	@echo "reset-x-selftest: out_valid has no reset in $(RESET_X_BROKEN)"
	$(call reset_x_run,$(RESET_X_DIR)/selftest,$(patsubst rtl/stripe_packer.sv,$(RESET_X_BROKEN),$(SIM_SOURCES)))
	@status=$$(cat $(RESET_X_DIR)/selftest/status); \
	if [ "$$status" = 1 ] && grep -q '^reset-x: out_valid: FAIL' $(RESET_X_DIR)/selftest/sim.log; then \
	    echo "reset-x-selftest: PASS, the unknown out_valid was caught"; \
	else echo "reset-x-selftest: FAIL, exit $$status"; exit 1; fi

# ECO budget: the window hold forced at the keep tests of the limit case, on the
# patched copy. The probe reaches inside the design, so it runs here and not as
# a sign-off bench, and it fails unless the hold fell on every test it aimed at.
BUDGET_HOLD_DIR = $(BUILD)/budget/hold
.PHONY: budget-hold
budget-hold: $(BUDGET_DESIGN)
	@mkdir -p $(BUDGET_HOLD_DIR)
	@printf '%s\n' $(RESET_X_MODELS) $(BUDGET_SOURCES) $(BUDGET_SRC)/tb/photon_compressor_tb.sv \
	    $(BUDGET_SRC)/tb/budget_hold_tb.sv > $(BUDGET_HOLD_DIR)/files.f
	@echo "budget-hold: limit and reserve cases with the window hold forced at the keep tests, log in $(BUDGET_HOLD_DIR)/sim.log"
	@status=0; poppy sim -f $(BUDGET_HOLD_DIR)/files.f --top budget_hold_tb --timescale 1ns/1ps --seed 29 \
	    --threads 1 --build-threads 2 +test=budget +seed=29 +hold=1 > $(BUDGET_HOLD_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^\[[0-9]+\] (budget: .*(equal|held)|hold probe: (keep test|pass))' $(BUDGET_HOLD_DIR)/sim.log; \
	if [ $$status = 0 ] && grep -q '^BENCH PASS' $(BUDGET_HOLD_DIR)/sim.log; then \
	    echo "budget-hold: PASS"; \
	else grep -E 'ERROR|FAIL|%Error|poppy: error' $(BUDGET_HOLD_DIR)/sim.log | head -5; echo "budget-hold: FAIL, exit $$status"; exit 1; fi

# Slot condition of the packer's mutant proof in simulation. A monitor bound
# into the packer of the main bench flags any descriptor or lane result for the
# slot being sent. It reaches inside the design, so it runs here and not as a
# sign-off bench, and it gives evidence for the condition, not a proof of it.
MONITOR_DIR ?= $(BUILD)/mutants/slot_monitor
# The last two runs hold out_ready low so often that the window waits for the
# packer to free a slot. The workload run then misses its throughput floor and
# ends in BENCH FAIL, which the monitor's verdict does not count.
MONITOR_RUNS ?= "+test=workload" "+test=gaps +seed=3" "+test=resets +seed=7" \
    "+test=malformed +seed=11 +pix_gap=20 +out_gap=20" "+test=noisy +seed=13 +out_gap=10 +test_mode=1" \
    "+test=empty +seed=17 +pix_gap=10 +out_gap=30" "+test=r8 +seed=23" \
    "+test=r8 +seed=23 +out_gap=98" "+test=workload +seed=2 +out_gap=99"
MONITOR_SELFTEST_RUNS ?= "+test=workload +seed=2 +out_gap=99"

# Another design and bench, such as the derivative's copy with the dense bench:
# MONITOR_DESIGN=build/full_rate/src/design.json MONITOR_DEFINES=-DPHOTON_COMPRESSOR_LANES=8
# MONITOR_BENCH=tests/dense/photon_compressor_dense_tb.sv MONITOR_TOP=photon_compressor_dense_tb
MONITOR_DESIGN ?= design.json
MONITOR_BENCH ?= tb/photon_compressor_tb.sv
MONITOR_TOP ?= photon_compressor_tb
MONITOR_DEFINES ?=
MONITOR_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MONITOR_DESIGN)"))["files"]))')

# $(1) folder, $(2) design sources, $(3) runs; one line a run in $(1)/summary.txt
define monitor_runs
	@mkdir -p $(1)
	@printf '%s\n' $(RESET_X_MODELS) $(MONITOR_DEFINES) $(2) $(MONITOR_BENCH) tests/mutants/packer_slot_monitor.sv > $(1)/files.f
	@rm -f $(1)/summary.txt
	@for run in $(3); do \
	    poppy sim -f $(1)/files.f --top $(MONITOR_TOP) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 2 \
	        $$run +period_ns=13.333 > $(1)/run.log 2>&1; \
	    cycles=$$(sed -n 's/^packer_slot_monitor: \([0-9]*\) cycles.*/\1/p' $(1)/run.log | tail -1); \
	    line="$$run: $${cycles:-no} cycles of sending, $$(grep -ac 'while it is sent' $(1)/run.log) flagged, $$(grep -a 'BENCH' $(1)/run.log | tail -1)"; \
	    echo "slot-monitor: $$line"; echo "$$line" >> $(1)/summary.txt; \
	done
endef

.PHONY: mutant-slot-monitor mutant-slot-monitor-selftest
mutant-slot-monitor:
	@echo "slot-monitor: $(MONITOR_TOP) with the monitor bound into the packer, logs in $(MONITOR_DIR)/rtl"
	$(call monitor_runs,$(MONITOR_DIR)/rtl,$(MONITOR_SOURCES),$(MONITOR_RUNS))
	@if test -s $(MONITOR_DIR)/rtl/summary.txt \
	    && ! grep -qv ' [0-9][0-9]* cycles of sending, 0 flagged, ' $(MONITOR_DIR)/rtl/summary.txt; then \
	    echo "slot-monitor: PASS, no run sent a descriptor or result to the slot being sent"; \
	else echo "slot-monitor: FAIL"; exit 1; fi

# The monitor must fire on a window that starts a stripe in a slot not yet sent
MONITOR_FAULT = $(MONITOR_DIR)/selftest/fault/context_window.sv
mutant-slot-monitor-selftest:
	@$(PYTHON) tests/mutants/make_fault.py window_ignores_busy --output $(dir $(MONITOR_FAULT))
	$(call monitor_runs,$(MONITOR_DIR)/selftest,$(patsubst rtl/context_window.sv,$(MONITOR_FAULT),$(MONITOR_SOURCES)),$(MONITOR_SELFTEST_RUNS))
	@if grep -q ' [1-9][0-9]* flagged' $(MONITOR_DIR)/selftest/summary.txt; then \
	    echo "slot-monitor-selftest: PASS, the monitor flagged the faulty window"; \
	else echo "slot-monitor-selftest: FAIL, no violation was flagged"; exit 1; fi

# Revision runs: the ID read on copies of a netlist, each with one revision bit moved to HI
REVISION_SIMULATOR ?= poppy sim --top revision_id_tb --seed 1 --threads 1 --build-threads 1 -nospecify
REVISION_NETLIST ?= $(FULL_RATE_FINAL_DIR)/photon_compressor.v
# ID of the netlist with every revision bit on LO
REVISION_ID ?= 0x50430100
REVISION_RUNS = $(PYTHON) flow/revision_runs.py --netlist $(REVISION_NETLIST) --simulator "$(REVISION_SIMULATOR)" --jobs 2 --id $(REVISION_ID)

.PHONY: revision-runs revision-runs-selftest
revision-runs:
	$(REVISION_RUNS) --work $(abspath $(BUILD))/revision/runs

revision-runs-selftest:
	$(REVISION_RUNS) --work $(abspath $(BUILD))/revision/runs_selftest --selftest

# Long run of the ECO's bench: FRAME_ERRORS driven past 255, about 560,000 core cycles
SATURATE_LONG_DIR = $(BUILD)/saturate/long_run
# The bench's clock period, that of the release the run is for
SATURATE_LONG_PERIOD_NS ?= 13.333
.PHONY: saturate-long-run
saturate-long-run: $(SATURATE_DESIGN)
	@mkdir -p $(SATURATE_LONG_DIR)
	@printf '%s\n' $(RESET_X_MODELS) $(addprefix -D,$(FULL_RATE_DEFINES)) $(SATURATE_SOURCES) \
	    $(SATURATE_SRC)/tb/photon_compressor_tb.sv > $(SATURATE_LONG_DIR)/files.f
	@echo "saturate-long-run: +test=saturate_frames in the simulator, log in $(SATURATE_LONG_DIR)/sim.log"
	@status=0; poppy sim -f $(SATURATE_LONG_DIR)/files.f --top photon_compressor_tb --timescale 1ns/1ps --seed 1 \
	    --threads 1 --build-threads 2 +test=saturate_frames +period_ns=$(SATURATE_LONG_PERIOD_NS) > $(SATURATE_LONG_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|ERROR|BENCH)' $(SATURATE_LONG_DIR)/sim.log | tail -5; \
	if [ $$status = 0 ] && grep -q '^BENCH PASS' $(SATURATE_LONG_DIR)/sim.log && ! grep -q 'BENCH FAIL' $(SATURATE_LONG_DIR)/sim.log; then \
	    echo "saturate-long-run: PASS"; \
	else echo "saturate-long-run: FAIL, exit $$status"; exit 1; fi

# The long run must fail on the base's RTL, whose counts wrap and whose ID is release 1.3's
.PHONY: saturate-long-run-selftest
saturate-long-run-selftest: $(SATURATE_DESIGN) $(FULL_RATE_DESIGN)
	@mkdir -p $(SATURATE_LONG_DIR)/selftest
	@printf '%s\n' $(RESET_X_MODELS) $(addprefix -D,$(FULL_RATE_DEFINES)) $(FULL_RATE_SOURCES) \
	    $(SATURATE_SRC)/tb/photon_compressor_tb.sv > $(SATURATE_LONG_DIR)/selftest/files.f
	@echo "saturate-long-run-selftest: +test=saturate_frames on release 1.3's RTL, which wraps"
	@poppy sim -f $(SATURATE_LONG_DIR)/selftest/files.f --top photon_compressor_tb --timescale 1ns/1ps --seed 1 \
	    --threads 1 --build-threads 2 +test=saturate_frames +period_ns=13.333 > $(SATURATE_LONG_DIR)/selftest/sim.log 2>&1; \
	grep -E '^(ERROR|BENCH)' $(SATURATE_LONG_DIR)/selftest/sim.log | head -3; \
	if grep -q '^BENCH FAIL' $(SATURATE_LONG_DIR)/selftest/sim.log && grep -q 'ERRORS after 5 more frame errors' $(SATURATE_LONG_DIR)/selftest/sim.log; then \
	    echo "saturate-long-run-selftest: PASS, the wrapped count was caught"; \
	else echo "saturate-long-run-selftest: FAIL, the run did not catch the wrapped count"; exit 1; fi

# Stop case: +test=stop of the main bench on a patched copy, with the output
# held for the first 12,000 cycles and an idle cycle before the last pixel of
# every stripe. Verilator-style messages name the lane of a failed assertion.
STOP_PLUSARGS = +test=stop +out_hold_cycles=12000 +pix_idle_period=2048 +pix_idle_offset=2047

# $(1) release name, $(2) copy's folder, $(3) design sources, $(4) defines,
# $(5) clock period (ns); leaves the exit code in stop_run/status beside the copy
define stop_sim
	@mkdir -p $(dir $(2))stop_run
	@printf '%s\n' $(RESET_X_MODELS) $(addprefix -D,$(4)) $(3) $(2)/tb/photon_compressor_tb.sv > $(dir $(2))stop_run/files.f
	@echo "stop-run: +test=stop on release $(1) in the simulator, log in $(dir $(2))stop_run/sim.log"
	@log=$(dir $(2))stop_run/sim.log; status=0; start=$$(date +%s); \
	poppy sim -f $(dir $(2))stop_run/files.f --top photon_compressor_tb --timescale 1ns/1ps --seed 1 \
	    --threads 1 --build-threads 2 --messages verilator $(STOP_PLUSARGS) +period_ns=$(5) > $$log 2>&1 || status=$$?; \
	echo $$status > $(dir $(2))stop_run/status; \
	grep -aE '^\[[0-9]+\] stop: (output released|longest|case stop done)|%Error|^(ERROR|BENCH)' $$log | head -12; \
	echo "stop-run: release $(1), $$(( $$(date +%s) - start )) s"
endef

# $(1) copy's folder of a run that must pass
define stop_verdict
	@log=$(dir $(1))stop_run/sim.log; status=$$(cat $(dir $(1))stop_run/status); \
	if [ "$$status" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "stop-run: PASS"; \
	else echo "stop-run: FAIL, exit $$status"; exit 1; fi
endef

.PHONY: speed-stop-run saturate-stop-run budget-stop-run speed-stop-run-selftest
speed-stop-run: speed-copy
	$(call stop_sim,1.5,$(SPEED_SRC),$(SPEED_SOURCES),$(FULL_RATE_DEFINES),11.111)
	$(call stop_verdict,$(SPEED_SRC))

saturate-stop-run: saturate-copy
	$(call stop_sim,1.3.1,$(SATURATE_SRC),$(SATURATE_SOURCES),$(FULL_RATE_DEFINES),13.333)
	$(call stop_verdict,$(SATURATE_SRC))

budget-stop-run: budget-copy
	$(call stop_sim,1.1,$(BUDGET_SRC),$(BUDGET_SOURCES),,13.333)
	$(call stop_verdict,$(BUDGET_SRC))

# The run must fail on the grade's sources with tests/faults/early_empty_result.patch
# on top, whose lanes report an empty plane at once, also while they still
# close the stripe before: lanes 1, 3 and 5 fail their assertion and the stream stops
STOP_SELFTEST_FAULT = tests/faults/early_empty_result.patch
STOP_SELFTEST_SRC = $(SPEED)/stop_selftest/src
STOP_SELFTEST_LOG = $(SPEED)/stop_selftest/stop_run/sim.log
speed-stop-run-selftest:
	@rm -rf $(STOP_SELFTEST_SRC) && mkdir -p $(STOP_SELFTEST_SRC)
	@cp -r --parents design.json $(SATURATE_TREES) $(STOP_SELFTEST_SRC)/
	@for patch in $(SPEED_PATCHES) $(STOP_SELFTEST_FAULT); do \
	    patch -d $(STOP_SELFTEST_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@echo "speed-stop-run-selftest: the grade's sources with $(STOP_SELFTEST_FAULT) in $(STOP_SELFTEST_SRC)"
	$(call stop_sim,1.5 with the early empty result,$(STOP_SELFTEST_SRC),$(addprefix $(STOP_SELFTEST_SRC)/,$(FULL_RATE_FILES)),$(FULL_RATE_DEFINES),11.111)
	@status=$$(cat $(dir $(STOP_SELFTEST_SRC))stop_run/status); missing=0; \
	for lane in 1 3 5; do grep -q "Assertion failed in photon_compressor_tb.dut.g_lane\[$$lane\]" $(STOP_SELFTEST_LOG) || missing=1; done; \
	if [ "$$status" = 1 ] && [ $$missing = 0 ] && grep -q '^ERROR \[stop\] .* stream stopped' $(STOP_SELFTEST_LOG); then \
	    echo "speed-stop-run-selftest: PASS, lanes 1, 3 and 5 failed their assertion and the stream stopped"; \
	else echo "speed-stop-run-selftest: FAIL, exit $$status"; exit 1; fi
