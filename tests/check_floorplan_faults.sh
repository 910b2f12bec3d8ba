#!/bin/bash
# Floorplan check against damaged layouts
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/floorplan_faults
mkdir -p $work
status=0

# Expect a failure naming the given text
expect_fail() {
  local name=$1 text=$2
  shift 2
  if python3 scripts/check_floorplan.py "$@" > $work/$name.log 2>&1; then
    echo "fault $name: not caught"
    status=1
  elif grep -q "FAIL: .*$text" $work/$name.log; then
    echo "fault $name: caught"
  else
    echo "fault $name: check failed without naming '$text'"
    status=1
  fi
}

# Move the first data pin of the tile off its edge
python3 - build/fex_lane/place.def $work/pin_off_edge.def <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(- in_op\[0\] \+ NET .*?\+ PLACED \( )(\d+) (\d+)"
text, count = re.subn(pattern, lambda m: f"{m.group(1)}{m.group(2)} 20000", text, count=1, flags=re.S)
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_fail pin_off_edge "every signal pin on the" --lane-def $work/pin_off_edge.def

# Turn a north tile so its pins face away from the spine
if [ -f build/fex_cluster/place.def ]; then
  sed -E '0,/^    - u_lane0 fex_lane (.*) FS ;/s//    - u_lane0 fex_lane \1 N ;/' build/fex_cluster/place.def > $work/turned_tile.def
  expect_fail turned_tile "u_lane0 orientation" --lane-def build/fex_lane/place.def \
    --top-def $work/turned_tile.def --lane-lef build/fex_lane/fex_lane.lef
fi

# Break one tile chain by cutting the scan input of its first flop
python3 - build/fex_lane/place.def $work/broken_chain.def <<'PY'
import re, sys
text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
text, count = re.subn(r" \( (\S+) SI \)", "", text[nets:], count=1)
text = open(sys.argv[1]).read()[:nets] + text
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_fail broken_chain "chain [0-3] runs" --lane-def $work/broken_chain.def

exit $status
