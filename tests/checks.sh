#!/usr/bin/env bash
# Checks beyond sign-off
# usage: checks.sh scan-sim|reset-sim|reset-phases|equiv|clock-report|flat-timing|utilization|route-check

set -u
check=$1
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
checks=$build/checks
export CHECK_THREADS=${CHECK_THREADS:-4}
export PLATFORM_DIR=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram

levels=(eq_part eq_top)
top_level=eq_top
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

# Tell whether signoff/pending lists an item of a project check
listed() {
  grep -q "^$1[[:space:]]" "$root/signoff/pending"
}

# Count the verdicts and end
# A miss that signoff/pending lists counts as open, neither passed nor failed.
finish() {
  local passed failed opened
  passed=$(grep -c "^PASS " "$results")
  failed=$(grep -c "^FAIL " "$results")
  opened=$(grep -c "^OPEN " "$results")
  echo "$check took $((SECONDS - started)) s, verdicts in $results"
  echo "$passed passed, $failed failed, $opened open as signoff/pending lists"
  [ $((passed + opened)) -gt 0 ] && [ "$failed" -eq 0 ]
  exit
}

results_dir() {
  echo "$build/$1/orfs/results/ihp-sg13g2/$1/base"
}

reports_dir() {
  echo "$build/$1/orfs/reports/ihp-sg13g2/$1/base"
}

logs_dir() {
  echo "$build/$1/orfs/logs/ihp-sg13g2/$1/base"
}

# Module of a level
module_of() {
  echo "$1"
}

sdc_of() {
  echo "$root/constraints/$1.sdc"
}

