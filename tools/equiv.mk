# Equivalence of the netlists with the RTL: make equiv-trg_tile-final
# (Makefile and this file: make -f Makefile -f tools/equiv.mk ...)

EQUIV_TOOL       := eqcheck
EQUIV_STAGES     := synth place final
EQUIV_THREADS    ?= $(THREADS)
EQUIV_WALL_S     ?= 3600
EQUIV_CELLS_LIB  := sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM_LIB   := RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# The checker refuses a path through a symbolic link, and build/ is one
EQUIV_BUILD = $(realpath $(BUILD))/equiv

# Per level
EQUIV_CLOCKS_trg_tile      := clk_core
EQUIV_LIBS_trg_tile        := $(EQUIV_CELLS_LIB)
EQUIV_CLOCKS_inari_trg     := clk_core clk_cfg
EQUIV_LIBS_inari_trg       := $(EQUIV_CELLS_LIB) $(EQUIV_SRAM_LIB)
EQUIV_BOXES_inari_trg      := trg_tile

# The release 1.1 ECO top: the patched RTL against the ECO's databases
EQUIV_TOP_inari_trg_eco    := inari_trg
EQUIV_CLOCKS_inari_trg_eco := $(EQUIV_CLOCKS_inari_trg)
EQUIV_LIBS_inari_trg_eco   := $(EQUIV_LIBS_inari_trg)
EQUIV_BOXES_inari_trg_eco  := $(EQUIV_BOXES_inari_trg)
EQUIV_DB_route             := 7_2_route.odb
EQUIV_CONSTANTS_route      := scan_en=0 test_mode=0
EQUIV_REMOVE_route         := scan_out
equiv_top = $(or $(EQUIV_TOP_$(1)),$(1))

# Per stage. test_mode is held low at every stage, because the reset
# synchronizer's bypass is a gate-built mux whose output may pulse when
# test_mode and the synchronizer flop switch together (see the run record).
# scan_en is held low once the flops are scan flops.
EQUIV_CONSTANTS_synth      := test_mode=0
EQUIV_CONSTANTS_place      := scan_en=0 test_mode=0
EQUIV_CONSTANTS_final      := scan_en=0 test_mode=0
EQUIV_DB_place             := 3_place.odb
EQUIV_DB_final             := 6_final.odb
EQUIV_REMOVE_final         := scan_out

# A netlist of one's own in place of the flow's, for the failing case:
# make equiv-inari_trg-synth EQUIV_CANDIDATE=build/equiv/bad/1_synth.v
EQUIV_CANDIDATE ?=

