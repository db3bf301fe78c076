# Release 1.3 sources

# Release 1.2's RTL, testbench, model and netlist testbenches are frozen, and
# the changes of the metal-only revision are patches in eco/. They are applied
# in this order to a fresh copy, which is made again whenever a patch or a
# copied file changes.
ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/netlist_tb.patch
ECO_BENCH_PATCHES := $(filter-out eco/rtl.patch,$(ECO_PATCHES))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/netlist/*.sv tests/netlist/*.svh tests/cases/*/*.hex tests/cases/*/info.txt))
ECO_TOOLS := scripts/eco_source.mk scripts/eco_apply.sh scripts/eco_design_json.py
ECO_CASES := short_pass_restart first_flag_in_line matching_status
ECO_UNLISTED := $(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch))

# The bench holds twelve runs at most, all taken, so the review's directed
# runs follow the last one
ECO_REVIEW_RUN := --run "+test=pass_writes +seed=7" --extra "+then=review"

.PHONY: eco-source eco-base eco-source-selftest

# patched sources and their design descriptions
eco-source: $(ECO_DIR)/src/applied $(ECO_DIR)/chipinge_va.json $(ECO_DIR)/va_slice.json

# release 1.2's RTL with the testbench and model patches alone
eco-base: $(ECO_DIR)/base/applied

# Copy, patch and write the new cases: tree, patches
define eco_tree
	@test -z "$(ECO_UNLISTED)" || { echo "eco: FAIL, $(ECO_UNLISTED) not in ECO_PATCHES"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp --parents $(ECO_SOURCES) $(1)/
	@scripts/eco_apply.sh $(1) $(2)
	@echo "eco: writing the cases $(ECO_CASES) in $(1)"
	@cd $(1) && $(PYTHON) model/make_cases.py $(ECO_CASES)
	@touch $(1)/applied
endef

$(ECO_DIR)/src/applied: $(call content,$(ECO_PATCHES) $(ECO_SOURCES) $(ECO_TOOLS))
	$(call eco_tree,$(ECO_DIR)/src,$(ECO_PATCHES))

$(ECO_DIR)/base/applied: $(call content,$(ECO_BENCH_PATCHES) $(ECO_SOURCES) $(ECO_TOOLS))
	$(call eco_tree,$(ECO_DIR)/base,$(ECO_BENCH_PATCHES))

$(ECO_DIR)/chipinge_va.json: design.json $(ECO_DIR)/src/applied scripts/eco_design_json.py
	$(PYTHON) scripts/eco_design_json.py design.json $(ECO_DIR)/src -o $@ $(ECO_REVIEW_RUN)

$(ECO_DIR)/va_slice.json: designs/va_slice.json $(ECO_DIR)/src/applied scripts/eco_design_json.py
	$(PYTHON) scripts/eco_design_json.py designs/va_slice.json $(ECO_DIR)/src -o $@ $(ECO_REVIEW_RUN)

# The RTL patch with one context line changed must stop the tree
eco-source-selftest:
	@mkdir -p $(ECO_DIR)/selftest
	@sed '0,/^ .*logic/s/logic/wire/' eco/rtl.patch >$(ECO_DIR)/selftest/rtl_bad_context.patch
	@cmp -s eco/rtl.patch $(ECO_DIR)/selftest/rtl_bad_context.patch && { echo "eco-source-selftest: FAIL, no line changed"; exit 1; } || true
	@rm -rf $(ECO_DIR)/selftest/tree && mkdir -p $(ECO_DIR)/selftest/tree && cp --parents $(ECO_SOURCES) $(ECO_DIR)/selftest/tree/
	@if scripts/eco_apply.sh $(ECO_DIR)/selftest/tree $(ECO_DIR)/selftest/rtl_bad_context.patch >$(ECO_DIR)/selftest/apply.log 2>&1; then \
	  cat $(ECO_DIR)/selftest/apply.log; echo "eco-source-selftest: FAIL, the bad patch applied"; exit 1; fi
	@grep -q 'eco: FAIL, .*rtl_bad_context.patch does not apply' $(ECO_DIR)/selftest/apply.log || \
	  { cat $(ECO_DIR)/selftest/apply.log; echo "eco-source-selftest: FAIL, no failure message"; exit 1; }
	@tail -1 $(ECO_DIR)/selftest/apply.log
	@echo "eco-source-selftest: PASS, a patch with a changed context line stopped the tree"
