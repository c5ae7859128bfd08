#!/usr/bin/env bash
# Top-level unit testbenches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/top_units}
seed=${SEED:-1}
rtl=${RTL_DIR:-$root/rtl}
here=$root/tests/top_units

passed=0
failed=0

# Build one bench, run it and require its pass line
# RUN_ARGS, if set, goes to the bench's command line.
run_bench() {
  local name=$1
  shift
  local work=$build/$name
  mkdir -p "$work"

  echo "building $name"
  if ! verilator --binary --timing --timescale 1ns/1ps --assert -j 2 --threads 1 \
      -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name}_tb" -Mdir "$work" -o "${name}_tb" \
      "$@" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$name: build failed"
    failed=$((failed + 1))
    return
  fi

  echo "running $name, seed $seed"
  "$work/${name}_tb" +seed="$seed" ${RUN_ARGS:-} | tee "$work/run.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^PASS $name bench" "$work/run.log"; then
    passed=$((passed + 1))
  else
    echo "$name: failed with exit status $status"
    failed=$((failed + 1))
  fi
}

run_bench clk_ctrl \
  "$rtl/eq_pkg.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_mux.sv" "$rtl/clk_ctrl.sv" "$rtl/mode_ctrl.sv" \
  "$here/cells.sv" "$here/clk_ctrl_tb.sv"

run_bench smp_fifo \
  "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/smp_fifo.sv" \
  "$here/smp_fifo_tb.sv"

# Run the sample steering from random starts of every register
for start in 1 2 3 4; do
  RUN_ARGS="+verilator+rand+reset+2 +verilator+seed+$start" run_bench smp_steer --x-initial unique --x-assign unique \
    "$rtl/eq_pkg.sv" "$rtl/clock_gate.sv" "$rtl/smp_steer.sv" "$root/tests/scan/clock_gates.v" "$here/smp_steer_tb.sv"
done

# Reload the slot timer after a REF_STREAM write
run_bench mode_ctrl \
  "$rtl/eq_pkg.sv" "$rtl/clock_gate.sv" "$rtl/mode_ctrl.sv" "$rtl/smp_steer.sv" "$root/tests/scan/clock_gates.v" \
  "$here/mode_ctrl_tb.sv"

# Judge burst deadlines at a switching boundary
# SLOT_SCHED names another slot_sched.sv, such as an earlier release's.
run_bench slot_sched \
  "$rtl/eq_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sync_2ff.sv" "${SLOT_SCHED:-$rtl/slot_sched.sv}" \
  "$root/tests/scan/clock_gates.v" "$here/slot_sched_tb.sv"

# Keep the SRAM pins still between edges through core resets
run_bench sram_reset \
  "$rtl/eq_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "${SLOT_SCHED:-$rtl/slot_sched.sv}" \
  "$root/tests/scan/clock_gates.v" "$here/sram_reset_tb.sv"

# Grant the east port in turn to partitions that wait in either phase
run_bench out_arb \
  "$rtl/eq_pkg.sv" "$rtl/clock_gate.sv" "$rtl/part_out.sv" "$rtl/out_arb.sv" "$root/tests/scan/clock_gates.v" \
  "$here/out_arb_tb.sv"

# Reset the core under requests held in the AXI front end, and at every
# phase of a transfer against the core_clk and cfg_clk edges, time a
# transfer to every register, then hold the responses of transfers taken in
# a core reset until the core is back up
for case in held crossing latency cut; do
  RUN_ARGS="+case=$case" run_bench axi_front \
    "$rtl/eq_pkg.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_mux.sv" "$rtl/clk_ctrl.sv" "$here/cells.sv" \
    "$rtl/mode_ctrl.sv" "$rtl/axi_front.sv" "$rtl/axi_regs.sv" "$here/axi_front_tb.sv"
done

echo "top units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
