# Inari-TRG build by level: make trg_tile-place, make counts

THREADS      ?= 4
BUILD        := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LEVELS       := trg_tile inari_trg
STAGES       := synth floorplan place stitch cts groute route eco finish

include tools/tools.mk

# Sources: rtl/ and tb/ hold release 1.4. Each released build reads its
# own sources, which make derives from them by taking the patches of eco/
# out again, newest first: 1.4, the bench's +revision change, then 1.3, then 1.1.
RTL_SOURCES  := $(sort $(wildcard rtl/*.sv))
TB_SOURCES   := $(sort $(wildcard tb/*))
FIX_PATCH    := eco/release_1_4.patch
BENCH_PATCH  := eco/bench_revision.patch
METAL_PATCH  := eco/release_1_3.patch
SRC_1_0      := $(BUILD)/release_1_0/src
FIX_SRC      := $(BUILD)/fix/src

# Release 1.1: the ECO top's build, from the patch and the released top
ECO_PATCH := eco/release_1_1.patch
ECO_SRC   := $(BUILD)/eco/src
ECO       := inari_trg_eco
ECO_DIR   := $(BUILD)/$(ECO)
ECO_START := $(BUILD)/inari_trg/6_final.odb

# Release 1.0 RTL of each level; the top reads the tile's files too, for its ports
RTL_trg_tile  := $(patsubst rtl/%,$(SRC_1_0)/rtl/%,$(sort $(wildcard $(addprefix rtl/,trg_tile*.sv trg_section*.sv \
                   trg_hilbert*.sv trg_envelope*.sv trg_boxcar*.sv trg_reset_sync.sv trg_sync2.sv trg_clock_gate.sv))))
RTL_inari_trg := $(patsubst rtl/%,$(SRC_1_0)/rtl/%,$(RTL_SOURCES))

# Per level
SYNTH_RESETS_trg_tile      := rst_core_n
SYNTH_KEEP_trg_tile        := trg_section trg_section_loop
SYNTH_RESETS_inari_trg     := rst_core_n rst_cfg_n
SYNTH_BLACKBOXES_inari_trg := trg_tile
VIEWS_inari_trg            := $(BUILD)/trg_tile/trg_tile.lef $(BUILD)/trg_tile/trg_tile_slow.lib
ABSTRACT_SOURCE            ?= 6_final

# Cell views for the GDS merge
LEF_FILES         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                     $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
GDS_FILES         := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                     $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
LEF_FILES_inari_trg := $(LEF_FILES) $(BUILD)/trg_tile/trg_tile.lef
GDS_FILES_inari_trg := $(GDS_FILES) $(BUILD)/trg_tile/6_final.gds
LEF_FILES_trg_tile  := $(LEF_FILES)
GDS_FILES_trg_tile  := $(GDS_FILES)

# Inputs of each stage; a stage is redone when their content changes
synth_inputs     = $(RTL_$(1)) $(SYNTH_SCRIPT) $(wildcard constraints/$(1)/*.sdc) $(VIEWS_$(1))
# Scripts that stage scripts and hooks source; a change to any redoes the stages
hook_sources     = $(wildcard scripts/*.tcl)
layout_inputs    = flow/common.tcl tools/router_steps.tcl flow/scripts/$(2).tcl $(wildcard flow/$(1)/config.tcl) \
                   $(wildcard flow/$(1)/$(2)_pre.tcl flow/$(1)/$(2)_post.tcl) \
                   $(wildcard constraints/$(1)/*.sdc) $(VIEWS_$(1)) $(hook_sources)
floorplan_inputs = $(call layout_inputs,$(1),floorplan) flow/scripts/scan_swap.tcl \
                   $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl)
place_inputs     = $(call layout_inputs,$(1),place) scripts/loop_report.tcl
stitch_inputs    = $(call layout_inputs,$(1),stitch) flow/scripts/scan_stitch.tcl
cts_inputs       = $(call layout_inputs,$(1),cts) scripts/clock_report.tcl
groute_inputs    = $(call layout_inputs,$(1),groute)
route_inputs     = $(call layout_inputs,$(1),route)
eco_inputs       = $(call layout_inputs,$(1),eco)
finish_inputs    = $(call layout_inputs,$(1),finish) scripts/loop_report.tcl scripts/clock_report.tcl

# Content stamp: rewritten only when the hash of its inputs changes, so a
# fresh checkout with new file dates rebuilds nothing
define stamp
$(BUILD)/$(1)/.$(2).sha: FORCE | $(VIEWS_$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(call $(2)_inputs,$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define level_rules
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/.synth.sha
	$$(call synth_run,$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/.floorplan.sha
	$$(call pnr_run,$(1),flow/scripts/floorplan.tcl,2_floorplan)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/.place.sha
	$$(call pnr_run,$(1),flow/scripts/place.tcl,3_place)

$(BUILD)/$(1)/4_1_stitch.odb: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/.stitch.sha
	$$(call pnr_run,$(1),flow/scripts/stitch.tcl,4_1_stitch)

$(BUILD)/$(1)/4_2_cts.odb: $(BUILD)/$(1)/4_1_stitch.odb $(BUILD)/$(1)/.cts.sha
	$$(call pnr_run,$(1),flow/scripts/cts.tcl,4_2_cts)

$(BUILD)/$(1)/5_1_groute.odb: $(BUILD)/$(1)/4_2_cts.odb $(BUILD)/$(1)/.groute.sha
	$$(call pnr_run,$(1),flow/scripts/groute.tcl,5_1_groute)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_1_groute.odb $(BUILD)/$(1)/.route.sha
	$$(call pnr_run,$(1),flow/scripts/route.tcl,5_2_route)

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/.eco.sha
	$$(call pnr_run,$(1),flow/scripts/eco.tcl,5_3_eco)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/5_3_eco.odb $(BUILD)/$(1)/.finish.sha
	$$(call pnr_run,$(1),flow/scripts/finish.tcl,6_final)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb scripts/gds_merge.py $(filter $(BUILD)/%,$(GDS_FILES_$(1)))
	$$(call gds_merge,$(1))

$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-stitch: $(BUILD)/$(1)/4_1_stitch.odb
$(1)-cts: $(BUILD)/$(1)/4_2_cts.odb
$(1)-groute: $(BUILD)/$(1)/5_1_groute.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-eco: $(BUILD)/$(1)/5_3_eco.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
$(1)-scan-check: private PNR_ENV = SCAN_CHECK_STAGE=6_final
$(1)-scan-check: $(BUILD)/$(1)/6_final.odb scripts/scan_check.tcl scripts/top_scan_check.tcl
	$$(call pnr_run,$(1),scripts/scan_check.tcl,6_final.scan)
$(1)-clean:
	rm -rf $(BUILD)/$(1)
.PHONY: $(1)-scan-check $(1)-synth $(1)-floorplan $(1)-place $(1)-stitch $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-clean
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stamp,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Final GDS: the DEF streamed with the platform's technology, cells from
# their own GDS
gds_merge = klayout -zz -r scripts/gds_merge.py -rd def_file=$(BUILD)/$(1)/6_final.def \
	-rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(abspath $(LEF_FILES_$(1)))" \
	-rd gds="$(abspath $(GDS_FILES_$(1)))" -rd out=$(BUILD)/$(1)/6_final.gds \
	> $(BUILD)/$(1)/6_final.gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/6_final.gds.log; exit 1; }

synth_env = SYNTH_RTL="$(RTL_$(1))" \
	SYNTH_RESETS="$(SYNTH_RESETS_$(1))" \
	SYNTH_KEEP_MODULES="$(SYNTH_KEEP_$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_LIBS="$(filter %.lib,$(VIEWS_$(1)))" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)"

# Tile abstract for the top: LEF and one timing view per corner, each in a
# session of its own
$(BUILD)/trg_tile/trg_tile.lef $(BUILD)/trg_tile/trg_tile_slow.lib &: $(BUILD)/trg_tile/$(ABSTRACT_SOURCE).odb flow/scripts/abstract.tcl
	$(call pnr_run,trg_tile,flow/scripts/abstract.tcl,abstract_slow)
$(BUILD)/trg_tile/trg_tile_fast.lib: $(BUILD)/trg_tile/$(ABSTRACT_SOURCE).odb flow/scripts/abstract.tcl
	$(call pnr_run,trg_tile,flow/scripts/abstract.tcl,abstract_fast)
$(BUILD)/trg_tile/trg_tile_typ.lib: $(BUILD)/trg_tile/$(ABSTRACT_SOURCE).odb flow/scripts/abstract.tcl
	$(call pnr_run,trg_tile,flow/scripts/abstract.tcl,abstract_typ)
$(BUILD)/trg_tile/trg_tile_slow.lib: private PNR_ENV = ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow
$(BUILD)/trg_tile/trg_tile.lef: private PNR_ENV = ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow
$(BUILD)/trg_tile/trg_tile_typ.lib: private PNR_ENV = ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=typ
$(BUILD)/trg_tile/trg_tile_fast.lib: private PNR_ENV = ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast
trg_tile-abstract: $(BUILD)/trg_tile/trg_tile.lef $(BUILD)/trg_tile/trg_tile_slow.lib \
  $(BUILD)/trg_tile/trg_tile_typ.lib $(BUILD)/trg_tile/trg_tile_fast.lib
trg_tile-final: trg_tile-abstract trg_tile-scan-check
inari_trg-final: inari_trg-scan-check

# The top's views for chip integration, from the same script
TOP_VIEWS := $(BUILD)/inari_trg/inari_trg.lef $(foreach c,slow typ fast,$(BUILD)/inari_trg/inari_trg_$(c).lib)
$(BUILD)/inari_trg/inari_trg.lef $(BUILD)/inari_trg/inari_trg_slow.lib &: $(BUILD)/inari_trg/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run,inari_trg,flow/scripts/abstract.tcl,abstract_slow)
$(BUILD)/inari_trg/inari_trg_typ.lib: $(BUILD)/inari_trg/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run,inari_trg,flow/scripts/abstract.tcl,abstract_typ)
$(BUILD)/inari_trg/inari_trg_fast.lib: $(BUILD)/inari_trg/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run,inari_trg,flow/scripts/abstract.tcl,abstract_fast)
$(BUILD)/inari_trg/inari_trg_slow.lib $(BUILD)/inari_trg/inari_trg.lef: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=slow
$(BUILD)/inari_trg/inari_trg_typ.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=typ
$(BUILD)/inari_trg/inari_trg_fast.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=fast
inari_trg-abstract: $(TOP_VIEWS)

# Trial counts of the tile, with SECTIONS overridden in these runs only
COUNT_SECTIONS := 1 2 3
counts: $(foreach n,$(COUNT_SECTIONS),$(BUILD)/synth_trial/sections_$(n)/1_synth.counts.txt)
	@grep -H "^logic\|^buffers\|^ties\|^flops\|^area" $^
$(BUILD)/synth_trial/sections_%/1_synth.counts.txt: $(RTL_trg_tile) $(SYNTH_SCRIPT) $(wildcard constraints/trg_tile/*.sdc)
	@mkdir -p $(@D)
	TMPDIR=/tmp LEVEL=trg_tile BUILD_DIR=$(@D) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call synth_env,trg_tile) SYNTH_PARAMETERS=SECTIONS=$* \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(@D)/1_synth.log 2>&1 || { tail -n 40 $(@D)/1_synth.log; exit 1; }

# Layout picture of the placed tile, cut to 16 colours to keep it small
doc/img/trg_tile_place.png: $(BUILD)/trg_tile/3_place.odb scripts/layout_image.tcl
	LEVEL=trg_tile BUILD_DIR=$(BUILD)/trg_tile PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/layout_image.tcl > $(BUILD)/trg_tile/layout_image.log 2>&1
	convert $(BUILD)/trg_tile/3_place.png -colors 16 PNG8:$@

FORCE:
.PHONY: FORCE counts trg_tile-abstract tool_versions
.SECONDARY:

# Continuous integration: model, unit benches, sign-off of the sources, the
# flow through placement, early sign-off and the floorplan check
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
ci:
	SIGNOFF_FUNCTION=$(SIGNOFF_FUNCTION) bash scripts/checks.sh ci

# Checks of the final layouts in each mode, and the CI rules on them
gate_inputs = flow/scripts/gate.tcl $(wildcard constraints/$(1)/*.sdc)
define gate_rules
$(BUILD)/$(1)/6_final.gate.func.txt $(BUILD)/$(1)/6_final.gate.shift.txt &: $(BUILD)/$(1)/6_final.odb $(call gate_inputs,$(1))
	GATE_MODE=func $$(call pnr_run,$(1),flow/scripts/gate.tcl,6_final.gate.func)
	GATE_MODE=shift $$(call pnr_run,$(1),flow/scripts/gate.tcl,6_final.gate.shift)
endef
$(foreach level,$(LEVELS),$(eval $(call gate_rules,$(level))))
flow-gate: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gate.func.txt)
	python3 scripts/flow_gate.py

# Full sign-off: both levels to GDS, the sign-off command at each level, and
# the project's own checks (four-state start, scan shift, flat timing,
# trigger latency on the routed netlists)
signoff:
	bash scripts/checks.sh signoff

# Floorplan targets on the final layouts, and the keep-out in the top's
# abstract and merged GDS
check-floorplan: $(BUILD)/trg_tile/6_final.odb $(BUILD)/inari_trg/6_final.gds $(BUILD)/inari_trg/inari_trg.lef
	python3 scripts/check_floorplan.py --final
test-check-floorplan:
	bash scripts/test_check_floorplan.sh

# Layout picture of the placed top
doc/img/inari_trg_place.png: $(BUILD)/inari_trg/3_place.odb scripts/inari_trg_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/inari_trg TILE_DIR=$(BUILD)/trg_tile QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads $(THREADS) scripts/inari_trg_image.tcl > $(BUILD)/inari_trg/image.log 2>&1

# The loop report on the routed tile, and on two bad inputs where it must fail
test-loop-report: $(BUILD)/trg_tile/6_final.odb scripts/loop_report.tcl scripts/test_loop_report.tcl
	$(call pnr_run,trg_tile,scripts/test_loop_report.tcl,test_loop_report)
	@grep "^loop report test" $(BUILD)/trg_tile/test_loop_report.log

# Global layer densities by the kit's deck; no level meets them without fill
density:
	@status=0; for level in trg_tile inari_trg; do bash scripts/density.sh $$level || status=1; done; exit $$status

# The kit's filler and a gap-following fill on scratch copies of each level's
# GDS, with the kit's density deck before and after (runs/density_fill.rst)
fill-trial:
	@status=0; for level in trg_tile inari_trg; do \
	  { bash scripts/fill_trial.sh $$level && bash scripts/fill_trial.sh $$level dense; } || status=1; done; exit $$status

# Pictures of the routed levels, cut to 32 colours to keep them small
IMAGE_WIDTH_trg_tile  := 400
IMAGE_WIDTH_inari_trg := 1000
doc/img/%_routed.png: $(BUILD)/%/6_final.odb scripts/routed_image.tcl
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$* TILE_DIR=$(BUILD)/trg_tile \
	  IMAGE_WIDTH=$(IMAGE_WIDTH_$*) IMAGE=$(BUILD)/$*/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads $(THREADS) scripts/routed_image.tcl > $(BUILD)/$*/routed_image.log 2>&1
	convert $(BUILD)/$*/6_final.png -colors 32 PNG8:$@
images: doc/img/trg_tile_routed.png doc/img/inari_trg_routed.png

# Proofs and simulator runs of the mutants that the 1.0 sign-off draw leaves alive, on 1.0's sources
mutant-equiv: release-sources
	$(MAKE) -f tools/mutant_equiv.mk $@ THREADS=$(THREADS)
mutant-equiv-% mutant-bench-%: release-sources
	$(MAKE) -f tools/mutant_equiv.mk $@ THREADS=$(THREADS)

# The scan checks on each routed level and on its bad copies, where they must fail
test-scan-check: $(BUILD)/trg_tile/6_final.odb $(BUILD)/inari_trg/6_final.odb scripts/scan_check.tcl scripts/top_scan_check.tcl scripts/test_scan_check.tcl
	PNR_TOOL=$(PNR_TOOL) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SCAN_TEST_BUILD=$(abspath $(BUILD))/scan_test bash tests/scan/bad_inputs.sh

# Clock insertion and pin tables of each level for chip integration
VIEWS_OUT ?= $(BUILD)/views
define views_rules
$(1)-views: $(1)-abstract $(BUILD)/$(1)/6_final.odb scripts/clock_insertion.tcl scripts/pin_table.py scripts/pin_table.tcl
	mkdir -p $(VIEWS_OUT)/$(1)
	CORNERS=slow OUT_DIR=$(VIEWS_OUT)/$(1) $$(call pnr_run,$(1),scripts/clock_insertion.tcl,clock_insertion.slow)
	CORNERS=fast OUT_DIR=$(VIEWS_OUT)/$(1) $$(call pnr_run,$(1),scripts/clock_insertion.tcl,clock_insertion.fast)
	CORNERS=slow VIEW_CHECK=1 OUT_DIR=$(VIEWS_OUT)/$(1) $$(call pnr_run,$(1),scripts/clock_insertion.tcl,clock_insertion.slow.view)
	CORNERS=fast VIEW_CHECK=1 OUT_DIR=$(VIEWS_OUT)/$(1) $$(call pnr_run,$(1),scripts/clock_insertion.tcl,clock_insertion.fast.view)
	LEVEL=$(1) OUT_DIR=$(VIEWS_OUT)/$(1) python3 scripts/pin_table.py
	OUT_DIR=$(VIEWS_OUT)/$(1) $$(call pnr_run,$(1),scripts/pin_table.tcl,pin_table)
	LEVEL=$(1) python3 scripts/pin_table.py --check $(VIEWS_OUT)/$(1)/$(1)_pins_applied.def
endef
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))
# At the top, also a flat session with the tiles' own netlists and parasitics
inari_trg-views: inari_trg-views-flat
inari_trg-views-flat: trg_tile-final inari_trg-final scripts/clock_insertion.tcl
	mkdir -p $(VIEWS_OUT)/inari_trg
	for corner in slow fast; do CORNERS=$$corner FLAT=1 OUT_DIR=$(VIEWS_OUT)/inari_trg $(call pnr_run,inari_trg,scripts/clock_insertion.tcl,clock_insertion.$$corner.flat); done

