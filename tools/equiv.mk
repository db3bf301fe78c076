# Equivalence rules

EQUIV_TOOL ?= eqcheck
EQUIV_REFERENCE_TOOL ?= gatesyn ref
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 300
EQUIV_DIR := $(LAYOUT_DIR)/equiv
EQUIV_FLOW_DIR ?= $(LAYOUT_DIR)
EQUIV_RTL ?= $(SYNTH_RTL)
PNR ?= laypnr -exit
PYTHON ?= python3

# Libraries and ports of each level
EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_CELLS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_LIBS_va_slice := $(EQUIV_CELLS) $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIBS_chipinge_va := $(EQUIV_CELLS) $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BLACKBOXES_va_slice :=
EQUIV_BLACKBOXES_chipinge_va := va_slice
EQUIV_SCAN_OUTPUTS_va_slice := scan_out
EQUIV_SCAN_OUTPUTS_chipinge_va := scan_out
# The slices' scan inputs, which the layout's head registers now drive, are
# tied low in both designs, as scan holds them in the functional mode
EQUIV_TIED_va_slice :=
EQUIV_TIED_chipinge_va := va_slice.scan_in=4
# The layout's scan flip-flops take their scan data low in the netlist, as
# scan_en holds it unread in the proof. The lockup latches ahead of the
# first tour's falling-edge runs then read nothing, where the checker would
# else stop on them as latches that the RTL lacks (control-hazard).
EQUIV_SCAN_DATA := sg13g2_sdfrbp*.SCD=1
# Cut the top's scan enable register from its loads, which then see 0, and
# compare it at an output of its own. The port constant alone left every scan
# flip-flop free to shift in the proof's step. The RTL register resets to 0 and
# loads scan_en, so the compared output shows that the cut holds after reset.
EQUIV_CUT_va_slice :=
EQUIV_CUT_chipinge_va := u_scan_enable.scan_en_out=scan_enable_q

# Netlist of a level: final.v, else place.v written from place.odb, else
# synth.v. A name given on the command line holds for both levels, and a
# name STAGE.v that the flow has only as STAGE.odb is written from the database.
EQUIV_NETLIST_NAME ?= $(if $(wildcard $(EQUIV_FLOW_DIR)/$(1)/final.v),final.v,$(if $(wildcard $(EQUIV_FLOW_DIR)/$(1)/place.odb),place.v,synth.v))
equiv_name = $(strip $(call EQUIV_NETLIST_NAME,$(1)))
equiv_written = $(if $(wildcard $(EQUIV_FLOW_DIR)/$(1)/$(2)),,$(wildcard $(EQUIV_FLOW_DIR)/$(1)/$(basename $(2)).odb))
equiv_netlist = $(if $(call equiv_written,$(1),$(2)),$(EQUIV_DIR)/$(1)/$(2),$(EQUIV_FLOW_DIR)/$(1)/$(2))

equiv_comma := ,
equiv_liberty = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBS_$(1))))

# Write a stage netlist from the flow's database: level, stage
define equiv_write
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "equiv: writing $(EQUIV_DIR)/$(1)/$(2).v from $(EQUIV_FLOW_DIR)/$(1)/$(2).odb"
	@EQUIV_DATABASE=$(EQUIV_FLOW_DIR)/$(1)/$(2).odb EQUIV_NETLIST=$(EQUIV_DIR)/$(1)/$(2).v \
	  $(PNR) tools/equiv/write_netlist.tcl >$(EQUIV_DIR)/$(1)/write_$(2).log 2>&1 || \
	  { tail -5 $(EQUIV_DIR)/$(1)/write_$(2).log; echo "equiv: $(1) $(2).v could not be written"; exit 1; }
endef

