# Tool commands, included by the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SYNTH_SCRIPT := tools/synth.tcl

# Synthesis of build $(1) into $(BUILD)/$(1), of the design level $(2)
synth_run_as = TMPDIR=/tmp LEVEL=$(2) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(call synth_env,$(1)) \
	$(SYNTH_TOOL) --run-record $(BUILD)/$(1)/1_synth.run.json $(SYNTH_SCRIPT) \
	> $(BUILD)/$(1)/1_synth.log 2>&1 \
	|| { tail -n 40 $(BUILD)/$(1)/1_synth.log; exit 1; }
synth_run = $(call synth_run_as,$(1),$(1))

# Stage script $(2) in $(BUILD)/$(1), log $(3), of the design level $(4)
pnr_run_as = LEVEL=$(4) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_ENV) \
	$(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(2) \
	> $(BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -n 40 $(BUILD)/$(1)/$(3).log; exit 1; }
pnr_run = $(call pnr_run_as,$(1),$(2),$(3),$(1))

tool_versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@poppy --version 2>&1 | head -n 1
	@eqcheck --version 2>&1 | head -n 1

# Synthesis of a metal-only patch module onto the given cells:
# $(1) RTL, $(2) netlist, $(3) cells, $(4) module
patch_synth_run = PLATFORM_DIR=$(PLATFORM_DIR) PATCH_NETLIST=$(2) PATCH_CELLS="$(3)" PATCH_TOP=$(4) PATCH_RTL=$(1) \
	$(SYNTH_TOOL) tools/patch_synth.tcl > $(2:.v=.log) 2>&1 || { tail -n 20 $(2:.v=.log); exit 1; }
