# Continuous integration

SIGNOFF ?= signoff
CI_FUNCTION_JOBS ?= 4
CI_LEVELS := va_slice chipinge_va
CI_ECO_LEVELS := va_slice_eco chipinge_va_eco

.PHONY: ci ci-model ci-function ci-function-eco ci-layout ci-flow ci-early ci-layout-checks ci-eco ci-netlist ci-equiv

# Run the function checks of release 1.2 and of release 1.3 beside the
# layout and its checks, which need none of their results
ci: ci-model
	@$(MAKE) --no-print-directory -j3 ci-function ci-function-eco ci-layout
	@echo "ci: every step passed"

ci-layout:
	@$(MAKE) --no-print-directory -j1 ci-flow ci-early ci-layout-checks ci-eco ci-netlist ci-equiv

# Check the reference model, as released and as patched for release 1.3
ci-model: eco-source
	@echo "ci: reference model tests"
	$(PYTHON) -m pytest -q model/test_model.py
	cd $(ECO_DIR)/src && $(PYTHON) -m pytest -q model/test_model.py

# Run the function checks of both levels
ci-function:
	@for level in $(CI_LEVELS); do \
	  echo "ci: function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	    --out build/ci/function-$$level || exit 1; \
	done

# The same for release 1.3's patched sources, after the bench has failed a
# merger that sends a stale step after every core reset
ci-function-eco: eco-source
	$(MAKE) sim-eco-stale-step-probe
	@for level in $(CI_ECO_LEVELS); do \
	  echo "ci: function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	    --out build/ci/function-$$level || exit 1; \
	done

# Build both levels at full size through detailed routing and the final stage
ci-flow:
	@echo "ci: layout flow of both levels"
	$(MAKE) final-va_slice
	$(MAKE) final-chipinge_va

# Hold each placed level's constraints and taps to the limits
ci-early:
	@for level in $(CI_LEVELS); do \
	  echo "ci: early sign-off of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/place.def -j $(SIGNOFF_JOBS) \
	    --out build/ci/early-$$level || exit 1; \
	done

# Hold the layout to the floorplan, scan and spare-cell targets
ci-layout-checks:
	$(MAKE) check-floorplan check-floorplan-selftest
	$(MAKE) check-scan-selftest check-scan-plan check-scan-pending pin-order-selftest ir-map-selftest
	$(MAKE) check-spares check-spares-selftest

# Hold the rebuilt layouts to release 1.2, run the metal-only change of both
# levels on them, the slice's trial edit and the self-tests of its comparison,
# edit and slew checks, and prove the revised netlists equal to the patched RTL
ci-eco: eco-source
	$(MAKE) check-base-defs check-base-defs-selftest
	$(MAKE) eco-va_slice eco-chipinge_va eco-trial
	$(MAKE) eco-compare-selftest eco-edits-selftest eco-slew-selftest
	$(ECO_MAKE) equiv-va_slice equiv-chipinge_va
	$(ECO_MAKE) check-version-ties sim-idcode-netlist

# Simulate the latest netlists, and check the top's IDCODE version ties
ci-netlist:
	$(MAKE) sim-selftest sim-reset-netlist sim-bist-netlist sim-scan-netlist sim-idcode-netlist
	$(MAKE) check-version-ties check-version-ties-selftest

# Prove the latest netlist of the flow equal to the RTL at both levels, and
# see the job fail on bad netlists
ci-equiv:
	$(MAKE) equiv-va_slice
	$(MAKE) equiv-chipinge_va
	$(MAKE) equiv-selftest