# Prove one netlist against the RTL: level, netlist, run folder, pass or fail expected.
# The checker refuses paths through the build link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/.
define equiv_run
	@test -f $(2) || { echo "equiv: $(1) netlist $(2) is missing"; exit 1; }
	@rm -rf $(3)/in $(3)/report.json $(3)/eqcheck.log $(3)/result.txt
	@mkdir -p $(3)/in
	@echo "equiv: $(1) $(2) against the RTL, log in $(3)/equiv.log"
	@$(EQUIV_REFERENCE_TOOL) --top $(1) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) $(addprefix --blackbox ,$(EQUIV_BLACKBOXES_$(1))) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS_$(1))) --threads $(EQUIV_THREADS) \
	  -o $(3)/in/ref.v --findings $(3)/in/findings.txt $(EQUIV_RTL) >$(3)/reference.log 2>&1 || \
	  { tail -5 $(3)/reference.log; echo "equiv: $(1) reference failed"; exit 1; }
	@$(PYTHON) tools/equiv/remove_ports.py $(2) $(3)/in/net.v --top $(1) $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS_$(1))) \
	  $(addprefix --tie ,$(EQUIV_TIED_$(1))) $(addprefix --tie-present ,$(EQUIV_SCAN_DATA)) $(addprefix --cut ,$(EQUIV_CUT_$(1)))
	$(if $(EQUIV_TIED_$(1))$(EQUIV_CUT_$(1)),@$(PYTHON) tools/equiv/remove_ports.py $(3)/in/ref.v $(3)/in/ref.v --top $(1) \
	  $(addprefix --tie ,$(EQUIV_TIED_$(1))) $(addprefix --cut ,$(EQUIV_CUT_$(1))))
	@if [ -d $(SYNTH_DIR)/$(1)/stages ]; then cp -r $(SYNTH_DIR)/$(1)/stages $(3)/in/stages; hints=keep; else hints=drop; fi; \
	sed -e "s|@LIBERTY@|$(call equiv_liberty,$(1))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
	  $$([ $$hints = drop ] && echo "-e /^hints:/d") tools/equiv/$(1).yaml >$(3)/job.yaml
	@start=$$(date +%s); \
	cd "$$(readlink -f $(3))" || exit 1; \
	timeout $$(($(EQUIV_WALL) + 60)) $(EQUIV_TOOL) --config job.yaml >equiv.log 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -E 'Verdict|Found difference|diagnosis: suspect' equiv.log | sed -e 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] /equiv: /' | head -8; \
	echo "$(1) $(2) status $$status in $$seconds s" >result.txt; \
	case "$(4):$$status" in \
	  pass:0) echo "equiv: $(1) $(2) PASS in $$seconds s";; \
	  fail:1) echo "equiv: $(1) $(2) PASS, the bad netlist was found not equivalent in $$seconds s";; \
	  pass:1) echo "equiv: $(1) $(2) FAIL, not equivalent ($$seconds s)"; exit 1;; \
	  fail:0) echo "equiv: $(1) $(2) FAIL, the bad netlist passed ($$seconds s)"; exit 1;; \
	  *:124) echo "equiv: $(1) $(2) FAIL, time-out after $$seconds s"; exit 1;; \
	  *) echo "equiv: $(1) $(2) FAIL, no verdict (status $$status, $$seconds s)"; exit 1;; \
	esac
endef

.PHONY: equiv equiv-va_slice equiv-chipinge_va equiv-selftest
.NOTPARALLEL: equiv equiv-selftest

equiv: equiv-va_slice equiv-chipinge_va

# Rules of each level. A synthesized netlist is made first where it is the
# one chosen, but a layout stage is taken as the flow left it.
define equiv_level
equiv-$(1): $(filter $(LAYOUT_DIR)/$(1)/synth.v,$(call equiv_netlist,$(1),$(call equiv_name,$(1))))
	$$(if $$(call equiv_written,$(1),$$(call equiv_name,$(1))),$$(call equiv_write,$(1),$$(basename $$(call equiv_name,$(1)))))
	$$(call equiv_run,$(1),$$(call equiv_netlist,$(1),$$(call equiv_name,$(1))),$(EQUIV_DIR)/$(1)/$$(basename $$(call equiv_name,$(1))),pass)
endef

$(foreach level,va_slice chipinge_va,$(eval $(call equiv_level,$(level))))

# The slice netlist must pass as synthesized and fail with the gate before
# the credit register turned into its complement
EQUIV_SELFTEST_REGISTER ?= u_lanes.credit

# The top netlist must pass as synthesized and fail with its scan enable
# register loading 1, which only the cut register's own output can show
EQUIV_SELFTEST_TOP_REGISTER ?= u_scan_enable.scan_en_out

equiv-selftest: $(LAYOUT_DIR)/va_slice/synth.v $(LAYOUT_DIR)/chipinge_va/synth.v
	$(call equiv_run,va_slice,$(LAYOUT_DIR)/va_slice/synth.v,$(EQUIV_DIR)/va_slice/synth,pass)
	@mkdir -p $(EQUIV_DIR)/selftest
	@$(PYTHON) tools/equiv/swap_gate.py $(LAYOUT_DIR)/va_slice/synth.v $(EQUIV_DIR)/selftest/va_slice_swapped.v \
	  --lib $(EQUIV_CELLS) --register $(EQUIV_SELFTEST_REGISTER)
	$(call equiv_run,va_slice,$(EQUIV_DIR)/selftest/va_slice_swapped.v,$(EQUIV_DIR)/selftest/va_slice,fail)
	$(call equiv_run,chipinge_va,$(LAYOUT_DIR)/chipinge_va/synth.v,$(EQUIV_DIR)/chipinge_va/synth,pass)
	@$(PYTHON) tools/equiv/swap_gate.py $(LAYOUT_DIR)/chipinge_va/synth.v $(EQUIV_DIR)/selftest/chipinge_va_stuck.v \
	  --lib $(EQUIV_CELLS) --register $(EQUIV_SELFTEST_TOP_REGISTER) --tie-high
	$(call equiv_run,chipinge_va,$(EQUIV_DIR)/selftest/chipinge_va_stuck.v,$(EQUIV_DIR)/selftest/chipinge_va,fail)
