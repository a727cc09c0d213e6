# Equivalence proofs of mutants that survive the sign-off draw:
#   make -f tools/mutant_equiv.mk mutant-equiv-tile5
# The mutant is patched into a copy of release 1.0's RTL (tests/mutants/apply_mutant.tcl),
# synthesized with hints, and its netlist is proved against the unmutated RTL
# and against the mutated RTL.

ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS       ?= 4
MUTANT_WALL_S ?= 1800

# The checker refuses a path through a symbolic link, and build/ is one
MUTANT_BUILD  ?= $(realpath $(ROOT)/build)/mutants_work/equiv

CELLS_LIB     := sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB      := RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
TILE_FILES    := rtl/trg_tile*.sv rtl/trg_section*.sv rtl/trg_hilbert*.sv rtl/trg_envelope*.sv \
                 rtl/trg_boxcar*.sv rtl/trg_reset_sync.sv rtl/trg_sync2.sv rtl/trg_clock_gate.sv
TOP_FILES     := rtl/*.sv
ENV_FILE      := $(ROOT)/tests/mutants/reset_env.sv

# Per mutant: files, top, proof mode, clocks, resets, black boxes, libraries.
# Mode strict pairs the registers one to one. Mode reset starts both designs
# from 4 clk_core cycles of reset, and the environment in reset_env.sv holds
# every later reset for 4 cycles of its clock too, as the specification asks.
MUTANT_FILES_tile5   := $(TILE_FILES)
MUTANT_TOP_tile5     := trg_tile_reset_env
MUTANT_MODE_tile5    := reset
MUTANT_CLOCKS_tile5  := clk_core
MUTANT_RESETS_tile5  := rst_core_n
MUTANT_BOXES_tile5   := trg_section trg_tile_hilbert_phase trg_tile_square_rows

MUTANT_FILES_tile19  := $(TILE_FILES)
MUTANT_TOP_tile19    := trg_tile
MUTANT_MODE_tile19   := strict
MUTANT_CLOCKS_tile19 := clk_core
MUTANT_RESETS_tile19 := rst_core_n

MUTANT_FILES_tile21  := $(TILE_FILES)
MUTANT_TOP_tile21    := trg_tile
MUTANT_MODE_tile21   := strict
MUTANT_CLOCKS_tile21 := clk_core
MUTANT_RESETS_tile21 := rst_core_n

# The tile's input register, proved where the tile stands: the whole top, flat
MUTANT_FILES_tile10  := $(TOP_FILES)
MUTANT_TOP_tile10    := inari_trg_reset_env
MUTANT_MODE_tile10   := reset
MUTANT_CLOCKS_tile10 := clk_core clk_cfg
MUTANT_RESETS_tile10 := rst_core_n rst_cfg_n
MUTANT_LIBS_tile10   := $(SRAM_LIB)
MUTANT_BOXES_tile10  := trg_tile_hilbert_phase trg_tile_square_rows trg_coincidence trg_ring trg_readout

MUTANT_FILES_top26   := $(TOP_FILES)
MUTANT_TOP_top26     := inari_trg_reset_env
MUTANT_MODE_top26    := reset
MUTANT_CLOCKS_top26  := clk_core clk_cfg
MUTANT_RESETS_top26  := rst_core_n rst_cfg_n
MUTANT_BOXES_top26   := trg_tile trg_coincidence trg_ring trg_readout
MUTANT_LIBS_top26    := $(SRAM_LIB)
MUTANT_VIEWS_top26   := $(realpath $(ROOT)/build)/trg_tile/trg_tile_slow.lib

MUTANTS_EQUIV := tile5 tile10 tile19 tile21 top26

uses_env = $(filter %_reset_env,$(MUTANT_TOP_$(1)))
sdc_of   = constraints/$(if $(filter inari_trg%,$(MUTANT_TOP_$(1))),inari_trg,trg_tile)/flow.sdc
files_in = $(addprefix $(2)/,$(notdir $(wildcard $(addprefix $(ROOT)/,$(MUTANT_FILES_$(1))))))

define mutant_equiv_rule
mutant-equiv-$(1):
	rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)/in $(MUTANT_BUILD)/$(1)/synth
	tclsh $(ROOT)/tests/mutants/apply_mutant.tcl none $(MUTANT_BUILD)/$(1)/golden
	tclsh $(ROOT)/tests/mutants/apply_mutant.tcl $(1) $(MUTANT_BUILD)/$(1)/mutant
	cp $(PLATFORM_DIR)/lib/$(CELLS_LIB) $(addprefix $(PLATFORM_DIR)/lib/,$(MUTANT_LIBS_$(1))) $(MUTANT_BUILD)/$(1)/in/

	cd $(ROOT) && TMPDIR=/tmp LEVEL=$(MUTANT_TOP_$(1)) BUILD_DIR=$(MUTANT_BUILD)/$(1)/synth THREADS=$(THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC=$(call sdc_of,$(1)) \
	  SYNTH_RTL="$(call files_in,$(1),$(MUTANT_BUILD)/$(1)/mutant/rtl) $(if $(call uses_env,$(1)),$(ENV_FILE))" \
	  SYNTH_RESETS="$(MUTANT_RESETS_$(1))" SYNTH_KEEP_MODULES="$(if $(MUTANT_BOXES_$(1)),,trg_section trg_section_loop)" \
	  SYNTH_BLACKBOXES="$(MUTANT_BOXES_$(1))" SYNTH_LIBS="$(MUTANT_VIEWS_$(1))" \
	  EQUIV_HINTS=$(MUTANT_BUILD)/$(1)/in/hints \
	  gatesyn tools/mutant_equiv.tcl > $(MUTANT_BUILD)/$(1)/synth/1_synth.log 2>&1 \
	  || { tail -n 30 $(MUTANT_BUILD)/$(1)/synth/1_synth.log; exit 1; }
	cp $(MUTANT_BUILD)/$(1)/synth/1_synth.v $(MUTANT_BUILD)/$(1)/in/net.v

	for side in golden mutant; do \
	  TMPDIR=/tmp gatesyn ref --top $(MUTANT_TOP_$(1)) \
	    $(foreach lib,$(CELLS_LIB) $(MUTANT_LIBS_$(1)),--lib $(MUTANT_BUILD)/$(1)/in/$(lib)) \
	    $(foreach box,$(MUTANT_BOXES_$(1)),--blackbox $(box)) \
	    --findings $(MUTANT_BUILD)/$(1)/in/$$$$side.findings -o $(MUTANT_BUILD)/$(1)/in/$$$$side.v \
	    $$$$(for file in $(notdir $(wildcard $(addprefix $(ROOT)/,$(MUTANT_FILES_$(1))))); do \
	         echo $(MUTANT_BUILD)/$(1)/$$$$side/rtl/$$$$file; done) \
	    $(if $(call uses_env,$(1)),$(ENV_FILE)) \
	    > $(MUTANT_BUILD)/$(1)/ref_$$$$side.log 2>&1 || { tail -n 20 $(MUTANT_BUILD)/$(1)/ref_$$$$side.log; exit 1; }; \
	done

	cd $(MUTANT_BUILD)/$(1) && for side in golden mutant; do \
	  TOP=$(MUTANT_TOP_$(1)) MODE=$(MUTANT_MODE_$(1)) CLOCKS="$(MUTANT_CLOCKS_$(1))" \
	    RESETS="$(MUTANT_RESETS_$(1))" SEARCH=$(or $(MUTANT_SEARCH_$(1)),all) \
	    LIBS="$(CELLS_LIB) $(MUTANT_LIBS_$(1))" THREADS=$(THREADS) WALL_S=$(MUTANT_WALL_S) \
	    bash $(ROOT)/tools/mutant_equiv.sh job $$$$side > $$$$side.yaml; \
	  /usr/bin/time -f "wall_s %e" -o $$$$side.time eqcheck --config $$$$side.yaml > $$$$side.run.log 2>&1; \
	  echo $$$$? > $$$$side.exit; \
	done
	@bash $(ROOT)/tools/mutant_equiv.sh verdict $(MUTANT_BUILD)/$(1)
.PHONY: mutant-equiv-$(1)
endef

$(foreach mutant,$(MUTANTS_EQUIV),$(eval $(call mutant_equiv_rule,$(mutant))))

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANTS_EQUIV))
.PHONY: mutant-equiv

# A mutant in the top-level testbench, in the four-state simulator:
#   make -f tools/mutant_equiv.mk mutant-bench-top16 MUTANT_RUNS=warmup
# (mutant-bench-none runs the same on the unmutated RTL)
MUTANT_RUNS  ?= warmup
MUTANT_TB    ?= $(ROOT)/build/release_1_0/src/tb
MUTANT_SIM   ?= $(realpath $(ROOT)/build)/mutants_work/poppy
KIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mutant-bench-%:
	tclsh $(ROOT)/tests/mutants/apply_mutant.tcl $* $(MUTANT_SIM)/$*
	{ ls $(MUTANT_SIM)/$*/rtl/*.sv; \
	  echo $(KIT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v; \
	  echo $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo -v $(KIT_CELLS)/sg13g2_stdcell.v; \
	  echo -v $(KIT_CELLS)/sg13g2_udp.v; \
	  echo $(MUTANT_TB)/inari_trg_bench_pkg.sv; \
	  echo $(MUTANT_TB)/inari_trg_tb.sv; } > $(MUTANT_SIM)/$*/files.f
	@cd $(ROOT) && failed=0; for run in $(MUTANT_RUNS); do \
	  log=$(MUTANT_SIM)/$*/$$run.log; \
	  poppy sim -f $(MUTANT_SIM)/$*/files.f --top inari_trg_tb -DFUNCTIONAL -I$(MUTANT_TB) --timescale 1ns/1ps \
	    +test=$$run +period_ns=6.667 > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$* $$run PASS"; \
	  else \
	    echo "$* $$run FAIL: $$(grep -m 1 'BENCH FAIL' $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; test $$failed -eq 0
