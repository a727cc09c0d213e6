#!/usr/bin/env bash
# Release 1.3 sources synthesized and placed at a shorter clk_core period

set -uo pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
period=${SURVEY_PERIOD:-6.0}
threads=${THREADS:-4}
stage_limit=${STAGE_LIMIT:-75m}
build=$(cd "$repo/build" && pwd -P)
survey=${SURVEY_DIR:-$build/clock_survey}
released=${RELEASED_BUILD:-}
steps=("$@")
[[ ${#steps[@]} -gt 0 ]] || steps=(setup tile top units section)

fail() {
  echo "clock survey: $*" >&2
  exit 1
}

# Sources and views
sources=$build/metal/src
[[ -f $sources/.patched && -d $sources/rtl ]] || fail "no 1.3 sources in $sources (make metal-src)"
[[ -n $released ]] || fail "RELEASED_BUILD must name the released build folder"
[[ -f $released/trg_tile/trg_tile.lef && -f $released/trg_tile/trg_tile_slow.lib ]] \
  || fail "no tile views in $released/trg_tile"

# The Makefile's own RTL lists, which name release 1.0's derived files,
# moved onto the 1.3 copies
rtl_list() {
  local list
  list=$(make -C "$repo" -s --no-print-directory --eval 'survey-print-%: ; @echo $($*)' "survey-print-RTL_$1") \
    || fail "can't read RTL_$1 from the Makefile"
  [[ -n $list ]] || fail "RTL_$1 is empty"
  local file moved=()
  for file in $list; do
    file=rtl/${file##*/}
    [[ -f $sources/$file ]] || fail "$sources/$file is missing"
    moved+=("build/metal/src/$file")
  done
  echo "${moved[*]}"
}
tile_rtl=$(rtl_list trg_tile) || exit 1
top_rtl=$(rtl_list inari_trg) || exit 1

# Copy of a constraint file with one period line changed
period_copy() {
  local from=$1 to=$2 pattern=$3 replacement=$4
  mkdir -p "$(dirname "$to")"
  sed -E "s/$pattern/$replacement/" "$from" > "$to"
  local changed
  changed=$(diff "$from" "$to" | grep -c '^>') || true
  [[ $changed -eq 1 ]] || fail "$to: $changed lines changed, expected one"
}

setup() {
  mkdir -p "$survey/build/trg_tile" "$survey/build/inari_trg" "$survey/section"
  local entry
  for entry in Makefile tools scripts; do
    ln -sfn "$repo/$entry" "$survey/$entry"
  done
  exact_flow
  ln -sfn "$build/metal" "$survey/build/metal"

  # The synthesis script globs rtl/ for its default list even when it is
  # given one, so the folder needs an rtl/ of its own: the 1.3 copy.
  ln -sfn build/metal/src/rtl "$survey/rtl"

  # Constraints at the survey period
  period_copy "$repo/constraints/trg_tile/flow.sdc" "$survey/constraints/trg_tile/flow.sdc" \
    '^set period 6\.667$' "set period $period"
  cp "$repo/constraints/trg_tile/tile.sdc" "$survey/constraints/trg_tile/"
  period_copy "$repo/constraints/inari_trg/flow.sdc" "$survey/constraints/inari_trg/flow.sdc" \
    '^set core_period 6\.667$' "set core_period $period"
  cp "$repo/constraints/inari_trg/top.sdc" "$survey/constraints/inari_trg/"
  period_copy "$repo/flow/trial/section.sdc" "$survey/section/section.sdc" \
    '-period 6\.667 ' "-period $period "

  # Released tile views for the top, read-only
  local view
  for view in trg_tile.lef trg_tile_slow.lib; do
    rm -f "$survey/build/trg_tile/$view"
    cp "$released/trg_tile/$view" "$survey/build/trg_tile/$view"
    chmod a-w "$survey/build/trg_tile/$view"
  done
  (cd "$released/trg_tile" && sha256sum trg_tile.lef trg_tile_slow.lib) > "$survey/released_views.sha256"
  (cd "$survey/build/trg_tile" && sha256sum -c --quiet "$survey/released_views.sha256") \
    || fail "tile view copies differ from $released/trg_tile"

  {
    echo "commit $(git -C "$repo" rev-parse HEAD)"
    echo "period $period"
    echo "threads $threads"
    echo "released $released"
    echo "RTL_trg_tile $tile_rtl"
    echo "RTL_inari_trg $top_rtl"
  } > "$survey/survey.txt"
}

# One make target in the survey folder, timed, with the released views never remade
run_make() {
  local name=$1
  shift
  local started=$SECONDS status=0
  echo "clock survey: $name"
  timeout -k 60 "$stage_limit" make -C "$survey" --no-print-directory THREADS="$threads" \
    RTL_trg_tile="$tile_rtl" RTL_inari_trg="$top_rtl" \
    -o build/trg_tile/trg_tile.lef -o build/trg_tile/trg_tile_slow.lib -o build/release_1_0/src/.derived \
    "$@" || status=$?
  printf '%-24s %5d s  exit %d\n' "$name" $((SECONDS - started)) $status >> "$survey/stage_times.txt"
  return $status
}

# Flow folder with the tile's loop gate off, for a second placement
# The place stage raises an error after writing its reports when a loop
# misses, and then saves no database. The second run differs only in
# loop_report, so the placed tile can still be timed.
ungated_flow() {
  rm -f "$survey/flow"
  mkdir -p "$survey/flow/trg_tile"
  local entry
  for entry in "$repo"/flow/*; do
    [[ $(basename "$entry") == trg_tile ]] && continue
    ln -sfn "$entry" "$survey/flow/$(basename "$entry")"
  done
  for entry in "$repo"/flow/trg_tile/*; do
    [[ $(basename "$entry") == config.tcl ]] && continue
    ln -sfn "$entry" "$survey/flow/trg_tile/$(basename "$entry")"
  done
  sed -E 's/^set loop_report 1$/set loop_report 0/' "$repo/flow/trg_tile/config.tcl" > "$survey/flow/trg_tile/config.tcl"
  diff -q "$repo/flow/trg_tile/config.tcl" "$survey/flow/trg_tile/config.tcl" > /dev/null \
    && fail "loop_report not found in flow/trg_tile/config.tcl"
  return 0
}

exact_flow() {
  rm -rf "$survey/flow"
  ln -sfn "$repo/flow" "$survey/flow"
}

tile() {
  local dir=$survey/build/trg_tile
  exact_flow
  run_make "trg_tile synth" trg_tile-synth || fail "tile synthesis failed"
  run_make "trg_tile floorplan" trg_tile-floorplan || fail "tile floorplan failed"
  if run_make "trg_tile place" trg_tile-place; then
    return 0
  fi
  grep -q "loop report: setup missed" "$dir/3_place.log" || fail "tile placement failed"

  # Keep the gated run's reports, then place again without the gate
  mkdir -p "$dir/gated"
  local file
  for file in 3_place.log 3_place.summary.txt 3_place.timing.rpt 3_place.loops.rpt; do
    mv "$dir/$file" "$dir/gated/$file"
  done
  ungated_flow
  run_make "trg_tile place, no gate" -o build/trg_tile/2_floorplan.odb trg_tile-place
  local status=$?
  exact_flow
  [[ $status -eq 0 ]] || fail "tile placement without the loop gate failed"
  for file in 3_place.summary.txt 3_place.timing.rpt; do
    cmp -s "$dir/gated/$file" "$dir/$file" || fail "$file differs between the two placements"
  done
}

# Placed paths by unit, through the Makefile's own stage call
units() {
  local level
  for level in trg_tile inari_trg; do
    run_make "$level units" --eval 'survey-units-%: ; $(call pnr_run,$*,flow/survey/units.tcl,3_place.units)' \
      "survey-units-$level" || fail "$level unit paths failed"
  done
}

top() {
  exact_flow
  run_make "inari_trg synth" inari_trg-synth || fail "top synthesis failed"
  run_make "inari_trg floorplan" inari_trg-floorplan || fail "top floorplan failed"
  run_make "inari_trg place" inari_trg-place || fail "top placement failed"
}

section() {
  local files
  files=$(for file in $tile_rtl; do echo "$file"; done | grep -E '/trg_(section[^/]*|clock_gate)\.sv$' \
    | sed "s|^|$survey/|" | tr '\n' ' ')
  [[ -n $files ]] || fail "no section sources"
  run_make "section trial" -f tools/section_trial.mk section-trial \
    SECTION_BUILD="$survey/section" SECTION_SDC="$survey/section/section.sdc" SECTION_RTL="$files" \
    > "$survey/section/section_trial.out" 2>&1 || fail "section trial failed (section/section_trial.out)"
}

for step in "${steps[@]}"; do
  case $step in
    setup|tile|top|units|section) ;;
    *) fail "unknown step $step, not one of setup, tile, top, units, section" ;;
  esac
done
for step in "${steps[@]}"; do
  $step
done
echo "clock survey: done in $survey"
