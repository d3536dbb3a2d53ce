# Stop case: the generator's check against release 1.1's model, and its self-test

STOP_GEN = $(PYTHON) tests/stop/gen_stop.py
STOP_CASE_FILES = $(addprefix tests/cases/stop.,pix exp len cfg)
STOP_SELFTEST = $(BUILD)/stop/selftest
STOP_DAMAGED_LINE ?= 1500

.PHONY: stop-case stop-case-check stop-case-selftest

# Rewrite the case files from the patched copy's model
stop-case: $(BUDGET_DESIGN)
	$(STOP_GEN) --model $(BUDGET_SRC)

stop-case-check: $(BUDGET_DESIGN)
	$(STOP_GEN) --model $(BUDGET_SRC) --check

# The check must fail on a copy of the case with one pixel's count changed
stop-case-selftest: $(BUDGET_DESIGN)
	@rm -rf $(STOP_SELFTEST)
	@mkdir -p $(STOP_SELFTEST)
	@cp $(STOP_CASE_FILES) $(STOP_SELFTEST)/
	@awk 'NR == $(STOP_DAMAGED_LINE) {$$0 = ($$0 == "00fff") ? "00ffe" : "00fff"} {print}' \
	    tests/cases/stop.pix > $(STOP_SELFTEST)/stop.pix
	@if cmp -s tests/cases/stop.pix $(STOP_SELFTEST)/stop.pix; then \
	    echo "stop-case-selftest: FAIL, the copy was not changed"; exit 1; fi
	@echo "stop-case-selftest: line $(STOP_DAMAGED_LINE) of $(STOP_SELFTEST)/stop.pix changed"
	@out=$$($(STOP_GEN) --model $(BUDGET_SRC) --check --output $(STOP_SELFTEST) 2>&1); status=$$?; \
	echo "$$out" | tail -3; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'stale or missing in .*: stop\.pix$$'; then \
	    echo "stop-case-selftest: PASS, the changed pixel was caught"; \
	else echo "stop-case-selftest: FAIL, exit $$status"; exit 1; fi
