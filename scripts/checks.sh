#!/usr/bin/env bash
# The project's check lists: "ci" on every landing, "signoff" for a full
# sign-off from a clean build. Each step's log is in build/checks/LIST/.
set -u
cd "$(dirname "$0")/.."

list=${1:?usage: checks.sh ci|signoff|eco|spare|metal|held|fix}
logs=build/checks/$list
mkdir -p "$logs"
results=$logs/results.txt
: > "$results"

# Results go to a file, so that steps in lanes running side by side count
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "pass $name" >> "$results"
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$results"
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 30 "$logs/$name.log"
    fi
}

# A list of steps in the background, its output kept until the end
lane() {
    local name=$1
    shift
    "$@" > "$logs/lane_$name.out" 2>&1 &
    lanes+=("$name")
}
lanes=()

# Release 1.1: the ECO on the released top, its sign-off, and the same
# project checks on it with the released tiles
eco_build() {
    step eco_flow make THREADS=4 inari_trg_eco-final inari_trg_eco-abstract
    step eco_flow_gate make THREADS=4 flow-gate-eco
}
eco_checks() {
    eco=build/inari_trg_eco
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
    step eco_netlist_latency env TOP_BUILD=$eco LATENCY_BUILD=build/checks/eco/latency $bench_1_0 \
        bash scripts/netlist_latency.sh final
    step eco_pin_table env LEVEL=inari_trg DEF=build/inari_trg/6_final.def \
        python3 scripts/pin_table.py --compare "$eco/6_final.def"
    step pin_table_bad_input env PIN_TEST_BUILD=build/checks/eco/pins_bad bash tests/pins/run.sh
}
eco_antenna() {
    step eco_strict_antenna env TOP_BUILD=build/inari_trg_eco ANTENNA_BUILD=build/checks/eco/antenna \
        bash scripts/strict_antenna.sh inari_trg
}

# Release 1.2: spare cells added to the released tile and the 1.1 top, and
# the project's checks on both 1.2 levels with the 1.2 tiles
spare_build() {
    step spare_flow make THREADS=4 trg_tile_spare-final trg_tile_spare-abstract inari_trg_spare-final inari_trg_spare-abstract
    step spare_map_trg_tile make THREADS=4 trg_tile_spare-map
    step spare_map_inari_trg make THREADS=4 inari_trg_spare-map
}
signoffs_released() {
    for level in trg_tile inari_trg inari_trg_eco inari_trg_fix; do
        step "signoff_$level" signoff run "signoff/$level.toml" ${SIGNOFF_ARGS:-}
    done
}
signoffs_spare() {
    for level in trg_tile_spare inari_trg_spare inari_trg_metal; do
        step "signoff_$level" signoff run "signoff/$level.toml" ${SIGNOFF_ARGS:-}
    done
}

# Release 1.3: the metal-only fix on the 1.2 top, with its spare map after
# the fix and the mask layers that changed
metal_build() {
    step metal_flow make THREADS=4 inari_trg_metal-final inari_trg_metal-abstract
    step metal_map make THREADS=4 inari_trg_metal-map
    step metal_layers make THREADS=4 inari_trg_metal-layers
    step metal_paths make THREADS=4 inari_trg_metal-paths
    step metal_top_lef cmp build/inari_trg_spare/inari_trg.lef build/inari_trg_metal/inari_trg.lef
}

# Release 1.0's bench, for the latency runs of the builds that 1.3 did not change
bench_1_0="LATENCY_BENCH=build/release_1_0/src/tb LATENCY_PLUSARGS="

# The project's own checks on the final netlists and layouts of 1.0
released_checks() {
    step floorplan make THREADS=4 check-floorplan
    step floorplan_bad_inputs bash scripts/test_check_floorplan.sh
    step xcheck_rtl bash tests/xcheck/run.sh rtl build/release_1_0/src/rtl
    step xcheck_netlist bash tests/xcheck/run.sh netlist build/inari_trg/6_final.v build/trg_tile/6_final.v
    step scan_trg_tile bash tests/scan/run.sh trg_tile
    step scan_inari_trg bash tests/scan/run.sh inari_trg
    step scan_bad_inputs make THREADS=4 test-scan-check
    step flat_timing bash scripts/flat_timing.sh final final
    for level in trg_tile inari_trg; do step "views_$level" make THREADS=4 "$level-views"; done
    step netlist_latency env $bench_1_0 bash scripts/netlist_latency.sh final
    step loop_report_bad_inputs make THREADS=4 test-loop-report
    step mutant_equiv make THREADS=4 mutant-equiv-tile5 mutant-equiv-tile19 mutant-equiv-tile21 mutant-equiv-top26
    step antenna_bad_input bash tests/antenna/run.sh
}
released_antenna() {
    for level in trg_tile inari_trg; do
        step "strict_antenna_$level" bash scripts/strict_antenna.sh "$level"
    done
}

