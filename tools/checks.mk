# Project checks in the simulator: four-state start, scan shift, netlist latency
#
# Each target takes a file list from its caller (tests/xcheck/run.sh,
# tests/scan/run.sh, scripts/netlist_latency.sh), which also judges the log.

ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS      ?= $(ROOT)/build/checks
SEED        ?= 1
SIM_THREADS ?= 2
SIM_TOOL    := poppy

# Common options: kit cell and SRAM models need FUNCTIONAL, netlists run
# without the cells' specify blocks
SIM_OPTIONS = sim --timescale 1ns/1ps -DFUNCTIONAL --seed $(SEED) --threads $(SIM_THREADS) \
	$(if $(filter 1,$(NETLIST)),-nospecify)

.PHONY: xcheck-sim scan-sim latency-sim

# Four-state start: every register and the SRAM contents unknown
xcheck-sim:
	@test -s "$(FILES)" || { echo "xcheck: no file list $(FILES)"; exit 1; }
	mkdir -p $(dir $(LOG))
	cd $(dir $(LOG)) && $(SIM_TOOL) $(SIM_OPTIONS) --top xcheck_tb -f $(FILES) \
	  $(ROOT)/tests/xcheck/xcheck_tb.sv > $(LOG) 2>&1

# Shift through every chain of a stitched netlist
scan-sim:
	@test -s "$(FILES)" || { echo "scan: no file list $(FILES)"; exit 1; }
	mkdir -p $(dir $(LOG))
	cd $(dir $(LOG)) && $(SIM_TOOL) $(SIM_OPTIONS) --top scan_tb -f $(FILES) $(PARAMETERS) \
	  $(ROOT)/tests/scan/scan_tb.sv > $(LOG) 2>&1

# The top-level testbench's latency run on netlists, with the bench of the
# netlist's release
BENCH_DIR      ?= $(ROOT)/tb
BENCH_PLUSARGS ?= +revision=00000104
latency-sim:
	@test -s "$(FILES)" || { echo "latency: no file list $(FILES)"; exit 1; }
	mkdir -p $(dir $(LOG))
	cd $(dir $(LOG)) && $(SIM_TOOL) $(SIM_OPTIONS) --top inari_trg_tb -I$(BENCH_DIR) -f $(FILES) \
	  $(BENCH_DIR)/inari_trg_bench_pkg.sv $(BENCH_DIR)/inari_trg_tb.sv +test=latency $(BENCH_PLUSARGS) > $(LOG) 2>&1
