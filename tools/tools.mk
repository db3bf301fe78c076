# Synthesis rules

SYNTH_TOOL ?= gatesyn
SYNTH_PACKAGE := $(SOURCE_PREFIX)rtl/va_pkg.sv
SYNTH_RTL := $(SYNTH_PACKAGE) $(filter-out $(SYNTH_PACKAGE),$(sort $(wildcard $(SOURCE_PREFIX)rtl/*.sv)))
SYNTH_DIR := $(LAYOUT_DIR)/synth
SYNTH_SCRIPT := tools/synth.tcl

# Run one synthesis: top, netlist, report folder, SDC, RTL files
define synth_run
	@mkdir -p $(dir $(2)) $(3)
	@echo "synth: $(1) into $(2), log in $(3)/synth.log"
	@$(SYNTH_TOOL) --run-record $(3)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) >$(3)/synth.log 2>&1; \
	status=$$?; \
	grep -E '^(synth:|ERROR|Warning|Note: \[FLOW-04[0-2]\])' $(3)/synth.log; \
	if [ $$status -ne 0 ]; then rm -f $(2); echo "synth: $(1) failed with status $$status"; fi; \
	exit $$status
endef

.PHONY: synth synth-va_slice synth-chipinge_va synth-va_slice-lanes2

synth: synth-va_slice synth-chipinge_va

synth-va_slice: $(LAYOUT_DIR)/va_slice/synth.v

synth-chipinge_va: $(LAYOUT_DIR)/chipinge_va/synth.v

$(LAYOUT_DIR)/va_slice/synth.v: $(call content,$(SYNTH_SCRIPT) $(SYNTH_RTL) $(wildcard constraints/va_slice/*.sdc))
	$(call synth_run,va_slice,$@,$(SYNTH_DIR)/va_slice,constraints/va_slice/func.sdc,$(SYNTH_RTL))

$(LAYOUT_DIR)/chipinge_va/synth.v: $(call content,$(SYNTH_SCRIPT) $(SYNTH_RTL) $(wildcard constraints/chipinge_va/*.sdc))
	$(call synth_run,chipinge_va,$@,$(SYNTH_DIR)/chipinge_va,constraints/chipinge_va/func.sdc,$(SYNTH_RTL))

# Slice at two lanes, for the cell count that sets LANES
build/synth/lanes2/va_pkg.sv: $(SYNTH_PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\12;/' $< >$@
	grep -q 'localparam int LANES = 2;' $@

synth-va_slice-lanes2: build/synth/lanes2/synth.v

build/synth/lanes2/synth.v: $(SYNTH_SCRIPT) $(SYNTH_RTL) build/synth/lanes2/va_pkg.sv $(wildcard constraints/va_slice/*.sdc)
	$(call synth_run,va_slice,$@,build/synth/lanes2,constraints/va_slice/func.sdc,build/synth/lanes2/va_pkg.sv $(filter-out $(SYNTH_PACKAGE),$(SYNTH_RTL)))

# Layout rules
PNR ?= laypnr -exit
# The layout tool's own steps, which the flow calls by procedure
export LAYOUT_HOOKS := tools/layout_hooks.tcl
PNR_THREADS ?= 8
LAYOUT_VIEWER ?= openroad -exit
PYTHON ?= python3
