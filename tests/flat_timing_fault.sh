#!/bin/bash
# Flat timing against damaged parasitics
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/flat_timing_fault
rm -rf $work
mkdir -p $work
status=0

# Expect the check to fail with the given line in its output
expect_fail() {
  local name=$1 text=$2
  shift 2
  echo "fault $name: running"
  if env "$@" MODES=func CORNERS=SS OUT_DIR=$work/$name bash scripts/flat_timing.sh > $work/$name.log 2>&1; then
    echo "fault $name: not caught"
    status=1
  elif grep -q -- "$text" $work/$name.log && grep -q "^FLAT TIMING FAIL$" $work/$name.log; then
    echo "fault $name: caught, $(grep -m1 -- "$text" $work/$name.log)"
  else
    echo "fault $name: check failed without '$text'"
    status=1
  fi
}

# Give the tile's wires a thousand times their resistance
sed 's/^\*R_UNIT 1 OHM$/*R_UNIT 1 KOHM/' build/fex_lane/final.spef > $work/resistive.spef
if cmp -s build/fex_lane/final.spef $work/resistive.spef; then
  echo "fault resistive_tile: the tile's parasitics have no R_UNIT line in ohms"
  exit 1
fi
expect_fail resistive_tile "setup WNS -" LANE_SPEF=$work/resistive.spef

# Leave out the top's parasitics
expect_fail missing_top_spef "cannot read $work/missing.spef" TOP_SPEF=$work/missing.spef

exit $status
