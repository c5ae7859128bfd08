#!/usr/bin/env bash
# Top-unit benches on release 2.2's RTL, which each fault bench must fail
# usage: release_2_2_faults.sh [COMMIT]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
commit=${1:-7be9621}
build=${BUILD_DIR:-$root/build/tests/top_units_$commit}
rm -rf "$build"
mkdir -p "$build"

# Export the release's RTL beside the benches of this checkout
echo "release faults: RTL from $commit"
git -C "$root" archive "$commit" rtl | tar -x -C "$build" || exit 2

# Run every top-unit bench on it
RTL_DIR=$build/rtl BUILD_DIR=$build/run bash "$root/tests/top_units/run.sh" > "$build/run.log" 2>&1

# Require a failing pass line, not a build failure, from each fault bench
# clk_ctrl fails on a core and cfg reset in a handover. axi_front fails its
# reset crossing, response latency and held response runs, and passes its
# held requests.
status=0
for expected in clk_ctrl:1 axi_front:3; do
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
