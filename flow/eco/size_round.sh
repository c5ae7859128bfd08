#!/usr/bin/env bash
# One sizing round of the clock-select ECO
# usage: size_round.sh NAME BASE
# Extracts the ECO's routed top as sign-off does, searches the core sizes, the
# cfg_clk sizes (single changes, then the modelled best) and the best of both
# together on those parasitics, and prints the ECO settings of the chosen set.

set -eu
name=$1
base=$2
build=${BUILD:-build}
sizes=$build/eco/rounds/$name
mkdir -p "$sizes"

# Extract the routed ECO as sign-off does
echo "size_round: $name: extraction"
signoff run signoff/eq_top_eco.toml --only parasitics -j "${SIGNOFF_CORES:-4}" --out "$build/signoff/eq_top_eco" \
  > "$sizes/parasitics.log" 2>&1 || { tail -5 "$sizes/parasitics.log"; exit 1; }

# Search each group, then both together
search() {
  local folder=$1
  local prepare=$2
  local judge=$3
  make --no-print-directory eco-size-search THREADS=2 SIZE_DIR="$sizes/$folder" SIZE_PREPARE="$prepare" \
    SIZE_JUDGE="$judge" > "$sizes/$folder.log" 2>&1 || { tail -20 "$sizes/$folder.log"; exit 1; }
  grep "group,\|modelled" "$sizes/$folder.log" | sed "s/^/size_round: $name: $folder: /"
}
search core "--group core" "--top 80 --pairs 0 --base $base"
search singles "--group cfg --singles" "--top 5 --pairs 0"
search model "--model $sizes/singles --base $base --keep 1500" "--top 80 --pairs 0 --base $base"
search pairs "--pairs $sizes/core $sizes/model" "--pairs 0 --base $base"
python3 flow/eco/size_search.py choose --out "$sizes/pairs" --base "$base" | tee "$sizes/choice.txt"