# Hand-off views in build/handoff, with a manifest: release 1.3, the top
# from its metal-only fix and the tile as in 1.2, with both spare maps and the
# top's changed mask layers. The SDC of each mode and the netlist with supply
# pins come from a router session each.
HANDOFF := $(BUILD)/handoff
RELEASE := 1.4
handoff: trg_tile_spare-final trg_tile_spare-abstract trg_tile_spare-map \
  inari_trg_fix-final inari_trg_fix-abstract inari_trg_fix-map inari_trg_fix-layers
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/trg_tile $(HANDOFF)/inari_trg
	MODE=func HANDOFF_DIR=$(HANDOFF)/trg_tile $(call pnr_run_as,trg_tile_spare,scripts/handoff.tcl,handoff_func,trg_tile)
	MODE=shift HANDOFF_DIR=$(HANDOFF)/trg_tile $(call pnr_run_as,trg_tile_spare,scripts/handoff.tcl,handoff_shift,trg_tile)
	FIX_STAGE=scripts/handoff.tcl MODE=func HANDOFF_DIR=$(HANDOFF)/inari_trg \
	  $(call pnr_run_as,$(FIX),flow/fix/stage.tcl,handoff_func,inari_trg)
	FIX_STAGE=scripts/handoff.tcl MODE=shift HANDOFF_DIR=$(HANDOFF)/inari_trg \
	  $(call pnr_run_as,$(FIX),flow/fix/stage.tcl,handoff_shift,inari_trg)
	LEVEL=trg_tile TILE_BUILD=$(TILE_SPARE) OUT_DIR=$(HANDOFF)/trg_tile python3 scripts/pin_table.py
	LEVEL=inari_trg TOP_BUILD=$(FIX_DIR) OUT_DIR=$(HANDOFF)/inari_trg python3 scripts/pin_table.py
	BUILD=$(BUILD) TILE_BUILD_NAME=trg_tile_spare TOP_BUILD_NAME=$(FIX) RELEASE=$(RELEASE) TILE_RELEASE=1.2 \
	  HANDOFF_FILES="trg_tile_spare_map.csv=trg_tile_spare/spare_map.csv inari_trg_spare_map.csv=$(FIX)/spare_map.csv \
	  inari_trg_gds_layers.csv=$(FIX)/gds_layers.csv inari_trg_fall.rpt=$(FIX)/fall.slow.rpt" bash scripts/handoff.sh

