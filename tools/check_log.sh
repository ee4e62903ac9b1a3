#!/bin/sh
# Fails where a layout session's log shows a constraint that matched nothing: OpenSTA's "not found" warnings
# (STA-0363 to STA-0366 and the like) and laypnr's "keeps nothing" for an empty filter.
log=$1
if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|keeps nothing|matches nothing)' "$log"; then
  echo "constraints that match nothing in $log" >&2
  exit 1
fi