spare_checks() {
    tile=build/trg_tile_spare
    top=build/inari_trg_spare
    pnr_tool=$(make -s --no-print-directory print-pnr-tool)
    spare_env="TILE_BUILD=$tile TOP_BUILD=$top PNR_TOOL=$pnr_tool THREADS=4"
    step spare_map_bad_inputs env SPARE_TEST_BUILD=build/checks/spare/map_bad bash tests/spare/bad_input.sh
    step spare_tile_lef cmp build/trg_tile/trg_tile.lef "$tile/trg_tile.lef"
    for corner in slow typ fast; do
        step "spare_tile_lib_$corner" python3 scripts/lib_compare.py build/trg_tile/trg_tile_$corner.lib "$tile/trg_tile_$corner.lib"
    done
    step spare_equivalence make -f Makefile -f tools/equiv.mk THREADS=4 equiv-spare
    for level in trg_tile inari_trg; do
        step "spare_floorplan_$level" env $spare_env python3 scripts/check_floorplan.py --final --level $level \
            --start-def build/$level/2_floorplan.def
        step "spare_scan_database_$level" env $spare_env SCAN_BUILD=build/checks/spare/scan_$level \
            bash tests/scan/spare_database.sh $level
        step "spare_scan_bad_input_$level" env $spare_env SPARE_TEST_BUILD=build/checks/spare/scan_bad_$level \
            bash tests/scan/spare_bad_input.sh $level
        step "spare_scan_shift_$level" env $spare_env SCAN_BUILD=build/checks/spare/shift_$level \
            bash tests/scan/run.sh $level
        step "spare_pin_table_$level" env LEVEL=$level DEF=build/$level/6_final.def \
            python3 scripts/pin_table.py --compare "build/${level}_spare/6_final.def"
    done

    # Clock insertion: the top's sessions read the tile's views from the
    # released tile, whose LEF the 1.2 tile's equals
    step spare_views_trg_tile env $spare_env VIEWS_OUT=build/views_spare bash scripts/clock_insertion.sh trg_tile
    step spare_views_inari_trg env TOP_BUILD=$top PNR_TOOL=$pnr_tool THREADS=4 VIEWS_OUT=build/views_spare \
        bash scripts/clock_insertion.sh inari_trg
    step spare_xcheck_netlist env XCHECK_BUILD=build/checks/spare/xcheck \
        bash tests/xcheck/run.sh netlist "$top/6_final.v" "$tile/6_final.v"
    step spare_flat_timing env $spare_env FLAT_BUILD=build/checks/spare/timing bash scripts/flat_timing.sh final final
    step spare_netlist_latency env $spare_env LATENCY_BUILD=build/checks/spare/latency $bench_1_0 \
        bash scripts/netlist_latency.sh final
}

spare_antenna() {
    for level in trg_tile inari_trg; do
        step "spare_strict_antenna_$level" env TILE_BUILD=build/trg_tile_spare TOP_BUILD=build/inari_trg_spare \
            ANTENNA_BUILD=build/checks/spare/antenna_$level bash scripts/strict_antenna.sh $level
    done
}

