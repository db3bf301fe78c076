# Layout checks: flat timing across the levels, hold-buffer area, IR drop

include tools/activity.mk

CHECK_STAGE ?= clock
CHECK_DIR := $(LAYOUT_DIR)/checks/$(CHECK_STAGE)
CHECK_LEVELS := va_slice chipinge_va
CHECK_MODES := func shift capture mbist
CHECK_CORNERS := slow fast
CHECK_THREADS ?= 4
CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Limits
FLAT_SKEW_LIMIT ?= 0.8
HOLD_LIMIT_PCT ?= 2.0
IR_SCALE ?= 1.25
IR_LIMITS ?= va_slice=1.5 chipinge_va=0.5

# Max RC at the slow corner and min RC at the fast one, about the
# platform's nominal extraction rules, as the flow scales its own
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88

.PHONY: checks check-databases check-flat-timing check-flat-timing-selftest check-hold-area check-hold-area-selftest \
        check-ir check-ir-selftest ir-maps ir-map-selftest

checks: check-flat-timing check-hold-area check-ir

# Netlist and parasitics of each level: nominal ones for power, and each
# corner's for timing
CHECK_SPEFS := $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/$(level).spef)
CHECK_NETLISTS := $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/$(level).v)
CHECK_CORNER_SPEFS := $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/$(level)_$(corner).spef))

# Copy a file of the flow when it is newer: source, copy
define copy_newer
	@test -f $(1) || { echo "checks: no $(1)"; exit 1; }
	@if [ ! $(2) -nt $(1) ]; then mkdir -p $(dir $(2)); cp $(1) $(2); echo "checks: $(2) from $(1)"; fi
endef

ifeq ($(CHECK_STAGE),final)

# The flow writes the routed netlist and the extracted parasitics itself
$(CHECK_NETLISTS): $(CHECK_DIR)/%.v: check-databases
	$(call copy_newer,$(LAYOUT_DIR)/$*/final.v,$@)

$(CHECK_SPEFS): $(CHECK_DIR)/%.spef: check-databases
	$(call copy_newer,$(LAYOUT_DIR)/$*/final_typ.spef,$@)

$(foreach corner,$(CHECK_CORNERS),$(eval \
  $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/$(level)_$(corner).spef): \
    $(CHECK_DIR)/%_$(corner).spef: check-databases ; \
	$$(call copy_newer,$(LAYOUT_DIR)/$$*/final_$(corner).spef,$$@)))

else

# The layout databases are read, never made here: a rule on them would start
# the flow. A level is redone when its database is newer than its parasitics.
$(CHECK_SPEFS): $(CHECK_DIR)/%.spef: scripts/level_parasitics.tcl check-databases
	@test -f build/$*/$(CHECK_STAGE).odb || { echo "checks: no build/$*/$(CHECK_STAGE).odb"; exit 1; }
	@if [ ! $@ -nt build/$*/$(CHECK_STAGE).odb ] || [ ! $@ -nt scripts/level_parasitics.tcl ]; then \
	  mkdir -p $(CHECK_DIR)/logs; \
	  echo "checks: netlist and parasitics of $* at $(CHECK_STAGE), log in $(CHECK_DIR)/logs/$*_parasitics.log"; \
	  CHECK_LEVEL=$* CHECK_STAGE=$(CHECK_STAGE) CHECK_OUT=$(CHECK_DIR) THREADS=$(CHECK_THREADS) \
	    $(PNR) scripts/level_parasitics.tcl >$(CHECK_DIR)/logs/$*_parasitics.log 2>&1 || \
	    { echo "checks: parasitics of $* failed"; rm -f $@; exit 1; }; \
	  grep -E '^(parasitics:|Found)' $(CHECK_DIR)/logs/$*_parasitics.log; \
	fi

$(CHECK_NETLISTS): $(CHECK_DIR)/%.v: $(CHECK_DIR)/%.spef
	@test -f $@

# Max RC at the slow corner and min RC at the fast one
$(foreach corner,$(CHECK_CORNERS),$(eval \
  $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/$(level)_$(corner).spef): \
    $(CHECK_DIR)/%_$(corner).spef: $(CHECK_DIR)/%.spef scripts/spef_scale.py ; \
	$$(PYTHON) scripts/spef_scale.py $$< $(RC_SCALE_$(corner)) $$@))

