#!/usr/bin/env bash
# Builds the top-level testbench in Verilator and runs the named runs (every run by default)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench/verilator}
threads=${BENCH_THREADS:-2}
period=${BENCH_PERIOD_NS:-6.667}
revision=${BENCH_REVISION:-00000104}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload latency readout backpressure commit_sweep resets handshake_resets fill_rearm pole_tone registers warmup hit_time)
fi

mkdir -p "$build"
cd "$root"
verilator --binary --timing -j "$threads" ${BENCH_VERILATOR_FLAGS:-} --top-module inari_trg_tb -Mdir "$build/obj" \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -Itb \
  rtl/*.sv \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  tb/inari_trg_bench_pkg.sv tb/inari_trg_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vinari_trg_tb" ]; then
  grep -E '^%Error' "$build/build.log" | head -n 30
  echo "bench build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  args=(+test="${run%%,*}")
  case "$run" in
    *,*) args+=(+seed="${run#*,}") ;;
  esac
  log="$build/${run//,/_}.log"
  t0=$(date +%s.%N)
  "$build/obj/Vinari_trg_tb" "${args[@]}" +period_ns="$period" +revision="$revision" > "$log" 2>&1
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-18s %s %6.1f s  %s\n' "$run" "$result" "$(echo "$t1 - $t0" | bc)" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
end=$(date +%s.%N)
printf 'total %.1f s\n' "$(echo "$end - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
