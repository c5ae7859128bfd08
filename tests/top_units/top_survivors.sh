#!/usr/bin/env bash
# Top-unit benches on the top's mutant survivors that the locked testbench cannot reach
# usage: top_survivors.sh
#
# Sign-off's mutant check of eq_top drew two mutants in logic that only acts
# when the core and cfg resets are asserted together after power-up, or when
# an AXI transfer is taken while core_rst_n is asserted. The locked top-level
# testbench does neither, so they survive there. Each is put into a copy of
# the RTL here, and the top-unit benches must fail on it.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/top_survivors}
status=0

# name, file, line text, mutated text, bench that must fail
survivors=(
  "select_clear_sync|clk_ctrl.sv|    .d     (resets_apart),|    .d     (!resets_apart),|clk_ctrl"
  "read_cut|axi_front.sv|      read_cut <= (read_cut \|\| (!front_up \&\& ar_held)) \&\& !read_done;|      read_cut <= (read_cut \|\| (!front_up \&\& ar_held)) \&\& 1'b0;|axi_front"
  "write_cut|axi_front.sv|      write_cut <= (write_cut \|\| (!front_up \&\& (aw_held \|\| w_held))) \&\& !write_done;|      write_cut <= (write_cut \|\| (!front_up \&\& (aw_held \|\| w_held))) \&\& 1'b0;|axi_front"
)

for entry in "${survivors[@]}"; do
  IFS='|' read -r name file before after bench <<< "$(echo "$entry" | sed 's/\\|/\x01/g')"
  before=$(echo "$before" | tr '\001' '|' | sed 's/\\&/\&/g')
  after=$(echo "$after" | tr '\001' '|' | sed 's/\\&/\&/g')
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"
  python3 - "$work/rtl/$file" "$before" "$after" <<'PY' || { echo "FAIL survivors $name: the line to mutate is not in $file"; status=1; continue; }
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
if text.count(before + "\n") != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before + "\n", after + "\n"))
PY
  RTL_DIR=$work/rtl BUILD_DIR=$work/run bash "$root/tests/top_units/run.sh" > "$work/run.log" 2>&1
  failed=$(grep -c "^FAIL $bench bench" "$work/run.log")
  built=$(grep -c "^$bench: build failed" "$work/run.log")
  if [ "$failed" -gt 0 ] && [ "$built" -eq 0 ]; then
    echo "PASS survivors $name: $bench fails $failed run(s) with the mutant in $file"
  else
    echo "FAIL survivors $name: $bench does not fail with the mutant in $file (see $work/run.log)"
    status=1
  fi
done
exit $status
