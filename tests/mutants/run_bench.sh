#!/usr/bin/env bash
# Builds release 1.0's top-level testbench in Verilator on a mutated copy of its RTL and runs the named runs
# Usage: run_bench.sh MUTANT RUN...   (MUTANT none for the unmutated RTL)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=$1
shift
work=${MUTANT_WORK:-$root/build/mutants_work}/bench_$mutant
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=${MUTANT_TB:-build/release_1_0/src/tb}

tclsh "$root/tests/mutants/apply_mutant.tcl" "$mutant" "$work" || exit 1

mkdir -p "$work/obj"
cd "$root"
verilator --binary --timing -j 2 --top-module inari_trg_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -I"$bench" --timescale 1ns/1ps \
  "$work"/rtl/*.sv \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  "$bench/inari_trg_bench_pkg.sv" "$bench/inari_trg_tb.sv" \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/Vinari_trg_tb" ]; then
  grep -E '^%Error' "$work/build.log" | head -n 30
  echo "bench build failed, see $work/build.log"
  exit 1
fi

# Every flop starts at one, as in the sign-off's mutant runs
passed=0
failed=0
for run in "$@"; do
  log="$work/$run.log"
  "$work/obj/Vinari_trg_tb" +verilator+seed+1 +verilator+rand+reset+1 +test="$run" +period_ns=6.667 \
    > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$mutant $run PASS"
    passed=$((passed + 1))
  else
    echo "$mutant $run FAIL: $(grep -m 1 'BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
