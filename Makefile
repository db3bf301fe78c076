# Chipinge-VA build

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk

LEVELS := va_slice chipinge_va
STAGES := floorplan pdn place clock
FLOW_COMMON := $(wildcard flow/lib/*.tcl) $(wildcard flow/scan/*.tcl)
SRAM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
SLICE_VIEWS := build/va_slice/views/va_slice.lef \
               $(foreach corner,slow typ fast,build/va_slice/views/va_slice_$(corner).lib)

# Run one flow stage: level, stage
define pnr_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@rm -f build/$(1)/$(2).odb build/$(1)/$(2).def
	@echo "flow: $(1) $(2), log in build/$(1)/logs/$(2).log"
	@THREADS=$(PNR_THREADS) $(PNR) flow/$(1)/$(2).tcl >build/$(1)/logs/$(2).log 2>&1; \
	status=$$?; \
	grep -E '^(area|die|sram|slice|pins|scan swap|tap|timing|clock|band|fence|Design area|\[ERROR)' build/$(1)/logs/$(2).log; \
	if [ $$status -ne 0 ]; then echo "flow: $(1) $(2) failed with status $$status"; fi; \
	exit $$status
endef

.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level))) \
        views-va_slice images check-floorplan check-floorplan-selftest

# Stages
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(stage)-$(level): build/$(level)/$(stage).odb)))

build/%/floorplan.odb: build/%/synth.v flow/%/setup.tcl flow/%/floorplan.tcl $(FLOW_COMMON) $(wildcard constraints/%/*.sdc)
	$(call pnr_stage,$*,floorplan)

build/%/pdn.odb: build/%/floorplan.odb flow/%/pdn.tcl
	$(call pnr_stage,$*,pdn)

build/%/place.odb: build/%/pdn.odb flow/%/place.tcl
	$(call pnr_stage,$*,place)

build/%/clock.odb: build/%/place.odb flow/%/clock.tcl
	$(call pnr_stage,$*,clock)

build/chipinge_va/floorplan.odb: $(SLICE_VIEWS)

# Slice abstract and timing views, one session a corner
SLICE_VIEW_STAGE ?= clock

views-va_slice: $(SLICE_VIEWS)

build/va_slice/views/va_slice.lef: build/va_slice/$(SLICE_VIEW_STAGE).odb flow/va_slice/views.tcl
	@mkdir -p build/va_slice/views build/va_slice/logs
	CORNER=slow VIEW_STAGE=$(SLICE_VIEW_STAGE) THREADS=$(PNR_THREADS) $(PNR) flow/va_slice/views.tcl >build/va_slice/logs/views_slow.log 2>&1

build/va_slice/views/va_slice_slow.lib: build/va_slice/views/va_slice.lef
	@test -f $@

build/va_slice/views/va_slice_%.lib: build/va_slice/$(SLICE_VIEW_STAGE).odb flow/va_slice/views.tcl
	@mkdir -p build/va_slice/views build/va_slice/logs
	CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) THREADS=$(PNR_THREADS) $(PNR) flow/va_slice/views.tcl >build/va_slice/logs/views_$*.log 2>&1

# Pictures of the placed levels
images: build/va_slice/place.png build/chipinge_va/place.png

build/va_slice/%.png: build/va_slice/%.def flow/lib/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(SRAM_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/lib/image.tcl >build/va_slice/logs/image_$*.log 2>&1

build/chipinge_va/%.png: build/chipinge_va/%.def flow/lib/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(SRAM_LEFS) build/va_slice/views/va_slice.lef" QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/lib/image.tcl >build/chipinge_va/logs/image_$*.log 2>&1

# Floorplan and scan targets of the placed levels
check-floorplan: build/va_slice/place.def build/chipinge_va/place.def
	$(PYTHON) scripts/check_floorplan.py va_slice build/va_slice/place.def
	$(PYTHON) scripts/check_floorplan.py chipinge_va build/chipinge_va/place.def --lef build/va_slice/views/va_slice.lef

# The check must reject a slice with a turned SRAM, stray pins and a plain flop
check-floorplan-selftest:
	@echo "check-floorplan-selftest: expecting failures on tests/cases/check_floorplan/bad_slice.def"
	@if $(PYTHON) scripts/check_floorplan.py va_slice tests/cases/check_floorplan/bad_slice.def >build/check_floorplan_selftest.log; then \
	  echo "check-floorplan-selftest: FAIL, the bad layout passed"; exit 1; fi
	@while read -r rule; do \
	  grep -q "^$$rule" build/check_floorplan_selftest.log || { echo "check-floorplan-selftest: FAIL, no '$$rule'"; exit 1; }; \
	done <tests/cases/check_floorplan/bad_slice.expect
	@echo "check-floorplan-selftest: PASS, every expected rule failed"
