#!/usr/bin/env bash
# Liberty arc check of the hand-off views
# usage: arc_check.sh [LEVEL/MODE/CORNER ...]

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=$(realpath -m "${HANDOFF:-$root/build/handoff}")
out=$handoff/check
optimism=0.010
pessimism=0.050
jobs=${CHECK_THREADS:-4}
started=$SECONDS
mkdir -p "$out"

if [ $# -gt 0 ]; then
  items=("$@")
else
  items=()
  for level in eq_part eq_top; do
    for mode in func_h func_n shift; do
      for corner in slow typ fast; do
        items+=("$level/$mode/$corner")
      done
    done
  done
fi

# Time one level in one mode and corner, then compare its view
check_one() {
  local item=$1
  local level mode corner name view sdc netlist status missing
  IFS=/ read -r level mode corner <<< "$item"
  name=${level}_${mode}_$corner
  view=${ARC_VIEW:-$handoff/$level/$name.lib}
  sdc=${ARC_SDC:-$handoff/work/$level/${level}_${mode}_views.sdc}
  netlist=$handoff/$level/${level}_physical.v
  for file in "$view" "$netlist" "$handoff/$level/${level}_$corner.spef" \
    "$sdc" "$handoff/work/$level/libs_${mode}_$corner.txt"; do
    if [ ! -s "$file" ]; then
      echo "FAIL $item: $file is missing"
      return
    fi
  done

  # Refuse constraints that drive the ports
  if grep -q "^set_driving_cell" "$sdc"; then
    echo "FAIL $item: $sdc sets a port driver, which a timing model counts into every arc"
    return
  fi

  # Refer the port delays to the ideal clock edge
  # Arcs are measured from the port, so neither the reference pin nor the input
  # delay changes any of them. report_checks -from never ends at a top reset
  # that gates a clock ahead of its reference pin, and the reports give four
  # digits, which at an input delay of 10 ns leave only 10 ps of resolution.
  sed -E -e 's/ -reference_pin \[get_pins \{[^}]*\}\]//' \
    -e 's/^(set_input_delay) [-+0-9.eE]+ /\1 0 /' "$sdc" > "$out/$name.sdc"

  CHECK_LIBS=$(cat "$handoff/work/$level/libs_${mode}_$corner.txt") CHECK_LEVEL=$level \
    CHECK_NETLIST=$netlist CHECK_SPEF=$handoff/$level/${level}_$corner.spef \
    CHECK_SDC=$out/$name.sdc CHECK_PATHS=$out/$name.paths \
    timeout "${ARC_TIMEOUT_S:-1200}" sta -no_init -exit "$root/tests/handoff/port_timing.tcl" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^port_timing.tcl: paths of" "$out/$name.log"; then
    echo "FAIL $item: the timing run ended with $status, see $out/$name.log"
    return
  fi

  # Refuse a netlist that lacks cells of the extraction
  # The view is written from the layout's database, so a cell left out here
  # (an antenna diode) takes its load off the level's timing alone.
  missing=$(grep -cE "\.spef line [0-9]+, (instance|net) .* not found" "$out/$name.log")
  if [ "$missing" -gt 0 ]; then
    echo "FAIL $item: $missing parasitics of the extraction are not in $netlist, see $out/$name.log"
    return
  fi
  python3 "$root/tests/handoff/compare_arcs.py" --view "$view" --paths "$out/$name.paths" \
    --sdc "$sdc" --optimism $optimism --pessimism $pessimism \
    --label "$item" --table "$out/$name.csv" || true
}
export -f check_one
export root handoff out optimism pessimism

echo "arc check: ${#items[@]} views, at most $optimism ns optimistic and $pessimism ns pessimistic, $jobs at a time"
printf '%s\n' "${items[@]}" | xargs -P "$jobs" -I{} bash -c 'check_one {}' | tee "$out/results"

passed=$(grep -c "^PASS " "$out/results")
failed=$(grep -c "^FAIL " "$out/results")
echo "arc check took $((SECONDS - started)) s, tables in $out"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#items[@]}" ]
