# Metal-only change of the released layouts

ECO_LEVELS := va_slice chipinge_va
# Layers that the changed nets may touch. The routing session takes the
# lowest top layer that routes: Metal2 alone, then up to Metal3. A net that
# loses a pin is routed anew, so the top's nets that lose a pin and had
# Metal4 in the release lose that wiring, and the top's change also remakes
# Via3 and Metal4. The top's clock net clknet_2_1_0_clk has its east branch
# drawn on Metal5, which adds Via4 and Metal5.
ECO_LAYERS_va_slice := Metal1,Via1,Metal2,Via2,Metal3
ECO_LAYERS_chipinge_va := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
ECO_TOP_LAYERS := Metal2 Metal3
ECO_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_SCRIPTS := flow/eco/setup.tcl flow/eco/edits.tcl flow/eco/slice_views.tcl flow/eco/route.tcl
ECO_SLICE_VIEWS := $(ECO_DIR)/va_slice/views/va_slice.lef \
                   $(foreach corner,slow typ fast,$(ECO_DIR)/va_slice/views/va_slice_$(corner).lib)
ECO_ENV_chipinge_va = ECO_SLICE_VIEWS=$(ECO_DIR)/va_slice/views
# Edit file of each level; a trial names its own, with its own ECO_DIR
ECO_EDITS_va_slice ?= eco/va_slice.eco
ECO_EDITS_chipinge_va ?= eco/chipinge_va.eco

# Stamps of the released layout's files. They name no rule for the files,
# so the change never rebuilds the release it starts from.
eco_release = $(patsubst %,$(STAMP_DIR)/release/%.sha,$(1))

