#!/usr/bin/env bash
# Checks beyond sign-off
# usage: checks.sh scan-sim|reset-sim|equiv|clock-report|flat-timing|utilization|route-check

set -u
check=$1
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
checks=$build/checks
export CHECK_THREADS=${CHECK_THREADS:-4}
export PLATFORM_DIR=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
levels=(eq_part eq_top)
modes=(func_h func_n shift)
corners=(slow fast)
results=$checks/$check.results
mkdir -p "$checks"
: > "$results"
started=$SECONDS

# Print a line and keep its verdict
note() {
  echo "$1"
  case $1 in
    PASS\ * | FAIL\ *) echo "$1" >> "$results" ;;
  esac
}

# Keep the verdicts of a command's output, and fail where it gave none
verdicts() {
  local what=$1
  local status=$2
  local output=$3
  echo "$output" | while IFS= read -r line; do note "$line"; done
  if [ "$status" -ne 0 ] && ! echo "$output" | grep -q "^FAIL "; then
    note "FAIL $what: exit $status"
  fi
}

# Count the verdicts and end
finish() {
  local passed failed
  passed=$(grep -c "^PASS " "$results")
  failed=$(grep -c "^FAIL " "$results")
  echo "$check took $((SECONDS - started)) s, verdicts in $results"
  echo "$passed passed, $failed failed"
  [ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
  exit
}

results_dir() {
  echo "$build/$1/orfs/results/ihp-sg13g2/$1/base"
}

# Latest database of the layout flow
last_odb() {
  local stage
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$(results_dir "$1")/$stage.odb" ]; then
      echo "$(results_dir "$1")/$stage.odb"
      return
    fi
  done
}

# Liberty at a corner: a level flat, the top's own cells, or the top with the partition's view
libs() {
  local level=$1
  local corner=$2
  local cells sram srams
  case $corner in
    slow) cells=slow_1p08V_125C; sram=slow_1p08V_125C ;;
    fast) cells=fast_1p32V_m40C; sram=fast_1p32V_m55C ;;
  esac
  case $level in
    eq_part) srams="512x64 256x32" ;;
    eq_top) srams="512x64 256x64 256x32" ;;
    eq_top_own | eq_top_views) srams="256x64 256x32" ;;
  esac
  echo -n "$PLATFORM_DIR/lib/sg13g2_stdcell_$cells.lib"
  for size in $srams; do
    echo -n " $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram.lib"
  done
  if [ "$level" = eq_top_views ]; then
    local views=$build/eq_part/final_views
    [ -d "$views" ] || views=$build/eq_part/views
    echo -n " $views/eq_part_func_h_$corner.lib"
  fi
  echo
}

# Netlist of a level's latest database, rewritten when the database changes
netlist() {
  local level=$1
  local odb
  odb=$(last_odb "$level")
  [ -n "$odb" ] || return 1
  mkdir -p "$checks/$level"
  if [ ! -s "$checks/$level/netlist.v" ] || [ "$odb" -nt "$checks/$level/netlist.v" ]; then
    CHECK_ODB=$odb CHECK_NETLIST=$checks/$level/netlist.v \
      "$root/tools/router.sh" "$root/tests/write_netlist.tcl" "$checks/$level/netlist.log" || return 1
  fi
  echo "$checks/$level/netlist.v"
}

# Parasitics of a level: extracted after routing, else estimated from the latest database
parasitics() {
  local level=$1
  local odb view
  odb=$(last_odb "$level")
  [ -n "$odb" ] || return 1
  if [ "$(basename "$odb")" = 6_final.odb ] && [ -f "$(results_dir "$level")/6_final.spef" ]; then
    echo "$(results_dir "$level")/6_final.spef"
    return
  fi
  view=$level
  [ "$level" = eq_top ] && view=eq_top_views
  if [ ! -s "$checks/$level/estimated.spef" ] || [ "$odb" -nt "$checks/$level/estimated.spef" ]; then
    CHECK_LIBS=$(libs "$view" slow) CHECK_ODB=$odb CHECK_SDC=$root/constraints/$level.sdc \
      CHECK_PROPAGATED=$(propagated "$level") CHECK_SPEF=$checks/$level/estimated.spef \
      "$root/tools/router.sh" "$root/tests/clock/write_spef.tcl" "$checks/$level/estimated.log" || return 1
  fi
  echo "$checks/$level/estimated.spef"
}

