#!/bin/bash
# ============================================================================
# signoff_eco.sh  An ECO release to GDS, sign-off and own checks
# ============================================================================

# Release 1.0's macro is built as its sources stand, the ECOs up to the
# release are applied to it in turn, and the pair is built on the last
# ECO's views and patched sources.

# Environment: RELEASE (1.1 to 1.4), BUILD (build folder), SIGNOFF_FLAGS
# (added to each sign-off run), MAKE. Every step runs, so that one failure
# hides no other; the exit status is non-zero if any step fails or a level
# is not SIGNOFF PASS.

set -u

build=${BUILD:-build}
flags=${SIGNOFF_FLAGS:-}
make=${MAKE:-make}
release=${RELEASE:-1.4}

# per release: its ECO targets, the layout, pair and source folders, the
# start of its floorplan check and its sign-off configurations
case $release in
    1.1)
        eco_targets="eco_gds"
        views_target=eco_views
        pair_target=eco_pair
        name=icu_eco
        sources=eco
        ;;
    1.2)
        eco_targets="eco_gds eco2_gds"
        views_target=eco2_views
        pair_target=eco2_pair
        name=icu_eco2
        sources=eco2
        ;;
    1.3)
        eco_targets="eco_gds eco2_gds eco3_gds"
        views_target=eco3_views
        pair_target=eco3_pair
        name=icu_eco3
        sources=eco3
        ;;
    1.4)
        eco_targets="eco_gds eco2_gds eco3_gds eco4_gds"
        views_target=eco4_views
        pair_target=eco4_pair
        name=icu_eco4
        sources=eco4
        ;;
    *)
        echo "signoff_eco.sh: no release $release"
        exit 2
        ;;
esac
pair_name=icu_pair_${name#icu_}
logs=$build/signoff_logs
mkdir -p "$logs"
results=$logs/results.txt
: > "$results"
started=$(date +%s)

# step NAME COMMAND...: runs the command into NAME.log and notes its result
step() {
    local name=$1
    shift
    local begin=$(date +%s)
    local result=PASS
    "$@" > "$logs/$name.log" 2>&1 || result=FAIL
    printf '%-22s %s  %5d s\n' "$name" "$result" $(( $(date +%s) - begin )) | tee -a "$results"
}

# level NAME: a whole sign-off run, which passes only on SIGNOFF PASS
level() {
    local name=$1
    local begin=$(date +%s)
    signoff run signoff/$name.toml -j 4 -D build=$build $flags > "$logs/signoff_$name.log" 2>&1
    local verdict
    verdict=$(grep '^SIGNOFF ' "$logs/signoff_$name.log" | tail -1)
    if [ -z "$verdict" ]; then
        verdict="SIGNOFF ERROR (no verdict, see $logs/signoff_$name.log)"
    fi
    case $verdict in
        "SIGNOFF PASS"*) ;;
        *) verdict="FAIL $verdict" ;;
    esac
    printf '%-22s %s  %5d s\n' "signoff $name" "$verdict" $(( $(date +%s) - begin )) | tee -a "$results"
}

# ============================================================================
# Layouts
# ============================================================================

step layout_icu       $make DESIGN=icu BUILD="$build" gds
for target in $eco_targets; do
    step "$target"    $make BUILD="$build" "$target"
done
step views_$name      $make BUILD="$build" $views_target
step layout_icu_pair  $make BUILD="$build" $pair_target

# ============================================================================
# Own checks, beside the sign-off runs
# ============================================================================

# They only read the layouts, and the sign-off runs read none of their
# results, so they run while the macro is signed off. Each reads the ECO's
# layout through the main Makefile's rules, which then build nothing.
eco=$build/$name
check="$make DESIGN=icu BUILD=$build OUT=$eco LAYOUT_RULES=no"
pair="$make DESIGN=icu_pair BUILD=$build ICU_OUT=$eco PAIR_OUT=$build/$pair_name VIEWS_DIR=$eco/views"
eco_rtl="CHECKS=$eco/checks XCHECK_DESIGN=$build/$sources/icu.json XCHECK_BENCH=$build/$sources/tb/xcheck_tb.sv"
final_scan="SCAN_DB=$eco/final.odb SCAN_CHAINS=$eco/scan_order.txt CHECKS=$eco/checks_final"

checks() {
    step scan_sim            $check $final_scan scan_sim
    step scan_sim_bad        $check $final_scan scan_sim_bad
    step xcheck              $check $eco_rtl xcheck
    step xcheck_bad          $check $eco_rtl xcheck_bad
    step clock_report        $check clock_report
    step clock_report_bad    $check clock_report_bad
    step pair_timing         $pair pair_timing
    step pair_timing_bad     $pair pair_timing_bad
    step hold_buffers        $check hold_buffers
    step vt_mix              $check CHECK_STAGE=final vt_mix
    step pin_alignment       $check CHECK_STAGE=final pin_alignment
    step pin_alignment_bad   $check pin_alignment_bad
    step port_buffers        $check port_buffers
    step port_buffers_bad    $check port_buffers_bad
    step check_floorplan     $check CHECK_STAGE=final FLOORPLAN_FROM=$build/icu/floorplan.def check_floorplan
    step check_floorplan_bad $check check_floorplan_bad
    step eco_paths_1v1       $make BUILD=$build ECO_PATHS_START=$build/icu/final.def ECO_PATHS_OUT=$build/icu_eco eco_paths
    if [ "$release" != 1.1 ]; then
        step eco_paths_1v2   $make BUILD=$build ECO_PATHS_START=$build/icu_eco/final.def ECO_PATHS_OUT=$build/icu_eco2 eco_paths
        step interrupts_1v1_bad $make BUILD=$build interrupts_1v1_bad
    fi
    if [ "$release" != 1.1 ] && [ "$release" != 1.2 ]; then
        step eco_paths_1v3   $make BUILD=$build ECO_PATHS_START=$build/icu_eco2/final.def ECO_PATHS_OUT=$build/icu_eco3 eco_paths
        step stream_1v2_bad  $make BUILD=$build stream_1v2_bad
        step chain_1v2_bad   $make BUILD=$build chain_1v2_bad
    fi
    if [ "$release" = 1.4 ]; then
        step eco_paths_1v4   $make BUILD=$build ECO_PATHS_START=$build/icu_eco3/final.def ECO_PATHS_OUT=$eco eco_paths
        step results_1v3_bad $make BUILD=$build results_1v3_bad
    fi
    step eco_paths_bad       $make BUILD=$build ECO_PATHS_START=$build/icu/final.def ECO_PATHS_OUT=$build/icu_eco eco_paths_bad
}
checks &
checks_job=$!

# ============================================================================
# Sign-off
# ============================================================================

# The pair's levels check needs the ECO's run on the same GDS and RTL
level $name
level $pair_name
wait $checks_job

# ============================================================================
# Summary
# ============================================================================

echo
echo "make signoff: release $release, $(git rev-parse --short HEAD), build folder $build, $(( ($(date +%s) - started) / 60 )) minutes"
sed 's/^/  /' "$results"
if grep -q ' FAIL' "$results"; then
    echo "make signoff: FAIL"
    exit 1
fi
echo "make signoff: PASS"
