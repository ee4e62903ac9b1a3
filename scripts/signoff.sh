#!/usr/bin/env bash
# Both levels from the committed files to GDS and hand-off views, the sign-off command on each level, then the
# project's own checks on the final layouts. Every step runs even when an earlier one failed; the last line counts
# them, and the failures are the next work.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Layout of both levels and their views; the top is built on the routed tile's views
step layout make handoff-top THREADS="$threads"

# The sign-off command, the tile first, since the top's levels check reads the tile's run
step tile-signoff signoff run signoff/rtu_tile.toml -j "$threads" --out build/signoff/rtu_tile
step top-signoff signoff run signoff/rtu_top.toml -j "$threads" --out build/signoff/rtu_top

# Scan shift through every chain of the final netlists, and no control output unknown after reset
tile=build/rtu_tile/11_final
top=build/rtu_top/11_final
step tile-scan-shift make scan-shift LEVEL=tile NETLIST=$tile.v TILE_NETLIST=$tile.v
step top-scan-shift make scan-shift LEVEL=top NETLIST=$top.v TILE_NETLIST=$tile.v
step reset-x make reset-x

# Targets that the command does not measure, and skew across the levels and flat timing on the routed layouts,
# both with the final stage's extracted parasitics
extracted=(TILE_SPEF_SS=$tile.spef TOP_SPEF_SS=$top.spef PARASITICS="extracted by the final layout stage")
step targets make targets
step skew make skew TILE_DEF=$tile.def TOP_DEF=$top.def "${extracted[@]}"
step flat-timing make flat-timing TILE_DEF=$tile.def TOP_DEF=$top.def TILE_NETLIST=$tile.v TOP_NETLIST=$top.v \
  "${extracted[@]}"

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