# Clocks are propagated once the tree is built
propagated() {
  case $(basename "$(last_odb "$1")") in
    3_place.odb) echo 0 ;;
    *) echo 1 ;;
  esac
}

# Cell models from Liberty, and empty SRAMs that a shift never reads
cell_models() {
  local work=$1
  mkdir -p "$work"
  echo "cell models from Liberty"
  yosys -q -p "read_liberty -ignore_miss_func $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > "$work/models.log" 2>&1 || { note "FAIL cell models, see $work/models.log"; return 1; }
  yosys -q -p "read_liberty -lib $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -blackboxes -noattr $work/srams.v" \
    >> "$work/models.log" 2>&1 || { note "FAIL SRAM models, see $work/models.log"; return 1; }
}

# Expected chain lengths come from the stitching report of the placement log
scan_sim() {
  local work=$checks/scan
  mkdir -p "$work"

  cell_models "$work" || return
  local models=("$work/cells.v" "$work/srams.v" "$root/tests/scan/clock_gates.v")

  local part_netlist top_netlist output
  part_netlist=$(netlist eq_part) || { note "FAIL scan eq_part: no netlist"; part_netlist=""; }
  top_netlist=$(netlist eq_top) || { note "FAIL scan eq_top: no netlist"; top_netlist=""; }
  echo "scan: netlists from $(basename "$(last_odb eq_part)") and $(basename "$(last_odb eq_top)")"

  # Trace and shift the partition alone
  if [ -s "$part_netlist" ]; then
    output=$(python3 "$root/tests/scan/trace_chains.py" "$part_netlist" --top eq_part \
      --log "$build/eq_part/place.log" --plusargs "$work/eq_part.args" 2>&1)
    verdicts "scan trace eq_part" $? "$output"
    if [ -s "$work/eq_part.args" ]; then
      echo "scan: shifting eq_part"
      output=$("$root/tools/scan_sim.sh" "$work/eq_part" "$work/eq_part.args" eq_part \
        "${models[@]}" "$part_netlist" "$root/tests/scan/scan_tb.sv" 2>&1)
      verdicts "scan simulation eq_part" $? "$output"
    fi
  fi

  # Trace and shift the top with the partition's netlist in every instance
  if [ -s "$part_netlist" ] && [ -s "$top_netlist" ]; then
    output=$(python3 "$root/tests/scan/trace_chains.py" "$top_netlist" --top eq_top \
      --log "$build/eq_top/place.log" --part-log "$build/eq_part/place.log" \
      --part-netlist "$part_netlist" --plusargs "$work/eq_top.args" 2>&1)
    verdicts "scan trace eq_top" $? "$output"
    if [ -s "$work/eq_top.args" ]; then
      echo "scan: shifting eq_top, flat"
      output=$("$root/tools/scan_sim.sh" "$work/eq_top" "$work/eq_top.args" eq_top \
        "${models[@]}" "$part_netlist" "$top_netlist" "$root/tests/scan/scan_tb.sv" 2>&1)
      verdicts "scan simulation eq_top" $? "$output"
    fi
  fi
}

