# Hand-off exports

VIEWS_DIR := $(LAYOUT_DIR)/views

# The latest top DEF, final first. The DEF is read, never made here,
# because a rule on it would start the flow whenever the netlist is newer.
PIN_ORDER_STAGES := final route grt clock scan place
PIN_ORDER_DEF ?= $(firstword $(wildcard $(foreach stage,$(PIN_ORDER_STAGES),build/chipinge_va/$(stage).def)))
PIN_ORDER_CASES := tests/cases/pin_order

.PHONY: pin-order pin-order-selftest

pin-order:
	@test -n "$(PIN_ORDER_DEF)" || { echo "pin-order: FAIL, no placed DEF of chipinge_va ($(PIN_ORDER_STAGES))"; exit 1; }
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) -o $(VIEWS_DIR)/pin_order.csv

# The export must pass the good case and refuse every pin moved in the bad one
pin-order-selftest:
	@mkdir -p $(VIEWS_DIR)/pin_order_selftest
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_CASES)/good_top.def -o $(VIEWS_DIR)/pin_order_selftest/good_top.csv
	@grep -qx 'north,0,s_axis_tdata\[0\],INPUT,Metal2,20.000,99.640' $(VIEWS_DIR)/pin_order_selftest/good_top.csv || \
	  { echo "pin-order-selftest: FAIL, s_axis_tdata[0] is not first on the north edge"; exit 1; }
	@echo "pin-order-selftest: expecting failures on $(PIN_ORDER_CASES)/bad_top.def"
	@if $(PYTHON) scripts/pin_order.py $(PIN_ORDER_CASES)/bad_top.def -o $(VIEWS_DIR)/pin_order_selftest/bad_top.csv \
	    >$(VIEWS_DIR)/pin_order_selftest/bad_top.log 2>&1; then \
	  echo "pin-order-selftest: FAIL, the bad pins passed"; exit 1; fi
	@test ! -f $(VIEWS_DIR)/pin_order_selftest/bad_top.csv || { echo "pin-order-selftest: FAIL, the bad pins were written"; exit 1; }
	@while read -r line; do \
	  grep -qxF "$$line" $(VIEWS_DIR)/pin_order_selftest/bad_top.log || { echo "pin-order-selftest: FAIL, no '$$line'"; exit 1; }; \
	done <$(PIN_ORDER_CASES)/bad_top.expect
	@echo "pin-order-selftest: PASS, the good pins were written and every bad pin was refused"
