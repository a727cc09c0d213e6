#!/usr/bin/env bash
# Scan checks on each routed level and on its bad copies, where they must fail
# Usage: PNR_TOOL=ROUTER bad_inputs.sh (make test-scan-check sets it)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
router=${PNR_TOOL:?PNR_TOOL must name the router}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
work=${SCAN_TEST_BUILD:-$root/build/scan_test}
threads=${THREADS:-4}
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2"
  fi
}

# Database: the routed level passes, a plain flop and a gate tied low fail
for level in trg_tile inari_trg; do
  mkdir -p "$work/$level"
  log=$work/$level/test_scan_check.log
  LEVEL=$level BUILD_DIR=$work/$level PLATFORM_DIR=$platform \
    "$router" -no_init -no_splash -exit -threads "$threads" scripts/test_scan_check.tcl > "$log" 2>&1
  status=$?
  grep '^ *scan \(test\|check\):' "$log"
  result "$status" "database check of $level, log $log"
done

# Shift simulation on the bad netlists written by those runs
for case in plain_flop gate_tied_low; do
  case $case in
    plain_flop) pattern='FAIL, the chains hold' ;;
    gate_tied_low) pattern='FAIL clock gate' ;;
  esac
  for level in trg_tile inari_trg; do
    netlists=("$work/$level/bad_$case.v")
    [ "$level" = inari_trg ] && netlists+=("$root/build/trg_tile/6_final.v")
    log=$work/sim_$case.$level.log
    SCAN_BUILD=$work/sim_$case bash tests/scan/run.sh "$level" "${netlists[@]}" > "$log" 2>&1
    status=$?
    grep -m 2 -e "$pattern" "$log"
    if [ "$status" -ne 0 ] && grep -q -e "$pattern" "$log"; then
      result 0 "shift simulation of $level fails on $case"
    else
      result 1 "shift simulation of $level on $case: exit $status, no '$pattern' (log $log)"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
