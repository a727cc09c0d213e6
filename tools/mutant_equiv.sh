#!/usr/bin/env bash
# eqcheck job of one mutant proof on stdout, or the verdict of a proof folder
#   mutant_equiv.sh job SIDE     (SIDE golden or mutant, against in/net.v)
#   mutant_equiv.sh verdict DIR
set -euo pipefail

quoted() {
  local list=""
  for word in "$@"; do
    list+="${list:+, }'$word'"
  done
  echo "[$list]"
}

job() {
  local side=$1
  local libs=()
  for lib in $LIBS; do
    libs+=("in/$lib")
  done
  echo "input_paths:"
  echo "  - ['in/$side.v', 'in/$side.v.boxes']"
  echo "  - ['in/net.v', 'in/$side.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: $MODE"
  if [ "$MODE" = strict ]; then
    echo "registers: paired"
  fi
  if [ "$MODE" = reset ]; then
    local pairs=""
    for port in $RESETS; do
      pairs+="${pairs:+, }$port: 0"
    done
    echo "reset: {$pairs}"
    echo "reset_cycles: 4"
    echo "search: ${SEARCH:-all}"
  fi
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $CLOCKS)"
  # With two clocks the reset counts no tick unless each clock gets its rounds
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
    if [ "$MODE" = reset ]; then
      echo "settle_on: each_clock"
    fi
  fi
  echo "constants: {test_mode: 0}"
  echo "hints: ['in/hints']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $WALL_S"
  echo "report_json: $side.report.json"
  echo "log_file: $side.eqcheck.log"
  echo "trace_vcd: $side.difference.vcd"
}

# Both proofs must pass: the mutant's netlist against the unmutated RTL, and
# the same netlist against the mutated RTL, which shows that it is the mutant
verdict() {
  local folder=$1
  local failed=0
  for side in golden mutant; do
    local code verdict
    code=$(cat "$folder/$side.exit" 2>/dev/null || echo none)
    verdict=$(grep -h 'Verdict:' "$folder/$side.run.log" 2>/dev/null | sed 's/^.*Verdict: //' | cut -c1-300)
    echo "$(basename "$folder") $side: exit $code, $(cat "$folder/$side.time" 2>/dev/null | sed -n 's/^wall_s //p') s, ${verdict:-no verdict}"
    if [ "$code" != 0 ] || [[ "$verdict" != EQUIVALENT* ]]; then
      failed=1
    fi
  done
  if [ $failed = 0 ]; then
    echo "$(basename "$folder"): PROVED"
  else
    echo "$(basename "$folder"): NOT PROVED"
  fi
  return $failed
}

case "$1" in
  job) job "$2" ;;
  verdict) verdict "$2" ;;
  *) echo "usage: mutant_equiv.sh job SIDE | verdict DIR" >&2; exit 2 ;;
esac
