#!/usr/bin/env bash
# Sequence estimator unit testbench

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/seq_est}
seed=${SEED:-1}
cases=${CASES:-$root/tests/cases/seq_est}
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
  "$root/rtl/eq_pkg.sv"
  "$root/rtl/acs_unit.sv"
  "$root/rtl/trellis.sv"
  "$root/rtl/branch_gmsk.sv"
  "$root/rtl/rotate_eighth.sv"
  "$root/rtl/branch_psk.sv"
  "$root/rtl/soft_value.sv"
  "$root/rtl/traceback.sv"
  "$root/rtl/symbol_feed.sv"
  "$root/rtl/soft_pack.sv"
  "$root/rtl/output_drain.sv"
  "$root/rtl/sram_256x32.sv"
  "$root/rtl/seq_est.sv"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$root/tests/seq_est/seq_est_tb.sv"
)

mkdir -p "$build"

# Build the bench
echo "building the sequence estimator bench in $build"
if ! verilator --binary --timing --assert -j 2 --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module seq_est_tb -Mdir "$build" -o seq_est_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Run it on the model's cases and require its pass line
echo "running the cases in $cases, seed $seed"
"$build/seq_est_tb" +cases="$cases" +seed="$seed" | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^PASS seq_est bench" "$build/run.log"; then
  echo "sequence estimator bench failed"
  exit 1
fi
