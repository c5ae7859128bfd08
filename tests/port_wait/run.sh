#!/usr/bin/env bash
# East port wait with every engine finishing at once
# usage: run.sh n|h|tight ...

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
work=$build/port_wait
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

# The tight run's limit lies below every mode N count that the run reaches.
TIGHT_LIMIT=${TIGHT_LIMIT:-6000}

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
sources+=("$root/tests/port_wait/port_wait_tb.sv")

# Simulate one run: simulate NAME PLUSARG...
simulate() {
  local name=$1
  shift
  local folder=$work/$name
  rm -f "$folder/sim.log"
  echo "port_wait: $name run"
  SIM_TOP=port_wait_tb SEED=$seed "$root/tools/switch_sim.sh" "$folder" none - "${sources[@]}" \
    "+seed=$seed" "$@" > "$work/$name.out" 2>&1
  local status=$?
  if [ ! -s "$folder/sim.log" ]; then
    cat "$work/$name.out"
    return 2
  fi
  grep -E "^ERROR|^TRIAL|^FIGURE|^BENCH|trial [0-9]*:|trials reached|_COUNT" "$folder/sim.log"
  sed -i "/^$name /d" "$figures"
  sed -n "s/^FIGURE port_wait_\([a-z_]*\) \(-*[0-9]*\)/$name \1 \2/p" "$folder/sim.log" >> "$figures"
  return $status
}

# A run whose worst count must stay within the limit: run_good MODE
run_good() {
  local mode=$1
  local log=$work/$mode/sim.log
  simulate "$mode" "+mode=$mode"
  local status=$?
  local faults=()
  [ "$status" -eq 0 ] || faults+=("simulator exit $status")
  grep -q "^BENCH PASS" "$log" 2>/dev/null || faults+=("no BENCH PASS")
  grep -q "^FIGURE port_wait_burst_cycles_$mode " "$log" 2>/dev/null || faults+=("no count of the partition under test")
  if [ ${#faults[@]} -eq 0 ]; then
    local count wait limit
    count=$(sed -n "s/^FIGURE port_wait_burst_cycles_$mode //p" "$log")
    wait=$(sed -n "s/^FIGURE port_wait_wait_$mode //p" "$log")
    limit=$(sed -n "s/^FIGURE port_wait_limit_$mode //p" "$log")
    note "PASS port_wait $mode: granted last, $count cycles against a limit of $limit, of which $wait waiting for the east port"
  else
    local reason
    reason=$(grep -m1 "^ERROR" "$log" 2>/dev/null | sed 's/^ERROR at [^:]*): //')
    note "FAIL port_wait $mode: $(IFS=,; echo "${faults[*]}" | sed 's/,/, /g')${reason:+: $reason}, see $log"
  fi
}

# A run that the limit check must fail: must_fail NAME PATTERN PLUSARG...
must_fail() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$work/$name/sim.log
  simulate "$name" "$@"
  if grep -q "^BENCH FAIL" "$log" 2>/dev/null && grep -q "^ERROR.*$pattern" "$log"; then
    note "PASS port_wait $name: the limit check fails ($*)"
  else
    note "FAIL port_wait $name: the limit check did not fail ($*), see $log"
  fi
}

# Check that the case set matches the model
echo "port_wait: comparing tests/cases/port_wait with the model"
if python3 model/gen_cases.py --check port_wait > "$work/cases.log" 2>&1; then
  tail -1 "$work/cases.log"
else
  tail -5 "$work/cases.log"
  note "FAIL port_wait cases: port_wait differs from the model, run python3 model/gen_cases.py port_wait"
fi

for run in "$@"; do
  case $run in
    n | h) run_good "$run" ;;
    tight) must_fail tight "more than the limit of ${TIGHT_LIMIT::-3},${TIGHT_LIMIT: -3}" +mode=n "+limit=$TIGHT_LIMIT" ;;
    *) note "FAIL port_wait $run: unknown run" ;;
  esac
done

passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "port_wait runs took $((SECONDS - started)) s, verdicts in $results, figures in $figures"
echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
