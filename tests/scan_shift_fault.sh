#!/bin/bash
# Shift simulation against damaged netlists
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/scan_shift_fault
tile_netlist=build/fex_lane/final.v
top_netlist=build/fex_cluster/final.v
if [ ! -f "$top_netlist" ] && [ -f build/fex_cluster/place.v ]; then
  top_netlist=build/fex_cluster/place.v
fi
rm -rf $work
mkdir -p $work
caught=0

# Pass the good netlists first
echo "shift fault: running the good netlists"
if ! bash scripts/scan_shift.sh --work $work/good --tile-netlist $tile_netlist --top-netlist $top_netlist > $work/good.log 2>&1; then
  tail -5 $work/good.log
  echo "shift fault: the good netlists fail, so no fault can be judged"
  echo "shift fault: FAIL"
  exit 1
fi
echo "shift fault: good netlists pass"

# Move the first top flop of chain 8 in front of tile 2, which shifts on pair 1
echo "shift fault: restitching chain 8 from a top flop on pair 0 into tile 2 on pair 1"
python3 - $top_netlist $work/restitched.v <<'PY' || { echo "shift fault: FAIL"; exit 1; }
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

# Index every instance's pins, keeping each net's text as written
cells = {}
loads = {}
for match in instance.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    cells[match.group(2)] = (match.group(1), pins, match)
    for name, value in pins.items():
        if not value.startswith("{"):
            loads.setdefault(value.strip(), []).append((match.group(2), name))


def bus(value):
    return [part.strip() for part in value.strip("{}").split(",")]


def is_buffer(name):
    return re.match(r"(BUF|HB)", cells[name][0]) is not None


def next_flop_input(net):
    """Follow buffers from net to the SI pin of the next scan flop."""
    while True:
        for name, pin_name in loads.get(net.strip(), []):
            if cells[name][0].startswith("SDF") and pin_name == "SI":
                return name, net
        for name, pin_name in loads.get(net.strip(), []):
            if is_buffer(name) and pin_name == "A":
                net = cells[name][1]["Y"]
                break
        else:
            sys.exit(f"shift fault: no scan flop behind net {net}")


tile = cells["u_lane2"][1]
tile_in = bus(tile["scan_in"])[-1]
tile_out = bus(tile["scan_out"])[-1]
first, first_si = next_flop_input(tile_out)
first_qn = cells[first][1]["QN"]
second, second_si = next_flop_input(first_qn)
print(f"shift fault: {first.strip()} moves between scan_in[8] and u_lane2, ahead of {second.strip()}")

# Rewrite three connections
edits = []


def replace(name, old_text, new_text):
    match = cells[name][2]
    body = match.group(3)
    if body.count(old_text) != 1:
        sys.exit(f"shift fault: cannot find {old_text} in {name}")
    edits.append((match.start(3), match.end(3), body.replace(old_text, new_text)))


ports = bus(tile["scan_in"])
replace("u_lane2", ".scan_in({" + ",\n    ".join(ports) + "})",
        ".scan_in({" + ",\n    ".join(ports[:-1] + [first_qn.strip()]) + "})")
replace(first, f".SI({first_si})", f".SI({tile_in})")
if second_si.strip() == first_qn.strip():
    replace(second, f".SI({second_si})", f".SI({first_si})")
else:
    feeder = [name for name, pin_name in loads[first_qn.strip()] if pin_name == "A" and is_buffer(name)]
    replace(feeder[0], f".A({first_qn})", f".A({first_si})")
for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
open(target, "w").write(text)
PY
if bash scripts/scan_shift.sh --level top --work $work/restitched --tile-netlist $tile_netlist \
  --top-netlist $work/restitched.v > $work/restitched.log 2>&1; then
  echo "shift fault: restitched chain not caught"
else
  grep "^scan shift: chain 8 length\|^scan shift: the chains hold\|^scan shift: FAIL" $work/restitched.log
  if grep -q "^scan shift: the chains hold" $work/restitched.log; then
    echo "shift fault: restitched chain caught"
    caught=$((caught + 1))
  else
    echo "shift fault: restitched chain failed for another reason"
  fi
fi

# Tie one scan input inside the tile, which cuts one chain in every tile
echo "shift fault: tying one scan input to 0 in the tile"
python3 - $tile_netlist $work/tied.v <<'PY' || { echo "shift fault: FAIL"; exit 1; }
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^ SDFH\w+ (\\\S+ |\S+) \([^;]*?\.SI\(([^()]+)\)\);", text, re.M | re.S)
if not match:
    sys.exit("shift fault: no scan flop to damage")
print(f"shift fault: SI of {match.group(1).strip()} tied to 0, was {match.group(2)}")
text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
open(target, "w").write(text)
PY
if bash scripts/scan_shift.sh --work $work/tied --tile-netlist $work/tied.v --top-netlist $top_netlist \
  > $work/tied.log 2>&1; then
  echo "shift fault: tied scan input not caught"
else
  grep "passes no bit\|^scan shift: FAIL\|^shift simulation: failed" $work/tied.log
  if grep -q "passes no bit" $work/tied.log; then
    echo "shift fault: tied scan input caught"
    caught=$((caught + 1))
  else
    echo "shift fault: tied scan input failed for another reason"
  fi
fi

if [ $caught -eq 2 ]; then
  echo "shift fault: PASS, both faults caught"
  exit 0
fi
echo "shift fault: FAIL, $caught of 2 faults caught"
exit 1
