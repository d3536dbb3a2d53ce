# Proofs for the control mutants that no bench can catch

MUTANT_RTL ?= rtl
MUTANT_WORK = $(BUILD)/mutants

.PHONY: mutant-proofs mutant-proof-coder mutant-proof-packer

mutant-proofs: mutant-proof-coder mutant-proof-packer
	@echo "mutant-proofs: PASS on $(MUTANT_RTL), the coder proof and the packer proof on its slot condition, and both self-tests failed as they must"

# Run one task of a proof in its own folder and require its verdict
# (arguments: proof, task, PASS or FAIL, files to copy)
define mutant_task
	@rm -rf $(MUTANT_WORK)/$(1)_$(2)
	@mkdir -p $(MUTANT_WORK)/$(1)_$(2)
	@cp tests/mutants/$(1).sby $(4) $(MUTANT_WORK)/$(1)_$(2)/
	@echo "$(1): $(2) running, expected $(3)"
	@cd $(MUTANT_WORK)/$(1)_$(2) && sby -f $(1).sby $(2) > $(2).log 2>&1; \
	verdict=$$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' $(2).log | tail -1); \
	grep -h 'summary: Elapsed clock\|failed assertion' $(2).log | sed 's/^SBY [0-9:]* /  /'; \
	if [ "$$verdict" = "$(3)" ]; then echo "$(1): $(2) $$verdict as expected"; \
	else echo "$(1): $(2) ended in '$$verdict', expected $(3); see $(MUTANT_WORK)/$(1)_$(2)/$(2).log"; exit 1; fi
endef

CODER_PROOF_FILES = $(MUTANT_RTL)/mq_state_table.sv $(MUTANT_RTL)/mq_coder.sv tests/mutants/coder_byte_reset_check.sv
PACKER_PROOF_FILES = $(MUTANT_RTL)/stripe_packer.sv tests/mutants/packer_last_word_check.sv

# The coder's byte register mutant leaves every output unchanged after reset. The
# self-test runs the same proof on a coder that keeps its pending byte at the end
# of a pass, and must fail.
mutant-proof-coder:
	$(call mutant_task,coder_byte_reset,prove,PASS,$(CODER_PROOF_FILES))
	@$(PYTHON) tests/mutants/make_fault.py coder_byte_kept --rtl $(MUTANT_RTL) --output $(MUTANT_WORK)/coder_byte_kept
	$(call mutant_task,coder_byte_reset,selftest,FAIL,$(subst $(MUTANT_RTL)/mq_coder.sv,$(MUTANT_WORK)/coder_byte_kept/mq_coder.sv,$(CODER_PROOF_FILES)))

# The packer's segment end mutant, on the condition that no result or descriptor
# reaches the slot being sent
mutant-proof-packer:
	$(call mutant_task,packer_last_word,lanes4,PASS,$(PACKER_PROOF_FILES))
	$(call mutant_task,packer_last_word,lanes8,PASS,$(PACKER_PROOF_FILES))
	$(call mutant_task,packer_last_word,selftest,FAIL,$(PACKER_PROOF_FILES))

# Slot condition of the packer proof in simulation. A monitor bound into the
# packer of the main bench flags any descriptor or lane result for the slot being
# sent. It reaches inside the design, so it runs here and not as a sign-off
# bench, and it gives evidence for the condition, not a proof of it.
MONITOR_DIR ?= $(MUTANT_WORK)/slot_monitor
MONITOR_JOBS ?= 2
MONITOR_KIT = $(PDK_ROOT)/sky130A/libs.ref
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

# $(1) folder, $(2) design sources
define monitor_build
	@mkdir -p $(1)
	@echo "slot-monitor: building the bench with the monitor in $(1)"
	@verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(MONITOR_DEFINES) \
	    --Mdir $(1)/obj --top-module $(MONITOR_TOP) -o bench -j $(MONITOR_JOBS) \
	    -v $(MONITOR_KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(MONITOR_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	    $(foreach name,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,$(MONITOR_KIT)/sky130_sram_macros/verilog/$(name).v) \
	    $(2) $(MONITOR_BENCH) tests/mutants/packer_slot_monitor.sv > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; echo "slot-monitor: build failed, see $(1)/build.log"; exit 1; }
endef

# $(1) folder, $(2) runs; writes one line a run to $(1)/summary.txt. A raised
# error limit lets a run go on after the first flag, so that the count is whole.
define monitor_runs
	@rm -f $(1)/summary.txt
	@for run in $(2); do \
	    $(1)/obj/bench +verilator+seed+1 +verilator+error+limit+1000 $$run +period_ns=13.333 > $(1)/run.log 2>&1; \
	    cycles=$$(sed -n 's/^packer_slot_monitor: \([0-9]*\) cycles.*/\1/p' $(1)/run.log | tail -1); \
	    line="$$run: $${cycles:-no} cycles of sending, $$(grep -ac 'while it is sent' $(1)/run.log) flagged, $$(grep -a 'BENCH' $(1)/run.log | tail -1)"; \
	    echo "slot-monitor: $$line"; echo "$$line" >> $(1)/summary.txt; \
	done
endef

.PHONY: mutant-slot-monitor mutant-slot-monitor-selftest
MONITOR_INPUTS = $(MONITOR_BENCH) tests/mutants/packer_slot_monitor.sv

$(MONITOR_DIR)/rtl/obj/bench: $(MONITOR_SOURCES) $(MONITOR_INPUTS)
	$(call monitor_build,$(MONITOR_DIR)/rtl,$(MONITOR_SOURCES))

mutant-slot-monitor: $(MONITOR_DIR)/rtl/obj/bench
	$(call monitor_runs,$(MONITOR_DIR)/rtl,$(MONITOR_RUNS))
	@if test -s $(MONITOR_DIR)/rtl/summary.txt \
	    && ! grep -qv ' [0-9][0-9]* cycles of sending, 0 flagged, ' $(MONITOR_DIR)/rtl/summary.txt; then \
	    echo "slot-monitor: PASS, no run sent a descriptor or result to the slot being sent"; \
	else echo "slot-monitor: FAIL"; exit 1; fi

# The monitor must fire on a window that starts a stripe in a slot not yet sent
MONITOR_FAULT = $(MONITOR_DIR)/selftest/fault/context_window.sv
MONITOR_FAULT_SOURCES = $(patsubst rtl/context_window.sv,$(MONITOR_FAULT),$(MONITOR_SOURCES))

$(MONITOR_FAULT): rtl/context_window.sv tests/mutants/make_fault.py
	@$(PYTHON) tests/mutants/make_fault.py window_ignores_busy --output $(dir $@)

$(MONITOR_DIR)/selftest/obj/bench: $(MONITOR_FAULT_SOURCES) $(MONITOR_INPUTS)
	$(call monitor_build,$(MONITOR_DIR)/selftest,$(MONITOR_FAULT_SOURCES))

mutant-slot-monitor-selftest: $(MONITOR_DIR)/selftest/obj/bench
	$(call monitor_runs,$(MONITOR_DIR)/selftest,$(MONITOR_SELFTEST_RUNS))
	@if grep -q ' [1-9][0-9]* flagged' $(MONITOR_DIR)/selftest/summary.txt; then \
	    echo "slot-monitor-selftest: PASS, the monitor flagged the faulty window"; \
	else echo "slot-monitor-selftest: FAIL, no violation was flagged"; exit 1; fi