# The 1.2 top's checks on the 1.3 top with the 1.2 tiles, and the fix's own
# scripts on bad inputs
metal_checks() {
    tile=build/trg_tile_spare
    top=build/inari_trg_metal
    pnr_tool=$(make -s --no-print-directory print-pnr-tool)
    metal_env="TILE_BUILD=$tile TOP_BUILD=$top PNR_TOOL=$pnr_tool THREADS=4"
    step metal_floorplan env $metal_env python3 scripts/check_floorplan.py --final --level inari_trg \
        --start-def build/inari_trg/2_floorplan.def
    step metal_scan_database env $metal_env SCAN_BUILD=build/checks/metal/scan \
        bash tests/scan/spare_database.sh inari_trg
    step metal_scan_bad_input env $metal_env SPARE_TEST_BUILD=build/checks/metal/scan_bad \
        bash tests/scan/spare_bad_input.sh inari_trg
    step metal_scan_shift env $metal_env SCAN_BUILD=build/checks/metal/shift bash tests/scan/run.sh inari_trg
    step metal_xcheck_rtl env XCHECK_BUILD=build/checks/metal/xcheck_rtl \
        bash tests/xcheck/run.sh rtl build/metal/src/rtl
    step metal_xcheck_netlist env XCHECK_BUILD=build/checks/metal/xcheck \
        bash tests/xcheck/run.sh netlist "$top/6_final.v" "$tile/6_final.v"
    step metal_flat_timing env $metal_env FLAT_BUILD=build/checks/metal/timing bash scripts/flat_timing.sh final final
    step metal_netlist_latency env $metal_env LATENCY_BUILD=build/checks/metal/latency LATENCY_BENCH=build/metal/src/tb \
        LATENCY_PLUSARGS=+revision=00000103 bash scripts/netlist_latency.sh final

    # The top's sessions read the tile's views from the released tile, whose
    # LEF the 1.2 tile's equals
    step metal_views env TOP_BUILD=$top PNR_TOOL=$pnr_tool THREADS=4 VIEWS_OUT=build/checks/metal/views \
        bash scripts/clock_insertion.sh inari_trg
    step metal_pin_table env LEVEL=inari_trg DEF=build/inari_trg/6_final.def \
        python3 scripts/pin_table.py --compare "$top/6_final.def"

    # Layer comparison, spare states, assignment and binding
    step metal_gds_bad_input env GDS_TEST_BUILD=build/checks/metal/gds_bad bash tests/metal/gds_bad_input.sh
    step metal_map_used env MAP_TEST_BUILD=build/checks/metal/map_used bash tests/metal/map_used.sh
    step metal_assign_bad_input env METAL_TEST_BUILD=build/checks/metal/assign_bad bash tests/metal/assign_bad_input.sh
    step metal_patch_bad_input env PATCH_TEST_BUILD=build/checks/metal/patch_bad bash tests/metal/patch_bad_input.sh
}

# Trial beside release 1.3: the same fix routed with held wires, its spare
# map, changed masks, register paths, pin table, strict antennas and the
# held-input script's bad-input test
held_trial() {
    step held_flow make THREADS=4 inari_trg_metal_held-final
    step held_map make THREADS=4 inari_trg_metal_held-map
    step held_layers make THREADS=4 inari_trg_metal_held-layers
    step held_paths make THREADS=4 inari_trg_metal_held-paths
    step held_pin_table env LEVEL=inari_trg DEF=build/inari_trg/6_final.def \
        python3 scripts/pin_table.py --compare build/inari_trg_metal_held/6_final.def
    step held_bad_input env HELD_TEST_BUILD=build/checks/metal/held_bad bash tests/metal/held_bad_input.sh
    step held_xcheck_netlist env XCHECK_BUILD=build/checks/metal/held_xcheck \
        bash tests/xcheck/run.sh netlist build/inari_trg_metal_held/6_final.v build/trg_tile_spare/6_final.v
    step signoff_inari_trg_metal_held signoff run signoff/inari_trg_metal_held.toml ${SIGNOFF_ARGS:-}
    step held_strict_antenna env TOP_BUILD=build/inari_trg_metal_held ANTENNA_BUILD=build/checks/metal/held_antenna \
        bash scripts/strict_antenna.sh inari_trg
}

metal_antenna() {
    step metal_strict_antenna env TOP_BUILD=build/inari_trg_metal ANTENNA_BUILD=build/checks/metal/antenna \
        bash scripts/strict_antenna.sh inari_trg
}

