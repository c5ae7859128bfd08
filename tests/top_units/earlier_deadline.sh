#!/usr/bin/env bash
# Slot scheduler bench on an earlier release's slot_sched, which must fail
# usage: earlier_deadline.sh [COMMIT]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:-8b97b2f}
build=${BUILD_DIR:-$root/build/tests/top_units_$commit}
mkdir -p "$build"

# Take the earlier slot_sched and give it an unread after_switch input
# Release 2.0 has no such port, and the bench connects it.
echo "earlier deadline: slot_sched from $commit"
git -C "$root" show "$commit:rtl/slot_sched.sv" > "$build/slot_sched.sv" || exit 2
if ! grep -q "after_switch" "$build/slot_sched.sv"; then
  sed -i 's/^\(  input  logic \[16:0\]      slot_length,\)$/\1\n  input  logic             after_switch,/' "$build/slot_sched.sv"
  grep -q "after_switch" "$build/slot_sched.sv" || { echo "earlier deadline: no slot_length port to follow"; exit 2; }
  echo "earlier deadline: after_switch added as an unread input"
fi

# Run the top units with it and require the slot_sched bench to fail
SLOT_SCHED=$build/slot_sched.sv BUILD_DIR=$build bash "$root/tests/top_units/run.sh" > "$build/run.log" 2>&1
grep "^ERROR\|^PASS slot_sched\|^FAIL slot_sched" "$build/slot_sched/run.log"
if grep -q "^FAIL slot_sched bench" "$build/slot_sched/run.log"; then
  echo "PASS earlier deadline: the slot_sched bench fails on $commit's slot_sched"
else
  echo "FAIL earlier deadline: the slot_sched bench did not fail on $commit's slot_sched, see $build/run.log"
  exit 1
fi
