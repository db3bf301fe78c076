# Workload activity for the power checks

ACTIVITY_DIR := $(LAYOUT_DIR)/checks/activity
ACTIVITY_SAIF := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_TB := $(SOURCE_PREFIX)tb/chipinge_va_tb.sv

# Run the testbench's workload on the RTL and write the toggle counts of the
# design, arrays included, so that register files map onto their flops
$(ACTIVITY_SAIF): $(SIM_RTL) $(ACTIVITY_TB)
	@mkdir -p $(ACTIVITY_DIR)
	@echo "activity: workload on the RTL, log in $(ACTIVITY_DIR)/workload.log"
	@timeout $(SIM_TIME_LIMIT) $(SIM_TOOL) sim $(SIM_OPTIONS) +vcd_arrays $(SIM_MODELS) $(SIM_RTL) $(ACTIVITY_TB) \
	  --top chipinge_va_tb +test=workload --activity $@.part --activity-scope chipinge_va_tb.dut \
	  >$(ACTIVITY_DIR)/workload.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ACTIVITY_DIR)/workload.log; then \
	  echo "activity: workload run failed with status $$status"; exit 1; fi
	@mv $@.part $@
