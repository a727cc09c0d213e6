#!/usr/bin/env bash
# The project's check lists: "ci" on every landing, "signoff" for a full
# sign-off from a clean build. Each step's log is in build/checks/LIST/.
set -u
cd "$(dirname "$0")/.."

list=${1:?usage: checks.sh ci|signoff}
logs=build/checks/$list
mkdir -p "$logs"
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 30 "$logs/$name.log"
    fi
}

case "$list" in
ci)
    # Reference model and unit benches
    step model python3 -m pytest -q model
    step unit_section sh tests/unit/run_section.sh
    step unit_tile sh tests/unit/run_tile.sh
    step unit_top sh tests/unit/run_top_smoke.sh

    # Sign-off of the sources: lock, design description and testbench
    for level in trg_tile inari_trg; do
        step "function_$level" signoff run "signoff/$level.toml" --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}" \
            --out "build/signoff/$level.function"
    done

    # Full-size flow through detailed routing, its rules on the final layouts,
    # the last netlists proved equal to the RTL, early sign-off on each placed level
    step flow make THREADS=4 trg_tile-final inari_trg-final
    step flow_gate make THREADS=4 flow-gate
    step equivalence make -f Makefile -f tools/equiv.mk THREADS=4 equiv-final
    for level in trg_tile inari_trg; do
        step "early_$level" signoff run "signoff/$level.toml" --early "build/$level/3_place.def"
    done

    # Floorplan and scan targets, and the check itself on bad inputs
    step floorplan make THREADS=4 check-floorplan
    step floorplan_bad_inputs bash scripts/test_check_floorplan.sh
    ;;
signoff)
    # Every level from its sources to GDS, then the sign-off command, tile first
    step flow make THREADS=4 trg_tile-final inari_trg-final
    step flow_gate make THREADS=4 flow-gate
    for level in trg_tile inari_trg; do
        step "signoff_$level" signoff run "signoff/$level.toml" ${SIGNOFF_ARGS:-}
    done

    # The project's own checks on the final netlists and layouts
    step floorplan make THREADS=4 check-floorplan
    step floorplan_bad_inputs bash scripts/test_check_floorplan.sh
    step xcheck_rtl bash tests/xcheck/run.sh rtl
    step xcheck_netlist bash tests/xcheck/run.sh netlist build/inari_trg/6_final.v build/trg_tile/6_final.v
    step scan_trg_tile bash tests/scan/run.sh trg_tile
    step scan_inari_trg bash tests/scan/run.sh inari_trg
    step scan_bad_inputs make THREADS=4 test-scan-check
    step flat_timing bash scripts/flat_timing.sh final final
    for level in trg_tile inari_trg; do step "views_$level" make THREADS=4 "$level-views"; done
    step netlist_latency bash scripts/netlist_latency.sh final
    step loop_report_bad_inputs make THREADS=4 test-loop-report
    step mutant_equiv make THREADS=4 mutant-equiv-tile5 mutant-equiv-tile19 mutant-equiv-tile21 mutant-equiv-top26
    step antenna_bad_input bash tests/antenna/run.sh
    for level in trg_tile inari_trg; do
        step "strict_antenna_$level" bash scripts/strict_antenna.sh "$level"
    done
    ;;
*)
    echo "unknown list: $list"
    exit 2
    ;;
esac

echo "$list: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
