#!/bin/bash
# Tile budgets against missing parasitics, a missing tile, damaged lines and a budget above the top's
set -uo pipefail
cd "$(dirname "$0")/.."
build=${1:-${BUILD:-build}}
top=${TOP_DIR:-$build/fex_cluster}
lane=${LANE_DIR:-$build/fex_lane}
sdc_dir=${SDC_DIR:-$build/flat_timing/budgets}
hold_trace=${HOLD_TRACE:-$build/hold_trace/fex_lane/hold_buffers.tsv}
work=${WORK:-build/tile_budgets_fault}
rm -rf "$work"
mkdir -p "$work"
status=0
for path in "$top/final.v" "$top/final.spef" "$top/final.odb" "$lane/final.v" "$lane/final.spef" "$lane/final.odb" \
    "$lane/fex_lane.ff.lib" "$lane/fex_lane.ss.lib" "$sdc_dir/fex_cluster.func.sdc" "$hold_trace"; do
  [ -f "$path" ] || { echo "fault setup: missing $path"; exit 1; }
done

# Measure functional mode alone, with the given files in place of the layout's own
run() {
  local name=$1
  shift
  python3 scripts/tile_budgets.py --modes func --top-netlist "$top/final.v" --top-spef "$top/final.spef" \
    --top-db "$top/final.odb" --lane-netlist "$lane/final.v" --lane-spef "$lane/final.spef" \
    --lane-db "$lane/final.odb" --lane-lib-ff "$lane/fex_lane.ff.lib" --lane-lib-ss "$lane/fex_lane.ss.lib" \
    --sdc-dir "$sdc_dir" --hold-trace "$hold_trace" --out "$work/$name" "$@" > "$work/$name.log" 2>&1
}

# Expect the run to fail with a line that matches the given pattern
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "fault $name: running"
  if run "$name" "$@"; then
    echo "fault $name: not caught"
    status=1
  elif grep -Eq -- "$pattern" "$work/$name.log" && grep -q "^TILE BUDGETS FAIL$" "$work/$name.log"; then
    echo "fault $name: caught, $(grep -Em1 -- "$pattern" "$work/$name.log" | sed 's/^ *//')"
  else
    echo "fault $name: failed without a line matching '$pattern'"
    status=1
  fi
}

# Check the intact layout first
echo "intact: running"
if run intact; then
  echo "intact: passes, $(grep -m1 -A1 '^Proposed' "$work/intact.log" | tail -1 | sed 's/^ *//')"
else
  echo "intact: fails, see $work/intact.log"
  exit 1
fi

# Leave out the top's parasitics
expect_fail missing_spef "missing file $work/absent.spef" --top-spef "$work/absent.spef"

# Take u_lane5 out of the top's netlist
awk '/^ *fex_lane u_lane5 / { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' "$top/final.v" \
  > "$work/seven_tiles.v"
expect_fail missing_tile "found 7 tile copies, not 8" --top-netlist "$work/seven_tiles.v"

# Cut one row of the hold trace short
awk -F '\t' 'NR == 2 { NF = 5 } { print }' OFS='\t' "$hold_trace" > "$work/cut_row.tsv"
expect_fail cut_trace_row "cut_row.tsv:2: cannot parse the line" --hold-trace "$work/cut_row.tsv"

# Raise the issue inputs' minimum delay above what the top gives, in a copy of the tile's constraints
mkdir -p "$work/constraints"
cp constraints/fex_lane.*.sdc "$work/constraints/"
sed -i "s|^source constraints/fex_lane.boundary.sdc$|source $work/constraints/fex_lane.boundary.sdc|" \
  "$work"/constraints/fex_lane.{func,shift,capture}.sdc
sed -i 's/-min [-0-9.]* \$issue_inputs$/-min 47 $issue_inputs/' "$work/constraints/fex_lane.boundary.sdc"
for mode in func shift capture; do
  grep -q "^source $work/constraints/fex_lane.boundary.sdc$" "$work/constraints/fex_lane.$mode.sdc" ||
    { echo "fault setup: $work/constraints/fex_lane.$mode.sdc still sources the checkout's boundary file"; exit 1; }
done
grep -q -- '-min 47 \$issue_inputs$' "$work/constraints/fex_lane.boundary.sdc" ||
  { echo "fault setup: no issue inputs' minimum delay to raise in $work/constraints"; exit 1; }
expect_fail issue_budget_47 "func: budgets too kind at .*in_op\[[0-9]+\]" --lane-sdc-dir "$work/constraints"

# Garble the total of the first net in the top's parasitics
awk '!done && /^\*D_NET / { $3 = $3 "x"; done = 1 } { print }' "$top/final.spef" > "$work/garbled.spef"
expect_fail garbled_spef "flat func FF session failed" --top-spef "$work/garbled.spef"
rm -f "$work/garbled.spef" "$work/seven_tiles.v"

exit $status
