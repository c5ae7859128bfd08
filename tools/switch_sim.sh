#!/usr/bin/env bash
# Mode switch simulation, or another run of the top-level testbench (SIM_TOP)
# usage: switch_sim.sh WORK_DIR none|slow|fast SDF|- FILE... [+PLUSARG...]

set -u
work=$1
corner=$2
sdf=$3
shift 3
threads=${CHECK_THREADS:-4}
top=${SIM_TOP:-switch_tb}
mkdir -p "$work"

# Choose untimed or timed at the corner
# Timing checks stay off, because every synchronizer would flag by design and
# setup and hold are signed off by timing analysis. -sdf_port_wires lets the
# wires to the top's output ports act.
case $corner in
  none) timing=(-nospecify) ;;
  slow) timing=(-notimingchecks -sdf_port_wires -sdf "max:switch_tb.bench.dut=$sdf") ;;
  fast) timing=(-notimingchecks -sdf_port_wires -sdf "min:switch_tb.bench.dut=$sdf") ;;
  *)
    echo "switch: unknown corner $corner"
    exit 2
    ;;
esac

# Compile and run in four states
echo "switch: simulating $top in $work"
timeout "${SIM_TIMEOUT_S:-3600}" poppy sim "$@" "${timing[@]}" --top "$top" --seed "${SEED:-1}" \
  --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1
status=$?

# Require every delay of the file to land
if [ "$corner" != none ]; then
  summary=$(grep -m1 "^\[sdf\]" "$work/sim.log")
  cells=$(echo "$summary" | sed -n 's/.*cells \([0-9]*\)\/\([0-9]*\) matched.*/\1 \2/p')
  paths=$(echo "$summary" | sed -n 's/.*IOPATH \([0-9]*\) (\([0-9]*\) applied).*/\1 \2/p')
  wires=$(echo "$summary" | sed -n 's/.*INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied, \([0-9]*\) unresolved).*/\1 \2 \3/p')
  errors=$(echo "$summary" | sed -n 's/.*parse errors \([0-9]*\).*/\1/p')
  read -r cell_count cell_total <<< "${cells:-0 x}"
  read -r path_count path_applied <<< "${paths:-0 x}"
  read -r wire_count wire_applied wire_unresolved <<< "${wires:-0 x x}"
  if [ -n "$summary" ] && [ "$cell_count" = "$cell_total" ] && [ "$path_count" = "$path_applied" ] \
      && [ "$wire_count" = "$wire_applied" ] && [ "${errors:-x}" = 0 ]; then
    echo "sdf: complete, $cell_count cells, $path_count paths, $wire_count wires"
  else
    echo "sdf: incomplete, ${summary:-no annotation summary}"
    [ $status -ne 0 ] || status=3
  fi
fi

[ $status -eq 0 ] || echo "switch: the simulator ended with exit $status, see $work/sim.log"
exit $status
