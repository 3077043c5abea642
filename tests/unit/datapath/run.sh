#!/usr/bin/env bash
# ============================================================================
# run.sh  Builds and runs the datapath unit benches
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/datapath}
rtl=$root/rtl
models=$root/sim/models

mkdir -p "$out"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

if ! python3 "$here/gen_vectors.py" "$out/vectors"; then
  echo "vector generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

common=("$rtl/icu_pkg.sv" "$rtl/clock_gate.sv" "$models/ICGx2_ASAP7_75t_L.sv")

build() {
  local bench=$1
  shift
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
       -Mdir "$out/$bench" --top-module "$bench" "${common[@]}" "$@" \
       "$here/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "FAIL build $bench (see $out/$bench.build.log)"
    failed=$((failed + 1))
    return 1
  fi
}

run() {
  local bench=$1
  shift
  local name="$bench $*"
  local log="$out/last_run.log"
  if [ ! -x "$out/$bench/V$bench" ]; then
    echo "FAIL $name (no build)"
    failed=$((failed + 1))
    return
  fi
  if "$out/$bench/V$bench" "$@" > "$log" 2>&1 && grep -q "^UNIT PASS" "$log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    grep -v "^-" "$log" | head -20
    failed=$((failed + 1))
  fi
}

build integrator_tb "$rtl/integrator_product.sv" "$rtl/integrator_lane.sv" "$rtl/integrator.sv"
build stream_tb "$rtl/stream_skid.sv" "$rtl/stream_out.sv" "$rtl/stream_ctrl.sv" \
  "$rtl/reduce_energy.sv" "$rtl/reduce_chain.sv" "$rtl/reduce_unit.sv"
build chain_tb "$rtl/reduce_energy.sv" "$rtl/reduce_chain.sv" "$rtl/reduce_unit.sv" \
  "$rtl/ring_stage.sv"

# ----------------------------------------------------------------------------
# Integrator
# ----------------------------------------------------------------------------

vectors=$out/vectors

# throughput: one atom a cycle, and no wait on the force stream beyond the gaps
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +expect_cycles=527 +max_wait=1 +max_conflicts=0
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +gap_every=1 +expect_cycles=1039 +max_wait=1 +max_conflicts=0
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +gap_every=2 +max_tail=15 +max_wait=1 +max_conflicts=0
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +gap=10 +max_tail=15 +max_wait=1 +max_conflicts=0
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +gap=30 +max_tail=15 +max_wait=1 +max_conflicts=0
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +gap=70 +max_tail=15 +max_wait=1 +max_conflicts=0

# withheld grants: stall, replay and slipped reads
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +gap=30 +deny_read=20
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +gap=30 +deny_write=5 +deny_read=10
run integrator_tb "+vectors=$vectors/int_random" +steps=2 +deny_write=30

# arithmetic cases
run integrator_tb "+vectors=$vectors/int_first" +steps=2 +expect_cycles=316
run integrator_tb "+vectors=$vectors/int_first" +steps=2 +gap=30 +deny_write=5 +deny_read=10
run integrator_tb "+vectors=$vectors/int_saturate" +steps=2
run integrator_tb "+vectors=$vectors/int_saturate" +steps=2 +gap=30
run integrator_tb "+vectors=$vectors/int_ties" +steps=2 +gap=30
run integrator_tb "+vectors=$vectors/int_ties_scale" +steps=2 +gap=30
run integrator_tb "+vectors=$vectors/int_ties_drift" +steps=2 +gap=30
run integrator_tb "+vectors=$vectors/int_single" +steps=2 +expect_cycles=16
run integrator_tb "+vectors=$vectors/int_single" +steps=2 +deny_write=30

# ----------------------------------------------------------------------------
# Stream controller and energy sum
# ----------------------------------------------------------------------------

run stream_tb "+vectors=$vectors/stream" +ready=100 +gap=0 +expect_cycles=398
run stream_tb "+vectors=$vectors/stream"
run stream_tb "+vectors=$vectors/stream" +ready=30 +gap=50 +deny_read=20
run stream_tb "+vectors=$vectors/stream" +ready=95 +gap=5 +deny_read=5

# ----------------------------------------------------------------------------
# Chain and ring
# ----------------------------------------------------------------------------

run chain_tb "+vectors=$vectors/chain"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
