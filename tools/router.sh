#!/usr/bin/env bash
# One Tcl script in the router
# usage: router.sh SCRIPT LOG

set -u
script=$1
log=$2
timeout "${ROUTER_TIMEOUT_S:-900}" laypnr -no_init -threads "${CHECK_THREADS:-4}" -exit "$script" > "$log" 2>&1
