# Simulation rules

SIM_TOOL ?= poppy
SIM_SEED ?= 1
SIM_TIME_LIMIT ?= 600
SIM_DIR := build/sim
SIM_OPTIONS = --seed $(SIM_SEED) -nospecify --timescale 1ns/1ps -D FUNCTIONAL
PYTHON ?= python3

# Kit models. FUNCTIONAL selects the SRAMs' plain model, because their timed
# model reaches the memory only through the delayed nets of its specify block.
SIM_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SIM_MODELS := $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS)
SIM_RTL := rtl/va_pkg.sv $(filter-out rtl/va_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Netlists: the layout's when it has written them, else the synthesized ones
SIM_SLICE_NETLIST ?= $(firstword $(wildcard build/va_slice/final.v) build/va_slice/synth.v)
SIM_TOP_NETLIST ?= $(firstword $(wildcard build/chipinge_va/final.v) build/chipinge_va/synth.v)
SIM_NETLISTS = $(SIM_SLICE_NETLIST) $(SIM_TOP_NETLIST)

SIM_RESET_TB := tests/netlist/reset_x_tb.sv
SIM_BIST_TB := tests/netlist/bist_record_pkg.sv tests/netlist/bist_macro_monitor.sv tests/netlist/bist_tb.sv
SIM_SCAN_TB := tests/netlist/scan_shift_tb.sv

# Run one simulation: name, top, files, netlists to name in the log
define sim_run
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(3) >$(SIM_DIR)/$(1).f
	@echo "sim: $(1), log in $(SIM_DIR)/$(1).log"
	@{ $(if $(4),$(PYTHON) scripts/netlist_source.py $(4) &&) \
	  timeout $(SIM_TIME_LIMIT) $(SIM_TOOL) sim -f $(SIM_DIR)/$(1).f --top $(2) $(SIM_OPTIONS); } >$(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^[a-z_]+: ' $(SIM_DIR)/$(1).log; \
	if [ $$status -eq 0 ] && ! grep -qE '^[a-z_]+: PASS$$' $(SIM_DIR)/$(1).log; then status=1; echo "sim: $(1) ended without a PASS line"; fi; \
	if [ $$status -ne 0 ]; then grep -E 'error|FATAL' $(SIM_DIR)/$(1).log | head -5; echo "sim: $(1) failed with status $$status"; fi; \
	exit $$status
endef

# Run one simulation on a bad netlist: name, top, files, the message it must give
define sim_expect_failure
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(3) >$(SIM_DIR)/$(1).f
	@echo "sim: $(1), expecting a failure, log in $(SIM_DIR)/$(1).log"
	@timeout $(SIM_TIME_LIMIT) $(SIM_TOOL) sim -f $(SIM_DIR)/$(1).f --top $(2) $(SIM_OPTIONS) >$(SIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^[a-z_]+: ' $(SIM_DIR)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "sim: $(1) FAIL, the bad netlist passed"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "sim: $(1) FAIL, time-out"; exit 1; fi; \
	if ! grep -qE '$(4)' $(SIM_DIR)/$(1).log; then echo "sim: $(1) FAIL, no '$(4)'"; exit 1; fi; \
	echo "sim: $(1) PASS, the bad netlist failed with '$(4)'"
endef

.PHONY: sim-netlist sim-rtl sim-selftest \
        sim-reset-netlist sim-reset-rtl sim-reset-selftest \
        sim-bist-netlist sim-bist-rtl sim-bist-selftest sim-scan-netlist sim-scan-selftest

sim-netlist: sim-reset-netlist sim-bist-netlist

sim-rtl: sim-reset-rtl sim-bist-rtl

sim-selftest: sim-reset-selftest sim-bist-selftest sim-scan-selftest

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

# Memory BIST through the TAP
sim-bist-netlist:
	$(call sim_run,bist-netlist,bist_tb,$(SIM_MODELS) $(SIM_NETLISTS) $(SIM_BIST_TB),$(SIM_NETLISTS))

sim-bist-rtl:
	$(call sim_run,bist-rtl,bist_tb,$(SIM_MODELS) $(SIM_RTL) $(SIM_BIST_TB))

# Bit 5 of the matcher reference memory's BIST data input stuck at 0
sim-bist-selftest:
	@mkdir -p $(SIM_DIR)/selftest
	$(PYTHON) scripts/netlist_tie.py $(SIM_TOP_NETLIST) $(SIM_DIR)/selftest/reference_bit5_stuck.v --instance u_matcher.u_reference.u_macro --pin 'A_BIST_DIN[5]' --value 0
	$(call sim_expect_failure,bist-selftest,bist_tb,$(SIM_MODELS) $(SIM_SLICE_NETLIST) $(SIM_DIR)/selftest/reference_bit5_stuck.v $(SIM_BIST_TB),ERROR.*run clean: MBIST_STATUS 050043)

# Scan shift through the 16 chains
sim-scan-netlist:
	$(call sim_run,scan-netlist,scan_shift_tb,$(SIM_MODELS) $(SIM_NETLISTS) $(SIM_SCAN_TB),$(SIM_NETLISTS))

# The scan testbench on a stand-in whose chain c has 64 + 9c flip-flops, whole and with chain 5 broken
SIM_SCAN_STANDIN := tests/cases/scan_shift/chipinge_va.sv

sim-scan-selftest:
	$(call sim_run,scan-standin,scan_shift_tb,$(SIM_SCAN_STANDIN) $(SIM_SCAN_TB))
	@for chain in $$(seq 0 15); do \
	  grep -qE "^scan: chain +$$chain: length $$((64 + 9 * chain)), pattern intact$$" $(SIM_DIR)/scan-standin.log || \
	    { echo "sim: scan-standin FAIL, chain $$chain not measured at $$((64 + 9 * chain))"; exit 1; }; \
	done
	$(call sim_expect_failure,scan-selftest,scan_shift_tb,+scan_break_chain=5 $(SIM_SCAN_STANDIN) $(SIM_SCAN_TB),ERROR chain 5: length)