endif

FLAT_INPUTS := $(CHECK_NETLISTS) $(CHECK_CORNER_SPEFS)

# Run flat timing in one mode and corner: mode, corner, report folder, more settings
define flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_VIEWS=$(CHECK_DIR) FLAT_REPORTS=$(3) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	  THREADS=$(CHECK_THREADS) $(4) $(PNR) scripts/flat_timing.tcl >$(3)/$(1)_$(2).log 2>&1
endef

# Flat timing of every mode and corner
check-flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl
	@mkdir -p $(CHECK_DIR)/flat
	@rm -f $(CHECK_DIR)/flat/*.summary
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    echo "check-flat-timing: $$mode $$corner, log in $(CHECK_DIR)/flat/$${mode}_$$corner.log"; \
	    $(call flat_run,$${mode},$${corner},$(CHECK_DIR)/flat) || status=1; \
	    grep -E '^flat: .*(skew|PASS|FAIL)' $(CHECK_DIR)/flat/$${mode}_$$corner.log | tail -3; \
	    test -f $(CHECK_DIR)/flat/$${mode}_$$corner.summary || { echo "check-flat-timing: $$mode $$corner did not finish"; status=1; }; \
	  done; \
	done; \
	printf '%-8s %-5s %9s %10s %9s %10s %7s  %s\n' mode corner setup_wns setup_tns hold_wns hold_tns skew failures; \
	for summary in $(CHECK_DIR)/flat/*.summary; do \
	  awk '{value[$$1] = $$2} END {printf "%-8s %-5s %9s %10s %9s %10s %7s  %s\n", value["mode"], value["corner"], \
	    value["setup_wns_ns"], value["setup_tns_ns"], value["hold_wns_ns"], value["hold_tns_ns"], value["skew_ns"], value["failures"]}' $$summary; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-flat-timing: FAIL"; exit 1; fi; \
	echo "check-flat-timing: PASS"

# The check must fail on a slice with one branch below its clock root built
# from the smallest buffer, and must see that branch's registers late: its
# skew must exceed that of the unchanged slices by SELFTEST_SKEW_RISE
SELFTEST_SKEW_RISE ?= 0.3

check-flat-timing-selftest: $(FLAT_INPUTS) scripts/flat_timing.tcl tests/cases/check_flat_timing/weaken_branch.py
	@mkdir -p $(CHECK_DIR)/selftest/good $(CHECK_DIR)/selftest/bad
	$(PYTHON) tests/cases/check_flat_timing/weaken_branch.py $(CHECK_DIR)/va_slice.v $(CHECK_DIR)/selftest/va_slice_weak_branch.v
	@echo "check-flat-timing-selftest: the unchanged slices, log in $(CHECK_DIR)/selftest/good/func_slow.log"
	@$(call flat_run,func,slow,$(CHECK_DIR)/selftest/good) || true
	@test -f $(CHECK_DIR)/selftest/good/func_slow.summary || { echo "check-flat-timing-selftest: FAIL, the unchanged run did not finish"; exit 1; }
	@echo "check-flat-timing-selftest: expecting a skew failure from the weak branch in every slice"
	@if $(call flat_run,func,slow,$(CHECK_DIR)/selftest/bad,FLAT_SLICE_NETLIST=$(CHECK_DIR)/selftest/va_slice_weak_branch.v); then \
	  echo "check-flat-timing-selftest: FAIL, the weak branch passed"; exit 1; fi
	@grep -E '^flat: .*(clock arrival|skew)' $(CHECK_DIR)/selftest/bad/func_slow.log
	@grep -q '^flat: func slow FAIL: .*skew' $(CHECK_DIR)/selftest/bad/func_slow.log || \
	  { echo "check-flat-timing-selftest: FAIL, no skew failure"; exit 1; }
	@good=$$(awk '$$1 == "skew_ns" {print $$2}' $(CHECK_DIR)/selftest/good/func_slow.summary); \
	bad=$$(awk '$$1 == "skew_ns" {print $$2}' $(CHECK_DIR)/selftest/bad/func_slow.summary); \
	echo "check-flat-timing-selftest: skew $$good ns unchanged, $$bad ns with the weak branch"; \
	awk -v good=$$good -v bad=$$bad -v rise=$(SELFTEST_SKEW_RISE) 'BEGIN {exit !(bad >= good + rise)}' || \
	  { echo "check-flat-timing-selftest: FAIL, skew rose by less than $(SELFTEST_SKEW_RISE) ns"; exit 1; }
	@echo "check-flat-timing-selftest: PASS, the weak branch failed on skew"

# Hold-buffer area by level and over the whole chip
check-hold-area: scripts/hold_area.py
	@for level in $(CHECK_LEVELS); do \
	  test -f $(LAYOUT_DIR)/$$level/$(CHECK_STAGE).def || { echo "check-hold-area: no $(LAYOUT_DIR)/$$level/$(CHECK_STAGE).def"; exit 1; }; \
	done
	$(PYTHON) scripts/hold_area.py --lef $(CELL_LEF) --limit-pct $(HOLD_LIMIT_PCT) \
	  $(foreach level,$(CHECK_LEVELS),--level $(level) $(LAYOUT_DIR)/$(level)/$(CHECK_STAGE).def)

# The check must fail on a small slice with hold buffers and delay cells
check-hold-area-selftest: scripts/hold_area.py tests/cases/hold_area/bad_slice.def
	@mkdir -p build/checks/selftest
	@echo "check-hold-area-selftest: expecting a failure on tests/cases/hold_area/bad_slice.def"
	@if $(PYTHON) scripts/hold_area.py --lef $(CELL_LEF) --limit-pct $(HOLD_LIMIT_PCT) \
	    --level va_slice tests/cases/hold_area/bad_slice.def >build/checks/selftest/hold_area.log; then \
	  echo "check-hold-area-selftest: FAIL, the bad layout passed"; exit 1; fi
	@grep -q '^va_slice .* 5 .* FAIL$$' build/checks/selftest/hold_area.log || \
	  { echo "check-hold-area-selftest: FAIL, the five hold cells were not all counted"; cat build/checks/selftest/hold_area.log; exit 1; }
	@echo "check-hold-area-selftest: PASS, five hold cells found and the slice failed"

# Workload activity of each level: the top alone, and the busiest slice
$(ACTIVITY_DIR)/va_slice.tcl: $(ACTIVITY_SAIF) scripts/saif_activity.py
	$(PYTHON) scripts/saif_activity.py $< chipinge_va_tb/dut $@ --exclude 'u_slice[0-9]' --heaviest

$(ACTIVITY_DIR)/chipinge_va.tcl: $(ACTIVITY_SAIF) scripts/saif_activity.py
	$(PYTHON) scripts/saif_activity.py $< chipinge_va_tb/dut $@ --exclude 'u_slice[0-9]'

# Run one level and load: level, load, output folder, more settings
define ir_run
	IR_LEVEL=$(1) IR_STAGE=$(CHECK_STAGE) IR_DB=$(LAYOUT_DIR)/$(1)/$(CHECK_STAGE).odb IR_LOAD=$(2) IR_OUT=$(3) IR_SPEF=$(CHECK_DIR)/$(1).spef \
	  IR_ACTIVITY=$(ACTIVITY_DIR)/$(1).tcl THREADS=$(CHECK_THREADS) $(4) $(PNR) scripts/ir_load.tcl >$(3)/$(1)_$(2).log 2>&1
endef

# IR drop of each level at the workload and at scan shift with random fill
check-ir: $(CHECK_SPEFS) $(foreach level,$(CHECK_LEVELS),$(ACTIVITY_DIR)/$(level).tcl) scripts/ir_load.tcl scripts/ir_check.py
	@mkdir -p $(CHECK_DIR)/ir
	@rm -f $(CHECK_DIR)/ir/*.summary
	@for level in $(CHECK_LEVELS); do \
	  for load in func shift; do \
	    echo "check-ir: $$level $$load, log in $(CHECK_DIR)/ir/$${level}_$$load.log"; \
	    $(call ir_run,$${level},$${load},$(CHECK_DIR)/ir) || echo "check-ir: $$level $$load failed"; \
	    grep -E '^ir: .*(draws|take)' $(CHECK_DIR)/ir/$${level}_$$load.log; \
	  done; \
	done
	$(PYTHON) scripts/ir_check.py $(CHECK_DIR)/ir --scale $(IR_SCALE) $(foreach limit,$(IR_LIMITS),--limit $(limit))

# The check must fail on a slice whose stripes under the rail taps of its
# west quarter are gone
check-ir-selftest: $(CHECK_DIR)/va_slice.spef $(ACTIVITY_DIR)/va_slice.tcl scripts/ir_load.tcl tests/cases/check_ir/remove_tap_stripes.tcl
	@mkdir -p $(CHECK_DIR)/selftest
	@test -f build/va_slice/$(CHECK_STAGE).odb || { echo "check-ir-selftest: no build/va_slice/$(CHECK_STAGE).odb"; exit 1; }
	@SELFTEST_SOURCE=build/va_slice/$(CHECK_STAGE).odb SELFTEST_TARGET=$(CHECK_DIR)/selftest/va_slice_no_taps.odb \
	  $(PNR) tests/cases/check_ir/remove_tap_stripes.tcl >$(CHECK_DIR)/selftest/remove_tap_stripes.log 2>&1 || \
	  { echo "check-ir-selftest: FAIL, the bad grid was not written"; exit 1; }
	@grep '^selftest:' $(CHECK_DIR)/selftest/remove_tap_stripes.log
	@echo "check-ir-selftest: expecting a failure on the slice without its tap stripes"
	@if $(call ir_run,va_slice,func,$(CHECK_DIR)/selftest,IR_DB=$(CHECK_DIR)/selftest/va_slice_no_taps.odb); then \
	  echo "check-ir-selftest: FAIL, the grid without taps passed"; exit 1; fi
	@grep -q 'taps: no VDD stripe under the rail .* in quarter 1 ' $(CHECK_DIR)/selftest/va_slice_func.log || \
	  { echo "check-ir-selftest: FAIL, no missing tap reported"; tail -3 $(CHECK_DIR)/selftest/va_slice_func.log; exit 1; }
	@grep 'taps: no VDD stripe' $(CHECK_DIR)/selftest/va_slice_func.log
	@echo "check-ir-selftest: PASS, the grid without taps failed"

# Drop maps of the worst rail of each level, from the IR check's results.
# The pictures are committed, so they must name the run of the layouts.
IR_RUN ?=
IR_MAP_BIN ?= 10

ir-maps: scripts/ir_map.py
	@test -n "$(IR_RUN)" || { echo "ir-maps: set IR_RUN to the run that made $(CHECK_DIR)/ir"; exit 1; }
	@mkdir -p doc/images
	@for level in $(CHECK_LEVELS); do \
	  echo "ir-maps: worst rail of $$level in $(CHECK_DIR)/ir"; \
	  $(PYTHON) scripts/ir_map.py $(foreach load,func shift,$(foreach rail,VDD VSS,$(CHECK_DIR)/ir/$${level}_$(load).$(rail).csv)) \
	    --def $(LAYOUT_DIR)/$$level/$(CHECK_STAGE).def --scale $(IR_SCALE) --bin $(IR_MAP_BIN) --run $(IR_RUN) \
	    --out doc/images/ir_$$level.png || exit 1; \
	done

# The map must refuse a rail with no voltages, an unreadable voltage and a
# pin off the die, and bin a small rail as expected
IR_MAP_CASES := tests/cases/check_ir/maps

ir-map-selftest: scripts/ir_map.py
	@mkdir -p build/checks/selftest/ir_map
	@for case in "empty:no voltages" "garbled:line 3: cannot read" "outside:pins outside the die"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  echo "ir-map-selftest: expecting a failure on $(IR_MAP_CASES)/$${name}_func.VDD.csv"; \
	  if $(PYTHON) scripts/ir_map.py $(IR_MAP_CASES)/$${name}_func.VDD.csv --die 100 100 --supply 1.2 --run selftest \
	      --out build/checks/selftest/ir_map/$$name.png >build/checks/selftest/ir_map/$$name.log 2>&1; then \
	    echo "ir-map-selftest: FAIL, $$name passed"; exit 1; fi; \
	  grep -q "$$message" build/checks/selftest/ir_map/$$name.log || \
	    { echo "ir-map-selftest: FAIL, $$name stopped without '$$message'"; cat build/checks/selftest/ir_map/$$name.log; exit 1; }; \
	  tail -1 build/checks/selftest/ir_map/$$name.log; \
	done
	@$(PYTHON) scripts/ir_map.py $(IR_MAP_CASES)/va_slice_func.VDD.csv --die 100 100 --run selftest \
	  --out build/checks/selftest/ir_map/good.png >build/checks/selftest/ir_map/good.log 2>&1 || \
	  { echo "ir-map-selftest: FAIL, the good rail did not map"; cat build/checks/selftest/ir_map/good.log; exit 1; }
	@grep -q 'worst 10.00 mV (0.833% of 1.2 V) at 1.25x load, 10 x 10 bins' build/checks/selftest/ir_map/good.log || \
	  { echo "ir-map-selftest: FAIL, the good rail's worst bin is not 10.00 mV"; cat build/checks/selftest/ir_map/good.log; exit 1; }
	@test -s build/checks/selftest/ir_map/good.png || { echo "ir-map-selftest: FAIL, no picture of the good rail"; exit 1; }
	@echo "ir-map-selftest: PASS, three bad rails refused and the good one mapped at 10.00 mV"

# IDCODE version ties of the top: each named tie in place, of the polarity
# that the package's IDCODE_VALUE gives, on its own net into the capture logic
VERSION_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/chipinge_va/final.v) $(LAYOUT_DIR)/chipinge_va/synth.v)
IDCODE_VERSION := $(shell sed -nE "s/.*IDCODE_VALUE = 32'h([0-9A-Fa-f]).*/0x\1/p" $(SOURCE_PREFIX)rtl/va_pkg.sv)
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-version-ties check-version-ties-selftest