# Release 1.4: the functional ECO on the 1.3 top, and the 1.3 top's checks
# on it with the 1.2 tiles
fix_build() {
    step fix_flow make THREADS=4 inari_trg_fix-final inari_trg_fix-abstract
    step fix_layers make THREADS=4 inari_trg_fix-layers
    step fix_fall make THREADS=4 inari_trg_fix-fall
}
fix_checks() {
    tile=build/trg_tile_spare
    top=build/inari_trg_fix
    pnr_tool=$(make -s --no-print-directory print-pnr-tool)
    fix_env="TILE_BUILD=$tile TOP_BUILD=$top PNR_TOOL=$pnr_tool THREADS=4"
    step fix_equivalence make -f Makefile -f tools/equiv.mk THREADS=4 equiv-inari_trg_fix-final
    step fix_floorplan env $fix_env python3 scripts/check_floorplan.py --final --level inari_trg \
        --start-def build/inari_trg/2_floorplan.def
    step fix_scan_database env $fix_env SCAN_BUILD=build/checks/fix/scan \
        bash tests/scan/spare_database.sh inari_trg
    step fix_scan_shift env $fix_env SCAN_BUILD=build/checks/fix/shift bash tests/scan/run.sh inari_trg
    step fix_scan_bypass_bad_input env $fix_env BYPASS_TEST_BUILD=build/checks/fix/bypass_bad \
        bash tests/scan/bypass_bad_input.sh
    step fix_xcheck_rtl env XCHECK_BUILD=build/checks/fix/xcheck_rtl bash tests/xcheck/run.sh rtl build/fix/src/rtl
    step fix_xcheck_netlist env XCHECK_BUILD=build/checks/fix/xcheck \
        bash tests/xcheck/run.sh netlist "$top/6_final.v" "$tile/6_final.v"
    step fix_flat_timing env $fix_env FLAT_BUILD=build/checks/fix/timing bash scripts/flat_timing.sh final final
    step fix_netlist_latency env $fix_env LATENCY_BUILD=build/checks/fix/latency LATENCY_BENCH=build/fix/src/tb \
        LATENCY_PLUSARGS=+revision=00000104 bash scripts/netlist_latency.sh final
    step fix_views env TOP_BUILD=$top PNR_TOOL=$pnr_tool THREADS=4 VIEWS_OUT=build/checks/fix/views \
        bash scripts/clock_insertion.sh inari_trg
    step fix_pin_table env LEVEL=inari_trg DEF=build/inari_trg/6_final.def \
        python3 scripts/pin_table.py --compare "$top/6_final.def"
}
fix_antenna() {
    step fix_strict_antenna env TOP_BUILD=build/inari_trg_fix ANTENNA_BUILD=build/checks/fix/antenna \
        bash scripts/strict_antenna.sh inari_trg
}
# The merged sources: derived released sources against their checksums, the
# bench in the simulator, and every rebuilt GDS and netlist against the
# release runs' digests
source_checks() {
    step source_check make -s source-check
    step source_bad_input env SOURCE_TEST_BUILD=build/checks/$list/sources_bad bash tests/digest/sources_bad_input.sh
    step bench_simulator make -s -f tools/bench.mk bench-poppy BENCH_POPPY=$(pwd)/build/checks/$list/bench
}
digest_checks() {
    for build in "$@"; do
        step "digest_$build" "${PYTHON_EXE:-python3}" scripts/gds_digest.py check "build/$build/6_final.gds" "digests/$build.gds.csv"
    done
}
netlist_checks() {
    step digest_netlists sha256sum --strict -c digests/netlists.sha256
    step digest_bad_input env DIGEST_TEST_BUILD=build/checks/$list/digest_bad bash tests/digest/bad_input.sh
}

antennas() {
    released_antenna
    eco_antenna
    spare_antenna
    metal_antenna
    fix_antenna
}

