#!/usr/bin/env bash
# Top-unit benches on release 2.1's RTL, which each fault bench must fail
# usage: release_2_1_faults.sh [COMMIT]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:-f436f25}
build=${BUILD_DIR:-$root/build/tests/top_units_$commit}
rm -rf "$build"
mkdir -p "$build"

# Export the release's RTL beside the benches of this checkout
echo "release faults: RTL from $commit"
git -C "$root" archive "$commit" rtl | tar -x -C "$build" || exit 2

# Run every top-unit bench on it
RTL_DIR=$build/rtl BUILD_DIR=$build/run bash "$root/tests/top_units/run.sh" > "$build/run.log" 2>&1

# Require a failing pass line, not a build failure, from each fault bench
# axi_front runs four times: held requests, the reset crossing, the
# response latency and the responses held across a core reset.
status=0
for expected in clk_ctrl:1 mode_ctrl:1 smp_fifo:1 slot_sched:1 sram_reset:1 out_arb:1 axi_front:4; do
  name=${expected%:*}
  count=${expected#*:}
  failed=$(grep -c "^FAIL $name bench" "$build/run.log")
  if [ "$failed" -eq "$count" ]; then
    echo "release faults: $name fails $failed of $count runs on $commit, as it must"
    grep "^FAIL $name bench" "$build/run.log" | sed 's/^/  /'
  else
    echo "release faults: $name fails $failed of $count runs on $commit"
    grep "^PASS $name bench\|$name: build failed" "$build/run.log" | sed 's/^/  /'
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS release faults: every fault bench fails on $commit"
else
  echo "FAIL release faults: see $build/run.log"
fi
exit $status
