#!/usr/bin/env bash
# Partition unit testbench

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/partition}
seed=${SEED:-1}
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
  "$root/rtl/eq_pkg.sv"
  "$root/rtl/sample_wr.sv"
  "$root/rtl/buf_arb.sv"
  "$root/rtl/part_out.sv"
  "$root/rtl/sram_512x64.sv"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$root/tests/partition/partition_tb.sv"
)

passed=0
failed=0

for engines in 1 2; do
  work="$build/engines$engines"
  mkdir -p "$work"

  # Build the bench for this engine count
  echo "building the bench with ENGINES=$engines"
  if ! verilator --binary --timing --assert -j 2 --threads 1 \
      -Wno-fatal -Wno-lint -Wno-style \
      +define+FUNCTIONAL -GENGINES="$engines" \
      --top-module partition_tb -Mdir "$work" -o partition_tb \
      "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "ENGINES=$engines: build failed"
    failed=$((failed + 1))
    continue
  fi

  # Run it and require its pass line
  echo "running with ENGINES=$engines, seed $seed"
  "$work/partition_tb" +seed="$seed" | tee "$work/run.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^PASS partition bench" "$work/run.log"; then
    passed=$((passed + 1))
  else
    echo "ENGINES=$engines: failed with exit status $status"
    failed=$((failed + 1))
  fi
done

echo "partition: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
