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
