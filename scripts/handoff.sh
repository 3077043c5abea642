#!/bin/bash
# ============================================================================
# handoff.sh  Hand-off folder of the macro with its manifest
# ============================================================================

# Usage: scripts/handoff.sh BUILD_FOLDER HANDOFF_FOLDER [LAYOUT_FOLDER [RELEASE]]
# LAYOUT_FOLDER is the macro's folder under BUILD_FOLDER (icu, or icu_eco
# after the ECO).

set -eu

build=$1
handoff=$2
layout=${3:-icu}
release=${4:-}
views=$build/$layout/views

# file in the hand-off folder, its source, and its corner
files=(
    "icu.gds               $build/$layout/final.gds              all"
    "icu.lef               $views/icu.lef                        all"
    "icu_SS.lib            $views/icu_SS.lib                     SS"
    "icu_TT.lib            $views/icu_TT.lib                     TT"
    "icu_FF.lib            $views/icu_FF.lib                     FF"
    "icu.v                 $views/icu.v                          all"
    "icu_SS.spef           $views/icu_SS.spef                    SS"
    "icu_TT.spef           $views/icu_TT.spef                    TT"
    "icu_FF.spef           $views/icu_FF.spef                    FF"
    "icu_func.sdc          $build/$layout/handoff_func.sdc       all"
    "icu_shift.sdc         $build/$layout/handoff_shift.sdc      all"
    "icu_arrival_SS.tcl    $views/icu_SS_arrival.tcl             SS"
    "icu_arrival_TT.tcl    $views/icu_TT_arrival.tcl             TT"
    "icu_arrival_FF.tcl    $views/icu_FF_arrival.tcl             FF"
    "pin_alignment.txt     $build/$layout/pin_alignment.txt      all"
)

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit="$commit (with uncommitted changes)"
fi

rm -rf "$handoff"
mkdir -p "$handoff"
manifest=$handoff/MANIFEST.txt
{
    echo "ICU hand-off views"
    if [ -n "$release" ]; then
        echo "release $release"
    fi
    echo "commit  $commit"
    echo "built   $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo
    printf '%-20s %-6s %s\n' file corner sha256
} > "$manifest"

for entry in "${files[@]}"; do
    read -r name source corner <<< "$entry"
    if [ ! -s "$source" ]; then
        echo "handoff: FAIL  $source is missing or empty"
        exit 1
    fi
    cp "$source" "$handoff/$name"
    printf '%-20s %-6s %s\n' "$name" "$corner" "$(sha256sum "$handoff/$name" | cut -d' ' -f1)" >> "$manifest"
done

echo "handoff: PASS  ${#files[@]} files in $handoff, listed in $manifest"