$(STAMP_DIR)/release/%.sha: FORCE
	@test -f $* || { echo "eco: no released $*"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* >$@

.PHONY: eco eco-va_slice eco-chipinge_va eco-views eco-gds eco-compare-selftest eco-trial \
        $(foreach level,va_slice chipinge_va,eco-signoff-$(level))

eco: eco-va_slice eco-chipinge_va eco-views eco-gds

# Run one session of the change: level, name, script. The name's log and
# every file that the session writes lie in build/eco/LEVEL.
define eco_stage
	@mkdir -p $(ECO_DIR)/$(1)/logs $(ECO_DIR)/$(1)/reports
	@echo "eco: $(1) $(2), log in $(ECO_DIR)/$(1)/logs/$(2).log"
	@start=$$(date +%s); \
	ECO_LEVEL=$(1) FLOW_BUILD=$(ECO_DIR)/$(1) $(ECO_ENV_$(1)) $(4) THREADS=$(PNR_THREADS) \
	  $(PNR) $(3) >$(ECO_DIR)/$(1)/logs/$(2).log 2>&1; \
	status=$$?; \
	grep -E '^(eco:|check |final |timing |reset tree|views:|Error|\[ERROR)' $(ECO_DIR)/$(1)/logs/$(2).log; \
	echo "eco: $(1) $(2) took $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then echo "eco: $(1) $(2) failed with status $$status"; fi; \
	exit $$status
endef

# Stages of a level: the drawn wiring of the edit file applied to the
# released DEF; the edits and their routing in a session of their own,
# spliced into that DEF; the database of the spliced layout; the level's own
# final stage on it; and the comparison with the release
define eco_level
eco-$(1): $(ECO_DIR)/$(1)/reports/eco_compare.txt

$(ECO_DIR)/$(1)/start.def: $(call eco_release,build/$(1)/final.def) $(call content,$(ECO_EDITS_$(1)) scripts/eco_wire.py scripts/eco_def.py)
	@mkdir -p $(ECO_DIR)/$(1)
	@$(PYTHON) scripts/eco_wire.py build/$(1)/final.def $(ECO_EDITS_$(1)) -o $$@ --drawn $(ECO_DIR)/$(1)/eco_drawn.txt || \
	  { rm -f $$@; exit 1; }

$(ECO_DIR)/$(1)/route.def: $(call content,$(ECO_DIR)/$(1)/start.def $(ECO_EDITS_$(1)) $(ECO_SCRIPTS) scripts/eco_layout.mk scripts/eco_splice.py scripts/eco_def.py flow/$(1)/setup.tcl $(FLOW_COMMON))
	@rm -f $$@ $(ECO_DIR)/$(1)/eco_routed.def $(ECO_DIR)/$(1)/eco_changed.txt
	@mkdir -p $(ECO_DIR)/$(1)/logs $(ECO_DIR)/$(1)/reports
	@for layer in $(ECO_TOP_LAYERS); do \
	  log=$(ECO_DIR)/$(1)/logs/eco_route_$$$$layer.log; \
	  echo "eco: $(1) eco_route up to $$$$layer, log in $$$$log"; \
	  start=$$$$(date +%s); \
	  ECO_LEVEL=$(1) FLOW_BUILD=$(ECO_DIR)/$(1) $(ECO_ENV_$(1)) ECO_EDITS=$(ECO_EDITS_$(1)) ECO_TOP_LAYER=$$$$layer \
	    ECO_START=$(ECO_DIR)/$(1)/start.def THREADS=$(PNR_THREADS) $(PNR) flow/eco/route.tcl >$$$$log 2>&1; \
	  status=$$$$?; \
	  grep -E '^(eco:|Error|\[ERROR)' $$$$log; \
	  echo "eco: $(1) eco_route up to $$$$layer took $$$$(($$$$(date +%s) - start)) s"; \
	  if [ $$$$status -eq 0 ]; then break; fi; \
	  echo "eco: $(1) eco_route up to $$$$layer failed with status $$$$status"; \
	done; \
	test $$$$status -eq 0
	@$(PYTHON) scripts/eco_splice.py $(ECO_DIR)/$(1)/start.def $(ECO_DIR)/$(1)/eco_routed.def \
	  --changed $(ECO_DIR)/$(1)/eco_changed.txt -o $$@ || { rm -f $$@; exit 1; }

$(ECO_DIR)/$(1)/route.odb: $(call content,$(ECO_DIR)/$(1)/route.def flow/eco/load.tcl)
	@rm -f $$@
	$$(call eco_stage,$(1),eco_load,flow/eco/load.tcl)

$(ECO_DIR)/$(1)/final.odb: $(call content,$(ECO_DIR)/$(1)/route.odb flow/eco/final.tcl flow/$(1)/final.tcl flow/$(1)/setup.tcl $(FLOW_COMMON))
	@rm -f $$@
	$$(call eco_stage,$(1),final,flow/eco/final.tcl)

$(ECO_DIR)/$(1)/final.def $(ECO_DIR)/$(1)/final.v: $(ECO_DIR)/$(1)/final.odb
	@test -f $$@

$(ECO_DIR)/$(1)/reports/eco_compare.txt: $(call eco_release,build/$(1)/final.def) $(call content,$(ECO_DIR)/$(1)/final.def scripts/eco_compare.py scripts/eco_def.py)
	@echo "eco: $(1) final layout against the release, report in $$@"
	@$(PYTHON) scripts/eco_compare.py build/$(1)/final.def $(ECO_DIR)/$(1)/final.def --changed $(ECO_DIR)/$(1)/eco_changed.txt \
	  --changed $(ECO_DIR)/$(1)/eco_drawn.txt \
	  --lef $(ECO_TECH_LEF) --layers $(ECO_LAYERS_$(1)) -o $$@.part >$(ECO_DIR)/$(1)/logs/eco_compare.log; \
	status=$$$$?; grep -E '^(figures|layers|FAIL|eco_compare)' $(ECO_DIR)/$(1)/logs/eco_compare.log; \
	if [ $$$$status -ne 0 ]; then rm -f $$@.part; exit 1; fi
	@mv $$@.part $$@

# Abstract and timing views, one session a corner; the slow one also
# writes the abstract
$(ECO_DIR)/$(1)/views/$(1).lef: $(call content,$(ECO_DIR)/$(1)/final.odb flow/eco/views.tcl flow/$(1)/views.tcl flow/lib/views.tcl)
	@mkdir -p $(ECO_DIR)/$(1)/views
	@rm -f $$@
	$$(call eco_stage,$(1),views_slow,flow/eco/views.tcl,CORNER=slow VIEW_STAGE=final)

$(ECO_DIR)/$(1)/views/$(1)_slow.lib: $(ECO_DIR)/$(1)/views/$(1).lef
	@test -f $$@

$(ECO_DIR)/$(1)/views/$(1)_%.lib: $(call content,$(ECO_DIR)/$(1)/final.odb flow/eco/views.tcl flow/$(1)/views.tcl flow/lib/views.tcl)
	@mkdir -p $(ECO_DIR)/$(1)/views
	@rm -f $$@
	$$(call eco_stage,$(1),views_$$*,flow/eco/views.tcl,CORNER=$$* VIEW_STAGE=final)

# GDS as the release's: the routed DEF with the kit's cells and SRAMs, and
# for the top the slice's GDS of the change
$(ECO_DIR)/$(1)/final.gds: $(ECO_DIR)/$(1)/final.def scripts/gds_merge.py
	@echo "eco: $(1) GDS, log in $(ECO_DIR)/$(1)/logs/gds.log"
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $$< --top $(1) --map $(LAYER_MAP) \
	  $$(foreach lef,$(KIT_LEFS) $(KIT_REF)/sg13g2_sram/lef/$(SRAM_$(1)).lef $(ECO_BLOCK_LEFS_$(1)),--lef $$(lef)) \
	  $$(foreach gds,$(ECO_BLOCK_GDS_$(1)) $(KIT_GDS) $(KIT_REF)/sg13g2_sram/gds/$(SRAM_$(1)).gds,--gds $$(gds)) \
	  --out $$@ >$(ECO_DIR)/$(1)/logs/gds.log 2>&1 || { tail -5 $(ECO_DIR)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(ECO_DIR)/$(1)/logs/gds.log
endef

ECO_BLOCK_LEFS_chipinge_va := $(ECO_DIR)/va_slice/views/va_slice.lef
ECO_BLOCK_GDS_chipinge_va := $(ECO_DIR)/va_slice/final.gds
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

# The top reads the slice of the change
$(ECO_DIR)/chipinge_va/route.def: $(call content,$(ECO_SLICE_VIEWS))
$(ECO_DIR)/chipinge_va/final.odb: $(call content,$(ECO_SLICE_VIEWS))
$(ECO_DIR)/chipinge_va/final.gds: $(ECO_DIR)/va_slice/final.gds $(ECO_DIR)/va_slice/views/va_slice.lef

eco-views: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/views/$(level).lef \
             $(foreach corner,slow typ fast,$(ECO_DIR)/$(level)/views/$(level)_$(corner).lib))

eco-gds: $(foreach level,$(ECO_LEVELS),$(ECO_DIR)/$(level)/final.gds)

# The comparison must fail on copies of the top's final DEF of the change
# with a held net's wire longer, a cell moved and a changed net's wire lifted
# onto TopMetal1. Each case is FAULT:the start of its failure line, + for a space.
ECO_FAULTS := held:held+nets+changed moved:cells_moved layer:layers+touched+outside
ECO_SELFTEST_DIR := build/checks/selftest/eco

eco-compare-selftest: $(ECO_DIR)/chipinge_va/reports/eco_compare.txt
	@mkdir -p $(ECO_SELFTEST_DIR)
	@for case in $(ECO_FAULTS); do \
	  fault=$${case%%:*}; rule=$$(echo $${case#*:} | tr + ' '); \
	  echo "eco-compare-selftest: expecting 'FAIL $$rule' with the $$fault fault"; \
	  $(PYTHON) tests/cases/eco/break_def.py $(ECO_DIR)/chipinge_va/final.def $(ECO_SELFTEST_DIR)/$$fault.def --fault $$fault \
	    --changed $(ECO_DIR)/chipinge_va/eco_changed.txt --changed $(ECO_DIR)/chipinge_va/eco_drawn.txt || exit 1; \
	  if $(PYTHON) scripts/eco_compare.py build/chipinge_va/final.def $(ECO_SELFTEST_DIR)/$$fault.def \
	      --changed $(ECO_DIR)/chipinge_va/eco_changed.txt --changed $(ECO_DIR)/chipinge_va/eco_drawn.txt \
	      --lef $(ECO_TECH_LEF) --layers $(ECO_LAYERS_chipinge_va) \
	      >$(ECO_SELFTEST_DIR)/$$fault.log; then \
	    echo "eco-compare-selftest: FAIL, the $$fault fault passed"; exit 1; fi; \
	  grep "^FAIL $$rule" $(ECO_SELFTEST_DIR)/$$fault.log || \
	    { echo "eco-compare-selftest: FAIL, no 'FAIL $$rule' for the $$fault fault"; tail -3 $(ECO_SELFTEST_DIR)/$$fault.log; exit 1; }; \
	done
	@echo "eco-compare-selftest: PASS, every planted fault failed the comparison"

# The final stage's slew check must stop on release 1.2's top, whose
# clkbuf_3_3_0_clk/A misses the 0.5 ns clock limit: the stage runs on a copy
# of the release's routed database in a folder of its own
ECO_SLEW_SELFTEST_DIR := build/checks/selftest/eco_slew
.PHONY: eco-slew-selftest

eco-slew-selftest: $(call eco_release,build/chipinge_va/route.odb) $(ECO_SLICE_VIEWS)
	@mkdir -p $(ECO_SLEW_SELFTEST_DIR)/reports
	@cp build/chipinge_va/route.odb $(ECO_SLEW_SELFTEST_DIR)/route.odb
	@echo "eco-slew-selftest: expecting 'check slew failed' on clkbuf_3_3_0_clk/A of release 1.2's top"
	@if ECO_LEVEL=chipinge_va FLOW_BUILD=$(ECO_SLEW_SELFTEST_DIR) $(ECO_ENV_chipinge_va) THREADS=$(PNR_THREADS) \
	    $(PNR) flow/eco/final.tcl >$(ECO_SLEW_SELFTEST_DIR)/final.log 2>&1; then \
	  echo "eco-slew-selftest: FAIL, release 1.2's top passed the slew check"; exit 1; fi
	@grep -E "check slew failed on .*clkbuf_3_3_0_clk/A" $(ECO_SLEW_SELFTEST_DIR)/final.log || \
	  { echo "eco-slew-selftest: FAIL, no 'check slew failed' on clkbuf_3_3_0_clk/A"; tail -3 $(ECO_SLEW_SELFTEST_DIR)/final.log; exit 1; }
	@echo "eco-slew-selftest: PASS, release 1.2's top failed the slew check"

# Trial of the slice's machinery on an edit that stays out of
# eco/va_slice.eco, in a folder of its own
eco-trial:
	$(MAKE) --no-print-directory eco-va_slice ECO_DIR=build/eco-trial ECO_EDITS_va_slice=tests/cases/eco/va_slice_trial.eco

# Sign-off of a level's change in its own configuration
# (signoff/LEVEL_eco.toml), held to the release by the frozen check. The
# checks that the change can move run here; ECO_CHECKS takes lvs and drc as
# well.
ECO_CHECKS ?= frozen,routing,antenna,slack,electrical
ECO_SIGNOFF_JOBS ?= 8

define eco_signoff
eco-signoff-$(1): $(ECO_DIR)/$(1)/reports/eco_compare.txt $(ECO_DIR)/$(1)/final.gds
	signoff run signoff/$(1)_eco.toml --only $(ECO_CHECKS) --out $(ECO_DIR)/so-$(1) -j $(ECO_SIGNOFF_JOBS)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_signoff,$(level))))

