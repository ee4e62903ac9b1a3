#!/usr/bin/env bash
# The checks of every landing. Each step runs even when an earlier one failed; the last line counts them.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff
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

# Sign-off's function checks at both levels. The tile's run goes in the background on threads of its own, because
# the top's mutants take the longest of all steps; its output follows once the top's run has ended. Unless THREADS
# is given, the top's run takes the cores that the tile's leaves: simulations give the same results at any count,
# while the layout steps below keep THREADS, since a placement repeats exactly only at a fixed count.
side_threads=${SIDE_THREADS:-4}
cores=$(nproc)
function_threads=${THREADS:-$(( cores > side_threads + 2 ? cores - side_threads : 2 ))}
mkdir -p build
signoff run signoff/rtu_tile.toml --only lock,design,bench,coverage,mutants -j "$side_threads" --out $out/ci_tile \
  > build/ci_tile_function.log 2>&1 &
tile_function=$!
tile_start=$SECONDS
step top-function signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants -j "$function_threads" \
  --out $out/ci_top

# The step's own time counts only the wait, so the run's whole time is printed with its output
background() {
  local status=0
  wait "$1" || status=$?
  cat "$2"
  echo "ran for $((SECONDS - tile_start)) s beside top-function"
  return $status
}
step tile-function background $tile_function build/ci_tile_function.log

# The tile's flow through global placement, its constraint and supply checks, and equivalence with the RTL
step tile-placement make gpl-tile THREADS="$threads"
step tile-equivalence make equivalence-tile THREADS="$threads"

# Scan shift through every chain of the tile's stitched netlist, and the check's rejection of broken chains
stitched=build/rtu_tile/7_scan_stitch.v
step tile-scan-shift make scan-shift LEVEL=tile NETLIST=$stitched TILE_NETLIST=$stitched
step scan-shift-rejects make scan-shift-fails TILE_NETLIST=$stitched

# The rejection of bad inputs by the skew check and by the target checks (channels, SLVT share, cell count,
# utilization, step bound and stalled power)
step skew-check-rejects make check-skew-fails
step target-checks-reject make targets-reject

# No control output of the top unknown after its resets, and the check's rejection of a missing reset
step reset-x make reset-x
step reset-x-rejects make reset-x-fails

# Floorplan and scan targets on the placed tile, and the check's rejection of a bad one
step tile-floorplan make LEVEL=tile build/rtu_tile/8_placed.def build/rtu_tile/check_floorplan.ok THREADS="$threads"
step floorplan-check-rejects make check-floorplan-bad

# Constraints and taps of each level before routing
step tile-early signoff run signoff/rtu_tile.toml --early build/rtu_tile/8_placed.def -j "$threads" --out $out/ci_tile_early
step top-synthesis make synth-top THREADS="$threads"
step top-early signoff run signoff/rtu_top.toml --early build/rtu_top/synth.v -D tile_views=build/rtu_tile -j "$threads" --out $out/ci_top_early

# Documents build without errors
step documents python3 scripts/check_docs.py doc/*.rst README.rst

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
