# Metal revision: the checks of the revised layouts, and the base it starts from

ECO_SOURCE_PREFIX := $(ECO_DIR)/src/
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) SOURCE_PREFIX=$(ECO_SOURCE_PREFIX) SPARES_USED=1

.PHONY: check-base-defs check-base-defs-selftest eco-edits-equiv eco-handoff check-eco-scan-map eco-checks eco-synth eco-pictures

# The rebuilt base layouts must equal the released ones, whose SHA-256 the
# revision's record gives
check-base-defs: build/va_slice/final.def build/chipinge_va/final.def
	@sha256sum -c eco/release-1.2.sha256 || { echo "check-base-defs: FAIL, the rebuilt final DEFs differ from release 1.2's"; exit 1; }
	@echo "check-base-defs: PASS, both final DEFs equal release 1.2's"

# The comparison must fail on a copy of the slice's DEF with the first
# placement moved
check-base-defs-selftest: build/va_slice/final.def
	@mkdir -p build/checks/selftest/base_defs/build/va_slice
	@sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( \1 1/' build/va_slice/final.def >build/checks/selftest/base_defs/build/va_slice/final.def
	@cmp -s build/va_slice/final.def build/checks/selftest/base_defs/build/va_slice/final.def && \
	  { echo "check-base-defs-selftest: FAIL, the copy was not changed"; exit 1; } || true
	@grep va_slice eco/release-1.2.sha256 >build/checks/selftest/base_defs/list.sha256
	@if (cd build/checks/selftest/base_defs && sha256sum -c --quiet list.sha256) >/dev/null 2>&1; then \
	  echo "check-base-defs-selftest: FAIL, the changed DEF passed"; exit 1; fi
	@echo "check-base-defs-selftest: PASS, the changed slice DEF failed the comparison"

# The edits applied to release 1.2's netlists, and proved equal to the
# patched RTL before any layout
ECO_TRIAL_DIR := $(ECO_DIR)/netlist

eco-edits-equiv: eco-source build/va_slice/final.v build/chipinge_va/final.v
	@mkdir -p $(ECO_TRIAL_DIR)/va_slice $(ECO_TRIAL_DIR)/chipinge_va
	$(PYTHON) scripts/eco_netlist.py build/va_slice/final.v eco/va_slice.eco -o $(ECO_TRIAL_DIR)/va_slice/final.v
	$(PYTHON) scripts/eco_netlist.py build/chipinge_va/final.v eco/chipinge_va.eco -o $(ECO_TRIAL_DIR)/chipinge_va/final.v
	$(ECO_MAKE) EQUIV_FLOW_DIR=$(ECO_TRIAL_DIR) EQUIV_DIR=$(ECO_TRIAL_DIR)/equiv equiv-va_slice equiv-chipinge_va

# Spares that the revision takes, from its edit files
$(ECO_DIR)/%/spares_used.txt: eco/%.eco
	@mkdir -p $(@D)
	@sed -n 's/^eco_connect \(spare_[A-Za-z0-9_]*\) .*/\1/p' $< | sort -u >$@
	@echo "eco: $$(wc -l <$@) spares used by $<"

# Hand-off views of the revision: GDS, netlist, SPEF per corner, constraints,
# abstract and timing views and the spare maps
eco-handoff: eco $(ECO_DIR)/va_slice/spares_used.txt $(ECO_DIR)/chipinge_va/spares_used.txt
	@for level in va_slice chipinge_va; do \
	  echo "eco-handoff: $$level into $(ECO_DIR)/views/$$level"; \
	  mkdir -p $(ECO_DIR)/views/$$level; \
	  cp $(ECO_DIR)/$$level/final.gds $(ECO_DIR)/views/$$level/$$level.gds; \
	  cp $(ECO_DIR)/$$level/final.v $(ECO_DIR)/views/$$level/$$level.v; \
	  for corner in $(VIEW_CORNERS); do cp $(ECO_DIR)/$$level/final_$$corner.spef $(ECO_DIR)/views/$$level/$${level}_$$corner.spef; done; \
	  cp constraints/$$level/*.sdc $(ECO_DIR)/views/$$level/; \
	done
	cp $(ECO_DIR)/va_slice/views/va_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/va_slice/views/va_slice_$(corner).lib) $(ECO_DIR)/views/va_slice/
	$(ECO_MAKE) spare-maps scan-map

# The revision moves no flip-flop, so its scan-cell map must equal release
# 1.2's below the title line, which names the DEFs
check-eco-scan-map: scan-map
	$(ECO_MAKE) scan-map
	@tail -n +2 build/scan/scan_map_final.csv >$(ECO_DIR)/scan/release_cells.csv
	@tail -n +2 $(ECO_DIR)/scan/scan_map_final.csv >$(ECO_DIR)/scan/revision_cells.csv
	@cmp $(ECO_DIR)/scan/release_cells.csv $(ECO_DIR)/scan/revision_cells.csv || \
	  { echo "check-eco-scan-map: FAIL, the revision's scan-cell map differs from release 1.2's"; exit 1; }
	@echo "check-eco-scan-map: PASS, $$(tail -n +3 $(ECO_DIR)/scan/scan_map_final.csv | wc -l) cells as in release 1.2"

# Every own check of the revised layouts, run to the end; the target fails
# if any failed
eco-checks: eco-handoff
	@status=0; \
	$(MAKE) --no-print-directory check-base-defs || status=1; \
	$(ECO_MAKE) CHECK_STAGE=final checks check-scan-pending check-spares check-version-ties || status=1; \
	$(ECO_MAKE) sim-netlist sim-scan-netlist sim-eco-bist-sweep-netlist || status=1; \
	$(ECO_MAKE) equiv-va_slice equiv-chipinge_va || status=1; \
	$(MAKE) --no-print-directory check-eco-scan-map || status=1; \
	exit $$status

# Synthesis of the patched RTL, the netlist that the revision's sign-off
# compares its layouts with
eco-synth: eco-source
	$(ECO_MAKE) synth

# Pictures of the revision: the levels' spare groups with those used ringed
# in green, the changed nets' wiring around the used spares, and the routed
# levels
ECO_PICTURE_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(ECO_DIR)/va_slice/views/va_slice.lef

eco-pictures: eco-handoff
	@for level in va_slice chipinge_va; do \
	  $(PYTHON) scripts/spare_picture.py $(ECO_DIR)/$$level/final.def $(ECO_DIR)/views/$$level/$${level}_spares.csv \
	    $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --used $(ECO_DIR)/$$level/spares_used.txt -o doc/images/$${level}_eco_spares.png || exit 1; \
	  $(PYTHON) scripts/eco_picture.py $(ECO_DIR)/$$level/final.def --changed $(ECO_DIR)/$$level/eco_changed.txt \
	    --used $(ECO_DIR)/$$level/spares_used.txt $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --title $$level \
	    --width $$([ $$level = va_slice ] && echo 1400 || echo 700) -o doc/images/$${level}_eco_change.png || exit 1; \
	done
	IMAGE_DEF=$(ECO_DIR)/va_slice/final.def IMAGE_PNG=doc/images/va_slice_eco_routed.png IMAGE_WIRES=1 IMAGE_WIDTH=900 \
	  IMAGE_LEFS="$(SRAM_LEFS)" QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/lib/image.tcl >$(ECO_DIR)/va_slice/logs/image.log 2>&1
	IMAGE_DEF=$(ECO_DIR)/chipinge_va/final.def IMAGE_PNG=doc/images/chipinge_va_eco_routed.png IMAGE_WIRES=1 IMAGE_WIDTH=900 \
	  IMAGE_LEFS="$(SRAM_LEFS) $(ECO_DIR)/va_slice/views/va_slice.lef" QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/lib/image.tcl \
	  >$(ECO_DIR)/chipinge_va/logs/image.log 2>&1
