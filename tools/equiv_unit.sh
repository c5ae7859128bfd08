#!/usr/bin/env bash
# Equivalence of a changed unit with an earlier version of itself
# usage: [UNIT_MODE=reset] equiv_unit.sh UNIT COMMIT WORK_DIR
# The new unit's added scan_en port is held low, so both sides have the old
# ports. Only exit 0 of the checker counts as a pass.

set -u
unit=$1
commit=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
liberty=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${CHECK_THREADS:-4}

fail() {
  echo "FAIL equivalence $unit: $1"
  exit 1
}

# Run in the real folder with every input one folder below
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

# Take the old unit and rename the new one
echo "equivalence $unit: old unit from $commit"
git -C "$root" show "$commit:rtl/$unit.sv" > old.sv || fail "no rtl/$unit.sv at $commit"
sed "s/^module $unit (/module ${unit}_new (/" "$root/rtl/$unit.sv" > new.sv

# Wrap the new unit in the old ports
python3 - "$unit" old.sv > wrap.sv <<'PY' || fail "wrapper"
import re, sys
unit, old = sys.argv[1], open(sys.argv[2]).read()
ports = re.search(r"module %s \((.*?)\n\);" % unit, old, re.S).group(1)
print("module %s (%s\n);\n\n  %s_new u_new (.scan_en(1'b0), .*);\n\nendmodule" % (unit, ports, unit))
PY

# Synthesize the new unit for the netlist and the stages
echo "equivalence $unit: synthesis"
gatesyn --top "$unit" --lib "$liberty" --lef "$platform/lef/sg13g2_tech.lef" --same-polarity \
  --threads "$threads" --stages in/stages -o in/net.v \
  "$root/rtl/eq_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" \
  new.sv wrap.sv > synth.log 2>&1 || fail "synthesis, see $work/synth.log"

# Write the reference from the old unit
echo "equivalence $unit: reference"
gatesyn ref --top "$unit" --lib "$liberty" --findings findings.txt -o in/ref.v \
  "$root/rtl/eq_pkg.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" old.sv \
  > ref.log 2>&1 || fail "reference, see $work/ref.log"

clocks=${UNIT_CLOCKS:-clk}
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$liberty']
mode: ${UNIT_MODE:-settled}
golden_x: free
coarse_cells: true
clock: [$clocks]
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $((threads - 1))
budget_wall_s: ${EQUIV_BUDGET_S:-900}
JOB
[ -n "${UNIT_CLOCKS:-}" ] && echo "control_rule: off" >> job.yaml

# Mode reset starts both sides from the unit's reset, for registers whose
# relation holds only in reachable states
if [ "${UNIT_MODE:-settled}" = reset ]; then
  printf "reset: {rst_n: 0}\nreset_cycles: 2\n" >> job.yaml
fi

echo "equivalence $unit: proving"
timeout $(( ${EQUIV_BUDGET_S:-900} + 300 )) eqcheck --config job.yaml > run.log 2>&1
status=$?
grep "Verdict:" run.log | tail -1 | cut -c1-400
[ $status -eq 0 ] || fail "exit $status, see $work/run.log"
echo "PASS equivalence $unit"
