# Cell list, synthesis and equivalence rules

PDK_ROOT ?= /opt/pdk
BUILD ?= build
KIT := $(PDK_ROOT)/sky130A/libs.ref
PYTHON ?= python3

# Every target is rebuilt when the content of its inputs changes, never for a date alone. The
# stamp behind it is rewritten only when the sums of the inputs and the settings differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# Approved cell list
CELLS_DIR := $(BUILD)/cells
CELLS_LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELLS_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELLS_LISTS := $(addprefix $(CELLS_DIR)/,approved.txt dont_use.txt clock_cells.txt cts_buffers.txt)

$(CELLS_DIR)/inputs.sha256: flow/cell_list.py $(CELLS_LIBERTY) $(CELLS_LEF) FORCE
	$(call content_stamp,cells)

$(CELLS_LISTS) &: $(CELLS_DIR)/inputs.sha256
	$(PYTHON) flow/cell_list.py --liberty $(CELLS_LIBERTY) --lef $(CELLS_LEF) --out $(CELLS_DIR)

.PHONY: cells
cells: $(CELLS_LISTS)

# SRAM views for the flow
MACRO_DIR := $(BUILD)/macros
MACRO_NAMES := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_KIT_VIEWS := $(foreach name,$(MACRO_NAMES),$(KIT)/sky130_sram_macros/lef/$(name).lef \
    $(KIT)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(MACRO_DIR)/$(name).lef)
MACRO_LIBERTY := $(foreach name,$(MACRO_NAMES),$(MACRO_DIR)/$(name)_TT_1p8V_25C.lib)

$(MACRO_DIR)/inputs.sha256: flow/macro_views.py $(MACRO_KIT_VIEWS) FORCE
	$(call content_stamp,macros)

$(MACRO_LEFS) $(MACRO_LIBERTY) &: $(MACRO_DIR)/inputs.sha256
	$(PYTHON) flow/macro_views.py --kit $(KIT)/sky130_sram_macros --out $(MACRO_DIR)

.PHONY: macro-views
macro-views: $(MACRO_LEFS) $(MACRO_LIBERTY)

