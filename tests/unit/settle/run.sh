#!/bin/sh
# ============================================================================
# run.sh  Builds and runs the SETTLE unit benches
# ============================================================================

set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${1:-${TMPDIR:-/tmp}/settle_unit}
SEED=${2:-1}

mkdir -p "$BUILD"
python3 "$HERE/make_cases.py" "$BUILD/cases" "$SEED"

RTL="$ROOT/rtl/icu_pkg.sv $ROOT/rtl/clock_gate.sv $ROOT/sim/models/ICGx2_ASAP7_75t_L.sv \
     $ROOT/rtl/settle_rsqrt_table.sv $ROOT/rtl/settle_mac.sv $ROOT/rtl/settle_rsqrt.sv \
     $ROOT/rtl/settle_frame.sv $ROOT/rtl/settle_angles.sv $ROOT/rtl/settle_restore.sv \
     $ROOT/rtl/settle_load.sv $ROOT/rtl/settle_store.sv $ROOT/rtl/settle_unit.sv"

# root unit corners
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir "$BUILD/rsqrt" --top-module settle_rsqrt_tb \
  $ROOT/rtl/settle_rsqrt_table.sv $ROOT/rtl/settle_rsqrt.sv "$HERE/settle_rsqrt_tb.sv" > "$BUILD/rsqrt.log" 2>&1
"$BUILD/rsqrt/Vsettle_rsqrt_tb" "+cases=$BUILD/cases" | tee "$BUILD/rsqrt_run.log"
grep -q "^BENCH PASS" "$BUILD/rsqrt_run.log"

# whole unit, free grants and grants held low
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir "$BUILD/unit" --top-module settle_tb $RTL "$HERE/settle_tb.sv" > "$BUILD/unit.log" 2>&1
for STALL in 0 20 60; do
  "$BUILD/unit/Vsettle_tb" "+cases=$BUILD/cases" "+stall=$STALL" "+seed=$SEED" | tee "$BUILD/unit_$STALL.log"
  grep -q "^BENCH PASS" "$BUILD/unit_$STALL.log"
done
