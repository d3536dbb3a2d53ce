# Dense case: the generator's check against release 1.1's model, and its self-test

DENSE_GEN = $(PYTHON) tests/dense/gen_dense.py
DENSE_CASE_FILES = $(addprefix tests/cases/dense.,pix exp len cfg)
DENSE_SELFTEST = $(BUILD)/dense/selftest
DENSE_DAMAGED_LINE ?= 1000

.PHONY: dense-case dense-case-check dense-case-selftest

# Rewrite the case files from the patched copy's model
dense-case: $(BUDGET_DESIGN)
	$(DENSE_GEN) --model $(BUDGET_SRC)

dense-case-check: $(BUDGET_DESIGN)
	$(DENSE_GEN) --model $(BUDGET_SRC) --check

# The check must fail on a copy of the case whose expected word on one line is changed
dense-case-selftest: $(BUDGET_DESIGN)
	@rm -rf $(DENSE_SELFTEST)
	@mkdir -p $(DENSE_SELFTEST)
	@cp $(DENSE_CASE_FILES) $(DENSE_SELFTEST)/
	@awk 'NR == $(DENSE_DAMAGED_LINE) {last = substr($$0, length($$0)); \
	    $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0")} {print}' \
	    tests/cases/dense.exp > $(DENSE_SELFTEST)/dense.exp
	@if cmp -s tests/cases/dense.exp $(DENSE_SELFTEST)/dense.exp; then \
	    echo "dense-case-selftest: FAIL, the copy was not changed"; exit 1; fi
	@echo "dense-case-selftest: line $(DENSE_DAMAGED_LINE) of $(DENSE_SELFTEST)/dense.exp changed"
	@out=$$($(DENSE_GEN) --model $(BUDGET_SRC) --check --output $(DENSE_SELFTEST) 2>&1); status=$$?; \
	echo "$$out" | tail -3; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'stale or missing in .*: dense\.exp$$'; then \
	    echo "dense-case-selftest: PASS, the changed word was caught"; \
	else echo "dense-case-selftest: FAIL, exit $$status"; exit 1; fi
