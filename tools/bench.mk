# Top-level testbench in Poppy, the four-state simulator

ROOT         ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_POPPY  ?= $(ROOT)/build/bench/poppy
BENCH_RUNS   ?= workload latency readout backpressure commit_sweep resets handshake_resets fill_rearm pole_tone registers warmup hit_time
BENCH_PERIOD ?= 6.667
BENCH_REVISION ?= 00000104
KIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: bench-poppy

# One run per name; a run passes when its last line is BENCH PASS.
# The file list is written at run time because the kit lives outside the checkout.
bench-poppy:
	mkdir -p $(BENCH_POPPY)
	cd $(ROOT) && { ls rtl/*.sv; \
	  echo $(KIT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v; \
	  echo $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo -v $(KIT_CELLS)/sg13g2_stdcell.v; \
	  echo -v $(KIT_CELLS)/sg13g2_udp.v; \
	  echo tb/inari_trg_bench_pkg.sv; \
	  echo tb/inari_trg_tb.sv; } > $(BENCH_POPPY)/files.f
	cd $(ROOT) && failed=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_POPPY)/$$run.log; \
	  poppy sim -f $(BENCH_POPPY)/files.f --top inari_trg_tb -DFUNCTIONAL -Itb --timescale 1ns/1ps \
	    +test=$$run +period_ns=$(BENCH_PERIOD) +revision=$(BENCH_REVISION) > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$run PASS $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "$$run FAIL: $$(grep -m 1 'BENCH FAIL' $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; test $$failed -eq 0
