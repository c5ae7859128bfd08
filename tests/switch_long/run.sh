#!/usr/bin/env bash
# Mode H to N switch with full-length slots
# usage: run.sh lockstep|spread|short|held ...

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
work=$build/switch_long
seed=${SEED:-1}
export CHECK_THREADS=${CHECK_THREADS:-4}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"
results=$work/results.txt
figures=$work/figures.txt
: > "$results"
touch "$figures"
started=$SECONDS
cd "$root" || exit 2

# The short run's deadline lies below every last-word time seen, and the held
# run stops the east port for longer than the margin of the lockstep run.
SHORT_DEADLINE=${SHORT_DEADLINE:-50000}
HOLD_CYCLES=${HOLD_CYCLES:-8000}

note() {
  echo "$1"
  case $1 in
    PASS\ * | FAIL\ *) echo "$1" >> "$results" ;;
  esac
}

# Sources of every run
sources=()
for file in ${RTL:-$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v "_pkg.sv$")}; do
  case $file in
    /*) sources+=("$file") ;;
    *) sources+=("$root/$file") ;;
  esac
done
sources+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 512x64 256x64 256x32; do
  sources+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
sources+=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for file in eq_tb_pkg clock_monitor east_checker axi_master channelizer; do
  sources+=("$root/tb/$file.sv")
done
sources+=("$root/tests/switch_long/switch_long_tb.sv")

# Simulate one run: simulate NAME PLUSARG...
simulate() {
  local name=$1
  shift
  local folder=$work/$name
  rm -f "$folder/sim.log"
  echo "switch_long: $name run"
  SIM_TOP=switch_long_tb SEED=$seed "$root/tools/switch_sim.sh" "$folder" none - "${sources[@]}" \
    "+seed=$seed" "$@" > "$work/$name.out" 2>&1
  local status=$?
  if [ ! -s "$folder/sim.log" ]; then
    cat "$work/$name.out"
    return 2
  fi
  grep -E "^ERROR|^DEADLINE|^FIGURE|^BENCH|partition [0-3]:|_COUNT|held" "$folder/sim.log"
  sed -i "/^$name /d" "$figures"
  sed -n "s/^FIGURE switch_long_\([a-z_]*\) \(-*[0-9]*\)/$name \1 \2/p" "$folder/sim.log" >> "$figures"
  return $status
}

# A run that must meet every deadline
run_good() {
  local name=$1
  local log=$work/$name/sim.log
  simulate "$name" "+arrangement=$name"
  local status=$?
  local faults=()
  [ "$status" -eq 0 ] || faults+=("simulator exit $status")
  grep -q "^BENCH PASS" "$log" 2>/dev/null || faults+=("no BENCH PASS")
  [ "$(grep -c "^DEADLINE partition" "$log" 2>/dev/null)" -eq 4 ] || faults+=("not every partition reported")
  if [ ${#faults[@]} -eq 0 ]; then
    local margin
    margin=$(sed -n 's/^FIGURE switch_long_margin //p' "$log")
    note "PASS switch_long $name: every last word within its deadline, least margin $margin cycles"
  else
    note "FAIL switch_long $name: $(IFS=,; echo "${faults[*]}" | sed 's/,/, /g'), see $log"
  fi
}

# A run that the deadline check must fail: must_fail NAME PATTERN PLUSARG...
must_fail() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$work/$name/sim.log
  simulate "$name" "$@"
  if grep -q "^BENCH FAIL" "$log" 2>/dev/null && grep -q "^ERROR.*$pattern" "$log"; then
    note "PASS switch_long $name: the deadline check fails ($*)"
  else
    note "FAIL switch_long $name: the deadline check did not fail ($*), see $log"
  fi
}

# Check that the case set matches the model
echo "switch_long: comparing tests/cases/h_last_slot with the model"
if python3 model/gen_cases.py --check h_last_slot > "$work/cases.log" 2>&1; then
  tail -1 "$work/cases.log"
else
  tail -5 "$work/cases.log"
  note "FAIL switch_long cases: h_last_slot differs from the model, run python3 model/gen_cases.py h_last_slot"
fi

for run in "$@"; do
  case $run in
    lockstep | spread) run_good "$run" ;;
    short) must_fail short "after the deadline of $SHORT_DEADLINE cycles" +arrangement=lockstep "+deadline_cycles=$SHORT_DEADLINE" ;;
    held) must_fail held "after its slot start" +arrangement=lockstep "+hold_cycles=$HOLD_CYCLES" ;;
    *) note "FAIL switch_long $run: unknown run" ;;
  esac
done

passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "switch_long runs took $((SECONDS - started)) s, verdicts in $results, figures in $figures"
echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
