#!/usr/bin/env bash
# Four-state reset simulation
# usage: reset_sim.sh WORK_DIR rtl|netlist FILE...

set -u
work=$1
design=$2
shift 2
threads=${CHECK_THREADS:-4}
defines=()
[ "$design" = netlist ] && defines=(+define+SCAN_OUT_FREE)
mkdir -p "$work"

# Compile and run untimed
timeout "${SIM_TIMEOUT_S:-900}" poppy sim "$@" "${defines[@]}" -nospecify --top reset_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|NOTE) |^reset: " "$work/sim.log" | head -60
[ $status -eq 0 ] || echo "reset: the simulator ended with exit $status, see $work/sim.log"
exit $status
