#!/usr/bin/env bash
# Scan shift simulation of a netlist
# usage: scan_sim.sh WORK_DIR PLUSARG_FILE LEVEL FILE...

set -u
work=$1
plusargs=$2
level=$3
shift 3
threads=${CHECK_THREADS:-4}
defines=()
[ "$level" = eq_top ] && defines=(+define+TOP_LEVEL)
mkdir -p "$work"

# Compile and run in four states
timeout "${SIM_TIMEOUT_S:-900}" poppy sim "$@" "${defines[@]}" --top scan_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" -f "$plusargs" > "$work/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) |^scan: " "$work/sim.log"
[ $status -eq 0 ] || echo "scan: the simulator ended with exit $status, see $work/sim.log"
exit $status
