#!/bin/bash
# Cell mix check against damaged tile layouts
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/cell_mix_fault
rm -rf $work
mkdir -p $work
status=0

# Expect a failure naming the given text
expect_fail() {
  local name=$1 text=$2 lane_def=$3
  echo "fault $name: running"
  if python3 scripts/cell_mix.py --lane-def $lane_def --top-def build/fex_cluster/final.def \
    --lane-lef build/fex_lane/fex_lane.lef > $work/$name.log 2>&1; then
    echo "fault $name: not caught"
    status=1
  elif grep -q "FAIL: .*$text" $work/$name.log && grep -q "^CELL MIX FAIL" $work/$name.log; then
    echo "fault $name: caught, $(grep -m1 "FAIL: .*$text" $work/$name.log | sed 's/^ *//')"
  else
    echo "fault $name: check failed without naming '$text'"
    status=1
  fi
}

# Swap every RVT cell of the tile for its SLVT twin
sed -E 's/^(    - \S+ \S+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' build/fex_lane/final.def > $work/slvt_tile.def
if cmp -s build/fex_lane/final.def $work/slvt_tile.def; then
  echo "fault slvt_tile: no RVT cell to swap"
  exit 1
fi
expect_fail slvt_tile "SLVT" $work/slvt_tile.def

# Cut tile chain 1 behind its scan input
python3 - build/fex_lane/final.def $work/cut_chain.def <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"(- scan_in\[1\] \( PIN scan_in\[1\] \)) \( \S+ \S+ \)", r"\1", text, count=1)
if count != 1:
    sys.exit("no load on scan_in[1]")
open(sys.argv[2], "w").write(text)
PY
[ $? -eq 0 ] || { echo "fault cut_chain: cannot damage the layout"; exit 1; }
expect_fail cut_chain "tile chain 1 from scan_in" $work/cut_chain.def

exit $status
