#!/bin/bash
# Clock tree check against a swapped clock buffer
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/clock_tree_fault
rm -rf $work
mkdir -p $work

# Swap the buffer that drives u_lane7's clock pin for the slowest hold buffer
echo "fault slow_tile_clock: swapping the buffer on u_lane7's clock pin"
python3 - build/fex_cluster/final.v $work/slow_tile_clock.v <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
clock_net = re.search(r"^ fex_lane u_lane7 \(\.clk\(([^()]+)\)", text, re.M).group(1)
driver = re.compile(r"^ (BUFx\w+) (\S+) \(\.A\([^()]+\),\s*\.Y\(" + re.escape(clock_net) + r"\)\);", re.M)
match = driver.search(text)
if match is None:
    sys.exit(f"no buffer drives {clock_net}")
print(f"fault slow_tile_clock: {match.group(2)} from {match.group(1)} to HB4xp67_ASAP7_75t_R")
start, end = match.span(1)
text = text[:start] + "HB4xp67_ASAP7_75t_R" + text[end:]
open(sys.argv[2], "w").write(text)
PY
[ $? -eq 0 ] || { echo "fault slow_tile_clock: cannot damage the netlist"; exit 1; }

# Expect a failure on skew or insertion at the slow corner
if TOP_NETLIST=$work/slow_tile_clock.v MODES=func CORNERS=SS OUT_DIR=$work/slow_tile_clock \
  bash scripts/clock_tree.sh > $work/slow_tile_clock.log 2>&1; then
  echo "fault slow_tile_clock: not caught"
  exit 1
fi
if grep -q "over the limit" $work/slow_tile_clock.log && grep -q "^CLOCK TREE FAIL$" $work/slow_tile_clock.log; then
  echo "fault slow_tile_clock: caught, $(grep -m1 "insertion .* skew" $work/slow_tile_clock.log)"
  exit 0
fi
echo "fault slow_tile_clock: check failed without a figure over its limit"
exit 1
