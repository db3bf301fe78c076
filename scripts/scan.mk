# Scan-cell map and chain checks

SCAN_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/chipinge_va/final.def),final,scan)
SCAN_DEFS = $(LAYOUT_DIR)/chipinge_va/$(SCAN_STAGE).def --block $(LAYOUT_DIR)/va_slice/$(SCAN_STAGE).def --lef $(LAYOUT_DIR)/va_slice/views/va_slice.lef
SCAN_DIR := $(LAYOUT_DIR)/scan
SCAN_MAP = $(SCAN_DIR)/scan_map_$(SCAN_STAGE).csv

.PHONY: scan-map check-scan check-scan-pending check-scan-selftest check-scan-plan

# Export the scan-cell map of both levels
scan-map:
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_map.py $(SCAN_DEFS) -o $(SCAN_MAP)

# Check balance, order, ends and scan wiring against the map
check-scan: scan-map
	$(PYTHON) scripts/check_chains.py $(SCAN_DEFS) --map $(SCAN_MAP)

# Accept only the failing rules that signoff/pending lists as scan_RULE
check-scan-pending: scan-map
	@$(PYTHON) scripts/check_chains.py $(SCAN_DEFS) --map $(SCAN_MAP) >$(SCAN_DIR)/check_$(SCAN_STAGE).log; \
	cat $(SCAN_DIR)/check_$(SCAN_STAGE).log; \
	status=0; \
	for rule in $$(sed -n 's/^\([a-z_]*\): FAIL.*/\1/p' $(SCAN_DIR)/check_$(SCAN_STAGE).log); do \
	  [ "$$rule" = check ] && continue; \
	  if grep -q "^scan_$$rule " signoff/pending; then echo "check-scan: $$rule is pending"; \
	  else echo "check-scan: $$rule fails and is not pending"; status=1; fi; \
	done; \
	grep -q '^check: ' $(SCAN_DIR)/check_$(SCAN_STAGE).log || { echo "check-scan: no verdict"; status=1; }; \
	exit $$status

# The check must pass the good case and fail each rule listed for the bad
# ones. A case takes its own top, slice or map where it has one, and the
# good case's otherwise.
SCAN_CASES := tests/cases/scan
SCAN_CASE_ARGS := --lef $(SCAN_CASES)/mini_slice.lef --chains 4
SCAN_BAD_CASES := bad broken swapped crossed badmap

check-scan-selftest:
	@mkdir -p build/scan
	@echo "check-scan-selftest: expecting a pass on $(SCAN_CASES)/good_top.def"
	@$(PYTHON) scripts/scan_map.py $(SCAN_CASES)/good_top.def --block $(SCAN_CASES)/good_slice.def $(SCAN_CASE_ARGS) -o build/scan/good_map.csv
	@$(PYTHON) scripts/check_chains.py $(SCAN_CASES)/good_top.def --block $(SCAN_CASES)/good_slice.def $(SCAN_CASE_ARGS) --map build/scan/good_map.csv >build/scan/selftest_good.log || \
	  { cat build/scan/selftest_good.log; echo "check-scan-selftest: FAIL, the good case failed"; exit 1; }
	@for case in $(SCAN_BAD_CASES); do \
	  top=$(SCAN_CASES)/$${case}_top.def; [ -f $$top ] || top=$(SCAN_CASES)/good_top.def; \
	  slice=$(SCAN_CASES)/$${case}_slice.def; [ -f $$slice ] || slice=$(SCAN_CASES)/good_slice.def; \
	  map=$(SCAN_CASES)/$${case}_map.csv; [ -f $$map ] || map=build/scan/good_map.csv; \
	  echo "check-scan-selftest: expecting $$(tr '\n' ' ' <$(SCAN_CASES)/$$case.expect)to fail on case $$case"; \
	  if $(PYTHON) scripts/check_chains.py $$top --block $$slice $(SCAN_CASE_ARGS) --map $$map >build/scan/selftest_$$case.log; then \
	    echo "check-scan-selftest: FAIL, case $$case passed"; exit 1; fi; \
	  while read -r rule; do \
	    grep -q "^$$rule: FAIL" build/scan/selftest_$$case.log || { echo "check-scan-selftest: FAIL, no '$$rule' failure on case $$case"; exit 1; }; \
	  done <$(SCAN_CASES)/$$case.expect; \
	done
	@echo "check-scan-selftest: PASS, every expected rule failed"

# Unit tests of the chain plan, whose rule checker is also shown failing on
# broken plans
check-scan-plan:
	$(PYTHON) -m pytest -q tests/scan_plan/test_scan_plan.py
