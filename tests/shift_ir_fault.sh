#!/bin/bash
# Shift drop check against a thinned tile grid
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/shift_ir_fault
rm -rf $work
mkdir -p $work

# Keep one M5 strap of each rail and drop the others with their vias
echo "fault thin_grid: removing most M5 straps from a copy of the tile's layout"
python3 - build/fex_lane/final.def $work/thin_grid.def <<'PY'
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS")))
end = lines.index("END SPECIALNETS")
strap = re.compile(r"^\s+(?:\+ ROUTED|NEW) M5 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)")
shape = re.compile(r"^\s+NEW M[2-5] \d+ \+ SHAPE (\w+) \( (\d+) \d+ \)(?: \( (\d+) \d+ \))?")

# Find each net's straps, and keep the first
removed = set()
net = None
kept = {}
for line in lines[start:end]:
    if line.lstrip().startswith("- "):
        net = line.split()[1]
    match = strap.match(line)
    if match and net in ("VDD", "VSS"):
        if net in kept:
            removed.add(int(match.group(1)))
        else:
            kept[net] = int(match.group(1))
if len(kept) != 2 or not removed:
    sys.exit("no M5 straps found on VDD and VSS")

# Drop the straps with every via and patch centred on them
output = lines[:start]
dropped = 0
for line in lines[start:end]:
    match = shape.match(line)
    if match and match.group(1) != "FOLLOWPIN" and not line.rstrip().endswith(";"):
        first = int(match.group(2))
        last = int(match.group(3) or first)
        if (first + last) // 2 in removed:
            dropped += 1
            continue
    output.append(line)
output += lines[end:]
open(sys.argv[2], "w").write("\n".join(output))
print(f"fault thin_grid: kept M5 straps at x {kept['VDD']} and {kept['VSS']}, "
      f"removed {len(removed)} straps and {dropped} wires, patches and vias")
PY
[ $? -eq 0 ] || { echo "fault thin_grid: cannot damage the layout"; exit 1; }

# Expect the tile's drop over its limit
echo "fault thin_grid: running the check on the tile, log in $work/thin_grid.log"
if LEVELS=fex_lane LANE_DEF=$work/thin_grid.def OUT_DIR=$work/thin_grid \
  bash scripts/shift_ir.sh > $work/thin_grid.log 2>&1; then
  echo "fault thin_grid: not caught"
  exit 1
fi
if grep -q "worst drop .* FAIL$" $work/thin_grid.log && grep -q "^SHIFT IR FAIL$" $work/thin_grid.log; then
  echo "fault thin_grid: caught, $(grep -m1 "worst drop .* FAIL$" $work/thin_grid.log | sed 's/^shift_ir: //')"
  exit 0
fi
echo "fault thin_grid: check failed without a drop over its limit"
exit 1