check-version-ties:
	@test -n "$(IDCODE_VERSION)" || { echo "check-version-ties: FAIL, no IDCODE_VALUE in rtl/va_pkg.sv"; exit 1; }
	$(PYTHON) scripts/check_version_ties.py $(VERSION_NETLIST) --lib $(CELL_LIBERTY) --version $(IDCODE_VERSION)

# The check must fail with bit 1's tie swapped for a tielo and with bit 2's
# tie folded into its reader
check-version-ties-selftest:
	@test -n "$(IDCODE_VERSION)" || { echo "check-version-ties-selftest: FAIL, no IDCODE_VALUE in rtl/va_pkg.sv"; exit 1; }
	@mkdir -p build/checks/selftest
	$(PYTHON) scripts/swap_tie.py $(VERSION_NETLIST) build/checks/selftest/version_bit1_low.v --instance u_tap.u_version.u_bit1
	$(PYTHON) tests/cases/version_ties/fold_tie.py $(VERSION_NETLIST) build/checks/selftest/version_bit2_folded.v --instance u_tap.u_version.u_bit2
	@for case in "version_bit1_low:bit 1: u_tap.u_version.u_bit1 is sg13g2_tielo, expected sg13g2_tiehi" \
	             "version_bit2_folded:bit 2: 0 instances named u_tap.u_version.u_bit2"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  echo "check-version-ties-selftest: expecting a failure on build/checks/selftest/$$name.v"; \
	  if $(PYTHON) scripts/check_version_ties.py build/checks/selftest/$$name.v --lib $(CELL_LIBERTY) \
	      --version $(IDCODE_VERSION) >build/checks/selftest/$$name.log; then \
	    echo "check-version-ties-selftest: FAIL, $$name passed"; exit 1; fi; \
	  grep -F "FAIL $$message" build/checks/selftest/$$name.log || \
	    { echo "check-version-ties-selftest: FAIL, no '$$message' for $$name"; exit 1; }; \
	done
	@echo "check-version-ties-selftest: PASS, both bad netlists failed"
