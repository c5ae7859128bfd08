#!/usr/bin/env bash
# Measure a round's best size sets on their own layouts
# usage: clock_select_measure.sh ROUND [COUNT [FIRST [STEP]]]
# The search predicts each set from the built routes, and the sizing stage
# then reroutes the changed nets, which moves the pulses by a few picoseconds.
# Each set is therefore applied, extracted as sign-off does and timed again,
# best first, and the first set that passes on its own layout and keeps the
# route check's slack is kept. CHOOSE_MARGIN (ps, 8 unless set) is the room
# that the ranking keeps inside each insertion's bound. Rows
# of the current table that the search does not size (the sample mux) are
# kept in every candidate.

set -eu
round=$1
count=${2:-12}
first=${3:-1}
step=${4:-1}
build=${BUILD:-build}
sizes=$build/eq_top/size_rounds/$round
table=${SIZE_TABLE:-flow/eq_top/clock_select_sizes.tsv}
measured=$sizes/measured
mkdir -p "$measured"

# Rank the passing sets of the round's last search
python3 flow/eq_top/clock_select_search.py choose --out "$sizes/pairs" --base "$sizes/core" --margin "${CHOOSE_MARGIN:-8}" \
  --tables "$measured/ranked" --list "$count" > "$measured/choose.log"
grep "^size_search: wrote" "$measured/choose.log"

# Measure every STEP-th set from FIRST, so that several build folders can share a round
for number in $(seq "$first" "$step" "$count"); do
  rank=$(printf rank%02d "$number")
  ranked=$measured/ranked/$rank.tsv
  [ -f "$ranked" ] || break

  # Write the candidate table
  candidate=$measured/$rank.tsv
  {
    sed -n '/^# instance/q;p' "$table"
    echo "# instance or cfg_clk delay chain position	master"
    grep "^u_clk_ctrl.u_smp_mux" "$table" || true
    grep -v "^#" "$ranked"
  } > "$candidate"
  echo "size_measure: $rank: $(head -1 "$ranked" | sed 's/^# //')"

  # Apply it and extract the layout as sign-off does
  make --no-print-directory top-gds THREADS="${THREADS:-8}" SIZE_TABLE="$candidate" > "$measured/$rank.layout.log" 2>&1 \
    || { tail -20 "$measured/$rank.layout.log"; exit 1; }
  signoff run signoff/eq_top.toml -D build="$build" --only parasitics -j "${SIGNOFF_CORES:-8}" --out "$build/signoff/eq_top" \
    > "$measured/$rank.parasitics.log" 2>&1 || { tail -5 "$measured/$rank.parasitics.log"; exit 1; }

  # Time the sizes as built on that extraction
  make --no-print-directory top-size-search THREADS=2 SIZE_TABLE="$candidate" SIZE_DIR="$measured/$rank" \
    SIZE_PREPARE="--group cfg --singles" SIZE_JUDGE="--top 5 --pairs 0" > "$measured/$rank.search.log" 2>&1 \
    || { tail -20 "$measured/$rank.search.log"; exit 1; }
  status=0
  python3 flow/eq_top/clock_select_search.py measure --out "$measured/$rank" --base "$sizes/core" \
    > "$measured/$rank.verdict" || status=$?
  sed "s/^/size_measure: $rank: /" "$measured/$rank.verdict"
  # The sizes move the AXI registers' clock in shift, which the search does not
  # time, so a set must also keep the route check's slack in every mode
  if [ "$status" -eq 0 ]; then
    make --no-print-directory route-check BUILD="$build" > "$measured/$rank.route.log" 2>&1 || status=$?
    grep "slack" "$measured/$rank.route.log" | sed "s/^/size_measure: $rank: /"
  fi
  if [ "$status" -eq 0 ]; then
    cp "$candidate" "$sizes/clock_select_sizes.tsv"
    echo "size_measure: $rank passes on its own layout; table in $sizes/clock_select_sizes.tsv"
    exit 0
  fi
done
echo "size_measure: none of the sets from $first to $count (step $step) passes on its own layout"
exit 1
