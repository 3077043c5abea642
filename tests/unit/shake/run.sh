#!/bin/sh
# ============================================================================
# run.sh  Build and run the shake_engine unit bench
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-${TMPDIR:-/tmp}/icu_shake_unit}
status=0

# vectors from the reference model
python3 "$root/tests/unit/shake/generate.py" "$work/vectors" 1
cases=$(cat "$work/vectors/cases.txt")

# one build a lane count, runs with and without grant stalls
for lanes in 1 2; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module shake_tb -GLANES=$lanes -Mdir "$work/lanes$lanes" -j 4 \
    "$root/rtl/icu_pkg.sv" "$root/rtl/clock_gate.sv" "$root/sim/models/ICGx2_ASAP7_75t_L.sv" \
    "$root"/rtl/shake_*.sv "$root/tests/unit/shake/shake_tb.sv" > "$work/lanes$lanes.build.log" 2>&1

  for grants in "100 100" "40 100" "100 20" "30 30"; do
    set -- $grants
    log="$work/lanes${lanes}_grant$1_write$2.log"
    "$work/lanes$lanes/Vshake_tb" +vectors="$work/vectors" +cases="$cases" \
      +grant=$1 +write=$2 +verilator+seed+$1$2 +verilator+error+limit+100 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log"; then
      echo "lanes $lanes grant $1% write $2%: pass"
    else
      echo "lanes $lanes grant $1% write $2%: FAIL, see $log"
      status=1
    fi
  done
done

exit $status
