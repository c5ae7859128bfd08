#!/usr/bin/env bash
# Sequence estimator unit testbenches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/seq_est}
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
cases=${CASES:-$root/tests/cases/seq_est}
here=$root/tests/seq_est
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

status=0
mkdir -p "$build"

# Build one bench, run it and require its pass line
run_bench() {
  local name=$1
  local plusargs=$2
  shift 2
  local work=$build/$name
  mkdir -p "$work"

  echo "building $name in $work"
  if ! verilator --binary --timing --assert -j 2 --threads 1 \
      -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --top-module "${name}_tb" -Mdir "$work" -o "${name}_tb" \
      "$@" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$name: build failed"
    status=1
    return
  fi

  echo "running $name, $plusargs"
  # shellcheck disable=SC2086
  "$work/${name}_tb" $plusargs | tee "$work/run.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "^PASS $name bench" "$work/run.log"; then
    echo "$name bench failed"
    status=1
  fi
}

# Whole estimator on the model's cases
run_bench seq_est "+cases=$cases +seed=$seed" \
  "$rtl/eq_pkg.sv" "$rtl/acs_unit.sv" "$rtl/trellis.sv" "$rtl/branch_gmsk.sv" \
  "$rtl/rotate_eighth.sv" "$rtl/branch_psk.sv" "$rtl/soft_value.sv" "$rtl/traceback.sv" \
  "$rtl/symbol_feed.sv" "$rtl/soft_pack.sv" "$rtl/output_drain.sv" "$rtl/sram_256x32.sv" \
  "$rtl/seq_est.sv" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$here/seq_est_tb.sv"

# Units at their own ports
run_bench trellis "+seed=$seed" \
  "$rtl/eq_pkg.sv" "$rtl/acs_unit.sv" "$rtl/trellis.sv" "$here/trellis_tb.sv"

run_bench traceback "+seed=$seed" \
  "$rtl/traceback.sv" "$here/traceback_tb.sv"

run_bench branch_psk "+seed=$seed" \
  "$rtl/rotate_eighth.sv" "$rtl/branch_psk.sv" "$here/branch_psk_tb.sv"

if [ "$status" -eq 0 ]; then
  echo "sequence estimator benches passed"
else
  echo "sequence estimator benches failed"
fi
exit "$status"
