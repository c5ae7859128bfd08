#!/usr/bin/env bash
# Burst engine unit testbenches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/engine}
rtl=${RTL_DIR:-$root/rtl}
cases=${CASES:-$root/tests/cases/engine}
grant=${GRANT:-0}
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

front=(
  "$rtl/eq_pkg.sv"
  "$rtl/eq_rom_pkg.sv"
  "$rtl/multiplier_bank.sv"
  "$rtl/sample_window.sv"
  "$rtl/log_scale.sv"
  "$rtl/stream_scale.sv"
  "$rtl/sample_reader.sv"
  "$rtl/derotator.sv"
  "$rtl/correlator.sv"
  "$rtl/channel_estimator.sv"
  "$rtl/classifier.sv"
  "$rtl/rotate_eighth.sv"
  "$rtl/matched_filter.sv"
  "$rtl/engine_front.sv"
)

back=(
  "$rtl/acs_unit.sv"
  "$rtl/trellis.sv"
  "$rtl/branch_gmsk.sv"
  "$rtl/branch_psk.sv"
  "$rtl/soft_value.sv"
  "$rtl/traceback.sv"
  "$rtl/symbol_feed.sv"
  "$rtl/soft_pack.sv"
  "$rtl/output_drain.sv"
  "$rtl/sram_256x32.sv"
  "$rtl/seq_est.sv"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$rtl/burst_engine.sv"
)

status=0
mkdir -p "$build"

# Build and run one bench, then require its closing line
run_bench() {
  local name=$1
  shift
  mkdir -p "$build/$name"
  echo "building $name in $build/$name"
  if ! verilator --binary --timing --assert -j 2 --threads 1 \
      -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --top-module "$name" -Mdir "$build/$name" -o "$name" \
      "$@" > "$build/$name/build.log" 2>&1; then
    tail -20 "$build/$name/build.log"
    echo "$name: build failed"
    status=1
    return
  fi
  echo "running $name on $cases, grant pattern $grant"
  "$build/$name/$name" +cases="$cases" +grant="$grant" | tee "$build/$name/run.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed$" "$build/$name/run.log"; then
    echo "$name: failed"
    status=1
  fi
}

# Check that the cases match the model
echo "comparing $cases with the model"
if ! python3 "$root/model/engine_cases.py" --check --out "$cases" > "$build/cases.log" 2>&1; then
  tail -5 "$build/cases.log"
  echo "the engine cases are stale: run python3 model/engine_cases.py"
  status=1
fi

run_bench classifier_tb "$rtl/eq_pkg.sv" "$rtl/log_scale.sv" "$rtl/classifier.sv" "$root/tests/engine/classifier_tb.sv"
run_bench engine_front_tb "${front[@]}" "$root/tests/engine/engine_front_tb.sv"
run_bench burst_engine_tb "${front[@]}" "${back[@]}" "$root/tests/engine/burst_engine_tb.sv"

if [ "$status" -eq 0 ]; then
  echo "engine benches passed"
else
  echo "engine benches failed"
fi
exit "$status"
