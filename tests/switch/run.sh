#!/usr/bin/env bash
# Mode switch run with clock mux pulse checks
# usage: run.sh rtl|unguarded|slow|fast ...

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
layout=$(realpath -m "${LAYOUT_BUILD:-$build}")
work=$build/switch
seed=${SEED:-1}
export CHECK_THREADS=${CHECK_THREADS:-4}
export PLATFORM_DIR=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"
results=$work/results.txt
figures=$work/figures.txt
switches=$work/switch_figures.txt
: > "$results"
touch "$figures" "$switches"
started=$SECONDS

note() {
  echo "$1"
  case $1 in
    PASS\ * | FAIL\ *) echo "$1" >> "$results" ;;
  esac
}

# Sources shared by every run
rtl=()
for file in ${RTL:-$(ls "$root"/rtl/*_pkg.sv) $(ls "$root"/rtl/*.sv | grep -v "_pkg.sv$")}; do
  case $file in
    /*) rtl+=("$file") ;;
    *) rtl+=("$root/$file") ;;
  esac
done
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
typical_lib=$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 512x64 256x64 256x32; do
  srams+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
bench=()
for file in eq_tb_pkg clock_monitor east_checker axi_master channelizer eq_tb; do
  bench+=("$root/tb/$file.sv")
done
bench+=("$root/tests/switch/pulse_monitor.sv" "$root/tests/switch/switch_tb.sv")
plusargs=(+test=switch "+seed=$seed" +period_ns=8.0129)

# Find the pin that drives each tree's root, and each mux's select, by query
# A netlist is searched for the one output pin of each mux whose net reaches a
# clock pin outside the mux, and an RTL copy for the one cell output on the
# mux module's clock output. None or several fail the run.
query_pins() {
  local name=$1
  local folder=$2
  shift 2
  local output status
  mkdir -p "$folder"
  output=$(python3 "$root/tests/switch/mux_pins.py" --liberty "$typical_lib" --mux core=u_clk_ctrl.u_core_mux \
    --mux smp=u_clk_ctrl.u_smp_mux --out "$folder/mux_pins.svh" "$@" 2>&1)
  status=$?
  echo "$output" | grep -v "^FAIL "
  if [ $status -ne 0 ]; then
    echo "$output" | grep "^FAIL " | sed "s/^FAIL /FAIL switch $name: /" | while IFS= read -r line; do note "$line"; done
    echo "$output" | grep -q "^FAIL " || note "FAIL switch $name: the pin query ended with exit $status"
    return 1
  fi
  grep -E "_MUX_(PIN|SELECT) " "$folder/mux_pins.svh" | sed "s/^\`define /switch: $name: /"
}

# Field of a pulse summary line
pulse_figure() {
  local log=$1
  local name=$2
  local field=$3
  sed -n "s/^pulse $name: .*shortest $field \([0-9.]*\) ns.*/\1/p" "$log" | head -1
}

# Simulate one run and keep its figures: simulate NAME CORNER SDF FILE...
simulate() {
  local name=$1
  local corner=$2
  local sdf=$3
  shift 3
  local folder=$work/$name
  local log=$folder/sim.log
  local output status

  echo "switch: $name run"
  output=$(SEED=$seed "$root/tools/switch_sim.sh" "$folder" "$corner" "$sdf" "$@" -I "$folder" \
    "${plusargs[@]}" 2>&1)
  status=$?
  echo "$output"
  grep -E "^ERROR|^pulse |^(PASS|FAIL) pulse|^BENCH|bursts checked|cfg_clk_o (pulse|follows)" "$log" | head -40

  # Keep the shortest pulses
  local line="$name"
  local mux
  for mux in core_clk smp_clk; do
    line="$line $mux high $(pulse_figure "$log" $mux high) low $(pulse_figure "$log" $mux low)"
  done
  line="$line cfg_clk_o $(sed -n 's/.*shortest cfg_clk_o pulse \([0-9.]*\) ns.*/\1/p' "$log" | head -1)"
  line="$line bursts $(sed -n 's/.*done: \([0-9]*\) bursts checked.*/\1/p' "$log" | head -1)"
  line="$line bench $(grep -m1 -oE "^BENCH (PASS|FAIL)" "$log" | cut -d' ' -f2)"
  sed -i "/^$name /d" "$figures"
  echo "$line" >> "$figures"
  echo "figures: $line"

  # Keep the pulses at each switch and the steady pulses beside them
  sed -i "/^$name: /d" "$switches"
  grep -E "^(switch|steady) (core_clk|smp_clk)" "$log" | sed "s/^/$name: /" >> "$switches"
  grep "^$name: " "$switches" || echo "switch: $name: no pulse figures at the switches"
  return $status
}

# Judge a run on a correct design
judge() {
  local name=$1
  local status=$2
  local log=$work/$name/sim.log
  local faults=()
  [ "$status" -eq 0 ] || faults+=("simulator exit $status")
  grep -q "^BENCH PASS" "$log" || faults+=("no BENCH PASS")
  grep -q "^PASS pulse core_clk" "$log" || faults+=("core_clk pulses")
  grep -q "^PASS pulse smp_clk" "$log" || faults+=("smp_clk pulses")
  if [ ${#faults[@]} -eq 0 ]; then
    note "PASS switch $name: bursts exact, no mux output pulse under 4.006 ns"
  else
    note "FAIL switch $name: $(IFS=,; echo "${faults[*]}" | sed 's/,/, /g'), see $log"
  fi
}

run_rtl() {
  query_pins rtl "$work/rtl" --source "$root/rtl/clock_mux.sv" || return
  simulate rtl none - "${rtl[@]}" "${srams[@]}" "${cells[@]}" "${bench[@]}"
  judge rtl $?
}

# The pulse check must fail on a mux whose branches may overlap
# name, the mux source to strip of its guard, the other RTL sources
run_unguarded() {
  local name=$1
  local original=$2
  shift 2
  local folder=$work/$name
  local sources=() file
  mkdir -p "$folder"
  if [ ! -s "$original" ]; then
    note "FAIL switch $name: no $original"
    return
  fi
  sed -e 's/assign request_n = !select_h && !enable_h;/assign request_n = !select_h;/' \
      -e 's/assign request_h = select_h && !enable_n;/assign request_h = select_h;/' \
      "$original" > "$folder/clock_mux.sv"
  if [ "$(diff "$original" "$folder/clock_mux.sv" | grep -c '^>')" -ne 2 ]; then
    note "FAIL switch $name: the guard of $original was not found"
    return
  fi
  for file in "$@"; do
    [ "$(basename "$file")" = clock_mux.sv ] || sources+=("$file")
  done
  query_pins "$name" "$folder" --source "$folder/clock_mux.sv" || return
  simulate "$name" none - "${sources[@]}" "$folder/clock_mux.sv" "${srams[@]}" "${cells[@]}" "${bench[@]}"
  if grep -q "^ERROR.*pulse of .* shorter than 4.006 ns" "$folder/sim.log"; then
    note "PASS switch $name: the pulse check fails on the unguarded mux"
  else
    note "FAIL switch $name: the pulse check passed a mux without its guard, see $folder/sim.log"
  fi
}

layout_body() {
  awk '/^#/ { next } /^GROUPS /, /^END GROUPS/ { next } { print }' "$1"
}

# Routed netlists of both levels, timed at a corner
# TOP_RESULTS and TOP_SIGNOFF may name another layout of the top and its
# sign-off, such as a trial of the clock-select sizing.
run_corner() {
  local name=$1
  local corner=$2
  local folder=$work/$name
  local part_results=$layout/eq_part/orfs/results/ihp-sg13g2/eq_part/base
  local top_results=${TOP_RESULTS:-$layout/eq_top/orfs/results/ihp-sg13g2/eq_top/base}
  local top_netlist=$top_results/6_final.v
  local top_signoff=${TOP_SIGNOFF:-$layout/signoff/eq_top}
  local part_netlist=$part_results/6_final.v
  local cell_lib sram_lib extraction file
  case $corner in
    slow) cell_lib=slow_1p08V_125C; sram_lib=slow_1p08V_125C; extraction=slow_1p08V_125C ;;
    fast) cell_lib=fast_1p32V_m40C; sram_lib=fast_1p32V_m55C; extraction=fast_1p32V_m40C ;;
  esac
  local part_spef=$layout/signoff/eq_part/parasitics/$extraction.spef
  local top_spef=$top_signoff/parasitics/$extraction.spef
  mkdir -p "$folder"

  # Find the monitored pins in the routed top
  for file in "$part_netlist" "$top_netlist"; do
    if [ ! -s "$file" ]; then
      note "FAIL switch $name: no $file"
      return
    fi
  done
  query_pins "$name" "$folder" --netlist "$top_netlist" || return

  # Check the layouts and their parasitics
  for file in "$part_spef" "$top_spef"; do
    if [ ! -s "$file" ]; then
      note "FAIL switch $name: no $file"
      return
    fi
  done
  # Sign-off writes the layout again with comments dropped and its region
  # groups in another order, so compare everything else.
  local pair
  for pair in "$part_results/6_final.def=$layout/signoff/eq_part/layout/final.def" \
      "$top_results/6_final.def=$top_signoff/layout/final.def"; do
    if ! cmp -s <(layout_body "${pair%%=*}") <(layout_body "${pair#*=}"); then
      note "FAIL switch $name: the last sign-off in $(dirname "$(dirname "${pair#*=}")") ran on another layout than ${pair%%=*}, so run it on this one first"
      return
    fi
  done

  # Write the delays of both levels at the corner
  echo "switch: $name delays"
  SDF_LIBS="$PLATFORM_DIR/lib/sg13g2_stdcell_$cell_lib.lib $(for size in 512x64 256x64 256x32; do
      echo -n " $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_lib.lib"; done)" \
    SDF_NETLISTS="$part_netlist $top_netlist" \
    SDF_SPEFS="- $top_spef u_part0 $part_spef u_part1 $part_spef u_part2 $part_spef u_part3 $part_spef" \
    SDF_OUT=$folder/eq_top.sdf \
    "$root/tools/write_sdf.sh" "$root/tests/switch/write_sdf.tcl" "$folder/write_sdf.log"
  if ! grep -q "^write_sdf.tcl: " "$folder/write_sdf.log" || [ ! -s "$folder/eq_top.sdf" ]; then
    note "FAIL switch $name: no delays, see $folder/write_sdf.log"
    return
  fi
  grep "^write_sdf.tcl: " "$folder/write_sdf.log"

  # Each edge of cfg_clk_o trails its source edge by the clock path, about 3 ns
  # at the slow corner. The bench takes a source edge up to 6 ns back, which
  # stays below the shortest core period.
  simulate "$name" "$corner" "$folder/eq_top.sdf" "${cells[@]}" "${srams[@]}" "$part_netlist" "$top_netlist" \
    "$root/rtl/eq_pkg.sv" "${bench[@]}" +clock_lag_ns=6
  judge "$name" $?
}

for run in "$@"; do
  case $run in
    rtl) run_rtl ;;
    unguarded) run_unguarded unguarded "$root/rtl/clock_mux.sv" "${rtl[@]}" ;;
    slow | fast) run_corner "$run" "$run" ;;
    *) note "FAIL switch $run: unknown run" ;;
  esac
done

passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "switch runs took $((SECONDS - started)) s, verdicts in $results, figures in $figures and $switches"
echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
