#!/usr/bin/env bash
# Hand-off folders of both levels, build/handoff/LEVEL, and their manifest.
# The router sessions of scripts/handoff.tcl have written the SDCs and the
# supply-pin netlists into the folders before this runs.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/handoff
tile=${TILE_BUILD_NAME:-trg_tile}
top=${TOP_BUILD_NAME:-inari_trg}
release=${RELEASE:-unnamed}
tile_release=${TILE_RELEASE:-$release}
commit=$(git rev-parse HEAD)
if git diff --quiet HEAD -- . ':!build'; then state=clean; else state=modified; fi

# View, source
declare -A views=(
  [trg_tile.gds]=$tile/6_final.gds
  [trg_tile.lef]=$tile/trg_tile.lef
  [trg_tile_slow.lib]=$tile/trg_tile_slow.lib
  [trg_tile_typ.lib]=$tile/trg_tile_typ.lib
  [trg_tile_fast.lib]=$tile/trg_tile_fast.lib
  [trg_tile.v]=$tile/6_final.v
  [trg_tile_slow.spef]=$tile/6_final.slow.spef
  [trg_tile_fast.spef]=$tile/6_final.fast.spef
  [inari_trg.gds]=$top/6_final.gds
  [inari_trg.lef]=$top/inari_trg.lef
  [inari_trg_slow.lib]=$top/inari_trg_slow.lib
  [inari_trg_typ.lib]=$top/inari_trg_typ.lib
  [inari_trg_fast.lib]=$top/inari_trg_fast.lib
  [inari_trg.v]=$top/6_final.v
  [inari_trg_slow.spef]=$top/6_final.slow.spef
  [inari_trg_fast.spef]=$top/6_final.fast.spef
)
# Spare maps, where the builds have spares
[ -s "$build/$tile/spare_map.csv" ] && views[trg_tile_spare_map.csv]=$tile/spare_map.csv
[ -s "$build/$top/spare_map.csv" ] && views[inari_trg_spare_map.csv]=$top/spare_map.csv

# Further files that the release must carry, as VIEW=SOURCE with the source
# in BUILD and the view named after its level. A missing one fails like a
# missing view.
for pair in ${HANDOFF_FILES:-}; do
  [[ $pair == trg_tile[._]*=?* || $pair == inari_trg[._]*=?* ]] \
    || { echo "handoff: cannot read '$pair' in HANDOFF_FILES"; exit 1; }
  views[${pair%%=*}]=${pair#*=}
done
written=(func.sdc shift.sdc power.v pins.csv pins.rst pins.tcl)

missing=0
for level in trg_tile inari_trg; do
  mkdir -p "$out/$level"
  for view in "${!views[@]}"; do
    [[ $view == ${level}[._]* ]] || continue
    source=$build/${views[$view]}
    if [ -s "$source" ]; then
      cp "$source" "$out/$level/$view"
    else
      echo "handoff: missing $source"
      missing=1
    fi
  done
  for suffix in "${written[@]}"; do
    [ -s "$out/$level/${level}_$suffix" ] || { echo "handoff: missing $out/$level/${level}_$suffix"; missing=1; }
  done
done
[ $missing -eq 0 ] || { echo "handoff: FAIL"; exit 1; }

# Manifest
manifest=$out/MANIFEST.txt
{
  echo "# Inari-TRG hand-off views, written by scripts/handoff.sh"
  echo "# release $release, commit $commit ($state working tree), tile of release $tile_release from build/$tile, top from build/$top"
  echo "# sha256, bytes, file"
  for level in trg_tile inari_trg; do
    for file in $(ls "$out/$level" | sort); do
      path=$out/$level/$file
      printf '%s  %12d  %s\n' "$(sha256sum "$path" | cut -d' ' -f1)" "$(stat -c %s "$path")" "$level/$file"
    done
  done
} > "$manifest"
echo "handoff: $(grep -vc '^#' "$manifest") files in $out, release $release, commit ${commit:0:7} ($state)"
