# Dense case simulation on the patched copy, with the probe of the window hold and the lane FIFOs

# poppy by default; verilator builds the bench as the sign-off command does
DENSE_SIMULATOR ?= poppy
DENSE_THREADS ?= 3
DENSE_LANES ?= 8
DENSE_TOP ?= photon_compressor_dense_probe
DENSE_ARGS ?=
DENSE_SIM = $(BUILD)/dense/$(DENSE_SIMULATOR)_$(DENSE_LANES)_$(DENSE_TOP)
DENSE_BENCH = tests/dense/photon_compressor_dense_tb.sv tests/dense/photon_compressor_dense_probe.sv
DENSE_KIT = $(PDK_ROOT)/sky130A/libs.ref
DENSE_MODELS = -DFUNCTIONAL -DUNIT_DELAY= \
    -v $(DENSE_KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(DENSE_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(foreach name,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,-v $(DENSE_KIT)/sky130_sram_macros/verilog/$(name).v)
DENSE_PLUSARGS = +test=dense $(DENSE_ARGS) +period_ns=13.333

ifeq ($(DENSE_SIMULATOR),verilator)
DENSE_BINARY = $(DENSE_SIM)/obj/V$(DENSE_TOP)
$(DENSE_BINARY): $(BUDGET_DESIGN) $(DENSE_BENCH)
	@mkdir -p $(DENSE_SIM)
	@echo "dense-run: building $(DENSE_TOP) at $(DENSE_LANES) lanes, log in $(DENSE_SIM)/build.log"
	@verilator --binary --timing -j $(DENSE_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -DPHOTON_COMPRESSOR_LANES=$(DENSE_LANES) $(DENSE_MODELS) --top-module $(DENSE_TOP) -Mdir $(DENSE_SIM)/obj \
	    $(BUDGET_SOURCES) $(DENSE_BENCH) > $(DENSE_SIM)/build.log 2>&1 \
	    || { grep -E '%Error' $(DENSE_SIM)/build.log | head -5; echo "dense-run: FAIL, the build failed"; exit 1; }
DENSE_COMMAND = $(DENSE_BINARY) $(DENSE_PLUSARGS)
else
DENSE_BINARY = $(DENSE_SIM)/files.f
$(DENSE_BINARY): $(BUDGET_DESIGN) $(DENSE_BENCH) FORCE
	@mkdir -p $(DENSE_SIM)
	@printf '%s\n' $(DENSE_MODELS) -nospecify -DPHOTON_COMPRESSOR_LANES=$(DENSE_LANES) $(BUDGET_SOURCES) $(DENSE_BENCH) > $@
DENSE_COMMAND = poppy sim -f $(DENSE_BINARY) --top $(DENSE_TOP) --timescale 1ns/1ps --seed 1 \
    --threads 1 --build-threads $(DENSE_THREADS) $(DENSE_PLUSARGS)
endif

# The bench runs from the root at the core clock period; a wrong word fails, a stall is a figure
.PHONY: dense-run
dense-run: $(DENSE_BINARY)
	@echo "dense-run: 16 dense stripes at $(DENSE_LANES) lanes in $(DENSE_SIMULATOR), log in $(DENSE_SIM)/sim.log"
	@status=0; $(DENSE_COMMAND) > $(DENSE_SIM)/sim.log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|PROBE|ERROR|BENCH)|^dense: [0-9]+ pixels' $(DENSE_SIM)/sim.log; \
	if [ $$status = 0 ] && grep -q '^BENCH PASS' $(DENSE_SIM)/sim.log && ! grep -q 'BENCH FAIL' $(DENSE_SIM)/sim.log; then \
	    echo "dense-run: PASS"; \
	else grep -E '%Error|Assertion|poppy: error' $(DENSE_SIM)/sim.log | head -5; echo "dense-run: FAIL, exit $$status"; exit 1; fi
