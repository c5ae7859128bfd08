#!/usr/bin/env bash
# One sizing round of the clock-select stage
# usage: clock_select_round.sh NAME BASE
# Extracts the sized top as sign-off does, searches the core sizes, the
# cfg_clk sizes (single changes, then the modelled best) and the best of both
# together on those parasitics, and writes the size table of the chosen set.

set -eu
name=$1
base=$2
build=${BUILD:-build}
sizes=$build/eq_top/size_rounds/$name
mkdir -p "$sizes"

# Extract the sized top as sign-off does
echo "size_round: $name: extraction"
signoff run signoff/eq_top.toml -D build="$build" --only parasitics -j "${SIGNOFF_CORES:-4}" --out "$build/signoff/eq_top" \
  > "$sizes/parasitics.log" 2>&1 || { tail -5 "$sizes/parasitics.log"; exit 1; }

# Search each group, then both together
search() {
  local folder=$1
  local prepare=$2
  local judge=$3
  make --no-print-directory top-size-search THREADS=2 SIZE_DIR="$sizes/$folder" SIZE_PREPARE="$prepare" \
    SIZE_JUDGE="$judge" > "$sizes/$folder.log" 2>&1 || { tail -20 "$sizes/$folder.log"; exit 1; }
  grep "group,\|modelled" "$sizes/$folder.log" | sed "s/^/size_round: $name: $folder: /"
}
search core "--group core" "--top 80 --pairs 0 --base $base"
search singles "--group cfg --singles" "--top 5 --pairs 0"
search model "--model $sizes/singles --base $base --keep 1500" "--top 80 --pairs 0 --base $base"
search pairs "--pairs $sizes/core $sizes/model" "--pairs 0 --base $base"

# Write the table of the chosen sizes
python3 flow/eq_top/clock_select_search.py choose --out "$sizes/pairs" --base "$base" > "$sizes/choice.txt"
grep "^size_search" "$sizes/choice.txt"
{
  sed -n '/^# instance/q;p' flow/eq_top/clock_select_sizes.tsv
  echo "# instance or cfg_clk delay chain position	master"
  grep -v "^size_search" "$sizes/choice.txt"
} > "$sizes/clock_select_sizes.tsv"
echo "size_round: $name: table in $sizes/clock_select_sizes.tsv"
