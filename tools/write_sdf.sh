#!/usr/bin/env bash
# Delays of a loaded design into SDF
# usage: write_sdf.sh SCRIPT LOG

set -u
script=$1
log=$2

# The router leaves out the delays of set and reset arcs unless asked.
export SDF_WRITE_OPTIONS="-compute_unused_arcs"
timeout "${ROUTER_TIMEOUT_S:-900}" laypnr -no_init -threads "${CHECK_THREADS:-4}" -exit "$script" > "$log" 2>&1
