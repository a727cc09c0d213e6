#!/usr/bin/env bash
# The project's check lists: "ci" on every landing, "signoff" for a full
# sign-off from a clean build. Each step's log is in build/checks/LIST/.
set -u
cd "$(dirname "$0")/.."

list=${1:?usage: checks.sh ci|signoff|eco}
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

# Release 1.1: the ECO on the released top, its sign-off, and the same
# project checks on it with the released tiles
eco_checks() {
    eco=build/inari_trg_eco
    step eco_flow make THREADS=4 inari_trg_eco-final inari_trg_eco-abstract
    step eco_flow_gate make THREADS=4 flow-gate-eco
    step signoff_inari_trg_eco signoff run signoff/inari_trg_eco.toml ${SIGNOFF_ARGS:-}
    step eco_equivalence make -f Makefile -f tools/equiv.mk THREADS=4 equiv-inari_trg_eco-final
    step eco_floorplan env TOP_BUILD=$eco python3 scripts/check_floorplan.py --final --level inari_trg \
        --start-def build/inari_trg/2_floorplan.def
    step eco_xcheck_netlist env XCHECK_BUILD=build/checks/eco/xcheck \
        bash tests/xcheck/run.sh netlist "$eco/6_final.v" build/trg_tile/6_final.v
    step eco_scan_database make THREADS=4 inari_trg_eco-scan-check
    step eco_scan_shift env TOP_BUILD=$eco SCAN_BUILD=build/checks/eco/scan bash tests/scan/run.sh inari_trg
    step eco_flat_timing env TOP_BUILD=$eco FLAT_BUILD=build/checks/eco/timing bash scripts/flat_timing.sh final final
    step eco_views make THREADS=4 inari_trg_eco-views
    step eco_clock python3 scripts/eco_clock.py build/views_eco/inari_trg "$eco/7_1_patch.released.txt"
    step eco_netlist_latency env TOP_BUILD=$eco LATENCY_BUILD=build/checks/eco/latency bash scripts/netlist_latency.sh final
    step eco_pin_table env LEVEL=inari_trg DEF=build/inari_trg/6_final.def \
        python3 scripts/pin_table.py --compare "$eco/6_final.def"
    step pin_table_bad_input env PIN_TEST_BUILD=build/checks/eco/pins_bad bash tests/pins/run.sh
    step eco_strict_antenna env TOP_BUILD=$eco ANTENNA_BUILD=build/checks/eco/antenna bash scripts/strict_antenna.sh inari_trg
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

    # Release 1.1: the patch, the ECO through detailed routing on the routed
    # top, and its netlist proved equal to the patched RTL
    step eco_route make THREADS=4 inari_trg_eco-route
    step eco_function signoff run signoff/inari_trg_eco.toml --only "${SIGNOFF_ECO_FUNCTION:-lock,design}" \
        --out build/signoff/inari_trg_eco.function
    step eco_equivalence make -f Makefile -f tools/equiv.mk THREADS=4 equiv-inari_trg_eco-route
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

    eco_checks
    ;;
eco)
    # The release 1.1 part of the sign-off list alone, on a built release 1.0
    eco_checks
    ;;
*)
    echo "unknown list: $list"
    exit 2
    ;;
esac

echo "$list: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