case "$list" in
ci)
    # Reference model and unit benches
    step model python3 -m pytest -q model
    step unit_section sh tests/unit/run_section.sh
    step unit_tile sh tests/unit/run_tile.sh
    step unit_top sh tests/unit/run_top_smoke.sh

    # The released builds' sources derived from the merged ones, and the
    # merged bench in the simulator
    source_checks

    # Sign-off of the sources: lock, design description and testbench of
    # release 1.0 (the derived sources) and of release 1.4 (rtl/ and tb/)
    for level in trg_tile inari_trg; do
        step "function_$level" signoff run "signoff/$level.toml" --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}" \
            --out "build/signoff/$level.function"
    done
    step function_inari_trg_fix signoff run signoff/inari_trg_fix.toml --only "${SIGNOFF_FIX_FUNCTION:-lock,design,bench}" \
        --out build/signoff/inari_trg_fix.function

    # Full-size flow through detailed routing, its rules on the final layouts,
    # the last netlists proved equal to the RTL, early sign-off on each placed level
    step flow make THREADS=4 trg_tile-final inari_trg-final
    step flow_gate make THREADS=4 flow-gate

    # The digest check on bad copies of this build's tile, against a digest
    # of the same build, since CI may run on another host than the release
    step digest_write sh -c '"${PYTHON_EXE:-python3}" scripts/gds_digest.py write build/trg_tile/6_final.gds \
        --out build/checks/ci/trg_tile.gds.csv --source "CI build, trg_tile/6_final.gds" &&
        sha256sum build/trg_tile/6_final.v > build/checks/ci/netlists.sha256'
    step digest_bad_input env DIGEST_TEST_BUILD=build/checks/ci/digest_bad DIGEST_NETLIST_SUMS=build/checks/ci/netlists.sha256 \
        bash tests/digest/bad_input.sh build/trg_tile/6_final.gds build/checks/ci/trg_tile.gds.csv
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

    # Release 1.2: the tile's spares through detailed routing and its map,
    # and the map check on bad inputs. The top's spares start from the
    # ECO's final stage, which CI leaves to the sign-off list.
    step spare_tile_flow make THREADS=4 trg_tile_spare-final trg_tile_spare-map
    step spare_map_bad_inputs env SPARE_TEST_BUILD=build/checks/ci/spare_map_bad bash tests/spare/bad_input.sh

    # Release 1.3: the spare assignment and the patch binding on inputs of
    # their own. The fix starts from the 1.2 top, which CI does not build,
    # and so does release 1.4, which starts from 1.3.
    step metal_assign_bad_input env METAL_TEST_BUILD=build/checks/ci/metal_assign_bad bash tests/metal/assign_bad_input.sh
    step metal_patch_bad_input env PATCH_TEST_BUILD=build/checks/ci/metal_patch_bad bash tests/metal/patch_bad_input.sh
    ;;
signoff)
    # Every build: release 1.0 from its sources to GDS, the 1.1 ECO, the 1.2
    # spares, the 1.3 metal-only fix and the 1.4 ECO
    step flow make THREADS=4 trg_tile-final inari_trg-final
    step flow_gate make THREADS=4 flow-gate
    eco_build
    spare_build
    metal_build
    fix_build

    # The merged sources, and every rebuilt GDS and netlist against its digest
    source_checks
    digest_checks trg_tile inari_trg inari_trg_eco trg_tile_spare inari_trg_spare inari_trg_metal inari_trg_fix
    netlist_checks

    # The seven sign-offs in two lanes, and the strict antenna checks in a
    # third, beside the project's other checks. Each top follows the tile
    # that its levels check reads. Two lanes keep at most two tops' rule
    # decks in memory at once.
    lane released signoffs_released
    lane spare signoffs_spare
    lane antennas antennas

    released_checks
    eco_checks
    spare_checks
    metal_checks
    fix_checks
    wait
    for name in "${lanes[@]}"; do
        cat "$logs/lane_$name.out"
    done
    ;;
eco)
    # The release 1.1 part of the sign-off list alone, on a built release 1.0
    eco_build
    step signoff_inari_trg_eco signoff run signoff/inari_trg_eco.toml ${SIGNOFF_ARGS:-}
    eco_checks
    eco_antenna
    ;;
spare)
    # The release 1.2 part alone, on built releases 1.0 and 1.1
    spare_build
    signoffs_spare
    spare_checks
    spare_antenna
    ;;
metal)
    # The release 1.3 part alone, on a built release 1.2
    metal_build
    step signoff_inari_trg_metal signoff run signoff/inari_trg_metal.toml ${SIGNOFF_ARGS:-}
    metal_checks
    metal_antenna
    ;;
held)
    # The held-wire trial alone, on a built release 1.3
    held_trial
    ;;
fix)
    # The release 1.4 part alone, on a built release 1.3
    fix_build
    step signoff_inari_trg_fix signoff run signoff/inari_trg_fix.toml ${SIGNOFF_ARGS:-}
    fix_checks
    fix_antenna
    ;;
*)
    echo "unknown list: $list"
    exit 2
    ;;
esac

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
if [ "$failed" -gt 0 ]; then
    echo "$list: missed $(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