# The routing session must stop on an edit that names a missing instance, one
# that moves a cell and one that gives a net two drivers. Each case is
# NAME:the start of the error it must give, + for a space. The drawn wiring
# must stop on a box that holds none of the net's wiring.
ECO_EDIT_FAULTS := bad_name:no+instance bad_moved:cells+changed+after+the+edits bad_drivers:net+u_tap.version
.PHONY: eco-edits-selftest

eco-edits-selftest:
	@mkdir -p $(ECO_SELFTEST_DIR)/edits/reports
	@for case in $(ECO_EDIT_FAULTS); do \
	  name=$${case%%:*}; message=$$(echo $${case#*:} | tr + ' '); \
	  echo "eco-edits-selftest: expecting 'eco: $$message' from tests/cases/eco/$$name.eco"; \
	  if ECO_LEVEL=chipinge_va FLOW_BUILD=$(ECO_SELFTEST_DIR)/edits ECO_EDITS=tests/cases/eco/$$name.eco \
	      THREADS=$(PNR_THREADS) $(PNR) flow/eco/route.tcl >$(ECO_SELFTEST_DIR)/edits/$$name.log 2>&1; then \
	    echo "eco-edits-selftest: FAIL, $$name passed"; exit 1; fi; \
	  grep "eco: $$message" $(ECO_SELFTEST_DIR)/edits/$$name.log || \
	    { echo "eco-edits-selftest: FAIL, no 'eco: $$message' for $$name"; tail -3 $(ECO_SELFTEST_DIR)/edits/$$name.log; exit 1; }; \
	done
	@echo "eco-edits-selftest: expecting 'no wiring of clknet_2_1_0_clk' from tests/cases/eco/bad_wire.eco"
	@if $(PYTHON) scripts/eco_wire.py build/chipinge_va/final.def tests/cases/eco/bad_wire.eco -o $(ECO_SELFTEST_DIR)/edits/bad_wire.def \
	    --drawn $(ECO_SELFTEST_DIR)/edits/bad_wire.txt >$(ECO_SELFTEST_DIR)/edits/bad_wire.log 2>&1; then \
	  echo "eco-edits-selftest: FAIL, bad_wire passed"; exit 1; fi
	@grep "no wiring of clknet_2_1_0_clk" $(ECO_SELFTEST_DIR)/edits/bad_wire.log || \
	  { echo "eco-edits-selftest: FAIL, no 'no wiring of clknet_2_1_0_clk' for bad_wire"; tail -3 $(ECO_SELFTEST_DIR)/edits/bad_wire.log; exit 1; }
	@echo "eco-edits-selftest: PASS, every bad edit stopped the session"
