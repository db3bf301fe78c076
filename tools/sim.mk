# Simulation rules

SIM_TOOL ?= poppy
SIM_SEED ?= 1
SIM_TIME_LIMIT ?= 600
SIM_DIR := $(LAYOUT_DIR)/sim
SIM_THREADS ?= 2
SIM_OPTIONS = --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps -D FUNCTIONAL
PYTHON ?= python3

# Kit models. FUNCTIONAL selects the SRAMs' plain model, because their timed
# model reaches the memory only through the delayed nets of its specify block.
SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SIM_MODELS := $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS)
SIM_RTL := $(SOURCE_PREFIX)rtl/va_pkg.sv $(filter-out $(SOURCE_PREFIX)rtl/va_pkg.sv,$(sort $(wildcard $(SOURCE_PREFIX)rtl/*.sv)))

# Netlists: the layout's when it has written them, else the synthesized ones
SIM_SLICE_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/va_slice/final.v) $(LAYOUT_DIR)/va_slice/synth.v)
SIM_TOP_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/chipinge_va/final.v) $(LAYOUT_DIR)/chipinge_va/synth.v)
SIM_NETLISTS = $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST)

SIM_RESET_TB := $(SOURCE_PREFIX)tests/netlist/reset_x_tb.sv
SIM_BIST_TB := $(addprefix $(SOURCE_PREFIX)tests/netlist/,bist_record_pkg.sv bist_macro_monitor.sv bist_tb.sv)
SIM_SCAN_TB := $(SOURCE_PREFIX)tests/netlist/scan_shift_tb.sv
SIM_IDCODE_TB := $(SOURCE_PREFIX)tests/netlist/idcode_tb.sv

# Run one simulation: name, top, files, netlists to name in the log, and a
# report on the log to print in place of its lines, which fails the run when
# it fails
define sim_run
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(3) >$(SIM_DIR)/$(1).f
	@echo "sim: $(1), log in $(SIM_DIR)/$(1).log"
	@{ $(if $(4),$(PYTHON) scripts/netlist_source.py $(4) &&) \
	  timeout $(SIM_TIME_LIMIT) $(SIM_TOOL) sim -f $(SIM_DIR)/$(1).f --top $(2) $(SIM_OPTIONS); } >$(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	$(if $(5),$(5) || status=1;,grep -E '^[a-z_]+: ' $(SIM_DIR)/$(1).log;) \
	if [ $$status -eq 0 ] && ! grep -qE '^[a-z_]+: PASS$$' $(SIM_DIR)/$(1).log; then status=1; echo "sim: $(1) ended without a PASS line"; fi; \
	if [ $$status -ne 0 ]; then grep -E 'error|FATAL' $(SIM_DIR)/$(1).log | head -5; echo "sim: $(1) failed with status $$status"; fi; \
	exit $$status
endef

# Run one simulation on a bad netlist: name, top, files, the message it must
# give. The log's last lines and the first line with the message are shown.
define sim_expect_failure
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(3) >$(SIM_DIR)/$(1).f
	@echo "sim: $(1), expecting a failure, log in $(SIM_DIR)/$(1).log"
	@timeout $(SIM_TIME_LIMIT) $(SIM_TOOL) sim -f $(SIM_DIR)/$(1).f --top $(2) $(SIM_OPTIONS) >$(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^[a-z_]+: ' $(SIM_DIR)/$(1).log | tail -n 10; \
	if [ $$status -eq 0 ]; then echo "sim: $(1) FAIL, the bad netlist passed"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "sim: $(1) FAIL, time-out"; exit 1; fi; \
	if ! grep -qE '$(4)' $(SIM_DIR)/$(1).log; then echo "sim: $(1) FAIL, no '$(4)'"; exit 1; fi; \
	grep -m 1 -E '$(4)' $(SIM_DIR)/$(1).log; \
	echo "sim: $(1) PASS, the bad netlist failed with '$(4)'"
endef

.PHONY: sim-netlist sim-rtl sim-selftest \
        sim-reset-netlist sim-reset-rtl sim-reset-selftest \
        sim-bist-netlist sim-bist-rtl sim-bist-selftest sim-bist-stuck-selftest sim-bist-swap-selftest \
        sim-scan-netlist sim-scan-selftest \
        sim-idcode-netlist sim-idcode-rtl sim-idcode-selftest

sim-netlist: sim-reset-netlist sim-bist-netlist sim-idcode-netlist

sim-rtl: sim-reset-rtl sim-bist-rtl sim-idcode-rtl

sim-selftest: sim-reset-selftest sim-bist-selftest sim-scan-selftest sim-idcode-selftest

# Four-state reset
sim-reset-netlist:
	$(call sim_run,reset-netlist,reset_x_tb,$(SIM_MODELS) $(SIM_NETLISTS) $(SIM_RESET_TB),$(SIM_NETLISTS))

sim-reset-rtl:
	$(call sim_run,reset-rtl,reset_x_tb,$(SIM_MODELS) $(SIM_RTL) $(SIM_RESET_TB))

# The flop that drives m_axis_tvalid, with its reset pin tied off. The bad
# netlists are made in the recipes, because a netlist as a prerequisite would
# start synthesis whenever the RTL is newer.
sim-reset-selftest:
	@mkdir -p $(SIM_DIR)/selftest
	$(PYTHON) scripts/netlist_tie.py $(SIM_TOP_NETLIST) $(SIM_DIR)/selftest/tvalid_reset_tied.v --drives m_axis_tvalid --pin RESET_B --value 1
	$(call sim_expect_failure,reset-selftest,reset_x_tb,$(SIM_MODELS) $(SIM_SLICE_NETLIST) $(SIM_DIR)/selftest/tvalid_reset_tied.v $(SIM_RESET_TB),ERROR.*m_axis_tvalid defined: fails)

# IDCODE through the TAP
sim-idcode-netlist:
	$(call sim_run,idcode-netlist,idcode_tb,$(SIM_MODELS) $(SIM_NETLISTS) $(SIM_IDCODE_TB),$(SIM_NETLISTS))

sim-idcode-rtl:
	$(call sim_run,idcode-rtl,idcode_tb,$(SIM_MODELS) $(SIM_RTL) $(SIM_IDCODE_TB))

# The version tie of bit 1 swapped for a tielo, as a metal-only change would
# do it. The TAP must then read version 0.
sim-idcode-selftest:
	@mkdir -p $(SIM_DIR)/selftest
	$(PYTHON) scripts/swap_tie.py $(SIM_TOP_NETLIST) $(SIM_DIR)/selftest/version_bit1_low.v --instance u_tap.u_version.u_bit1
	$(call sim_expect_failure,idcode-selftest,idcode_tb,$(SIM_MODELS) $(SIM_SLICE_NETLIST) $(SIM_DIR)/selftest/version_bit1_low.v $(SIM_IDCODE_TB),ERROR.*IDCODE 0c5a0c0b)

# Memory BIST through the TAP, one log per run in a folder beside the whole log
SIM_BIST_RUNS := 19
bist_run_logs = $(PYTHON) scripts/bist_run_logs.py $(SIM_DIR)/$(1).log --out $(SIM_DIR)/$(1) --runs $(SIM_BIST_RUNS)

sim-bist-netlist:
	$(call sim_run,bist-netlist,bist_tb,$(SIM_MODELS) $(SIM_NETLISTS) $(SIM_BIST_TB),$(SIM_NETLISTS),$(call bist_run_logs,bist-netlist))

sim-bist-rtl:
	$(call sim_run,bist-rtl,bist_tb,$(SIM_MODELS) $(SIM_RTL) $(SIM_BIST_TB),,$(call bist_run_logs,bist-rtl))

sim-bist-selftest: sim-bist-stuck-selftest sim-bist-swap-selftest

# Bit 5 of the matcher reference memory's BIST data input stuck at 0. Every
# run must fail on it, and the run logs must be seen to fail with it, whole
# and cut short before the last run's verdict.
sim-bist-stuck-selftest:
	@mkdir -p $(SIM_DIR)/selftest
	$(PYTHON) scripts/netlist_tie.py $(SIM_TOP_NETLIST) $(SIM_DIR)/selftest/reference_bit5_stuck.v --instance u_matcher.u_reference.u_macro --pin 'A_BIST_DIN[5]' --value 0
	$(call sim_expect_failure,bist-stuck-selftest,bist_tb,$(SIM_MODELS) $(SIM_SLICE_NETLIST) $(SIM_DIR)/selftest/reference_bit5_stuck.v $(SIM_BIST_TB),ERROR.*run clean: MBIST_STATUS 050043)
	@echo "sim: bist-stuck-selftest run logs, expecting every run to fail"
	@$(call bist_run_logs,bist-stuck-selftest) >$(SIM_DIR)/bist-stuck-selftest-runs.txt; \
	status=$$?; cat $(SIM_DIR)/bist-stuck-selftest-runs.txt; \
	if [ $$status -eq 0 ]; then echo "sim: bist-stuck-selftest FAIL, the run logs passed"; exit 1; fi; \
	failed=$$(grep -cE '^bist_runs: [a-z0-9-]+ FAIL, [0-9]+ errors?, log in' $(SIM_DIR)/bist-stuck-selftest-runs.txt); \
	if [ $$failed -ne $(SIM_BIST_RUNS) ]; then echo "sim: bist-stuck-selftest FAIL, $$failed of $(SIM_BIST_RUNS) run logs failed"; exit 1; fi; \
	echo "sim: bist-stuck-selftest PASS, all $(SIM_BIST_RUNS) run logs failed"
	@echo "sim: bist-stuck-selftest run logs cut before the last verdict, expecting a failure"
	@sed '/^bist: run inject-17: \(PASS\|FAIL\)/,$$d' $(SIM_DIR)/bist-stuck-selftest.log >$(SIM_DIR)/selftest/bist-cut.log
	@$(PYTHON) scripts/bist_run_logs.py $(SIM_DIR)/selftest/bist-cut.log --out $(SIM_DIR)/selftest/bist-cut --runs $(SIM_BIST_RUNS) >$(SIM_DIR)/selftest/bist-cut-runs.txt; \
	status=$$?; grep -E 'inject-17|^bist_runs: FAIL' $(SIM_DIR)/selftest/bist-cut-runs.txt; \
	if [ $$status -eq 0 ]; then echo "sim: bist-stuck-selftest FAIL, the cut log passed"; exit 1; fi; \
	if ! grep -qE '^bist_runs: inject-17 FAIL, no verdict' $(SIM_DIR)/selftest/bist-cut-runs.txt; then echo "sim: bist-stuck-selftest FAIL, inject-17 not reported without a verdict"; exit 1; fi; \
	echo "sim: bist-stuck-selftest PASS, the cut log failed at inject-17"

# u_slice1 tied to slice number 2 and u_slice2 to 1. The faults of macros 4
# to 11 then land in the other slice, so exactly those eight runs must fail.
SIM_BIST_SWAPPED_RUNS := inject-4 inject-5 inject-6 inject-7 inject-8 inject-9 inject-10 inject-11

sim-bist-swap-selftest:
	@mkdir -p $(SIM_DIR)/selftest
	$(PYTHON) scripts/netlist_tie.py $(SIM_TOP_NETLIST) $(SIM_DIR)/selftest/slices_swapped_a.v --instance u_slice1 --pin 'slice_id[1]' --value 1
	$(PYTHON) scripts/netlist_tie.py $(SIM_DIR)/selftest/slices_swapped_a.v $(SIM_DIR)/selftest/slices_swapped_b.v --instance u_slice1 --pin 'slice_id[0]' --value 0
	$(PYTHON) scripts/netlist_tie.py $(SIM_DIR)/selftest/slices_swapped_b.v $(SIM_DIR)/selftest/slices_swapped_c.v --instance u_slice2 --pin 'slice_id[1]' --value 0
	$(PYTHON) scripts/netlist_tie.py $(SIM_DIR)/selftest/slices_swapped_c.v $(SIM_DIR)/selftest/slices_swapped.v --instance u_slice2 --pin 'slice_id[0]' --value 1
	$(call sim_expect_failure,bist-swap-selftest,bist_tb,$(SIM_MODELS) $(SIM_SLICE_NETLIST) $(SIM_DIR)/selftest/slices_swapped.v $(SIM_BIST_TB),ERROR.*run inject-4: macro 8 has 5 injected writes)
	@echo "sim: bist-swap-selftest run logs, expecting $(words $(SIM_BIST_SWAPPED_RUNS)) runs to fail"
	@$(call bist_run_logs,bist-swap-selftest) >$(SIM_DIR)/bist-swap-selftest-runs.txt; \
	status=$$?; cat $(SIM_DIR)/bist-swap-selftest-runs.txt; \
	if [ $$status -eq 0 ]; then echo "sim: bist-swap-selftest FAIL, the run logs passed"; exit 1; fi; \
	for run in $(SIM_BIST_SWAPPED_RUNS); do \
	  grep -qE "^bist_runs: $$run FAIL, [0-9]+ errors?, log in" $(SIM_DIR)/bist-swap-selftest-runs.txt || \
	    { echo "sim: bist-swap-selftest FAIL, run $$run did not fail"; exit 1; }; \
	done; \
	passed=$$(grep -cE '^bist_runs: [a-z0-9-]+ PASS, ' $(SIM_DIR)/bist-swap-selftest-runs.txt); \
	if [ $$passed -ne $$(($(SIM_BIST_RUNS) - $(words $(SIM_BIST_SWAPPED_RUNS)))) ]; then echo "sim: bist-swap-selftest FAIL, $$passed runs passed"; exit 1; fi; \
	echo "sim: bist-swap-selftest PASS, exactly the runs of u_slice1 and u_slice2 failed"

# Scan shift through the 16 chains, with every cell of the scan-cell map
# probed at each shift. The log must name as many probed cells as the map
# has rows, so that a run without the probes cannot pass.
SIM_SCAN_PROBES := $(SIM_DIR)/scan_probes.sv
scan_probed_all = cells=$$(grep -v '^\#' $(SCAN_MAP) | tail -n +2 | wc -l); grep -qE "^scan: .*, $$cells cells probed$$" $(1)

sim-scan-netlist: scan-map
	@mkdir -p $(SIM_DIR)
	$(PYTHON) scripts/scan_probes.py $(SCAN_MAP) -o $(SIM_SCAN_PROBES)
	$(call sim_run,scan-netlist,scan_shift_tb,+define+SCAN_PROBES $(SIM_MODELS) $(SIM_NETLISTS) $(SIM_SCAN_PROBES) $(SIM_SCAN_TB),$(SIM_NETLISTS))
	@if $(call scan_probed_all,$(SIM_DIR)/scan-netlist.log); then echo "sim: scan-netlist probed all $$cells cells of $(SCAN_MAP)"; \
	else echo "sim: scan-netlist FAIL, the log does not name all $$cells cells of $(SCAN_MAP) as probed"; exit 1; fi

# Run the shift on the final netlists with one fault made by
# scripts/scan_fault.py: name, fault, level. The run must fail, and its log
# must hold every line that the script expects of it.
define sim_scan_fault
	@mkdir -p $(SIM_DIR)/selftest
	$(PYTHON) scripts/scan_fault.py $(if $(filter slice,$(3)),$(SIM_SLICE_NETLIST),$(SIM_TOP_NETLIST)) $(SCAN_MAP) \
	  $(SIM_DIR)/selftest/$(1).v --fault $(2) --level $(3) --expect $(SIM_DIR)/selftest/$(1).expect
	$(call sim_expect_failure,$(1),scan_shift_tb,+define+SCAN_PROBES $(SIM_MODELS) \
	  $(if $(filter slice,$(3)),$(SIM_DIR)/selftest/$(1).v $(SIM_TOP_NETLIST),$(SIM_SLICE_NETLIST) $(SIM_DIR)/selftest/$(1).v) \
	  $(SIM_SCAN_PROBES) $(SIM_SCAN_TB),ERROR chain [0-9]+: [0-9]+ cell errors at positions)
	@while read -r line; do \
	  grep -qE "$$line" $(SIM_DIR)/$(1).log || { echo "sim: $(1) FAIL, no line '$$line'"; exit 1; }; \
	done <$(SIM_DIR)/selftest/$(1).expect; \
	listed=$$(grep -cE '^scan: ERROR chain [0-9]+: [0-9]+ cell errors' $(SIM_DIR)/$(1).log); \
	expected=$$(grep -cE 'cell errors at' $(SIM_DIR)/selftest/$(1).expect); \
	if [ $$listed -ne $$expected ]; then echo "sim: $(1) FAIL, $$listed chains with cell errors, $$expected expected"; exit 1; fi; \
	echo "sim: $(1) PASS, the cell errors are where $(SIM_DIR)/selftest/$(1).expect puts them"
endef

# The scan testbench on a stand-in whose chain c has 64 + 9c flip-flops,
# whole and with chain 5 broken. Then on the final netlists, after the good
# run, with two neighbouring cells stitched the other way round at the top
# and in the slice, which leaves every scan_out intact so that only the
# probes see it, and with two neighbours at the top shorted.
SIM_SCAN_STANDIN := tests/cases/scan_shift/chipinge_va.sv

sim-scan-selftest: sim-scan-netlist
	$(call sim_run,scan-standin,scan_shift_tb,$(SIM_SCAN_STANDIN) $(SIM_SCAN_TB))
	@for chain in $$(seq 0 15); do \
	  grep -qE "^scan: chain +$$chain: scan_out follows scan_in by $$((64 + 9 * chain)) shifts, pattern intact" $(SIM_DIR)/scan-standin.log || \
	    { echo "sim: scan-standin FAIL, chain $$chain not measured at $$((64 + 9 * chain))"; exit 1; }; \
	done
	@if $(call scan_probed_all,$(SIM_DIR)/scan-standin.log); then echo "sim: scan-standin FAIL, the probe count check passed a run without probes"; exit 1; \
	else echo "sim: scan-standin PASS, the probe count check failed on this run without probes"; fi
	$(call sim_expect_failure,scan-selftest,scan_shift_tb,+scan_break_chain=5 $(SIM_SCAN_STANDIN) $(SIM_SCAN_TB),ERROR chain 5: [0-9]+ bits wrong)
	$(call sim_scan_fault,scan-swap-top,swap,top)
	$(call sim_scan_fault,scan-swap-slice,swap,slice)
	$(call sim_scan_fault,scan-short-top,short,top)

# Release 1.3 sources from make eco-source (build/eco/src), and release 1.2's
# RTL with the 1.3 benches (build/eco/base)
ECO_SRC := build/eco/src
ECO_BASE := build/eco/base
ECO_SIM_DIR := $(SIM_DIR)/eco
ECO_TB_TESTS := short_pass_restart first_flag_in_line matching_status bist_restart_sweep \
                bist_start_in_reset bist_drops_replies bist_mode_status
ECO_TB_FAILING := short_pass_restart first_flag_in_line matching_status bist_restart_sweep
eco_rtl = $(1)/rtl/va_pkg.sv $(filter-out $(1)/rtl/va_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
eco_bist_tb = $(1)/tests/netlist/bist_record_pkg.sv $(1)/tests/netlist/bist_macro_monitor.sv $(1)/tests/netlist/bist_tb.sv
SIM_RELEASE_NETLISTS ?= build/va_slice/final.v build/chipinge_va/final.v

.PHONY: sim-eco-tb-rtl sim-eco-base-tb-rtl sim-eco-bist-sweep-rtl sim-eco-base-bist-sweep-rtl \
        sim-eco-bist-sweep-netlist \
        sim-eco-base-idcode-netlist sim-eco-stale-step-probe

define newline


endef

# Run a testbench top once: name, log folder, sources, top, test, cases
# folder. Writes NAME.f and NAME.log there and the verdict in NAME.verdict.
define bench_run
	@mkdir -p $(2)
	@printf '%s\n' $(3) >$(2)/$(1).f
	@start=$$(date +%s); \
	timeout $(SIM_TIME_LIMIT) $(SIM_TOOL) sim -f $(2)/$(1).f --top $(4) $(SIM_OPTIONS) \
	  +test=$(5) +cases=$(6) >$(2)/$(1).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$(1).log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo $$verdict >$(2)/$(1).verdict; \
	echo "sim: $(1), test $(5) with cases $(6): $$verdict in $$seconds s, log in $(2)/$(1).log"
endef

# Run the top testbench once: log name, tree, test; verdict in
# $(ECO_SIM_DIR)/NAME.verdict
define eco_tb_run
$(call bench_run,$(1),$(ECO_SIM_DIR),$(SIM_MODELS) $(call eco_rtl,$(2)) $(2)/tb/chipinge_va_tb.sv,chipinge_va_tb,$(3),$(2)/tests/cases)
endef

# Every directed run of the review on the 1.3 RTL must pass
sim-eco-tb-rtl: eco-source
	$(foreach test,$(ECO_TB_TESTS),$(call eco_tb_run,tb-$(test),$(ECO_SRC),$(test))$(newline))
	@failed=0; for test in $(ECO_TB_TESTS); do \
	  grep -q PASS $(ECO_SIM_DIR)/tb-$$test.verdict || { failed=$$((failed + 1)); grep -m 5 ERROR $(ECO_SIM_DIR)/tb-$$test.log; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "sim: sim-eco-tb-rtl FAIL, $$failed runs failed"; exit 1; fi; \
	echo "sim: sim-eco-tb-rtl PASS, $(words $(ECO_TB_TESTS)) runs passed"

# On release 1.2's RTL the runs of findings 31 to 34 must fail and the rest
# pass. The failing lines of each go into $(ECO_BASE)/failing.txt.
sim-eco-base-tb-rtl: eco-base
	$(foreach test,$(ECO_TB_TESTS),$(call eco_tb_run,base-$(test),$(ECO_BASE),$(test))$(newline))
	@rm -f $(ECO_BASE)/failing.txt; wrong=0; \
	for test in $(ECO_TB_TESTS); do \
	  verdict=$$(cat $(ECO_SIM_DIR)/base-$$test.verdict); \
	  case " $(ECO_TB_FAILING) " in *" $$test "*) want=FAIL;; *) want=PASS;; esac; \
	  if [ $$verdict != $$want ]; then wrong=$$((wrong + 1)); echo "sim: base-$$test $$verdict, expected $$want"; fi; \
	  if [ $$verdict = FAIL ]; then \
	    { echo "== +test=$$test on release 1.2's RTL, log $(ECO_SIM_DIR)/base-$$test.log"; \
	      grep -E '^ERROR' $(ECO_SIM_DIR)/base-$$test.log | head -n 12; \
	      grep -E '^[a-z_]+: .*(mismatches|second runs|offsets|skipped)|errors$$|^BENCH' $(ECO_SIM_DIR)/base-$$test.log; } >>$(ECO_BASE)/failing.txt; \
	  fi; \
	done; \
	if [ $$wrong -ne 0 ]; then echo "sim: sim-eco-base-tb-rtl FAIL, $$wrong runs not as expected"; exit 1; fi; \
	echo "sim: sim-eco-base-tb-rtl PASS, runs $(ECO_TB_FAILING) failed on release 1.2 and the rest passed, lines in $(ECO_BASE)/failing.txt"

# The restart sweep of the 1.3 sources. The 19-run plan and the IDCODE bench
# of release 1.3 run as sim-bist-netlist and sim-idcode-netlist with the
# revision's sources and layouts (make eco-checks).
sim-eco-bist-sweep-rtl: eco-source
	$(call sim_run,eco-bist-sweep-rtl,bist_tb,+restart_sweep $(SIM_MODELS) $(call eco_rtl,$(ECO_SRC)) $(call eco_bist_tb,$(ECO_SRC)),,grep -E '^bist: restart sweep: [0-9]+ of|offsets' $(SIM_DIR)/eco-bist-sweep-rtl.log)

# The restart sweep on release 1.2's RTL must fail
sim-eco-base-bist-sweep-rtl: eco-base
	$(call sim_expect_failure,eco-base-bist-sweep-rtl,bist_tb,+restart_sweep $(SIM_MODELS) $(call eco_rtl,$(ECO_BASE)) $(call eco_bist_tb,$(ECO_BASE)),ERROR.*restart sweep: second start)
	@grep -E '^bist: restart sweep: [0-9]+ of|offsets' $(SIM_DIR)/eco-base-bist-sweep-rtl.log

# The same on the revision's netlists
sim-eco-bist-sweep-netlist: eco-source
	$(call sim_run,eco-bist-sweep-netlist,bist_tb,+restart_sweep $(SIM_MODELS) $(SIM_NETLISTS) $(call eco_bist_tb,$(ECO_SRC)),$(SIM_NETLISTS),grep -E '^bist: restart sweep: [0-9]+ of|offsets' $(SIM_DIR)/eco-bist-sweep-netlist.log)

# Release 1.2's netlists read version 2, so the version-3 bench must fail there
sim-eco-base-idcode-netlist: eco-source
	$(call sim_expect_failure,eco-base-idcode-netlist,idcode_tb,$(SIM_MODELS) $(SIM_RELEASE_NETLISTS) $(ECO_SRC)/tests/netlist/idcode_tb.sv,ERROR.*IDCODE 2c5a0c0b.*expected 3c5a0c0b)

# The bench must fail a merger that sends one stale step of unknown data
# after every core reset, ahead of the real output
# (tests/cases/bench/stale_step.patch on the 1.3 sources): the stale step's
# first beat must be compared as voxel beat 0 and fail
ECO_PROBE := build/eco/probe
ECO_PROBE_MESSAGE := ERROR.*voxel beat 0 \(step 0, beat 0\) expected tuser 10

$(ECO_PROBE)/probe_applied: $(ECO_SRC)/applied tests/cases/bench/stale_step.patch
	@rm -rf $(ECO_PROBE) && cp -r $(ECO_SRC) $(ECO_PROBE)
	@scripts/eco_apply.sh $(ECO_PROBE) tests/cases/bench/stale_step.patch
	@touch $@

sim-eco-stale-step-probe: eco-source $(ECO_PROBE)/probe_applied
	$(call eco_tb_run,probe-stale-step,$(ECO_PROBE),resets +seed=4)
	@if grep -q PASS $(ECO_SIM_DIR)/probe-stale-step.verdict; then \
	  echo "sim: sim-eco-stale-step-probe FAIL, the bench passed the stale step"; exit 1; fi
	@grep -m 1 -E '$(ECO_PROBE_MESSAGE)' $(ECO_SIM_DIR)/probe-stale-step.log || \
	  { echo "sim: sim-eco-stale-step-probe FAIL, no '$(ECO_PROBE_MESSAGE)'"; exit 1; }
	@echo "sim: sim-eco-stale-step-probe PASS, the bench failed the stale step at its first beat"

# Step timing at the output port, on the 1.3 sources at LANES 2 and 3: the
# workload run and a run of passes of 96, 128 and 16 steps, each with the
# testbench under tests/measure/step_timing.sv, which prints every step's
# first and last beat and idle cycles. scripts/step_timing.py writes the long
# case and sums up the logs in $(MEASURE_DIR)/step_timing.txt.
MEASURE_DIR := build/measure
MEASURE_LANES := 2 3

.PHONY: measure-step-timing

# Copy the 1.3 RTL and bench with LANES set
$(MEASURE_DIR)/lanes%/copied: $(ECO_SRC)/applied
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(@D)/
	@sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $(@D)/rtl/va_pkg.sv
	@grep -q "localparam int LANES = $*;" $(@D)/rtl/va_pkg.sv || { echo "measure: FAIL, LANES not set in $(@D)"; exit 1; }
	@touch $@

$(MEASURE_DIR)/long/workload/info.txt: $(ECO_SRC)/applied scripts/step_timing.py
	$(PYTHON) scripts/step_timing.py cases $(ECO_SRC)/model $(MEASURE_DIR)/long

# Run one case with the step-timing top: lanes, run name, cases folder
define measure_run
$(call bench_run,lanes$(1)-$(2),$(MEASURE_DIR),$(SIM_MODELS) $(call eco_rtl,$(MEASURE_DIR)/lanes$(1)) $(MEASURE_DIR)/lanes$(1)/tb/chipinge_va_tb.sv tests/measure/step_timing.sv,step_timing,workload,$(3))
	@grep -q PASS $(MEASURE_DIR)/lanes$(1)-$(2).verdict || \
	  { tail -n 5 $(MEASURE_DIR)/lanes$(1)-$(2).log; echo "measure: FAIL, $(MEASURE_DIR)/lanes$(1)-$(2).log"; exit 1; }
endef

measure-step-timing: eco-source $(foreach lanes,$(MEASURE_LANES),$(MEASURE_DIR)/lanes$(lanes)/copied) \
                     $(MEASURE_DIR)/long/workload/info.txt
	$(foreach lanes,$(MEASURE_LANES),$(call measure_run,$(lanes),workload,$(ECO_SRC)/tests/cases)$(newline)$(call measure_run,$(lanes),long,$(MEASURE_DIR)/long)$(newline))
	@$(PYTHON) scripts/step_timing.py summary $(foreach lanes,$(MEASURE_LANES),$(MEASURE_DIR)/lanes$(lanes)-workload.log \
	  $(MEASURE_DIR)/lanes$(lanes)-long.log) >$(MEASURE_DIR)/step_timing.txt
	@cat $(MEASURE_DIR)/step_timing.txt
