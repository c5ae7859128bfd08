#!/usr/bin/env bash
# Equivalence of a changed unit with an earlier version of itself
# usage: [UNIT_MODE=reset] [UNIT_RTL=DIR] [UNIT_BOXES=MODULES] equiv_unit.sh UNIT COMMIT WORK_DIR
# Each side is read with the rest of its own RTL tree, so a unit's
# submodules are proved with it unless UNIT_BOXES names them as black boxes.
# Inputs that only the new unit or its boxes have (scan_en, test_mode) are
# held low or left off, so both sides have the old ports. UNIT_RTL names the
# new tree, rtl/ by default. Only exit 0 of the checker counts as a pass.

set -u
unit=$1
commit=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
new_rtl=$(realpath "${UNIT_RTL:-$root/rtl}")
platform=$FLOW_HOME/platforms/ihp-sg13g2
liberty=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
threads=${CHECK_THREADS:-4}

fail() {
  echo "FAIL equivalence $unit: $1"
  exit 1
}

# Run in the real folder with every input one folder below
rm -rf "$work"
mkdir -p "$work/in" "$work/old"
work=$(realpath "$work")
cd "$work"

# The standard cells first, since they set the time unit, then the SRAMs
libs=("$liberty")
for size in 512x64 256x64 256x32; do
  libs+=("$sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
boxes=${UNIT_BOXES:-}
box_options=()
for box in $boxes; do box_options+=(--blackbox "$box"); done

# Take the old tree and rename the new unit
echo "equivalence $unit: old tree from $commit, new unit from $new_rtl"
git -C "$root" archive "$commit" rtl | tar -x -C old || fail "no rtl/ at $commit"
[ -f "old/rtl/$unit.sv" ] || fail "no rtl/$unit.sv at $commit"
[ -f "$new_rtl/$unit.sv" ] || fail "no $new_rtl/$unit.sv"
sed "s/^module $unit (/module ${unit}_new (/" "$new_rtl/$unit.sv" > new.sv
old_sources=($(ls old/rtl/*_pkg.sv) $(ls old/rtl/*.sv | grep -v "_pkg.sv$"))
new_sources=($(ls "$new_rtl"/*_pkg.sv) $(ls "$new_rtl"/*.sv | grep -v "_pkg.sv$" | grep -v "/$unit.sv$"))

# Wrap the new unit in the old ports
python3 - "$unit" "old/rtl/$unit.sv" new.sv > wrap.sv <<'PY' || fail "wrapper"
import re, sys
unit, old, new = sys.argv[1], open(sys.argv[2]).read(), open(sys.argv[3]).read()

def ports(text, name):
    header = re.search(r"module %s \((.*?)\n\);" % name, text, re.S).group(1)
    found = {}
    for line in header.split("\n"):
        match = re.match(r"\s*(input|output)\s+logic\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)", line)
        if match:
            found[match.group(2)] = match.group(1)
    return header, found

header, old_ports = ports(old, unit)
_, new_ports = ports(new, unit + "_new")
added = [name for name in new_ports if name not in old_ports]
if any(new_ports[name] == "output" for name in added):
    sys.exit("the new unit has outputs that the old lacks: %s" % " ".join(added))
held = "".join(".%s('0), " % name for name in added)
sys.stderr.write("held low: %s\n" % (" ".join(added) or "none"))
print("module %s (%s\n);\n\n  %s_new u_new (%s.*);\n\nendmodule" % (unit, header, unit, held))
PY

# Synthesize the new unit for the netlist and the stages, every register kept
echo "equivalence $unit: synthesis"
UNIT_LIBS="${libs[*]}" UNIT_BOXES="$boxes" UNIT_LEF=$platform/lef/sg13g2_tech.lef UNIT_THREADS=$threads \
  gatesyn "$root/tools/synth_unit.tcl" "$unit" in/stages in/net.v \
  "${new_sources[@]}" new.sv wrap.sv > synth.log 2>&1 || fail "synthesis, see $work/synth.log"

# Write the reference from the old unit
echo "equivalence $unit: reference"
gatesyn ref --top "$unit" "${lib_options[@]}" "${box_options[@]}" --findings findings.txt -o in/ref.v \
  "${old_sources[@]}" > ref.log 2>&1 || fail "reference, see $work/ref.log"
[ -f in/ref.v.boxes ] || : > in/ref.v.boxes

# Leave the pins that only the new boxes have off the netlist
for box in $boxes; do
  old_box=$(sed -n "/^module $box *(/,/^);/p" "old/rtl/$box.sv")
  for pin in $(sed -n "/^module $box *(/,/^);/p" "$new_rtl/$box.sv" | sed -n 's/^ *input *logic.* \([a-z_0-9]*\),*$/\1/p'); do
    echo "$old_box" | grep -q "[ )]$pin,*\$" && continue
    python3 "$root/tests/equiv/remove_box_pins.py" in/net.v in/net.v "$box" "$pin" || fail "pin $pin of $box"
  done
done

clocks=${UNIT_CLOCKS:-clk}
liberty_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${liberty_list%, }]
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
