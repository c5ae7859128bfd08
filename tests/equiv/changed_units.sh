#!/usr/bin/env bash
# Equivalence of every changed unit with an earlier release
# usage: changed_units.sh [COMMIT [UNIT...]]
# Every module whose file differs from COMMIT is proved against its version
# there, except the units whose logic is meant to change (EXPECTED_CHANGES).
# Each proof covers the unit's own logic, with its submodules as black boxes:
# a changed submodule has a proof of its own, and an unchanged one is the
# same text on both sides. UNIT_RTL names the tree to prove, rtl/ by default,
# and further words name the units to prove. A proof without an answer
# counts as a failure.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:-8b97b2f}
shift
chosen=" $* "
tree=$(realpath "${UNIT_RTL:-$root/rtl}")
work=$(realpath -m "${BUILD:-$root/build}")/equiv_units
expected=${EXPECTED_CHANGES:-slot_sched eq_top}
export CHECK_THREADS=${CHECK_THREADS:-4}
mkdir -p "$work"
results=$work/results.txt
: > "$results"

# List the changed units, from the tree's files against the commit's
units=()
for file in "$tree"/*.sv; do
  unit=$(basename "$file" .sv)
  case $unit in *_pkg) continue ;; esac
  if ! git -C "$root" show "$commit:rtl/$unit.sv" 2>/dev/null | cmp -s - "$file"; then
    units+=("$unit")
  fi
done
echo "changed units against $commit: ${units[*]:-none}"

# Prove each one that is meant to be unchanged
for unit in "${units[@]}"; do
  if [[ " $expected " == *" $unit "* ]]; then
    echo "SKIP $unit: its logic is meant to change"
    continue
  fi
  [ "$chosen" = "  " ] || [[ "$chosen" == *" $unit "* ]] || continue
  children=$(sed -n 's/^ *\([a-z_0-9]*\) *u_[a-z_0-9]* *(.*$/\1/p' "$tree/$unit.sv" | sort -u \
    | while read -r child; do [ -f "$tree/$child.sv" ] && echo "$child"; done | tr '\n' ' ')
  echo "proving $unit${children:+, with black boxes $children}"
  UNIT_BOXES=$children UNIT_RTL=$tree bash "$root/tools/equiv_unit.sh" "$unit" "$commit" "$work/$unit" > "$work/$unit.log" 2>&1
  tail -1 "$work/$unit.log" | tee -a "$results"
done

passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