.PHONY: ci signoff flow-gate handoff trg_tile-views inari_trg-views inari_trg-views-flat test-scan-check mutant-equiv check-floorplan test-check-floorplan images test-loop-report inari_trg-abstract density fill-trial

# Sources of the released builds: 1.3 is rtl/ and tb/ as they are, 1.1
# without the bench change and the 1.3 patch, 1.0 without the 1.1 patch too.
# A patch that no longer takes out exactly stops the build.
unpatch = patch -p1 -R -s -F 0 --no-backup-if-mismatch -d $(1) < $(2)

$(SRC_1_0)/.derived: $(FIX_PATCH) $(BENCH_PATCH) $(METAL_PATCH) $(ECO_PATCH) $(RTL_SOURCES) $(TB_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	$(call unpatch,$(@D),$(FIX_PATCH))
	$(call unpatch,$(@D),$(BENCH_PATCH))
	$(call unpatch,$(@D),$(METAL_PATCH))
	$(call unpatch,$(@D),$(ECO_PATCH))
	touch $@
$(RTL_trg_tile) $(RTL_inari_trg): $(SRC_1_0)/.derived
$(BUILD)/trg_tile/.synth.sha $(BUILD)/inari_trg/.synth.sha: | $(SRC_1_0)/.derived

# Release 1.1: the ECO's sources, synthesis of its top, and the functional
# ECO on the released top's routed database. The flow's final stage and GDS
# merge then run on the ECO's folder.

$(ECO_SRC)/.patched: $(FIX_PATCH) $(BENCH_PATCH) $(METAL_PATCH) $(RTL_SOURCES) $(TB_SOURCES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(call unpatch,$(ECO_SRC),$(FIX_PATCH))
	$(call unpatch,$(ECO_SRC),$(BENCH_PATCH))
	$(call unpatch,$(ECO_SRC),$(METAL_PATCH))
	touch $@
eco-src: $(ECO_SRC)/.patched

RTL_$(ECO)            := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))
SYNTH_RESETS_$(ECO)     := $(SYNTH_RESETS_inari_trg)
SYNTH_BLACKBOXES_$(ECO) := $(SYNTH_BLACKBOXES_inari_trg)
VIEWS_$(ECO)            := $(VIEWS_inari_trg)
LEF_FILES_$(ECO)        := $(LEF_FILES_inari_trg)
GDS_FILES_$(ECO)        := $(GDS_FILES_inari_trg)
$(RTL_$(ECO)): $(ECO_SRC)/.patched

