# Spare-cell map and check

SPARE_LEVELS := va_slice chipinge_va
SPARE_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_CASES := tests/cases/spares
SPARE_SELFTEST_DIR := build/checks/selftest/spares

# Every logic cell within 110 um of a spare of each kind: the lattice keeps
# 100 um to the groups' centres, and a kind stands up to about 10 um from its
# group's centre. The top's band over the slices has groups every 500 um for
# its 16 lockup latches, its only logic, and is held to 260 um.
SPARE_LIMIT ?= 110

# A metal revision lists the spares it took in LEVEL/spares_used.txt beside
# its layouts: set SPARES_USED to 1 to mark them in the maps
SPARES_USED ?=
SPARE_BAND_LIMIT ?= 260
SPARE_ARGS_va_slice := --limit $(SPARE_LIMIT)
SPARE_ARGS_chipinge_va := --limit $(SPARE_LIMIT) --band-limit $(SPARE_BAND_LIMIT) --lef $(LAYOUT_DIR)/va_slice/views/va_slice.lef \
  --version-bits 4 --version $$(($(IDCODE_VERSION)))

.PHONY: spare-maps check-spares check-spares-selftest

# Map of each level, part of the hand-off views. The final DEF is read, never
# made here, so the map is written again on every call.
spare-maps: $(foreach level,$(SPARE_LEVELS),$(VIEWS_DIR)/$(level)/$(level)_spares.csv)

views: spare-maps

$(foreach level,$(SPARE_LEVELS),$(VIEWS_DIR)/$(level)/$(level)_spares.csv): $(VIEWS_DIR)/%_spares.csv: FORCE
	@test -f $(LAYOUT_DIR)/$(notdir $*)/final.def || { echo "spare-map: no $(LAYOUT_DIR)/$(notdir $*)/final.def"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py $(LAYOUT_DIR)/$(notdir $*)/final.def -o $@ \
	  $(if $(SPARES_USED),--used $(LAYOUT_DIR)/$(notdir $*)/spares_used.txt)

# Check each level's final layout against its map
check-spares: spare-maps
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),echo "check-spares: $(level)"; \
	  $(PYTHON) scripts/check_spares.py $(LAYOUT_DIR)/$(level)/final.def --map $(VIEWS_DIR)/$(level)/$(level)_spares.csv \
	    --lef $(SPARE_CELL_LEF) $(SPARE_ARGS_$(level)) || status=1;) \
	exit $$status

# The check must fail on copies of the slice's final DEF with a spare input
# moved onto a functional net, a spare output driving one, a group short of
# its XOR gate and a spare marked used but left tied, and on a copy of the
# top's with version bit 0 held by both its tie and its spare
SPARE_FAULTS := untie:inputs_tied:va_slice drive:outputs_open:va_slice missing:groups_whole:va_slice \
  idle:used_spares:va_slice version:version_ties:chipinge_va

check-spares-selftest: $(VIEWS_DIR)/va_slice/va_slice_spares.csv
	@mkdir -p $(SPARE_SELFTEST_DIR)
	@for case in $(SPARE_FAULTS); do \
	  fault=$${case%%:*}; level=$${case##*:}; rule=$$(echo $${case#*:} | sed 's/:.*//' | tr _ ' '); \
	  echo "check-spares-selftest: expecting '$$rule' to fail with the $$fault fault in $$level"; \
	  $(PYTHON) $(SPARE_CASES)/break_def.py $(LAYOUT_DIR)/$$level/final.def $(SPARE_SELFTEST_DIR)/$$fault.def --fault $$fault \
	    --used $(SPARE_SELFTEST_DIR)/$$fault.used || exit 1; \
	  $(PYTHON) scripts/spare_map.py $(SPARE_SELFTEST_DIR)/$$fault.def -o $(SPARE_SELFTEST_DIR)/$$fault.csv \
	    $$([ -f $(SPARE_SELFTEST_DIR)/$$fault.used ] && echo --used $(SPARE_SELFTEST_DIR)/$$fault.used) >/dev/null || exit 1; \
	  args="$(SPARE_ARGS_va_slice)"; [ $$level = chipinge_va ] && args="$(SPARE_ARGS_chipinge_va)"; \
	  if $(PYTHON) scripts/check_spares.py $(SPARE_SELFTEST_DIR)/$$fault.def --map $(SPARE_SELFTEST_DIR)/$$fault.csv \
	      --lef $(SPARE_CELL_LEF) $$args >$(SPARE_SELFTEST_DIR)/$$fault.log; then \
	    echo "check-spares-selftest: FAIL, the $$fault fault passed"; exit 1; fi; \
	  grep -q "^$$rule: FAIL" $(SPARE_SELFTEST_DIR)/$$fault.log || \
	    { echo "check-spares-selftest: FAIL, no '$$rule' failure for the $$fault fault"; cat $(SPARE_SELFTEST_DIR)/$$fault.log; exit 1; }; \
	  grep "^$$rule: FAIL" $(SPARE_SELFTEST_DIR)/$$fault.log; \
	done
	@echo "check-spares-selftest: PASS, every planted fault failed its rule"

# Cell mix of the control cones that sets the groups' kinds: the registers of
# the configuration, status, TAP, BIST and control units, wide data registers
# left out
SPARE_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_MIX_va_slice := --prefix u_config. --prefix u_bist. --prefix u_input. --prefix u_output.state \
  --prefix u_output.group --prefix u_output.read --prefix u_output.write --prefix u_output.skid_count \
  --prefix u_lanes.batch --prefix u_lanes.credit --prefix u_lanes.stage --exclude '_data\[|correction_[ab]\[|weights_'
SPARE_MIX_chipinge_va := --prefix u_config_decoder. --prefix u_tap. --prefix u_bist_controller. --prefix u_patch_bist. \
  --prefix u_output_merger. --prefix u_scan_enable. --prefix u_reset_sync. --exclude '_data\[|tdata\[|reply_entry'

.PHONY: spare-mix
spare-mix: build/va_slice/synth.v build/chipinge_va/synth.v
	$(foreach level,$(SPARE_LEVELS),$(PYTHON) scripts/spare_mix.py build/$(level)/synth.v --liberty $(SPARE_LIBERTY) $(SPARE_MIX_$(level));)

# Pictures of the spare groups' places, for the documents
.PHONY: spare-pictures
SPARE_PICTURE_LEFS_va_slice = $(KIT_REF)/sg13g2_sram/lef/$(SRAM_va_slice).lef
SPARE_PICTURE_LEFS_chipinge_va = $(KIT_REF)/sg13g2_sram/lef/$(SRAM_chipinge_va).lef build/va_slice/views/va_slice.lef
SPARE_PICTURE_WIDTH_va_slice := 700
SPARE_PICTURE_WIDTH_chipinge_va := 1400

spare-pictures: $(foreach level,$(SPARE_LEVELS),doc/images/$(level)_spares.png)

define spare_picture
doc/images/$(1)_spares.png: $(VIEWS_DIR)/$(1)/$(1)_spares.csv scripts/spare_picture.py
	$$(PYTHON) scripts/spare_picture.py build/$(1)/final.def $$< $$(foreach lef,$$(SPARE_PICTURE_LEFS_$(1)),--lef $$(lef)) \
	  --width $$(SPARE_PICTURE_WIDTH_$(1)) -o $$@
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_picture,$(level))))
