# Metal revision: the checks of the revised layouts, and the base it starts from

ECO_DIR := build/eco
ECO_SOURCE_PREFIX := $(ECO_DIR)/src/
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) SOURCE_PREFIX=$(ECO_SOURCE_PREFIX) SPARES_USED=1

.PHONY: check-base-defs check-base-defs-selftest eco-edits-equiv eco-checks eco-signoff

# The rebuilt base layouts must equal the released ones, whose SHA-256 the
# revision's record gives
check-base-defs: build/va_slice/final.def build/chipinge_va/final.def
	@sha256sum -c eco/release-1.2.sha256 || { echo "check-base-defs: FAIL, the rebuilt final DEFs differ from release 1.2's"; exit 1; }
	@echo "check-base-defs: PASS, both final DEFs equal release 1.2's"

# The comparison must fail on a copy of the slice's DEF with the first
# placement moved
check-base-defs-selftest: build/va_slice/final.def
	@mkdir -p build/checks/selftest/base_defs/build/va_slice
	@sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( \1 1/' build/va_slice/final.def >build/checks/selftest/base_defs/build/va_slice/final.def
	@cmp -s build/va_slice/final.def build/checks/selftest/base_defs/build/va_slice/final.def && \
	  { echo "check-base-defs-selftest: FAIL, the copy was not changed"; exit 1; } || true
	@grep va_slice eco/release-1.2.sha256 >build/checks/selftest/base_defs/list.sha256
	@if (cd build/checks/selftest/base_defs && sha256sum -c --quiet list.sha256) >/dev/null 2>&1; then \
	  echo "check-base-defs-selftest: FAIL, the changed DEF passed"; exit 1; fi
	@echo "check-base-defs-selftest: PASS, the changed slice DEF failed the comparison"

# The edits applied to release 1.2's netlists, and proved equal to the
# patched RTL before any layout
ECO_TRIAL_DIR := $(ECO_DIR)/netlist

eco-edits-equiv: eco-source build/va_slice/final.v build/chipinge_va/final.v
	@mkdir -p $(ECO_TRIAL_DIR)/va_slice $(ECO_TRIAL_DIR)/chipinge_va
	$(PYTHON) scripts/eco_netlist.py build/va_slice/final.v eco/va_slice.eco -o $(ECO_TRIAL_DIR)/va_slice/final.v
	$(PYTHON) scripts/eco_netlist.py build/chipinge_va/final.v eco/chipinge_va.eco -o $(ECO_TRIAL_DIR)/chipinge_va/final.v
	$(ECO_MAKE) EQUIV_FLOW_DIR=$(ECO_TRIAL_DIR) EQUIV_DIR=$(ECO_TRIAL_DIR)/equiv equiv-va_slice equiv-chipinge_va