# Content stamps, as for the levels
eco_synth_inputs  = $(RTL_$(ECO)) $(SYNTH_SCRIPT) $(wildcard constraints/inari_trg/*.sdc) $(VIEWS_inari_trg)
eco_stage_inputs  = flow/common.tcl tools/router_steps.tcl flow/scripts/report.tcl flow/inari_trg/config.tcl flow/eco/common.tcl \
                    $(wildcard constraints/inari_trg/*.sdc) $(VIEWS_inari_trg) $(hook_sources)
eco_patch_inputs  = $(eco_stage_inputs) flow/eco/patch.tcl scripts/eco_patch.py eco/exact_cones.txt
eco_route_inputs  = $(eco_stage_inputs) flow/eco/route.tcl
eco_repair_inputs = $(eco_stage_inputs) flow/eco/repair.tcl
eco_finish_inputs = $(eco_stage_inputs) flow/scripts/finish.tcl $(wildcard flow/inari_trg/finish_*.tcl) \
                    scripts/loop_report.tcl scripts/clock_report.tcl
define eco_stamp
$(ECO_DIR)/.$(1).sha: FORCE | $(ECO_SRC)/.patched $(VIEWS_inari_trg)
	@mkdir -p $$(@D)
	@sha256sum $$(eco_$(1)_inputs) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,synth patch route repair finish,$(eval $(call eco_stamp,$(stage))))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/.synth.sha
	$(call synth_run_as,$(ECO),inari_trg)

# Gates, registers and reconnected pins of the patch
$(ECO_DIR)/eco_patch.tcl: $(ECO_DIR)/1_synth.v $(BUILD)/inari_trg/1_synth.v scripts/eco_patch.py eco/exact_cones.txt
	python3 scripts/eco_patch.py $(BUILD)/inari_trg/1_synth.v $(ECO_DIR)/1_synth.v $@ eco/exact_cones.txt \
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(BUILD)/trg_tile/trg_tile.lef > $(ECO_DIR)/eco_patch.log

$(ECO_DIR)/7_1_patch.odb: private PNR_ENV = ECO_START=$(ECO_START) ECO_START_GUIDES=$(BUILD)/inari_trg/5_1_groute.guide
$(ECO_DIR)/7_1_patch.odb: $(ECO_DIR)/eco_patch.tcl $(ECO_START) $(ECO_DIR)/.patch.sha
	$(call pnr_run_as,$(ECO),flow/eco/patch.tcl,7_1_patch,inari_trg)
$(ECO_DIR)/7_2_route.odb: $(ECO_DIR)/7_1_patch.odb $(ECO_DIR)/.route.sha
	$(call pnr_run_as,$(ECO),flow/eco/route.tcl,7_2_route,inari_trg)
$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/7_2_route.odb $(ECO_DIR)/.repair.sha
	$(call pnr_run_as,$(ECO),flow/eco/repair.tcl,7_3_repair,inari_trg)
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_3_eco.odb $(ECO_DIR)/.finish.sha
	$(call pnr_run_as,$(ECO),flow/scripts/finish.tcl,6_final,inari_trg)
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb scripts/gds_merge.py $(filter $(BUILD)/%,$(GDS_FILES_$(ECO)))
	$(call gds_merge,$(ECO))

$(ECO)-synth: $(ECO_DIR)/1_synth.v
$(ECO)-patch: $(ECO_DIR)/7_1_patch.odb
$(ECO)-route: $(ECO_DIR)/7_2_route.odb
$(ECO)-repair: $(ECO_DIR)/5_3_eco.odb
$(ECO)-final: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
.PHONY: eco-src $(ECO)-synth $(ECO)-patch $(ECO)-route $(ECO)-repair $(ECO)-final

# The ECO top's views, from the same script as the release's
ECO_VIEWS := $(ECO_DIR)/inari_trg.lef $(foreach c,slow typ fast,$(ECO_DIR)/inari_trg_$(c).lib)
$(ECO_DIR)/inari_trg.lef $(ECO_DIR)/inari_trg_slow.lib &: $(ECO_DIR)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,$(ECO),flow/scripts/abstract.tcl,abstract_slow,inari_trg)
$(ECO_DIR)/inari_trg_typ.lib: $(ECO_DIR)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,$(ECO),flow/scripts/abstract.tcl,abstract_typ,inari_trg)
$(ECO_DIR)/inari_trg_fast.lib: $(ECO_DIR)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,$(ECO),flow/scripts/abstract.tcl,abstract_fast,inari_trg)
$(ECO_DIR)/inari_trg_slow.lib $(ECO_DIR)/inari_trg.lef: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=slow
$(ECO_DIR)/inari_trg_typ.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=typ
$(ECO_DIR)/inari_trg_fast.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=fast
$(ECO)-abstract: $(ECO_VIEWS)

# The flow's rules on the ECO's final layout, in each mode
$(ECO_DIR)/6_final.gate.func.txt $(ECO_DIR)/6_final.gate.shift.txt &: $(ECO_DIR)/6_final.odb $(call gate_inputs,inari_trg)
	GATE_MODE=func $(call pnr_run_as,$(ECO),flow/scripts/gate.tcl,6_final.gate.func,inari_trg)
	GATE_MODE=shift $(call pnr_run_as,$(ECO),flow/scripts/gate.tcl,6_final.gate.shift,inari_trg)

flow-gate-eco: $(ECO_DIR)/6_final.gate.func.txt
	python3 scripts/flow_gate.py $(ECO)
.PHONY: flow-gate-eco

# Project checks on the ECO top, with the released tiles
ECO_CHECKS    ?= $(BUILD)/checks/eco
VIEWS_OUT_ECO ?= $(BUILD)/views_eco
$(ECO)-scan-check: $(ECO)-final
	PNR_TOOL=$(PNR_TOOL) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP_BUILD=$(ECO_DIR) \
	  SCAN_BUILD=$(ECO_CHECKS)/scan bash tests/scan/database.sh inari_trg
$(ECO)-views: $(ECO)-final $(ECO)-abstract
	PNR_TOOL=$(PNR_TOOL) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP_BUILD=$(ECO_DIR) \
	  VIEWS_OUT=$(VIEWS_OUT_ECO) bash scripts/clock_insertion.sh inari_trg
	LEVEL=inari_trg TOP_BUILD=$(ECO_DIR) OUT_DIR=$(VIEWS_OUT_ECO)/inari_trg python3 scripts/pin_table.py
.PHONY: $(ECO)-abstract $(ECO)-scan-check $(ECO)-views

# Picture of the ECO's corner of the top, added cells highlighted
doc/img/inari_trg_eco.png: $(ECO_DIR)/6_final.odb flow/eco/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_DIR) TILE_DIR=$(BUILD)/trg_tile IMAGE_WIDTH=500 \
	  IMAGE=$(ECO_DIR)/eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads $(THREADS) flow/eco/image.tcl > $(ECO_DIR)/eco_image.log 2>&1
	convert $(ECO_DIR)/eco.png -colors 32 PNG8:$@

# Release 1.2: spare-cell groups added to the released routed levels, the
# 1.0 tile and the 1.1 top, each in a build folder of its own. The plan puts
# every free row point within the level's reach of a group, planned with a
# margin for the group's own spread (doc/spec.rst, Spare cells).
SPARE_LEVELS            := trg_tile inari_trg
SPARE_START_trg_tile    := $(BUILD)/trg_tile
SPARE_START_inari_trg   := $(ECO_DIR)
SPARE_GUIDES_trg_tile   := $(BUILD)/trg_tile/5_1_groute.guide
SPARE_GUIDES_inari_trg  := $(ECO_DIR)/7_1_patch.guide
SPARE_REACH_trg_tile    := 160
SPARE_REACH_inari_trg   := 290
SPARE_PLAN_MARGIN       := 10
SPARE_KEEPOUT_trg_tile  := 0
SPARE_KEEPOUT_inari_trg := 200
SPARE_LEFS_trg_tile     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SPARE_LEFS_inari_trg    := $(LEF_FILES) $(BUILD)/trg_tile/trg_tile.lef
LEF_FILES_trg_tile_spare  := $(LEF_FILES)
GDS_FILES_trg_tile_spare  := $(GDS_FILES)
LEF_FILES_inari_trg_spare := $(LEF_FILES) $(BUILD)/trg_tile_spare/trg_tile.lef
GDS_FILES_inari_trg_spare := $(GDS_FILES) $(BUILD)/trg_tile_spare/6_final.gds

# Sources of each 1.2 level, for the proofs: those of its released start
RTL_trg_tile_spare             := $(RTL_trg_tile)
SYNTH_RESETS_trg_tile_spare    := $(SYNTH_RESETS_trg_tile)
SYNTH_KEEP_trg_tile_spare      := $(SYNTH_KEEP_trg_tile)
RTL_inari_trg_spare            := $(RTL_$(ECO))
SYNTH_RESETS_inari_trg_spare   := $(SYNTH_RESETS_inari_trg)
SYNTH_BLACKBOXES_inari_trg_spare := $(SYNTH_BLACKBOXES_inari_trg)
VIEWS_inari_trg_spare          := $(VIEWS_inari_trg)
SPARE_SYNTH_trg_tile           := $(BUILD)/trg_tile/1_synth.v
SPARE_SYNTH_inari_trg          := $(ECO_DIR)/1_synth.v

spare_stage_inputs = flow/common.tcl tools/router_steps.tcl flow/scripts/report.tcl flow/$(1)/config.tcl flow/eco/common.tcl \
                     $(wildcard constraints/$(1)/*.sdc) $(VIEWS_$(1)) $(hook_sources)
spare_insert_inputs = $(call spare_stage_inputs,$(1)) flow/spare/insert.tcl flow/spare/mix.txt
spare_route_inputs  = $(call spare_stage_inputs,$(1)) flow/spare/route.tcl
spare_finish_inputs = $(call spare_stage_inputs,$(1)) flow/scripts/finish.tcl $(wildcard flow/$(1)/finish_*.tcl) \
                      scripts/loop_report.tcl scripts/clock_report.tcl

define spare_rules
$(BUILD)/$(1)_spare/.$(2).sha: FORCE | $(VIEWS_$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(call spare_$(2)_inputs,$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(SPARE_LEVELS),$(foreach stage,insert route finish,$(eval $(call spare_rules,$(level),$(stage)))))

define spare_level
$(BUILD)/$(1)_spare/spare_groups.txt $(BUILD)/$(1)_spare/spare_cells.txt &: $(SPARE_START_$(1))/6_final.def scripts/spare_plan.py flow/spare/mix.txt
	@mkdir -p $$(@D)
	python3 scripts/spare_plan.py plan $$< --lef $(SPARE_LEFS_$(1)) --level $(1) --keepout $(SPARE_KEEPOUT_$(1)) \
	  --reach $(SPARE_REACH_$(1)) --margin $(SPARE_PLAN_MARGIN) --mix flow/spare/mix.txt \
	  --cells $(BUILD)/$(1)_spare/spare_cells.txt --out $(BUILD)/$(1)_spare/spare_groups.txt

$(BUILD)/$(1)_spare/8_1_spare.odb: private PNR_ENV = SPARE_START=$(SPARE_START_$(1))/6_final.odb SPARE_START_GUIDES=$(SPARE_GUIDES_$(1))
$(BUILD)/$(1)_spare/8_1_spare.odb: $(BUILD)/$(1)_spare/spare_cells.txt $(SPARE_START_$(1))/6_final.odb $(BUILD)/$(1)_spare/.insert.sha
	$$(call pnr_run_as,$(1)_spare,flow/spare/insert.tcl,8_1_spare,$(1))
$(BUILD)/$(1)_spare/5_3_eco.odb: $(BUILD)/$(1)_spare/8_1_spare.odb $(BUILD)/$(1)_spare/.route.sha
	$$(call pnr_run_as,$(1)_spare,flow/spare/route.tcl,8_2_route,$(1))
$(BUILD)/$(1)_spare/6_final.odb: $(BUILD)/$(1)_spare/5_3_eco.odb $(BUILD)/$(1)_spare/.finish.sha
	$$(call pnr_run_as,$(1)_spare,flow/scripts/finish.tcl,6_final,$(1))
$(BUILD)/$(1)_spare/6_final.gds: $(BUILD)/$(1)_spare/6_final.odb scripts/gds_merge.py $(filter $(BUILD)/%,$(GDS_FILES_$(1)_spare))
	$$(call gds_merge,$(1)_spare)

# Spare map, the groups' reach and the released nets whose wiring changed
$(BUILD)/$(1)_spare/spare_map.csv: $(BUILD)/$(1)_spare/6_final.odb $(BUILD)/$(1)_spare/spare_groups.txt scripts/spare_plan.py flow/spare/mix.txt
	python3 scripts/spare_plan.py map $(BUILD)/$(1)_spare/6_final.def --lef $(SPARE_LEFS_$(1)) --level $(1) \
	  --keepout $(SPARE_KEEPOUT_$(1)) --reach $(SPARE_REACH_$(1)) --mix flow/spare/mix.txt \
	  --groups $$$$(grep -vc '^#' $(BUILD)/$(1)_spare/spare_groups.txt) \
	  --released $(SPARE_START_$(1))/6_final.def --out $$@ > $(BUILD)/$(1)_spare/spare_map.log \
	  || { cat $(BUILD)/$(1)_spare/spare_map.log; rm -f $$@; exit 1; }
	@grep -v '^  ' $(BUILD)/$(1)_spare/spare_map.log

# The start's synthesis netlist, which the spares leave as it is
$(BUILD)/$(1)_spare/1_synth.v: $(SPARE_SYNTH_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_spare-insert: $(BUILD)/$(1)_spare/8_1_spare.odb
$(1)_spare-route: $(BUILD)/$(1)_spare/5_3_eco.odb
$(1)_spare-final: $(BUILD)/$(1)_spare/6_final.odb $(BUILD)/$(1)_spare/6_final.gds $(BUILD)/$(1)_spare/1_synth.v
$(1)_spare-map: $(BUILD)/$(1)_spare/spare_map.csv
.PHONY: $(1)_spare-insert $(1)_spare-route $(1)_spare-final $(1)_spare-map
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_level,$(level))))

# The 1.2 tile's abstract for the 1.2 top, one session a corner
TILE_SPARE := $(BUILD)/trg_tile_spare
$(TILE_SPARE)/trg_tile.lef $(TILE_SPARE)/trg_tile_slow.lib &: $(TILE_SPARE)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,trg_tile_spare,flow/scripts/abstract.tcl,abstract_slow,trg_tile)
$(TILE_SPARE)/trg_tile_typ.lib: $(TILE_SPARE)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,trg_tile_spare,flow/scripts/abstract.tcl,abstract_typ,trg_tile)
$(TILE_SPARE)/trg_tile_fast.lib: $(TILE_SPARE)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,trg_tile_spare,flow/scripts/abstract.tcl,abstract_fast,trg_tile)
$(TILE_SPARE)/trg_tile_slow.lib $(TILE_SPARE)/trg_tile.lef: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=slow
$(TILE_SPARE)/trg_tile_typ.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=typ
$(TILE_SPARE)/trg_tile_fast.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=fast
trg_tile_spare-abstract: $(foreach v,trg_tile.lef trg_tile_slow.lib trg_tile_typ.lib trg_tile_fast.lib,$(TILE_SPARE)/$(v))
.PHONY: trg_tile_spare-abstract

# The 1.2 top's views, from the same script as the release's
TOP_SPARE := $(BUILD)/inari_trg_spare
$(TOP_SPARE)/inari_trg.lef $(TOP_SPARE)/inari_trg_slow.lib &: $(TOP_SPARE)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,inari_trg_spare,flow/scripts/abstract.tcl,abstract_slow,inari_trg)
$(TOP_SPARE)/inari_trg_typ.lib: $(TOP_SPARE)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,inari_trg_spare,flow/scripts/abstract.tcl,abstract_typ,inari_trg)
$(TOP_SPARE)/inari_trg_fast.lib: $(TOP_SPARE)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,inari_trg_spare,flow/scripts/abstract.tcl,abstract_fast,inari_trg)
$(TOP_SPARE)/inari_trg_slow.lib $(TOP_SPARE)/inari_trg.lef: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=slow
$(TOP_SPARE)/inari_trg_typ.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=typ
$(TOP_SPARE)/inari_trg_fast.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=fast
inari_trg_spare-abstract: $(foreach v,inari_trg.lef inari_trg_slow.lib inari_trg_typ.lib inari_trg_fast.lib,$(TOP_SPARE)/$(v))
.PHONY: inari_trg_spare-abstract

# Sign-off exceptions of the 1.2 levels: their spare flops
spare-frozen: $(TILE_SPARE)/spare_cells.txt $(TOP_SPARE)/spare_cells.txt
	python3 scripts/spare_frozen.py $(TILE_SPARE)/spare_cells.txt signoff/trg_tile_spare.except.toml
	python3 scripts/spare_frozen.py $(TOP_SPARE)/spare_cells.txt signoff/inari_trg_spare.except.toml
.PHONY: spare-frozen

# The router's command, for check scripts that start its sessions themselves
print-pnr-tool:
	@echo $(PNR_TOOL)
.PHONY: print-pnr-tool

# Pictures of the routed 1.2 levels, spare cells highlighted
doc/img/%_spare.png: $(BUILD)/%_spare/6_final.odb flow/spare/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$*_spare TILE_DIR=$(BUILD)/trg_tile_spare IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	  IMAGE=$(BUILD)/$*_spare/spare.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads $(THREADS) flow/spare/image.tcl > $(BUILD)/$*_spare/spare_image.log 2>&1
	convert $(BUILD)/$*_spare/spare.png -colors 32 PNG8:$@

# Release 1.3: REVISION as a metal-only fix on the spares of the routed 1.2
# top. The 1.3 sources are rtl/ and tb/; the patch module at the register
# boundary is mapped onto free spares, and only wires and vias change
# (doc/spec.rst, Metal-only fix).
METAL_SRC   := $(BUILD)/metal/src
METAL       := inari_trg_metal
METAL_DIR   := $(BUILD)/$(METAL)
METAL_START := $(TOP_SPARE)
METAL_REACH := 246
# Two-input gates and the inverter, which every group holds and which the
# other spare cells can stand in for with tied inputs
PYTHON_EXE  ?= python3
METAL_CELLS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_4

$(METAL_SRC)/.patched: $(FIX_PATCH) $(RTL_SOURCES) $(TB_SOURCES)
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	$(call unpatch,$(METAL_SRC),$(FIX_PATCH))
	touch $@
metal-src: $(METAL_SRC)/.patched

# Derived sources against the checksums of the release 1.3 run's copies
SOURCE_SUMS := digests/sources.sha256
release-sources: $(SRC_1_0)/.derived $(ECO_SRC)/.patched $(METAL_SRC)/.patched $(FIX_SRC)/.patched
source-check: release-sources
	sha256sum --strict -c $(SOURCE_SUMS)
.PHONY: release-sources source-check

# Rebuilt layouts and netlists against the release runs' digests
DIGEST_BUILDS := trg_tile inari_trg $(ECO) trg_tile_spare inari_trg_spare $(METAL) inari_trg_fix
digest-check:
	@status=0; for build in $(DIGEST_BUILDS); do \
	  $(PYTHON_EXE) scripts/gds_digest.py check $(BUILD)/$$build/6_final.gds digests/$$build.gds.csv || status=1; done; \
	  sha256sum --strict -c digests/netlists.sha256 || status=1; exit $$status
.PHONY: digest-check

# Generated file: the bench's change since the merge commit, with its header
MERGE_COMMIT := b493ef8
bench-revision-patch:
	{ sed -n '/^#/p' $(BENCH_PATCH); git diff $(MERGE_COMMIT) $(FIX_BASE_COMMIT) -- tb/; } > $(BENCH_PATCH).new && mv $(BENCH_PATCH).new $(BENCH_PATCH)
.PHONY: bench-revision-patch

# Generated file: the 1.4 change of rtl/ and tb/ since the 1.3 sources
FIX_BASE_COMMIT := 59b98a4
release-1-4-patch:
	{ sed -n '/^#/p' $(FIX_PATCH); git diff $(FIX_BASE_COMMIT) -- rtl/ tb/; } > $(FIX_PATCH).new && mv $(FIX_PATCH).new $(FIX_PATCH)
.PHONY: release-1-4-patch

# Generated file: checksums of the released builds' sources, from a release
# run's checkout and build folder
source-sums:
	{ cd $(RELEASE_CHECKOUT) && sha256sum rtl/*.sv tb/* | sed 's#  #  $(SRC_1_0)/#'; \
	  cd $(RELEASE_BUILD) && sha256sum eco/src/rtl/*.sv eco/src/tb/* metal/src/rtl/*.sv | sed 's#  #  build/#'; } > $(SOURCE_SUMS)
.PHONY: source-sums

RTL_$(METAL)              := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_SOURCES))
SYNTH_RESETS_$(METAL)     := $(SYNTH_RESETS_inari_trg)
SYNTH_BLACKBOXES_$(METAL) := $(SYNTH_BLACKBOXES_inari_trg)
VIEWS_$(METAL)            := $(VIEWS_inari_trg)
LEF_FILES_$(METAL)        := $(LEF_FILES_inari_trg_spare)
GDS_FILES_$(METAL)        := $(GDS_FILES_inari_trg_spare)
$(RTL_$(METAL)): $(METAL_SRC)/.patched

metal_synth_inputs   = $(RTL_$(METAL)) $(SYNTH_SCRIPT) $(wildcard constraints/inari_trg/*.sdc) $(VIEWS_inari_trg)
metal_stage_inputs   = flow/common.tcl tools/router_steps.tcl tools/metal_steps.tcl flow/scripts/report.tcl \
                       flow/inari_trg/config.tcl flow/eco/common.tcl $(wildcard constraints/inari_trg/*.sdc) \
                       $(VIEWS_inari_trg) $(hook_sources)
metal_connect_inputs = $(metal_stage_inputs) flow/metal/connect.tcl
metal_route_inputs   = $(metal_stage_inputs) flow/metal/route.tcl
metal_finish_inputs  = $(metal_stage_inputs) flow/scripts/finish.tcl $(wildcard flow/inari_trg/finish_*.tcl) \
                       scripts/loop_report.tcl scripts/clock_report.tcl
define metal_stamp
$(METAL_DIR)/.$(1).sha: FORCE | $(METAL_SRC)/.patched $(VIEWS_inari_trg)
	@mkdir -p $$(@D)
	@sha256sum $$(metal_$(1)_inputs) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,synth connect route finish,$(eval $(call metal_stamp,$(stage))))

# The 1.3 sources resynthesized, for the proofs
$(METAL_DIR)/1_synth.v: $(METAL_DIR)/.synth.sha
	$(call synth_run_as,$(METAL),inari_trg)

# Patch module bound to the 1.2 netlist, synthesized and mapped onto spares
$(METAL_DIR)/metal_ports.txt: $(METAL_START)/6_final.v eco/release_1_3.bind scripts/metal_patch.py
	@mkdir -p $(@D)
	python3 scripts/metal_patch.py check $< --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --binding eco/release_1_3.bind --out $@ > $(METAL_DIR)/metal_patch.log || { cat $(METAL_DIR)/metal_patch.log; rm -f $@; exit 1; }
	@tail -n 1 $(METAL_DIR)/metal_patch.log
$(METAL_DIR)/metal_patch.v: eco/release_1_3_patch.sv tools/patch_synth.tcl
	@mkdir -p $(@D)
	$(call patch_synth_run,$<,$@,$(METAL_CELLS),release_1_3_patch)
$(METAL_DIR)/metal_assign.txt $(METAL_DIR)/metal_assign.csv &: $(METAL_DIR)/metal_patch.v $(METAL_DIR)/metal_ports.txt \
    $(METAL_START)/spare_map.csv scripts/metal_assign.py
	python3 scripts/metal_assign.py $(METAL_DIR)/metal_patch.v --ports $(METAL_DIR)/metal_ports.txt \
	  --def $(METAL_START)/6_final.def --map $(METAL_START)/spare_map.csv --reach $(METAL_REACH) \
	  --out $(METAL_DIR)/metal_assign.txt --table $(METAL_DIR)/metal_assign.csv \
	  || { rm -f $(METAL_DIR)/metal_assign.txt; exit 1; }

$(METAL_DIR)/9_1_connect.odb: private PNR_ENV = METAL_START=$(METAL_START)/6_final.odb METAL_START_GUIDES=$(METAL_START)/8_1_spare.guide
$(METAL_DIR)/9_1_connect.odb: $(METAL_DIR)/metal_assign.txt $(METAL_START)/6_final.odb $(METAL_DIR)/.connect.sha
	$(call pnr_run_as,$(METAL),flow/metal/connect.tcl,9_1_connect,inari_trg)
$(METAL_DIR)/5_3_eco.odb: $(METAL_DIR)/9_1_connect.odb $(METAL_DIR)/.route.sha
	$(call pnr_run_as,$(METAL),flow/metal/route.tcl,9_2_route,inari_trg)
$(METAL_DIR)/6_final.odb: $(METAL_DIR)/5_3_eco.odb $(METAL_DIR)/.finish.sha
	$(call pnr_run_as,$(METAL),flow/scripts/finish.tcl,6_final,inari_trg)
$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.odb scripts/gds_merge.py $(filter $(BUILD)/%,$(GDS_FILES_$(METAL)))
	$(call gds_merge,$(METAL))

# The start's spare list, which the scan and four-state checks read beside
# the netlist. The fix clocks no spare flop, so every listed flop stays off
# the chains.
$(METAL_DIR)/spare_cells.txt: $(METAL_START)/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

# Spare map after the fix, and the mask layers that changed
$(METAL_DIR)/spare_map.csv: $(METAL_DIR)/6_final.odb $(METAL_START)/spare_groups.txt scripts/spare_plan.py flow/spare/mix.txt
	python3 scripts/spare_plan.py map $(METAL_DIR)/6_final.def --lef $(SPARE_LEFS_inari_trg) --level inari_trg \
	  --keepout $(SPARE_KEEPOUT_inari_trg) --reach $(SPARE_REACH_inari_trg) --mix flow/spare/mix.txt \
	  --groups $$(grep -vc '^#' $(METAL_START)/spare_groups.txt) \
	  --released $(METAL_START)/6_final.def --patch-nets metal_ --out $@ > $(METAL_DIR)/spare_map.log \
	  || { cat $(METAL_DIR)/spare_map.log; rm -f $@; exit 1; }
	@grep -v '^  ' $(METAL_DIR)/spare_map.log
$(METAL_DIR)/gds_layers.csv: $(METAL_DIR)/6_final.gds $(METAL_START)/6_final.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(METAL_START)/6_final.gds $(METAL_DIR)/6_final.gds --csv $@ \
	  > $(METAL_DIR)/gds_layers.log 2>&1 || { cat $(METAL_DIR)/gds_layers.log; rm -f $@; exit 1; }
	@cat $(METAL_DIR)/gds_layers.log

$(METAL)-synth: $(METAL_DIR)/1_synth.v
$(METAL)-assign: $(METAL_DIR)/metal_assign.txt
$(METAL)-connect: $(METAL_DIR)/9_1_connect.odb
$(METAL)-route: $(METAL_DIR)/5_3_eco.odb
$(METAL)-final: $(METAL_DIR)/6_final.odb $(METAL_DIR)/6_final.gds $(METAL_DIR)/1_synth.v $(METAL_DIR)/spare_cells.txt
$(METAL)-map: $(METAL_DIR)/spare_map.csv
$(METAL)-layers: $(METAL_DIR)/gds_layers.csv
.PHONY: metal-src $(METAL)-synth $(METAL)-assign $(METAL)-connect $(METAL)-route $(METAL)-final $(METAL)-map $(METAL)-layers

# The 1.3 top's views, one session a corner
METAL_VIEWS := $(METAL_DIR)/inari_trg.lef $(foreach c,slow typ fast,$(METAL_DIR)/inari_trg_$(c).lib)
$(METAL_DIR)/inari_trg.lef $(METAL_DIR)/inari_trg_slow.lib &: $(METAL_DIR)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,$(METAL),flow/scripts/abstract.tcl,abstract_slow,inari_trg)
$(METAL_DIR)/inari_trg_typ.lib: $(METAL_DIR)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,$(METAL),flow/scripts/abstract.tcl,abstract_typ,inari_trg)
$(METAL_DIR)/inari_trg_fast.lib: $(METAL_DIR)/6_final.odb flow/scripts/abstract.tcl
	$(call pnr_run_as,$(METAL),flow/scripts/abstract.tcl,abstract_fast,inari_trg)
$(METAL_DIR)/inari_trg_slow.lib $(METAL_DIR)/inari_trg.lef: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=slow
$(METAL_DIR)/inari_trg_typ.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=typ
$(METAL_DIR)/inari_trg_fast.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=fast
$(METAL)-abstract: $(METAL_VIEWS)
.PHONY: $(METAL)-abstract

# Picture of the register-block corner, used spares and new nets highlighted
doc/img/inari_trg_metal.png: $(METAL_DIR)/6_final.odb $(METAL_DIR)/spare_map.csv flow/metal/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(METAL_DIR) TILE_DIR=$(TILE_SPARE) IMAGE_WIDTH=500 \
	  IMAGE=$(METAL_DIR)/metal.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads $(THREADS) flow/metal/image.tcl > $(METAL_DIR)/metal_image.log 2>&1
	convert $(METAL_DIR)/metal.png -colors 32 PNG8:$@

# Setup and hold at the changed read-data registers, 1.2 and 1.3, one
# session a corner
METAL_PATHS := $(foreach b,spare metal,$(foreach c,slow fast,$(METAL_DIR)/paths_$(b).$(c).rpt))
$(METAL_DIR)/paths_spare.%.rpt: $(TOP_SPARE)/6_final.odb flow/metal/paths.tcl
	CORNERS=$* PATHS_DB=$< PATHS_REPORT=$@ $(call pnr_run_as,$(METAL),flow/metal/paths.tcl,paths_spare.$*,inari_trg)
$(METAL_DIR)/paths_metal.%.rpt: $(METAL_DIR)/6_final.odb flow/metal/paths.tcl
	CORNERS=$* PATHS_DB=$< PATHS_REPORT=$@ $(call pnr_run_as,$(METAL),flow/metal/paths.tcl,paths_metal.$*,inari_trg)
$(METAL)-paths: $(METAL_PATHS)
	@head -q -n 4 $(METAL_PATHS)
.PHONY: $(METAL)-paths

# Metal-only fix with held wires, a trial beside the 1.3 build: the same
# connections, routed in a session where the clock nets and every net with
# wiring above METAL_HELD_TOP are fixed, so that the masks above that layer
# stay those of 1.2 (doc/spec.rst, Metal-only fix; runs/metal_held.rst)
HELD           := inari_trg_metal_held
HELD_DIR       := $(BUILD)/$(HELD)
METAL_HELD_TOP := Metal5
LEF_FILES_$(HELD) := $(LEF_FILES_inari_trg_spare)
GDS_FILES_$(HELD) := $(GDS_FILES_inari_trg_spare)
metal_held_inputs        = $(metal_stage_inputs) flow/metal/held.tcl
metal_held_finish_inputs = $(metal_finish_inputs)
define held_stamp
$(HELD_DIR)/.$(1).sha: FORCE | $(METAL_SRC)/.patched $(VIEWS_inari_trg)
	@mkdir -p $$(@D)
	@{ sha256sum $$(metal_$(2)_inputs); echo "$(METAL_HELD_TOP)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call held_stamp,held,held))
$(eval $(call held_stamp,finish,held_finish))

$(HELD_DIR)/9_2_held_in.def $(HELD_DIR)/held_nets.txt &: $(METAL_DIR)/9_1_connect.odb $(METAL_START)/6_final.odb scripts/metal_held.py
	@mkdir -p $(HELD_DIR)
	python3 scripts/metal_held.py $(METAL_DIR)/9_1_connect.def --start $(METAL_START)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --out $(HELD_DIR)/9_2_held_in.def --table $(HELD_DIR)/held_nets.txt \
	  > $(HELD_DIR)/metal_held.log || { cat $(HELD_DIR)/metal_held.log; rm -f $(HELD_DIR)/held_nets.txt; exit 1; }
	@head -n 1 $(HELD_DIR)/metal_held.log
$(HELD_DIR)/5_3_eco.odb: private PNR_ENV = HELD_DEF=$(HELD_DIR)/9_2_held_in.def HELD_NETS=$(HELD_DIR)/held_nets.txt \
  HELD_GUIDES=$(METAL_DIR)/9_1_connect.guide HELD_CELLS=$(METAL_DIR)/9_1_connect.released.txt HELD_TOP=$(METAL_HELD_TOP)
$(HELD_DIR)/5_3_eco.odb: $(HELD_DIR)/9_2_held_in.def $(HELD_DIR)/held_nets.txt $(HELD_DIR)/.held.sha
	$(call pnr_run_as,$(HELD),flow/metal/held.tcl,9_2_held,inari_trg)
$(HELD_DIR)/6_final.odb: $(HELD_DIR)/5_3_eco.odb $(HELD_DIR)/.finish.sha
	$(call pnr_run_as,$(HELD),flow/scripts/finish.tcl,6_final,inari_trg)
$(HELD_DIR)/6_final.gds: $(HELD_DIR)/6_final.odb scripts/gds_merge.py $(filter $(BUILD)/%,$(GDS_FILES_$(HELD)))
	$(call gds_merge,$(HELD))
$(HELD_DIR)/spare_map.csv: $(HELD_DIR)/6_final.odb $(METAL_START)/spare_groups.txt scripts/spare_plan.py flow/spare/mix.txt
	python3 scripts/spare_plan.py map $(HELD_DIR)/6_final.def --lef $(SPARE_LEFS_inari_trg) --level inari_trg \
	  --keepout $(SPARE_KEEPOUT_inari_trg) --reach $(SPARE_REACH_inari_trg) --mix flow/spare/mix.txt \
	  --groups $$(grep -vc '^#' $(METAL_START)/spare_groups.txt) \
	  --released $(METAL_START)/6_final.def --patch-nets metal_ --out $@ > $(HELD_DIR)/spare_map.log \
	  || { cat $(HELD_DIR)/spare_map.log; rm -f $@; exit 1; }
	@grep -v '^  ' $(HELD_DIR)/spare_map.log
$(HELD_DIR)/gds_layers.csv: $(HELD_DIR)/6_final.gds $(METAL_START)/6_final.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(METAL_START)/6_final.gds $(HELD_DIR)/6_final.gds --csv $@ \
	  > $(HELD_DIR)/gds_layers.log 2>&1 || { cat $(HELD_DIR)/gds_layers.log; rm -f $@; exit 1; }
	@cat $(HELD_DIR)/gds_layers.log
HELD_PATHS := $(foreach c,slow fast,$(HELD_DIR)/paths_held.$(c).rpt)
$(HELD_DIR)/paths_held.%.rpt: $(HELD_DIR)/6_final.odb flow/metal/paths.tcl
	CORNERS=$* PATHS_DB=$< PATHS_REPORT=$@ $(call pnr_run_as,$(HELD),flow/metal/paths.tcl,paths_held.$*,inari_trg)

$(HELD)-route: $(HELD_DIR)/5_3_eco.odb
$(HELD)-final: $(HELD_DIR)/6_final.odb $(HELD_DIR)/6_final.gds
$(HELD)-map: $(HELD_DIR)/spare_map.csv
$(HELD)-layers: $(HELD_DIR)/gds_layers.csv
$(HELD)-paths: $(HELD_PATHS)
	@head -q -n 4 $(HELD_PATHS)
.PHONY: $(HELD)-route $(HELD)-final $(HELD)-map $(HELD)-layers $(HELD)-paths

# Release 1.4: a core reset withdraws a status read's acknowledge. A
# functional ECO on the routed 1.3 top: scripts/fix_patch.py writes the
# patch, flow/fix/patch.tcl places it, the 1.1 ECO's stages route and repair
# it, and the flow's final stage and GDS merge follow (doc/spec.rst, Resets).
FIX       := inari_trg_fix
FIX_DIR   := $(BUILD)/$(FIX)
FIX_START := $(METAL_DIR)

$(FIX_SRC)/.patched: $(RTL_SOURCES) $(TB_SOURCES)
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	touch $@
fix-src: $(FIX_SRC)/.patched

RTL_$(FIX)              := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(RTL_SOURCES))
SYNTH_RESETS_$(FIX)     := $(SYNTH_RESETS_inari_trg)
SYNTH_BLACKBOXES_$(FIX) := $(SYNTH_BLACKBOXES_inari_trg)
VIEWS_$(FIX)            := $(VIEWS_inari_trg)
LEF_FILES_$(FIX)        := $(LEF_FILES_inari_trg_spare)
GDS_FILES_$(FIX)        := $(GDS_FILES_inari_trg_spare)
$(RTL_$(FIX)): $(FIX_SRC)/.patched

fix_synth_inputs  = $(RTL_$(FIX)) $(SYNTH_SCRIPT) $(wildcard constraints/inari_trg/*.sdc) $(VIEWS_inari_trg)
fix_stage_inputs  = $(eco_stage_inputs) $(wildcard constraints/inari_trg_fix/*.sdc) flow/fix/stage.tcl
fix_patch_inputs  = $(fix_stage_inputs) flow/fix/patch.tcl
fix_route_inputs  = $(fix_stage_inputs) flow/eco/route.tcl
fix_repair_inputs = $(fix_stage_inputs) flow/eco/repair.tcl
fix_finish_inputs = $(fix_stage_inputs) flow/scripts/finish.tcl $(wildcard flow/inari_trg/finish_*.tcl) \
                    scripts/loop_report.tcl scripts/clock_report.tcl
define fix_stamp
$(FIX_DIR)/.$(1).sha: FORCE | $(FIX_SRC)/.patched $(VIEWS_inari_trg)
	@mkdir -p $$(@D)
	@sha256sum $$(fix_$(1)_inputs) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,synth patch route repair finish,$(eval $(call fix_stamp,$(stage))))

$(FIX_DIR)/1_synth.v: $(FIX_DIR)/.synth.sha
	$(call synth_run_as,$(FIX),inari_trg)

# The patch, from the 1.3 top's netlist
FIX_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
            $(BUILD)/trg_tile/trg_tile.lef
$(FIX_DIR)/eco_patch.tcl: $(FIX_DIR)/1_synth.v $(FIX_START)/6_final.v $(FIX_START)/metal_assign.txt \
    scripts/fix_patch.py scripts/eco_patch.py
	python3 scripts/fix_patch.py $(FIX_START)/6_final.v $(FIX_DIR)/1_synth.v $(FIX_START)/metal_assign.txt \
	  $@ $(FIX_LEFS) > $(FIX_DIR)/eco_patch.log || { cat $(FIX_DIR)/eco_patch.log; rm -f $@; exit 1; }
	@cat $(FIX_DIR)/eco_patch.log

$(FIX_DIR)/7_1_patch.odb: private PNR_ENV = ECO_START=$(FIX_START)/6_final.odb ECO_START_GUIDES=$(FIX_START)/9_1_connect.guide
$(FIX_DIR)/7_1_patch.odb: $(FIX_DIR)/eco_patch.tcl $(FIX_START)/6_final.odb $(FIX_DIR)/.patch.sha
	$(call pnr_run_as,$(FIX),flow/fix/patch.tcl,7_1_patch,inari_trg)
$(FIX_DIR)/7_2_route.odb: private PNR_ENV = FIX_STAGE=flow/eco/route.tcl
$(FIX_DIR)/7_2_route.odb: $(FIX_DIR)/7_1_patch.odb $(FIX_DIR)/.route.sha
	$(call pnr_run_as,$(FIX),flow/fix/stage.tcl,7_2_route,inari_trg)
$(FIX_DIR)/5_3_eco.odb: private PNR_ENV = FIX_STAGE=flow/eco/repair.tcl
$(FIX_DIR)/5_3_eco.odb: $(FIX_DIR)/7_2_route.odb $(FIX_DIR)/.repair.sha
	$(call pnr_run_as,$(FIX),flow/fix/stage.tcl,7_3_repair,inari_trg)
$(FIX_DIR)/6_final.odb: private PNR_ENV = FIX_STAGE=flow/scripts/finish.tcl
$(FIX_DIR)/6_final.odb: $(FIX_DIR)/5_3_eco.odb $(FIX_DIR)/.finish.sha
	$(call pnr_run_as,$(FIX),flow/fix/stage.tcl,6_final,inari_trg)
$(FIX_DIR)/6_final.gds: $(FIX_DIR)/6_final.odb scripts/gds_merge.py $(filter $(BUILD)/%,$(GDS_FILES_$(FIX)))
	$(call gds_merge,$(FIX))

# The start's spare list, which the scan and four-state checks read beside
# the netlist
$(FIX_DIR)/spare_cells.txt: $(FIX_START)/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

# Spare map after the fix: the 1.3 fix's spares stay in use, two of them
# rewired
$(FIX_DIR)/spare_map.csv: $(FIX_DIR)/6_final.odb $(METAL_START)/spare_groups.txt scripts/spare_plan.py flow/spare/mix.txt
	python3 scripts/spare_plan.py map $(FIX_DIR)/6_final.def --lef $(SPARE_LEFS_inari_trg) --level inari_trg \
	  --keepout $(SPARE_KEEPOUT_inari_trg) --reach $(SPARE_REACH_inari_trg) --mix flow/spare/mix.txt \
	  --groups $$(grep -vc '^#' $(METAL_START)/spare_groups.txt) --out $@ > $(FIX_DIR)/spare_map.log \
	  || { cat $(FIX_DIR)/spare_map.log; rm -f $@; exit 1; }
	@grep -v '^  ' $(FIX_DIR)/spare_map.log

# Changed masks against 1.3
$(FIX_DIR)/gds_layers.csv: $(FIX_DIR)/6_final.gds $(FIX_START)/6_final.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(FIX_START)/6_final.gds $(FIX_DIR)/6_final.gds --csv $@ --functional \
	  > $(FIX_DIR)/gds_layers.log 2>&1 || { cat $(FIX_DIR)/gds_layers.log; rm -f $@; exit 1; }
	@cat $(FIX_DIR)/gds_layers.log

# Fall of a withdrawn cfg_ack after rst_core_n, one session a corner
FIX_FALL := $(foreach c,slow fast,$(FIX_DIR)/fall.$(c).rpt)
$(FIX_DIR)/fall.%.rpt: $(FIX_DIR)/6_final.odb flow/fix/fall.tcl
	CORNERS=$* FALL_DB=$< FALL_REPORT=$@ $(call pnr_run_as,$(FIX),flow/fix/fall.tcl,fall.$*,inari_trg)
$(FIX)-fall: $(FIX_FALL)
	@head -q -n 1 $(FIX_FALL)

$(FIX)-synth: $(FIX_DIR)/1_synth.v
$(FIX)-patch: $(FIX_DIR)/7_1_patch.odb
$(FIX)-route: $(FIX_DIR)/7_2_route.odb
$(FIX)-repair: $(FIX_DIR)/5_3_eco.odb
$(FIX)-final: $(FIX_DIR)/6_final.odb $(FIX_DIR)/6_final.gds $(FIX_DIR)/1_synth.v $(FIX_DIR)/spare_cells.txt
$(FIX)-layers: $(FIX_DIR)/gds_layers.csv
$(FIX)-map: $(FIX_DIR)/spare_map.csv
.PHONY: fix-src $(FIX)-synth $(FIX)-patch $(FIX)-route $(FIX)-repair $(FIX)-final $(FIX)-layers $(FIX)-fall $(FIX)-map

# The 1.4 top's views, one session a corner
FIX_VIEWS := $(FIX_DIR)/inari_trg.lef $(foreach c,slow typ fast,$(FIX_DIR)/inari_trg_$(c).lib)
$(FIX_DIR)/inari_trg.lef $(FIX_DIR)/inari_trg_slow.lib &: $(FIX_DIR)/6_final.odb flow/scripts/abstract.tcl flow/fix/stage.tcl
	$(call pnr_run_as,$(FIX),flow/fix/stage.tcl,abstract_slow,inari_trg)
$(FIX_DIR)/inari_trg_typ.lib: $(FIX_DIR)/6_final.odb flow/scripts/abstract.tcl flow/fix/stage.tcl
	$(call pnr_run_as,$(FIX),flow/fix/stage.tcl,abstract_typ,inari_trg)
$(FIX_DIR)/inari_trg_fast.lib: $(FIX_DIR)/6_final.odb flow/scripts/abstract.tcl flow/fix/stage.tcl
	$(call pnr_run_as,$(FIX),flow/fix/stage.tcl,abstract_fast,inari_trg)
$(FIX_DIR)/inari_trg_slow.lib $(FIX_DIR)/inari_trg.lef: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=slow FIX_STAGE=flow/scripts/abstract.tcl
$(FIX_DIR)/inari_trg_typ.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=typ FIX_STAGE=flow/scripts/abstract.tcl
$(FIX_DIR)/inari_trg_fast.lib: private PNR_ENV = ABSTRACT_SOURCE=6_final CORNERS=fast FIX_STAGE=flow/scripts/abstract.tcl
$(FIX)-abstract: $(FIX_VIEWS)
.PHONY: $(FIX)-abstract

# Picture of the register-block corner of the 1.4 top, added cells highlighted
doc/img/inari_trg_fix.png: $(FIX_DIR)/6_final.odb flow/eco/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(FIX_DIR) TILE_DIR=$(BUILD)/trg_tile IMAGE_WIDTH=500 \
	  IMAGE=$(FIX_DIR)/fix.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads $(THREADS) flow/eco/image.tcl > $(FIX_DIR)/fix_image.log 2>&1
	convert $(FIX_DIR)/fix.png -colors 32 PNG8:$@
