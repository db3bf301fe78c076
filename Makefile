# Chipinge-VA build

# Content stamps. A stamp is rewritten only when its file's content
# changes, so a stage is redone on new content and never on a new date.
STAMP_DIR := build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< >$@

.PHONY: FORCE all signoff signoff-base
FORCE:

# Where the checks read sources and layouts: the design's own by default, or
# a metal revision's patched sources and its databases
SOURCE_PREFIX ?=
LAYOUT_DIR ?= build

# Every result: release 1.2's levels to GDS, their hand-off views and the
# scan-cell map, and release 1.3, the metal revision of those layouts
.DEFAULT_GOAL := all
all: gds views scan-map eco-synth eco-handoff

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/scan.mk
include scripts/timing_compare.mk
include scripts/spares.mk
include scripts/eco_source.mk
include scripts/eco.mk
include ci.mk

LEVELS := va_slice chipinge_va
STAGES := floorplan pdn place scan clock grt route final
FLOW_COMMON := $(filter-out flow/lib/views.tcl flow/lib/image.tcl,$(wildcard flow/lib/*.tcl)) $(wildcard flow/scan/*.tcl) $(LAYOUT_HOOKS)
SRAM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SLICE_VIEWS := build/va_slice/views/va_slice.lef \
               $(foreach corner,slow typ fast,build/va_slice/views/va_slice_$(corner).lib)

# Run one flow stage: level, stage, and the script if not the level's own
define pnr_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@rm -f build/$(1)/$(2).odb build/$(1)/$(2).def
	@echo "flow: $(1) $(2), log in build/$(1)/logs/$(2).log"
	@FLOW_LEVEL=$(1) THREADS=$(PNR_THREADS) $(PNR) $(if $(3),$(3),flow/$(1)/$(2).tcl) >build/$(1)/logs/$(2).log 2>&1; \
	status=$$?; \
	grep -E '^(area|die|sram|slice|pins|scan|tap|ties|captures|fences|spares|timing|clock|band|grid|fence|blockage|reset|dead|ports|diodes|check|route|final|Design area|Error|\[ERROR)' build/$(1)/logs/$(2).log; \
	if [ $$status -ne 0 ]; then rm -f build/$(1)/$(2).odb; echo "flow: $(1) $(2) failed with status $$status"; fi; \
	exit $$status
endef

.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level))) \
        views-va_slice views-chipinge_va views gds images routed-images check-flow-selftest check-floorplan check-floorplan-selftest \
        top-tracks

# Stages
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage).odb)))

# Every stage also follows the level's settings and the shared scripts, since
# a change there (the grid's widths, say) can leave the floorplan's database
# as it was
define level_stages
build/$(1)/floorplan.odb: $(call content,build/$(1)/synth.v flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON) $(wildcard constraints/$(1)/*.sdc) $(wildcard flow/$(1)/*.sdc))
	$$(call pnr_stage,$(1),floorplan)

build/$(1)/pdn.odb: $(call content,build/$(1)/floorplan.odb flow/$(1)/pdn.tcl flow/$(1)/setup.tcl $(FLOW_COMMON))
	$$(call pnr_stage,$(1),pdn)

build/$(1)/place.odb: $(call content,build/$(1)/pdn.odb flow/$(1)/place.tcl flow/$(1)/setup.tcl $(FLOW_COMMON))
	$$(call pnr_stage,$(1),place)

build/$(1)/scan.odb: $(call content,build/$(1)/place.odb flow/scan/stitch.tcl flow/scan/chains.tcl scripts/scan_plan.py flow/$(1)/setup.tcl $(FLOW_COMMON))
	$$(call pnr_stage,$(1),scan,flow/scan/stitch.tcl)

build/$(1)/clock.odb: $(call content,build/$(1)/scan.odb flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(FLOW_COMMON))
	$$(call pnr_stage,$(1),clock)

build/$(1)/grt.odb: $(call content,build/$(1)/clock.odb flow/$(1)/grt.tcl flow/$(1)/setup.tcl $(FLOW_COMMON))
	$$(call pnr_stage,$(1),grt)

build/$(1)/route.odb: $(call content,build/$(1)/grt.odb flow/$(1)/route.tcl flow/$(1)/setup.tcl $(FLOW_COMMON))
	$$(call pnr_stage,$(1),route)

# The final stage also writes final.def, final.v and a SPEF per corner
build/$(1)/final.odb: $(call content,build/$(1)/route.odb flow/$(1)/final.tcl flow/$(1)/setup.tcl $(FLOW_COMMON))
	$$(call pnr_stage,$(1),final)
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

build/%/final.def build/%/final.v: build/%/final.odb
	@test -f $@

build/chipinge_va/floorplan.odb: $(call content,$(SLICE_VIEWS))

# Slice abstract and timing views, one session a corner, from the final
# slice. SLICE_VIEW_STAGE=clock lets the top start on an earlier slice.
SLICE_VIEW_STAGE ?= final
VIEW_STAGE_va_slice := $(SLICE_VIEW_STAGE)
VIEW_STAGE_chipinge_va := final

# Abstract and timing views of a level, one session a corner: the slow
# session also writes the abstract
define level_view_rules
views-$(1): build/$(1)/views/$(1).lef $(foreach corner,slow typ fast,build/$(1)/views/$(1)_$(corner).lib)

build/$(1)/views/$(1).lef: $(call content,build/$(1)/$(VIEW_STAGE_$(1)).odb flow/$(1)/views.tcl flow/lib/views.tcl)
	@mkdir -p build/$(1)/views build/$(1)/logs
	CORNER=slow VIEW_STAGE=$(VIEW_STAGE_$(1)) THREADS=$$(PNR_THREADS) $$(PNR) flow/$(1)/views.tcl >build/$(1)/logs/views_slow.log 2>&1

build/$(1)/views/$(1)_slow.lib: build/$(1)/views/$(1).lef
	@test -f $$@

build/$(1)/views/$(1)_%.lib: $(call content,build/$(1)/$(VIEW_STAGE_$(1)).odb flow/$(1)/views.tcl flow/lib/views.tcl)
	@mkdir -p build/$(1)/views build/$(1)/logs
	CORNER=$$* VIEW_STAGE=$(VIEW_STAGE_$(1)) THREADS=$$(PNR_THREADS) $$(PNR) flow/$(1)/views.tcl >build/$(1)/logs/views_$$*.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call level_view_rules,$(level))))

# The flow's checks must stop the final slice with each planted fault
FLOW_FAULTS := sdc unconstrained placement grid unrouted drc slack

check-flow-selftest:
	@test -f build/va_slice/final.odb || { echo "check-flow-selftest: FAIL, no build/va_slice/final.odb"; exit 1; }
	@mkdir -p build/va_slice/flow_faults
	@for fault in $(FLOW_FAULTS); do \
	  echo "check-flow-selftest: planting a fault for the $$fault check"; \
	  if FAULT=$$fault FAULT_REPORTS=build/va_slice/flow_faults THREADS=$(PNR_THREADS) $(PNR) tests/cases/flow_checks/faults.tcl \
	      >build/va_slice/flow_faults/$$fault.log 2>&1; then \
	    echo "check-flow-selftest: FAIL, the $$fault fault passed"; exit 1; fi; \
	  grep -q "check $$fault failed" build/va_slice/flow_faults/$$fault.log || \
	    { echo "check-flow-selftest: FAIL, the $$fault fault stopped elsewhere:"; tail -2 build/va_slice/flow_faults/$$fault.log; exit 1; }; \
	done
	@echo "check-flow-selftest: PASS, every fault stopped the run at its own check"

# GDS of each level: the routed DEF with the kit's cells and SRAMs, and for
# the top the slice's own GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_va_slice := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_chipinge_va := RM_IHPSG13_1P_256x32_c2_bm_bist
BLOCK_LEFS_chipinge_va := build/va_slice/views/va_slice.lef
BLOCK_GDS_chipinge_va := build/va_slice/final.gds

gds: build/va_slice/final.gds build/chipinge_va/final.gds

build/chipinge_va/final.gds: build/va_slice/final.gds

build/%/final.gds: build/%/final.def scripts/gds_merge.py
	@echo "gds: $*, log in build/$*/logs/gds.log"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $< --top $* --map $(LAYER_MAP) \
	  $(foreach lef,$(KIT_LEFS) $(KIT_REF)/sg13g2_sram/lef/$(SRAM_$*).lef $(BLOCK_LEFS_$*),--lef $(lef)) \
	  $(foreach gds,$(BLOCK_GDS_$*) $(KIT_GDS) $(KIT_REF)/sg13g2_sram/gds/$(SRAM_$*).gds,--gds $(gds)) \
	  --out $@ >build/$*/logs/gds.log 2>&1 || { tail -5 build/$*/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 build/$*/logs/gds.log

# Hand-off views of both levels: GDS, netlist, SPEF per corner and the
# constraints, and the slice's abstract and timing views
VIEW_CORNERS := slow typ fast

views: $(foreach level,$(LEVELS),build/views/$(level)/$(level).gds build/views/$(level)/$(level).lef \
         $(foreach corner,$(VIEW_CORNERS),build/views/$(level)/$(level)_$(corner).lib))

define level_views
build/views/$(1)/$(1).gds: build/$(1)/final.gds build/$(1)/final.def
	@echo "views: $(1) into $$(@D)"
	@mkdir -p $$(@D)
	cp build/$(1)/final.gds $$@
	cp build/$(1)/final.v $$(@D)/$(1).v
	$$(foreach corner,$$(VIEW_CORNERS),cp build/$(1)/final_$$(corner).spef $$(@D)/$(1)_$$(corner).spef;)
	cp constraints/$(1)/*.sdc $$(@D)/
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

$(foreach level,$(LEVELS),$(eval build/views/$(level)/$(level).lef: build/$(level)/views/$(level).lef ; @mkdir -p $$(@D) && cp $$< $$@))
$(foreach level,$(LEVELS),$(eval build/views/$(level)/$(level)_%.lib: build/$(level)/views/$(level)_%.lib ; @mkdir -p $$(@D) && cp $$< $$@))

# Pictures of the placed levels
images: build/va_slice/place.png build/chipinge_va/place.png

# Pictures of the routed levels, and small copies for the documents
routed-images: $(foreach level,$(LEVELS),build/$(level)/final.png doc/images/$(level)_routed.png)

doc/images/%_routed.png: build/%/final.def flow/lib/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIRES=1 IMAGE_WIDTH=900 IMAGE_LEFS="$(SRAM_LEFS) $(BLOCK_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/lib/image.tcl >build/$*/logs/image_small.log 2>&1

build/va_slice/%.png: build/va_slice/%.def flow/lib/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIRES=$(if $(filter final,$*),1,0) IMAGE_LEFS="$(SRAM_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/lib/image.tcl >build/va_slice/logs/image_$*.log 2>&1

build/chipinge_va/%.png: build/chipinge_va/%.def flow/lib/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIRES=$(if $(filter final,$*),1,0) IMAGE_LEFS="$(SRAM_LEFS) build/va_slice/views/va_slice.lef" QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/lib/image.tcl >build/chipinge_va/logs/image_$*.log 2>&1

# Floorplan and scan targets of the placed levels
check-floorplan: build/va_slice/place.def build/chipinge_va/place.def
	$(PYTHON) scripts/check_floorplan.py va_slice build/va_slice/place.def --pending signoff/pending
	$(PYTHON) scripts/check_floorplan.py chipinge_va build/chipinge_va/place.def --lef build/va_slice/views/va_slice.lef --pending signoff/pending

# Tracks at the top's global route: north-south past the matcher SRAMs, by
# the route guides that cross each line west of the SRAMs and over them, and
# the nets along the north band
top-tracks:
	@test -f build/chipinge_va/grt.odb || { echo "top-tracks: no build/chipinge_va/grt.odb"; exit 1; }
	@mkdir -p build/chipinge_va/reports build/chipinge_va/logs
	@TRACKS_STAGE=grt TRACKS_REPORT=build/chipinge_va/reports/tracks.rpt THREADS=$(PNR_THREADS) \
	  $(PNR) scripts/top_tracks.tcl >build/chipinge_va/logs/tracks.log 2>&1 || \
	  { tail -3 build/chipinge_va/logs/tracks.log; exit 1; }
	@grep '^tracks:' build/chipinge_va/logs/tracks.log

# The check must reject a slice with a turned SRAM, stray pins, a plain flop
# and too large a die, and a top with wide channels, a long die and too much
# area. Each case is LEVEL:NAME, with NAME.def and the NAME.expect rules.
FLOORPLAN_CASES := va_slice:bad_slice chipinge_va:bad_top

check-floorplan-selftest:
	@mkdir -p build/checks/selftest
	@for case in $(FLOORPLAN_CASES); do \
	  level=$${case%%:*}; name=$${case#*:}; \
	  echo "check-floorplan-selftest: expecting failures on tests/cases/check_floorplan/$$name.def"; \
	  if $(PYTHON) scripts/check_floorplan.py $$level tests/cases/check_floorplan/$$name.def \
	      --lef tests/cases/check_floorplan/va_slice.lef >build/checks/selftest/floorplan_$$name.log; then \
	    echo "check-floorplan-selftest: FAIL, $$name passed"; exit 1; fi; \
	  while read -r rule; do \
	    grep -q "^$$rule" build/checks/selftest/floorplan_$$name.log || \
	      { echo "check-floorplan-selftest: FAIL, no '$$rule' for $$name"; exit 1; }; \
	  done <tests/cases/check_floorplan/$$name.expect; \
	done
	@echo "check-floorplan-selftest: PASS, every expected rule failed"

# Whole sign-off of the released design, release 1.3: every result, the
# project's own checks of the revised layouts, then the sign-off command on
# the revised slice and top. The checks and the command each run to the end,
# and the target fails if either failed. The top comes after the slice,
# because its LVS takes the slice's GDS as clean only from the slice's
# sign-off report.
SIGNOFF_JOBS ?= 8
SIGNOFF_MAKE := $(MAKE) --no-print-directory

signoff: all
	@status=0; \
	$(SIGNOFF_MAKE) eco-checks || status=1; \
	signoff run signoff/va_slice_eco.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/chipinge_va_eco.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

# The same for release 1.2's layouts, which the revision starts from
signoff-base: gds views scan-map
	@status=0; \
	$(SIGNOFF_MAKE) CHECK_STAGE=final checks check-scan-pending sim-netlist sim-scan-netlist check-version-ties || status=1; \
	signoff run signoff/va_slice.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/chipinge_va.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

# Metal-only change of the released layouts, after every variable that its
# rules name
include scripts/eco_layout.mk
