#!/bin/bash
# ============================================================================
# signoff_levels.sh  Both levels to GDS, sign-off and own checks
# ============================================================================

# Environment: BUILD (build folder), SIGNOFF_FLAGS (added to each sign-off
# run), MAKE. Every step runs, so that one failure hides no other; the
# exit status is non-zero if any step fails or a level is not SIGNOFF PASS.

set -u

build=${BUILD:-build}
flags=${SIGNOFF_FLAGS:-}
make=${MAKE:-make}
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
step views_icu        $make DESIGN=icu BUILD="$build" views
step layout_icu_pair  $make DESIGN=icu_pair BUILD="$build" synth pair_gds

# ============================================================================
# Own checks, beside the sign-off runs
# ============================================================================

# They only read the layouts, and the sign-off runs read none of their
# results, so they run while the macro is signed off.
final_scan="SCAN_DB=$build/icu/final.odb SCAN_CHAINS=$build/icu/scan_order.txt CHECKS=$build/icu/checks_final"

checks() {
    step scan_sim            $make DESIGN=icu BUILD="$build" $final_scan scan_sim
    step scan_sim_bad        $make DESIGN=icu BUILD="$build" $final_scan scan_sim_bad
    step xcheck              $make DESIGN=icu BUILD="$build" xcheck
    step xcheck_bad          $make DESIGN=icu BUILD="$build" xcheck_bad
    step clock_report        $make DESIGN=icu BUILD="$build" clock_report
    step clock_report_bad    $make DESIGN=icu BUILD="$build" clock_report_bad
    step pair_timing         $make DESIGN=icu_pair BUILD="$build" pair_timing
    step pair_timing_bad     $make DESIGN=icu_pair BUILD="$build" pair_timing_bad
    step hold_buffers        $make DESIGN=icu BUILD="$build" hold_buffers
    step vt_mix              $make DESIGN=icu BUILD="$build" CHECK_STAGE=final vt_mix
    step pin_alignment       $make DESIGN=icu BUILD="$build" CHECK_STAGE=final pin_alignment
    step pin_alignment_bad   $make DESIGN=icu BUILD="$build" pin_alignment_bad
    step port_buffers        $make DESIGN=icu BUILD="$build" port_buffers
    step port_buffers_bad    $make DESIGN=icu BUILD="$build" port_buffers_bad
    step check_floorplan     $make DESIGN=icu BUILD="$build" check_floorplan
    step check_floorplan_bad $make DESIGN=icu BUILD="$build" check_floorplan_bad
}
checks &
checks_job=$!

# ============================================================================
# Sign-off
# ============================================================================

# The pair's levels check needs the macro's run on the same GDS and RTL
level icu
level icu_pair
wait $checks_job

# ============================================================================
# Summary
# ============================================================================

echo
echo "make signoff: $(git rev-parse --short HEAD), build folder $build, $(( ($(date +%s) - started) / 60 )) minutes"
sed 's/^/  /' "$results"
if grep -q ' FAIL' "$results"; then
    echo "make signoff: FAIL"
    exit 1
fi
echo "make signoff: PASS"