reset_sim() {
  local sources=() file output
  for file in ${RTL:-}; do
    case $file in
      /*) sources+=("$file") ;;
      *) sources+=("$root/$file") ;;
    esac
  done
  [ ${#sources[@]} -gt 0 ] || { note "FAIL reset: no RTL"; return; }
  local srams=(
    "$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram_dir/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  )

  # Simulate the RTL with the kit's models of the cells that it instantiates
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  echo "reset: eq_top RTL"
  output=$("$root/tools/reset_sim.sh" "$checks/reset/rtl" rtl "${sources[@]}" "${srams[@]}" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tests/reset/reset_tb.sv" 2>&1)
  verdicts "reset simulation of the RTL" $? "$(echo "$output" | sed 's/^\(PASS\|FAIL\) reset /\1 reset RTL: /')"

  # Simulate the netlists with cell models from Liberty
  local part_netlist top_netlist
  if ! part_netlist=$(netlist eq_part) || ! top_netlist=$(netlist eq_top); then
    note "FAIL reset netlist: no netlist"
    return
  fi
  cell_models "$checks/reset" || return
  echo "reset: eq_top netlist from $(basename "$(last_odb eq_top)")"
  output=$("$root/tools/reset_sim.sh" "$checks/reset/netlist" netlist "$checks/reset/cells.v" \
    "$root/tests/scan/clock_gates.v" "${srams[@]}" "$part_netlist" "$top_netlist" \
    "$root/tests/reset/reset_tb.sv" 2>&1)
  verdicts "reset simulation of the netlist" $? "$(echo "$output" | sed 's/^\(PASS\|FAIL\) reset /\1 reset netlist: /')"
}

equiv() {
  local level net output libraries
  for level in "${levels[@]}"; do
    if ! net=$(netlist "$level"); then
      note "FAIL equivalence $level: no netlist"
      continue
    fi
    echo "equivalence: $level netlist from $(basename "$(last_odb "$level")")"
    libraries=$(libs "$level" slow)
    [ "$level" = eq_top ] && libraries=$(libs eq_top_own slow)
    # shellcheck disable=SC2086
    output=$(FLOW_SYNTH_NETLIST=$build/$level/synth/$level.v \
      "$root/tools/equiv.sh" "$level" "$net" "$checks/equiv/$level" $libraries -- ${RTL:-} 2>&1)
    verdicts "equivalence $level" $? "$output"
  done
}

# Load each level as netlists with parasitics, the top with every partition inside
timing_runs() {
  local script=$1
  local figures=$2
  local part_netlist part_spef top_netlist top_spef netlists spefs level mode corner
  : > "$figures"
  part_netlist=$(netlist eq_part) && part_spef=$(parasitics eq_part) || { note "FAIL $check eq_part: no netlist or parasitics"; return; }
  top_netlist=$(netlist eq_top) && top_spef=$(parasitics eq_top) || { note "FAIL $check eq_top: no netlist or parasitics"; return; }
  for level in "${levels[@]}"; do
    if [ "$level" = eq_part ]; then
      netlists=$part_netlist
      spefs="- $part_spef"
    else
      netlists="$part_netlist $top_netlist"
      spefs="- $top_spef u_part0 $part_spef u_part1 $part_spef u_part2 $part_spef u_part3 $part_spef"
    fi
    for mode in "${modes[@]}"; do
      for corner in "${corners[@]}"; do
        echo "$check: $level $mode $corner"
        CHECK_LEVEL=$level CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_LIBS=$(libs "$level" "$corner") \
          CHECK_NETLISTS=$netlists CHECK_SPEFS=$spefs CHECK_SDC=$root/constraints/$level.sdc \
          CHECK_PROPAGATED=$(propagated "$level") CHECK_OUT=$figures CHECK_GENERATORS="u_clk_ctrl.divide_q*" \
          CHECK_PATHS=$checks/timing/${level}_${mode}_$corner.txt \
          "$root/tools/router.sh" "$root/tests/clock/$script" "$checks/timing/${level}_${mode}_${corner}_${script%.tcl}.log" \
          || note "FAIL $check $level $mode $corner: the router failed, see $checks/timing/${level}_${mode}_${corner}_${script%.tcl}.log"
      done
    done
  done
}

clock_report() {
  mkdir -p "$checks/timing"
  timing_runs clock_report.tcl "$checks/timing/clock.txt"
  local output source
  source="the databases $(basename "$(last_odb eq_part)" .odb) of eq_part and $(basename "$(last_odb eq_top)" .odb) of eq_top"
  output=$(python3 "$root/tests/clock/judge.py" "$checks/timing/clock.txt" --kind clock --levels "${levels[@]}" \
    --table "$checks/clock-table.rst" --source "$source" 2>&1)
  verdicts "clock report" $? "$(echo "$output" | grep -v " passed, ")"
}

flat_timing() {
  mkdir -p "$checks/timing"
  timing_runs flat_timing.tcl "$checks/timing/timing.txt"
  local output
  output=$(python3 "$root/tests/clock/judge.py" "$checks/timing/timing.txt" --kind timing --levels "${levels[@]}" 2>&1)
  verdicts "flat timing" $? "$(echo "$output" | grep -v " passed, ")"
}

utilization() {
  local level stage name odb target band output
  for level in "${levels[@]}"; do
    if [ "$level" = eq_part ]; then
      target=0.62
      band="0.05 0.015"
    else
      target=0.64
      band="0.05 0.015"
    fi
    for stage in 2_floorplan:floorplan 3_place:place 4_cts:cts 5_route:route 6_final:final; do
      odb=$(results_dir "$level")/${stage%%:*}.odb
      name=${stage##*:}
      if [ ! -f "$odb" ]; then
        case $name in
          floorplan | place) note "FAIL utilization $level $name: no database $odb" ;;
          *) echo "utilization $level $name: no database yet" ;;
        esac
        continue
      fi
      mkdir -p "$checks/utilization"
      CHECK_ODB=$odb CHECK_STAGE=$name CHECK_HALO=6 CHECK_TARGET=$target CHECK_BAND=$band CHECK_CEILING=0.15 \
        "$root/tools/router.sh" "$root/tests/utilization/utilization.tcl" "$checks/utilization/${level}_$name.log"
      output=$(grep -E "^(PASS|FAIL|utilization) " "$checks/utilization/${level}_$name.log")
      [ -n "$output" ] || output="FAIL utilization $level $name: no report, see $checks/utilization/${level}_$name.log"
      verdicts "utilization $level $name" 0 "$output"
    done
  done
}

route_check() {
  local work=$checks/route
  local level odb spef mode corner libraries output status line
  local reports=()
  rm -rf "$work"
  mkdir -p "$work"
  for level in "${levels[@]}"; do
    odb=$(results_dir "$level")/6_final.odb
    spef=$(results_dir "$level")/6_final.spef
    reports+=("$level=$build/$level/orfs/reports/ihp-sg13g2/$level/base/5_route_drc.rpt")
    if [ ! -f "$odb" ] || [ ! -f "$spef" ]; then
      echo "route-check $level: no routed database or SPEF in $(results_dir "$level")"
      continue
    fi

    # Check macros, supplies and wires of the routed database
    echo "route-check: $level layout"
    CHECK_ODB=$odb "$root/tools/router.sh" "$root/tests/route/layout.tcl" "$work/${level}_layout.log"

    # Time each mode at both corners, the top with the partition's view of that mode
    for mode in "${modes[@]}"; do
      for corner in "${corners[@]}"; do
        if [ "$level" = eq_top ]; then
          libraries="$(libs eq_top_own "$corner") $build/eq_part/final_views/eq_part_${mode}_$corner.lib"
        else
          libraries=$(libs "$level" "$corner")
        fi
        echo "route-check: $level $mode $corner"
        CHECK_LIBS=$libraries CHECK_ODB=$odb CHECK_SPEF=$spef CHECK_SDC=$root/constraints/$level.sdc \
          CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_PATHS=$work/${level}_${mode}_${corner}_paths.txt \
          "$root/tools/router.sh" "$root/tests/route/timing.tcl" "$work/${level}_${mode}_$corner.log"
      done
    done
  done

  # Judge every item, and keep the pending ones out of the count
  output=$(python3 "$root/tests/route/judge.py" --work "$work" --levels "${levels[@]}" --modes "${modes[@]}" \
    --corners "${corners[@]}" --drc "${reports[@]}" --pending "$root/signoff/pending" 2>&1)
  status=$?
  while IFS= read -r line; do
    case $line in
      *"(pending: "*)
        echo "$line"
        echo "OPEN $line" >> "$results"
        ;;
      *) note "$line" ;;
    esac
  done <<< "$output"
  if [ "$status" -ne 0 ] && ! grep -q "^FAIL " "$results"; then
    note "FAIL route-check: the judge exited with $status"
  fi
}

case $check in
  scan-sim) scan_sim ;;
  reset-sim) reset_sim ;;
  equiv) equiv ;;
  clock-report) clock_report ;;
  flat-timing) flat_timing ;;
  utilization) utilization ;;
  route-check) route_check ;;
  *) note "FAIL $check: unknown check" ;;
esac
finish