# Hints: synthesis again with its inner stages kept, redone when 1_synth.v is
# newer. Only the search reads them, so a netlist that differs from the
# flow's costs time, never soundness. Each proof takes a copy below its own
# folder, where the checker looks for them.
define equiv_hints
	@test -f $(BUILD)/$(1)/1_synth.v || { echo "equiv $(1): no 1_synth.v"; exit 1; }
	if [ ! -f $(EQUIV_BUILD)/$(1)-hints/hints.lec ] \
	    || [ $(BUILD)/$(1)/1_synth.v -nt $(EQUIV_BUILD)/$(1)-hints/hints.lec ] \
	    || [ tools/eqcheck/synth_hints.tcl -nt $(EQUIV_BUILD)/$(1)-hints/hints.lec ]; then \
	  rm -rf $(EQUIV_BUILD)/$(1)-hints $(EQUIV_BUILD)/$(1)-hints-synth && \
	  mkdir -p $(EQUIV_BUILD)/$(1)-hints $(EQUIV_BUILD)/$(1)-hints-synth && \
	  TMPDIR=/tmp LEVEL=$(call equiv_top,$(1)) BUILD_DIR=$(EQUIV_BUILD)/$(1)-hints-synth THREADS=$(EQUIV_THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(call synth_env,$(1)) EQUIV_HINTS=$(EQUIV_BUILD)/$(1)-hints \
	    $(SYNTH_TOOL) tools/eqcheck/synth_hints.tcl > $(EQUIV_BUILD)/$(1)-hints-synth/1_synth.log 2>&1 \
	    || { tail -n 40 $(EQUIV_BUILD)/$(1)-hints-synth/1_synth.log; exit 1; }; \
	fi
	@if cmp -s $(EQUIV_BUILD)/$(1)-hints-synth/1_synth.v $(BUILD)/$(1)/1_synth.v; then \
	  echo "equiv $(1): hints from a netlist equal to 1_synth.v"; \
	else echo "equiv $(1): hints from a netlist that differs from 1_synth.v"; fi
endef

equiv_netlist_source = $(if $(EQUIV_CANDIDATE),$(EQUIV_CANDIDATE),$(if $(filter synth,$(2)),$(BUILD)/$(1)/1_synth.v,$(BUILD)/$(1)/$(EQUIV_DB_$(2))))

# One proof: inputs in in/, the reference from the RTL, the job, the run.
# The flow's outputs are not prerequisites, so that a proof never starts a
# layout stage; a missing one fails.
# Only exit 0 passes; 1 is a difference, 2 no answer (budget included), 3 to 5
# a refusal or a failed start.
define equiv_rule
equiv-$(1)-$(2)$(3):
	@test -f $(call equiv_netlist_source,$(1),$(2)) \
	  || { echo "equiv $(1) $(2): no $(call equiv_netlist_source,$(1),$(2))"; exit 1; }
$(call equiv_hints,$(1))
	rm -rf $(EQUIV_BUILD)/$(1)-$(2)$(3) && mkdir -p $(EQUIV_BUILD)/$(1)-$(2)$(3)/in
	cp $(foreach lib,$(EQUIV_LIBS_$(1)),$(PLATFORM_DIR)/lib/$(lib)) $(EQUIV_BUILD)/$(1)-$(2)$(3)/in/
	cp -r $(EQUIV_BUILD)/$(1)-hints $(EQUIV_BUILD)/$(1)-$(2)$(3)/in/hints
	$(if $(or $(EQUIV_CANDIDATE),$(filter synth,$(2))), \
	  cp $(call equiv_netlist_source,$(1),$(2)) $(EQUIV_BUILD)/$(1)-$(2)$(3)/in/net.v, \
	  EQUIV_DB=$(BUILD)/$(1)/$(EQUIV_DB_$(2)) EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_$(2))" \
	    EQUIV_NETLIST=$(EQUIV_BUILD)/$(1)-$(2)$(3)/in/net.v \
	    $(PNR_TOOL) -no_init -no_splash -exit tools/eqcheck/write_netlist.tcl \
	    > $(EQUIV_BUILD)/$(1)-$(2)$(3)/netlist.log 2>&1 \
	    || { tail -n 20 $(EQUIV_BUILD)/$(1)-$(2)$(3)/netlist.log; exit 1; })
	TMPDIR=/tmp $(SYNTH_TOOL) ref --top $(call equiv_top,$(1)) \
	  $(foreach lib,$(EQUIV_LIBS_$(1)),--lib $(EQUIV_BUILD)/$(1)-$(2)$(3)/in/$(lib)) \
	  $(foreach box,$(EQUIV_BOXES_$(1)),--blackbox $(box)) \
	  $(foreach port,$(EQUIV_REMOVE_$(2)),--remove-port $(port)) \
	  --findings $(EQUIV_BUILD)/$(1)-$(2)$(3)/in/ref.findings -o $(EQUIV_BUILD)/$(1)-$(2)$(3)/in/ref.v \
	  $(RTL_$(1)) > $(EQUIV_BUILD)/$(1)-$(2)$(3)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_BUILD)/$(1)-$(2)$(3)/ref.log; exit 1; }
	TOP=$(call equiv_top,$(1)) LIBS="$(EQUIV_LIBS_$(1))" CLOCKS="$(EQUIV_CLOCKS_$(1))" \
	  CONSTANTS="$(if $(3),$(filter-out test_mode=0,$(EQUIV_CONSTANTS_$(2))),$(EQUIV_CONSTANTS_$(2)))" \
	  CONTROL_RULE=$(if $(3),off,on) HINTS=in/hints \
	  THREADS=$(EQUIV_THREADS) WALL_S=$(EQUIV_WALL_S) \
	  bash tools/eqcheck/job.sh > $(EQUIV_BUILD)/$(1)-$(2)$(3)/job.yaml
	cd $(EQUIV_BUILD)/$(1)-$(2)$(3) && { /usr/bin/time -f "wall_s %e" -o time.txt \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$$$? > exit.txt; }
	@bash tools/eqcheck/verdict.sh $(EQUIV_BUILD)/$(1)-$(2)$(3)
.PHONY: equiv-$(1)-$(2)$(3)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(EQUIV_STAGES),$(eval $(call equiv_rule,$(level),$(stage),))))

# The same with test_mode free and the control rule off, which proves the
# reset bypass as logic and leaves its pulses unchecked
$(foreach level,$(LEVELS),$(foreach stage,$(EQUIV_STAGES),$(eval $(call equiv_rule,$(level),$(stage),-test_mode))))

$(foreach stage,synth route final,$(eval $(call equiv_rule,inari_trg_eco,$(stage),)))

equiv-synth: $(foreach level,$(LEVELS),equiv-$(level)-synth equiv-$(level)-synth-test_mode)
equiv-final: $(foreach level,$(LEVELS),equiv-$(level)-final equiv-$(level)-final-test_mode)
.PHONY: equiv-synth equiv-final

# Release 1.2: the spare builds, each against the sources of its start
EQUIV_TOP_trg_tile_spare       := trg_tile
EQUIV_CLOCKS_trg_tile_spare    := $(EQUIV_CLOCKS_trg_tile)
EQUIV_LIBS_trg_tile_spare      := $(EQUIV_LIBS_trg_tile)
EQUIV_TOP_inari_trg_spare      := inari_trg
EQUIV_CLOCKS_inari_trg_spare   := $(EQUIV_CLOCKS_inari_trg)
EQUIV_LIBS_inari_trg_spare     := $(EQUIV_LIBS_inari_trg)
EQUIV_BOXES_inari_trg_spare    := $(EQUIV_BOXES_inari_trg)
$(foreach level,trg_tile_spare inari_trg_spare,$(eval $(call equiv_rule,$(level),final,)))
equiv-spare: equiv-trg_tile_spare-final equiv-inari_trg_spare-final
.PHONY: equiv-spare

# Release 1.4: the ECO top against the 1.4 sources
EQUIV_TOP_inari_trg_fix    := inari_trg
EQUIV_CLOCKS_inari_trg_fix := $(EQUIV_CLOCKS_inari_trg)
EQUIV_LIBS_inari_trg_fix   := $(EQUIV_LIBS_inari_trg)
EQUIV_BOXES_inari_trg_fix  := $(EQUIV_BOXES_inari_trg)
$(foreach stage,synth final,$(eval $(call equiv_rule,inari_trg_fix,$(stage),)))
