#!/bin/bash
# Hold trace against damaged parasitics and a layout without hold buffers
set -uo pipefail
cd "$(dirname "$0")/.."
build=${1:-${BUILD:-build}}
work=${WORK:-build/hold_trace_fault}
rm -rf "$work"
mkdir -p "$work"
status=0
db=$build/fex_lane/final.odb
spef=$build/fex_lane/final.spef
unrepaired=$build/fex_lane/place.odb
for path in "$db" "$spef" "$unrepaired"; do
  [ -f "$path" ] || { echo "fault setup: missing $path"; exit 1; }
done

# Trace the tile in one mode, with the given files in place of its own
run() {
  local name=$1
  shift
  python3 scripts/hold_trace.py --level fex_lane --modes func --db "$db" --spef "$spef" --out $work/$name "$@" \
    > $work/$name.log 2>&1
}

# Expect the trace to fail with a line that matches the given pattern
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "fault $name: running"
  if run $name "$@"; then
    echo "fault $name: not caught"
    status=1
  elif grep -Eq -- "$pattern" $work/$name.log && grep -q "^HOLD TRACE FAIL$" $work/$name.log; then
    echo "fault $name: caught, $(grep -Em1 -- "$pattern" $work/$name.log)"
  else
    echo "fault $name: failed without a line matching '$pattern'"
    status=1
  fi
}

# Check the intact tile first
echo "intact: running"
if run intact; then
  echo "intact: passes, $(grep -m1 'worst slack through a hold buffer' $work/intact.log | sed 's/^ *//')"
else
  echo "intact: fails, see $work/intact.log"
  exit 1
fi

# Leave out the parasitics
expect_fail missing_spef "missing file $work/absent.spef" --spef $work/absent.spef

# Keep only the first half of the nets' parasitics
nets=$(grep -c '^\*D_NET' "$spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep { print }' "$spef" > $work/half.spef
expect_fail half_spef "parasitics incomplete" --spef $work/half.spef

# Trace the placed tile, which holds no hold buffers yet
expect_fail no_hold_buffers "no hold buffers in .*place.odb" --db "$unrepaired"

exit $status
