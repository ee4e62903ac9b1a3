#!/bin/sh
# Runs the testbench with a monitor beside it in Poppy: tools/simulate_monitor.sh LOG FILELIST MONITOR PLUSARG...
# Registers start at 0 (two-state, as in the sign-off bench), because the stall-copy assertion of rtu_packet_unit
# has no reset qualifier and fails on the unknown first edge in four-state.
set -e
log=$1
files=$2
monitor=$3
shift 3
cache=$(dirname "$log")/cache
mkdir -p "$cache"
poppy sim -f "$files" --top rtu_tb --top "$monitor" --timescale 1ns/1ps --x-initial 0 --threads 1 \
  --cache "$cache" "$@" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