# RTL of the design
rtl_of() {
  local file
  for file in ${RTL:-}; do
    case $file in
      /*) echo "$file" ;;
      *) echo "$root/$file" ;;
    esac
  done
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
  if [ ! -s "$checks/$level/netlist.v" ] || [ "$odb" -nt "$checks/$level/netlist.v" ] \
      || [ "$(cat "$checks/$level/netlist.source" 2>/dev/null)" != "$odb" ]; then
    CHECK_ODB=$odb CHECK_NETLIST=$checks/$level/netlist.v \
      "$root/tools/router.sh" "$root/tests/write_netlist.tcl" "$checks/$level/netlist.log" || return 1
    echo "$odb" > "$checks/$level/netlist.source"
  fi
  echo "$checks/$level/netlist.v"
}

# Where a level's netlist comes from, for the progress lines
netlist_source() {
  basename "$(last_odb "$1")"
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
  [ "$level" != eq_part ] && view=eq_top_views
  if [ ! -s "$checks/$level/estimated.spef" ] || [ "$odb" -nt "$checks/$level/estimated.spef" ]; then
    CHECK_LIBS=$(libs "$view" slow) CHECK_ODB=$odb CHECK_SDC=$(sdc_of "$level") \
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
  top_netlist=$(netlist "$top_level") || { note "FAIL scan $top_level: no netlist"; top_netlist=""; }
  echo "scan: netlists from $(netlist_source eq_part) of eq_part and $(netlist_source "$top_level") of $top_level"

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
    rm -f "$work/$top_level.args"
    output=$(python3 "$root/tests/scan/trace_chains.py" "$top_netlist" --top eq_top \
      --log "$build/eq_top/place.log" --part-log "$build/eq_part/place.log" \
      --part-netlist "$part_netlist" --plusargs "$work/$top_level.args" 2>&1)
    verdicts "scan trace $top_level" $? "$output"
    if [ -s "$work/$top_level.args" ]; then
      echo "scan: shifting $top_level, flat"
      output=$("$root/tools/scan_sim.sh" "$work/$top_level" "$work/$top_level.args" eq_top \
        "${models[@]}" "$part_netlist" "$top_netlist" "$root/tests/scan/scan_tb.sv" 2>&1)
      verdicts "scan simulation $top_level" $? "$output"
    fi
  fi
}

reset_sim() {
  local sources=() output
  mapfile -t sources < <(rtl_of "$top_level")
  [ ${#sources[@]} -gt 0 ] || { note "FAIL reset: no RTL of $top_level"; return; }
  local srams=(
    "$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram_dir/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  )

  # Simulate the RTL with the kit's models of the cells that it instantiates
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  echo "reset: $top_level RTL from $(dirname "${sources[0]}")"
  output=$("$root/tools/reset_sim.sh" "$checks/reset/rtl" rtl "${sources[@]}" "${srams[@]}" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tests/reset/reset_tb.sv" 2>&1)
  verdicts "reset simulation of the RTL" $? "$(echo "$output" | sed 's/^\(PASS\|FAIL\) reset /\1 reset RTL: /')"

  # Simulate the netlists with cell models from Liberty
  local part_netlist top_netlist
  if ! part_netlist=$(netlist eq_part) || ! top_netlist=$(netlist "$top_level"); then
    note "FAIL reset netlist: no netlist"
    return
  fi
  cell_models "$checks/reset" || return
  echo "reset: $top_level netlist from $(netlist_source "$top_level")"
  output=$("$root/tools/reset_sim.sh" "$checks/reset/netlist" netlist "$checks/reset/cells.v" \
    "$root/tests/scan/clock_gates.v" "${srams[@]}" "$part_netlist" "$top_netlist" \
    "$root/tests/reset/reset_tb.sv" 2>&1)
  verdicts "reset simulation of the netlist" $? "$(echo "$output" | sed 's/^\(PASS\|FAIL\) reset /\1 reset netlist: /')"
}

# The bench's reset runs at random phases, each with several seeds
reset_phases() {
  local sources=() bench=() test seed output status folder
  mapfile -t sources < <(rtl_of "$top_level")
  [ ${#sources[@]} -gt 0 ] || { note "FAIL reset phases: no RTL of $top_level"; return; }
  local kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  local models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  local size
  for size in 512x64 256x64 256x32; do
    models+=("$sram_dir/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
  done
  for test in eq_tb_pkg clock_monitor east_checker axi_master channelizer eq_tb; do
    bench+=("$root/tb/$test.sv")
  done
  echo "reset phases: $top_level RTL from $(dirname "${sources[0]}"), seeds ${RESET_SEEDS:-1 2 3 4 5}"

  # The bench reads its cases from the project's root.
  for test in reset_core reset_smp reset_cfg; do
    for seed in ${RESET_SEEDS:-1 2 3 4 5}; do
      folder=$checks/reset-phases/${test}_$seed
      output=$(cd "$root" && SEED=$seed SIM_TOP=eq_tb "$root/tools/switch_sim.sh" "$folder" none - \
        "${sources[@]}" "${models[@]}" "${bench[@]}" "+test=$test" "+seed=$seed" 2>&1)
      status=$?
      if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$folder/sim.log"; then
        note "PASS reset phases $test seed $seed: $(sed -n "s/.*test $test done: //p" "$folder/sim.log" | head -1)"
        if listed "reset-phases:$top_level:$test"; then
          note "FAIL reset phases $test seed $seed: passes, but signoff/pending lists reset-phases:$top_level:$test; remove the row"
        fi
      elif listed "reset-phases:$top_level:$test"; then
        grep -m3 "^ERROR\|^BENCH" "$folder/sim.log"
        echo "OPEN reset phases $test seed $seed: exit $status, listed in signoff/pending, see $folder/sim.log" | tee -a "$results"
      else
        echo "$output"
        grep -m3 "^ERROR\|^BENCH" "$folder/sim.log"
        note "FAIL reset phases $test seed $seed: exit $status, see $folder/sim.log"
      fi
    done
  done
}

equiv() {
  local level net output libraries sources=() synthesized
  for level in "${levels[@]}"; do
    if ! net=$(netlist "$level"); then
      note "FAIL equivalence $level: no netlist"
      continue
    fi
    mapfile -t sources < <(rtl_of "$level")
    if [ ${#sources[@]} -eq 0 ]; then
      note "FAIL equivalence $level: no RTL"
      continue
    fi
    echo "equivalence: $level netlist from $(netlist_source "$level"), RTL from $(dirname "${sources[0]}")"
    libraries=$(libs "$level" slow)
    [ "$level" != eq_part ] && libraries=$(libs eq_top_own slow)
    synthesized=$build/$level/synth/$level.v
    # shellcheck disable=SC2086
    output=$(FLOW_SYNTH_NETLIST=$synthesized \
      "$root/tools/equiv.sh" "$(module_of "$level")" "$net" "$checks/equiv/$level" $libraries -- "${sources[@]}" 2>&1)
    verdicts "equivalence $level" $? "$(echo "$output" | sed "s/^\(PASS\|FAIL\) equivalence $(module_of "$level")\b/\1 equivalence $level/")"
  done
}

# Load each level as netlists with parasitics, the top with every partition inside
timing_runs() {
  local script=$1
  local figures=$2
  local part_netlist part_spef top_netlist top_spef netlists spefs level mode corner
  : > "$figures"
  part_netlist=$(netlist eq_part) && part_spef=$(parasitics eq_part) || { note "FAIL $check eq_part: no netlist or parasitics"; return; }
  top_netlist=$(netlist "$top_level") && top_spef=$(parasitics "$top_level") || { note "FAIL $check $top_level: no netlist or parasitics"; return; }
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
        CHECK_LEVEL=$level CHECK_TOP=$(module_of "$level") CHECK_MODE=$mode CHECK_CORNER=$corner \
          CHECK_LIBS=$(libs "$level" "$corner") CHECK_NETLISTS=$netlists CHECK_SPEFS=$spefs CHECK_SDC=$(sdc_of "$level") \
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
  local figures=$checks/timing/clock.txt table=$checks/clock-table.rst
  timing_runs clock_report.tcl "$figures"
  local output source
  source="the databases $(basename "$(last_odb eq_part)" .odb) of eq_part and $(basename "$(last_odb "$top_level")" .odb) of $top_level"
  output=$(python3 "$root/tests/clock/judge.py" "$figures" --kind clock --levels "${levels[@]}" \
    --table "$table" --source "$source" 2>&1)
  verdicts "clock report" $? "$(echo "$output" | grep -v " passed, ")"
}

flat_timing() {
  mkdir -p "$checks/timing"
  local figures=$checks/timing/timing.txt
  timing_runs flat_timing.tcl "$figures"
  local output
  output=$(python3 "$root/tests/clock/judge.py" "$figures" --kind timing --levels "${levels[@]}" 2>&1)
  verdicts "flat timing" $? "$(echo "$output" | grep -v " passed, ")"
}

utilization() {
  local level stage stages name odb target band output reason
  for level in "${levels[@]}"; do
    if [ "$level" = eq_part ]; then
      target=0.62
      band="0.01 0.01"
    else
      target=0.64
      band="0.01 0.01"
    fi
    stages="2_floorplan:floorplan 3_place:place 4_cts:cts 5_route:route 6_final:final"
    for stage in $stages; do
      odb=$(results_dir "$level")/${stage%%:*}.odb
      name=${stage##*:}
      if [ ! -f "$odb" ]; then
        case $level:$name in
          *:floorplan | *:place) note "FAIL utilization $level $name: no database $odb" ;;
          *) echo "utilization $level $name: no database yet" ;;
        esac
        continue
      fi
      mkdir -p "$checks/utilization"
      CHECK_ODB=$odb CHECK_STAGE=$name CHECK_HALO=6 CHECK_TARGET=$target CHECK_BAND=$band CHECK_CEILING=0.15 \
        "$root/tools/router.sh" "$root/tests/utilization/utilization.tcl" "$checks/utilization/${level}_$name.log"
      output=$(grep -E "^(PASS|FAIL|utilization) " "$checks/utilization/${level}_$name.log" \
        | sed -E "s/^((PASS |FAIL )?utilization )$(module_of "$level") /\1$level /")
      [ -n "$output" ] || output="FAIL utilization $level $name: no report, see $checks/utilization/${level}_$name.log"
      # A miss listed in signoff/pending is reported as open
      reason=$(sed -n "s/^utilization:$level:$name[[:space:]]\{1,\}//p" "$root/signoff/pending")
      if [ -n "$reason" ] && echo "$output" | grep -q "^FAIL "; then
        output=$(echo "$output" | sed "s/^FAIL \(.*\)$/\1 (pending: $(echo "$reason" | sed 's/[\/&]/\\&/g'))/")
        echo "$output"
        echo "$output" | grep "(pending: " | sed "s/^/OPEN /" >> "$results"
        continue
      fi
      verdicts "utilization $level $name" 0 "$output"
    done
  done
}

route_check() {
  local work=$checks/route
  local level odb spef mode corner libraries output status line pending=$root/signoff/pending
  local reports=() routes=()
  rm -rf "$work"
  mkdir -p "$work"
  for level in "${levels[@]}"; do
    odb=$(results_dir "$level")/6_final.odb
    spef=$(results_dir "$level")/6_final.spef
    reports+=("$level=$(reports_dir "$level")/5_route_drc.rpt")
    routes+=("$level=$(logs_dir "$level")/5_1_grt.log")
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
        if [ "$level" != eq_part ]; then
          libraries="$(libs eq_top_own "$corner") $build/eq_part/final_views/eq_part_${mode}_$corner.lib"
        else
          libraries=$(libs "$level" "$corner")
        fi
        echo "route-check: $level $mode $corner"
        CHECK_LIBS=$libraries CHECK_ODB=$odb CHECK_SPEF=$spef CHECK_SDC=$(sdc_of "$level") \
          CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_PATHS=$work/${level}_${mode}_${corner}_paths.txt \
          "$root/tools/router.sh" "$root/tests/route/timing.tcl" "$work/${level}_${mode}_$corner.log"
      done
    done
  done

  # Judge every item, and keep the pending ones out of the count
  # Global routing may leave no overflow in the partition, and at most the 5
  # tracks of the top's listed miss (run "Release 2.2").
  output=$(python3 "$root/tests/route/judge.py" --work "$work" --levels "${levels[@]}" --modes "${modes[@]}" \
    --corners "${corners[@]}" --drc "${reports[@]}" --global-route "${routes[@]}" \
    --overflow eq_part=0 eq_top=5 --pending "$pending" 2>&1)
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
  reset-phases) reset_phases ;;
  equiv) equiv ;;
  clock-report) clock_report ;;
  flat-timing) flat_timing ;;
  utilization) utilization ;;
  route-check) route_check ;;
  *) note "FAIL $check: unknown check" ;;
esac
finish