# Synthesis
SYNTH_TOP ?= photon_compressor
SYNTH_THREADS ?= 4
SYNTH_DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_SOURCES ?= $(or $(SYNTH_DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))
SYNTH_DEFINES ?=
SYNTH_SDC ?= constraints/func.sdc
SYNTH_LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_SOURCES) $(SYNTH_SDC) /opt/signoff/sdc.tcl tools/synth.tcl \
        $(CELLS_DIR)/dont_use.txt $(SYNTH_LIBERTY) $(MACRO_LIBERTY) $(SYNTH_LEF) FORCE
	$(call content_stamp,$(SYNTH_VERSION) top $(SYNTH_TOP) threads $(SYNTH_THREADS)$(if $(SYNTH_DEFINES), defines $(SYNTH_DEFINES)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: no RTL found"; exit 1; }
	@rm -f $@
	@echo "synth: $(SYNTH_TOP) from $(words $(SYNTH_SOURCES)) files, log in $(SYNTH_DIR)/synth.log"
	gatesyn tools/synth.tcl top $(SYNTH_TOP) sources "$(SYNTH_SOURCES)" sdc $(SYNTH_SDC) \
	    liberty $(SYNTH_LIBERTY) macro_liberty "$(MACRO_LIBERTY)" lef $(SYNTH_LEF) \
	    dont_use $(CELLS_DIR)/dont_use.txt threads $(SYNTH_THREADS) netlist $@ defines "$(SYNTH_DEFINES)" \
	    stages $(SYNTH_STAGES) reports $(SYNTH_DIR)/reports > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[0-2]|^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Off-list instances
.PHONY: offlist offlist-selftest
offlist: $(SYNTH_NETLIST) $(CELLS_LISTS)
	$(PYTHON) flow/offlist_count.py --approved $(CELLS_DIR)/approved.txt \
	    --clock-cells $(CELLS_DIR)/clock_cells.txt $(SYNTH_NETLIST)

offlist-selftest: $(CELLS_LISTS)
	@for case in offlist_buf16.v:'off list .*__buf_16' offlist_clock_buf.def:'on clock .*__buf_8'; do \
	    file=tests/cases/$${case%%:*}; expected=$${case#*:}; \
	    echo "offlist-selftest: the count must fail on $$file"; \
	    out=$$($(PYTHON) flow/offlist_count.py --approved $(CELLS_DIR)/approved.txt \
	        --clock-cells $(CELLS_DIR)/clock_cells.txt $$file 2>&1); status=$$?; echo "$$out"; \
	    if [ $$status -eq 1 ] && echo "$$out" | grep -q "$$expected"; then \
	        echo "offlist-selftest: PASS, $$file was caught"; \
	    else echo "offlist-selftest: FAIL, exit $$status on $$file"; exit 1; fi; \
	done

# Equivalence with the RTL
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_ROOT = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv
PLACED_NETLIST ?= $(BUILD)/place/$(SYNTH_TOP).v
EQUIV_ENV = EQUIV_TOP=$(SYNTH_TOP) EQUIV_SOURCES="$(SYNTH_SOURCES)" EQUIV_DEFINES="$(SYNTH_DEFINES)" \
    EQUIV_LIBERTY="$(SYNTH_LIBERTY) $(MACRO_LIBERTY)" EQUIV_APPROVED=$(CELLS_DIR)/approved.txt \
    EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S)
EQUIV_INPUTS := $(SYNTH_SOURCES) $(SYNTH_LIBERTY) $(MACRO_LIBERTY) $(CELLS_DIR)/approved.txt \
    tools/equiv.sh tools/strip_ports.py

$(BUILD)/equiv/synth.sha256: $(EQUIV_INPUTS) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(shell eqcheck --version 2>/dev/null) $(EQUIV_WALL_S)$(if $(SYNTH_DEFINES), defines $(SYNTH_DEFINES)))

$(BUILD)/equiv/synth.pass: $(BUILD)/equiv/synth.sha256
	@rm -f $@
	$(EQUIV_ENV) bash tools/equiv.sh $(EQUIV_ROOT)/synth $(SYNTH_NETLIST) $(SYNTH_STAGES)
	@touch $@

$(BUILD)/equiv/placed.sha256: $(EQUIV_INPUTS) $(PLACED_NETLIST) FORCE
	$(call content_stamp,$(shell eqcheck --version 2>/dev/null) $(EQUIV_WALL_S)$(if $(SYNTH_DEFINES), defines $(SYNTH_DEFINES)))

$(BUILD)/equiv/placed.pass: $(BUILD)/equiv/placed.sha256
	@rm -f $@
	$(EQUIV_ENV) bash tools/equiv.sh $(EQUIV_ROOT)/placed $(PLACED_NETLIST) $(SYNTH_STAGES)
	@touch $@

.PHONY: equiv equiv-placed equiv-selftest
equiv: $(BUILD)/equiv/synth.pass
equiv-placed: $(BUILD)/equiv/placed.pass

# A netlist with one gate changed must not pass
equiv-selftest: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/equiv
	@$(PYTHON) -c 'import re,sys; t=open(sys.argv[1]).read(); n=re.subn(r"sky130_fd_sc_hd__nand2_1\b","sky130_fd_sc_hd__nor2_1",t,count=1); assert n[1]==1; open(sys.argv[2],"w").write(n[0])' \
	    $(SYNTH_NETLIST) $(BUILD)/equiv/changed.v
	@echo "equiv-selftest: one nand2 of the netlist is now a nor2, the proof must fail"
	@status=0; $(EQUIV_ENV) bash tools/equiv.sh $(EQUIV_ROOT)/changed $(BUILD)/equiv/changed.v $(SYNTH_STAGES) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-selftest: PASS, the difference was found"; \
	else echo "equiv-selftest: FAIL, exit $$status"; exit 1; fi

# Equivalence of a netlist that the caller has built to the sources given, in a folder by name
EQUIV_NAME ?= netlist
.PHONY: equiv-netlist
equiv-netlist:
	@test -s "$(EQUIV_NETLIST)" || { echo "equiv-netlist: no netlist '$(EQUIV_NETLIST)'"; exit 1; }
	$(EQUIV_ENV) bash tools/equiv.sh $(EQUIV_ROOT)/$(EQUIV_NAME) $(EQUIV_NETLIST) $(SYNTH_STAGES)
