#!/usr/bin/env bash
# Equivalence of a level's netlist to the RTL
# usage: equiv.sh LEVEL NETLIST WORK_DIR LIBERTY... -- RTL...

set -u
level=$1
netlist=$2
work=$3
shift 3
libs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  libs+=("$1")
  shift
done
shift
sources=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECK_THREADS:-4}

fail() {
  echo "FAIL equivalence $level: $1"
  exit 1
}
[ -s "$netlist" ] || fail "no netlist $netlist"
[ ${#sources[@]} -gt 0 ] || fail "no RTL sources"

# Run in the real folder with every input one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/stages" "$work/synth"
mkdir -p "$work/in" "$work/synth"
cd "$work"

boxes=""
[ "$level" = eq_top ] && boxes=eq_part

# Synthesize again for the stages
echo "equivalence $level: synthesis for the stages"
(cd "$root" && PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 SYNTH_THREADS=$threads SYNTH_BLACKBOXES="$boxes" \
  SYNTH_MACRO_LIBS='' SYNTH_STAGES="$work/in/stages" \
  gatesyn "$root/tools/synth_stages.tcl" "$level" "constraints/$level.sdc" "$work/synth" "${sources[@]}") \
  > "$work/synth.log" 2>&1 || fail "synthesis for the stages failed, see $work/synth.log"

# Say whether the stages belong to the netlist that the flow laid out
if [ -n "${FLOW_SYNTH_NETLIST:-}" ] && ! cmp -s "$FLOW_SYNTH_NETLIST" "$work/synth/$level.v"; then
  echo "equivalence $level: synthesis now gives another netlist than the layout's (RTL or script changed), so the stages may not guide the proof"
fi

# Write the reference without the scan outputs
echo "equivalence $level: reference"
ref_options=(--top "$level" --unit-per-file --remove-port scan_out --threads "$threads")
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
[ -n "$boxes" ] && ref_options+=(--blackbox "$boxes")
(cd "$root" && gatesyn ref "${ref_options[@]}" --findings "$work/findings.txt" -o "$work/ref.v" "${sources[@]}") \
  > "$work/ref.log" 2>&1 || fail "reference not written, see $work/ref.log"

# Take the scan outputs off the netlist, and the partitions' scan pins off both sides at the top
python3 "$root/tests/equiv/remove_ports.py" "$netlist" "$work/net.v" scan_out || fail "netlist copy"
if [ -n "$boxes" ]; then
  for file in ref.v ref.v.boxes net.v; do
    python3 "$root/tests/equiv/remove_box_pins.py" "$work/$file" "$work/in/$file" eq_part scan_in scan_out \
      || fail "partition scan pins"
  done
else
  cp ref.v ref.v.boxes net.v in/
fi

# Stop on values that the RTL leaves open
# The proof keeps every unknown of the reference free, so an open value (a read
# past the end of an array, an undriven net) would have to match the netlist
# for each value it can take. It fails here with the places named.
open_values=$(grep -E '^(x Index|undriven|full_case|parallel_case) ' findings.txt | sort -u | tr '\n' ';')
if [ -n "$open_values" ]; then
  grep "SV-276" ref.log | sed -e "s/^.*rtl\//equivalence $level:   rtl\//" -e "s/: simulation gives.*//"
  fail "the RTL leaves values open (${open_values%;})"
fi

# Write the job
# The pulse guard is off on both levels. At the top it cannot follow several
# clocks, and on the partition it leaves one control pin undecided after every
# compare point has proved, so glitches on clocks and resets go unchecked here.
# The checker runs a thread of its own beside those of its search, so it gets
# one less than the share of the machine.
clocks="clk"
[ "$level" = eq_top ] && clocks="core_clk_n, core_clk_h, smp_clk_n, smp_clk_h, scan_clk"
liberty=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: settled
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $((threads - 1))
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
JOB

# Prove, and take nothing but exit 0 as a pass
echo "equivalence $level: proving"
timeout $(( ${EQUIV_BUDGET_S:-1200} + 300 )) eqcheck --config job.yaml > run.log 2>&1
status=$?
grep "Verdict:" run.log | tail -1 | cut -c1-400
[ $status -eq 0 ] || fail "exit $status, see $work/run.log"
echo "PASS equivalence $level"
