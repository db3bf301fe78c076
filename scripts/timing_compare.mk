# Flow timing beside sign-off's, on the final layout of each level

COMPARE_LEVELS := va_slice chipinge_va
COMPARE_MODES := func capture mbist shift
# Sign-off's own folder of a --only slack,electrical run, which
# timing-signoff-LEVEL fills
COMPARE_SIGNOFF ?= build/signoff_timing
SIGNOFF_JOBS ?= 4

.PHONY: $(foreach level,$(COMPARE_LEVELS),timing-compare-$(level) timing-signoff-$(level)) timing-compare-selftest

# Time one mode of a level on the flow's SPEFs and on sign-off's: level, mode
define compare_mode
	@echo "timing compare: $(1) $(2), log in build/$(1)/timing_compare/$(2).log"
	@LEVEL=$(1) COMPARE_MODE=$(2) COMPARE_OUT=build/$(1)/timing_compare/$(2).tsv \
	  COMPARE_SPEFS="flow build/$(1)/final_%CORNER%.spef signoff $(COMPARE_SIGNOFF)/$(1)/parasitics/%CORNER%_*.spef" \
	  THREADS=$(PNR_THREADS) $(PNR) scripts/timing_compare.tcl >build/$(1)/timing_compare/$(2).log 2>&1 || \
	  { tail -3 build/$(1)/timing_compare/$(2).log; echo "timing compare: FAIL, $(1) $(2) did not finish"; exit 1; }
endef

define level_compare
timing-signoff-$(1):
	signoff run signoff/$(1).toml --only slack,electrical -j $(SIGNOFF_JOBS) --out $(COMPARE_SIGNOFF)/$(1)

timing-compare-$(1): build/$(1)/reports/timing_compare.txt

# The final layout is read, never made here, because a rule on it would
# start the flow
build/$(1)/reports/timing_compare.txt: scripts/timing_compare.tcl scripts/timing_compare.py FORCE
	@test -f build/$(1)/final.odb || { echo "timing compare: FAIL, no build/$(1)/final.odb"; exit 1; }
	@test -f $(COMPARE_SIGNOFF)/$(1)/report.json || { echo "timing compare: FAIL, no sign-off run in $(COMPARE_SIGNOFF)/$(1) (make timing-signoff-$(1))"; exit 1; }
	@mkdir -p build/$(1)/timing_compare build/$(1)/reports
	@rm -f build/$(1)/timing_compare/*.tsv
	$(foreach mode,$(COMPARE_MODES),$(call compare_mode,$(1),$(mode))
	)
	$(PYTHON) scripts/timing_compare.py $(1) --flow build/$(1)/timing_compare --signoff $(COMPARE_SIGNOFF)/$(1) \
	  --flow-spef build/$(1)/final_%CORNER%.spef --out $$@
endef
$(foreach level,$(COMPARE_LEVELS),$(eval $(call level_compare,$(level))))

# A sign-off report cut short, and a line that does not read, must each stop
# the comparison of the slice
COMPARE_BAD := build/va_slice/timing_compare_selftest

timing-compare-selftest:
	@test -f build/va_slice/timing_compare/func.tsv || { echo "timing-compare-selftest: FAIL, run make timing-compare-va_slice first"; exit 1; }
	@for case in truncated garbled; do \
	  rm -rf $(COMPARE_BAD)/$$case && mkdir -p $(COMPARE_BAD)/$$case && \
	  cp -rs $(abspath $(COMPARE_SIGNOFF)/va_slice) $(COMPARE_BAD)/$$case/signoff && \
	  facts=$$(ls -d $(COMPARE_BAD)/$$case/signoff/timing/func/slow_*)/sta.tsv && rm $$facts && \
	  if [ $$case = truncated ]; then \
	    head -n 2000 $$(readlink -f $(COMPARE_SIGNOFF)/va_slice/timing/func/$$(basename $$(dirname $$facts))/sta.tsv) >$$facts; expected="no end line"; \
	  else \
	    sed '0,/^slack\tmax\tsetup/s/^\(slack\tmax\tsetup\t0\t\)[-0-9.]*/\1 0.1x/' \
	      $(COMPARE_SIGNOFF)/va_slice/timing/func/$$(basename $$(dirname $$facts))/sta.tsv >$$facts; expected="cannot read the slack line"; \
	  fi; \
	  echo "timing-compare-selftest: $$case sign-off report, expecting '$$expected'"; \
	  if $(PYTHON) scripts/timing_compare.py va_slice --flow build/va_slice/timing_compare --signoff $(COMPARE_BAD)/$$case/signoff \
	      --flow-spef build/va_slice/final_%CORNER%.spef --out $(COMPARE_BAD)/$$case/timing_compare.txt >$(COMPARE_BAD)/$$case/log 2>&1; then \
	    echo "timing-compare-selftest: FAIL, the $$case report passed"; exit 1; fi; \
	  grep -q "FAIL, .*$$expected" $(COMPARE_BAD)/$$case/log || \
	    { echo "timing-compare-selftest: FAIL, the $$case report stopped for another reason:"; tail -1 $(COMPARE_BAD)/$$case/log; exit 1; }; \
	done
	@echo "timing-compare-selftest: PASS, both bad reports stopped the comparison"
