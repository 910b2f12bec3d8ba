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
echo "shift fault: running the good netlists without delays"
if ! bash scripts/scan_shift.sh --delays zero --work $work/good --tile-netlist $tile_netlist \
  --top-netlist $top_netlist > $work/good.log 2>&1; then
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
if bash scripts/scan_shift.sh --level top --delays zero --work $work/restitched --tile-netlist $tile_netlist \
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
if bash scripts/scan_shift.sh --delays zero --work $work/tied --tile-netlist $work/tied.v \
  --top-netlist $top_netlist > $work/tied.log 2>&1; then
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

# Pass the tile with its delays at SS before damaging them
echo "shift fault: running the tile with its delays at SS"
if ! bash scripts/scan_shift.sh --level tile --delays ss --work $work/good_ss --tile-netlist $tile_netlist \
  > $work/good_ss.log 2>&1; then
  tail -5 $work/good_ss.log
  echo "shift fault: the tile fails with its own delays, so no delay fault can be judged"
  echo "shift fault: FAIL"
  exit 1
fi
echo "shift fault: tile with its delays at SS passes"

# Damage copies of the tile's delays around two neighbours of one chain: F1
# drives SI of F2 directly, and both take the same clock net
echo "shift fault: writing damaged delays"
python3 - $tile_netlist build/scan_shift_sdf/fex_lane.ss.sdf $work <<'PY' || { echo "shift fault: FAIL"; exit 1; }
import os
import re
import sys

netlist, source, work = sys.argv[1:]
instance = re.compile(r"^ (SDF\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
flops = {}
for match in instance.finditer(open(netlist).read()):
    flops[match.group(2).strip()] = {name: value.strip() for name, value in pin.findall(match.group(3))}
by_input = {pins["SI"]: name for name, pins in flops.items() if "SI" in pins}
pairs = [(name, by_input[pins["QN"]]) for name, pins in sorted(flops.items())
         if pins.get("QN") in by_input and flops[by_input[pins["QN"]]]["CLK"] == pins["CLK"]]
if not pairs:
    sys.exit("shift fault: no two chain neighbours on one clock net")
first, second = pairs[0]
clock_net = flops[first]["CLK"]


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\"))


first_sdf, second_sdf = sdf_name(first), sdf_name(second)
text = open(source).read()
values = r"\(([-\d.]*):[-\d.]*:([-\d.]*)\)"


def wire(load):
    match = re.search(r"\(INTERCONNECT (\S+) " + re.escape(load) + r" " + values + " " + values + r"\)", text)
    if not match:
        sys.exit(f"shift fault: no wire into {load}")
    return match.group(1), float(match.group(3)), float(match.group(5))


driver, first_clock, _ = wire(first_sdf + "/CLK")
_, second_clock, _ = wire(second_sdf + "/CLK")
_, rise_wire, fall_wire = wire(second_sdf + "/SI")
print(f"shift fault: {first} drives SI of {second}, both on {clock_net} from {driver}")


def cell(name):
    match = re.search(r"\(CELL\n\s*\(CELLTYPE \"[^\"]*\"\)\n\s*\(INSTANCE " + re.escape(name) + r"\)\n.*?\n \)\n", text, re.S)
    if not match:
        sys.exit(f"shift fault: no cell {name} in the delays")
    return match


def write(folder, old, new):
    os.makedirs(f"{work}/{folder}", exist_ok=True)
    open(f"{work}/{folder}/fex_lane.ss.sdf", "w").write(text[:old.start()] + new + text[old.end():])


# Find the window before F2's edge in which every setup and hold check on SI
# fails, each check's window running from minus its setup to its hold limit
old = cell(second_sdf)
limits = {}
for check, condition, edge, value in re.findall(
        r"\((SETUP|HOLD) \(COND (\w+) \((\w+) SI\)\) \(COND \w+ \(posedge CLK\)\) \([-\d.]*:[-\d.]*:([-\d.]*)\)\)",
        old.group(0)):
    limits.setdefault((condition, edge), {})[check] = float(value)
windows = [(-pair["SETUP"], pair["HOLD"]) for pair in limits.values() if len(pair) == 2]
if not windows:
    sys.exit(f"shift fault: no setup and hold limits on SI of {second}")
start = max(window[0] for window in windows)
end = min(window[1] for window in windows)
if end - start < 2:
    sys.exit(f"shift fault: the checks on SI of {second} share no window")
target = (start + end) / 2
print(f"shift fault: every check on SI of {second} fails from {start:.1f} to {end:.1f} ps around its edge")

# Put F1's output in that window before F2's next edge
skew = second_clock - first_clock
rise = 4000 + skew - rise_wire + target
fall = 4000 + skew - fall_wire + target
old = cell(first_sdf)
new = re.sub(r"\(IOPATH CLK QN .*\)", f"(IOPATH CLK QN ({rise:.4f}::{rise:.4f}) ({fall:.4f}::{fall:.4f}))", old.group(0))
write("setup_sdf", old, new)
print(f"shift fault: {first} clock to output set to {rise:.0f} ps rising, {fall:.0f} ps falling")

# Make the clock buffer of both flops 1.5 ns late, so that flops behind it take
# their scan input a cycle early
buffer = driver.rsplit("/", 1)[0]
old = cell(buffer)


def late(match):
    return "(" + ":".join("" if part == "" else f"{float(part) + 1500:.4f}" for part in match.group(1).split(":")) + ")"


new = re.sub(r"(?<=\(IOPATH A Y )(.*)\)", lambda line: re.sub(r"\(([-\d.:]*)\)", late, line.group(1)) + ")", old.group(0))
if new == old.group(0):
    sys.exit(f"shift fault: {buffer} has no buffer delay to change")
write("clock_sdf", old, new)
print(f"shift fault: clock buffer {buffer} made 1500 ps late")
PY

# A late clock buffer loses bits at every chain hop into its flops
echo "shift fault: tile with a late clock buffer"
if bash scripts/scan_shift.sh --level tile --delays ss --sdf-dir $work/clock_sdf --work $work/clock \
  --tile-netlist $tile_netlist > $work/clock.log 2>&1; then
  echo "shift fault: late clock buffer not caught"
else
  grep "^scan shift: the chains hold\|wrong bits\|^scan shift: FAIL\|timing-check violations" $work/clock.log
  if grep -q "^scan shift: the chains hold\|wrong bits" $work/clock.log; then
    echo "shift fault: late clock buffer caught"
    caught=$((caught + 1))
  else
    echo "shift fault: late clock buffer failed for another reason"
  fi
fi

# A slow flop output breaks setup at its chain neighbour
echo "shift fault: tile with a flop output inside its neighbour's setup limit"
if bash scripts/scan_shift.sh --level tile --delays ss --sdf-dir $work/setup_sdf --work $work/setup \
  --tile-netlist $tile_netlist > $work/setup.log 2>&1; then
  echo "shift fault: setup violation not caught"
else
  grep "^scan shift: FAIL\|timing-check violations" $work/setup.log
  grep -A2 "timing-check violations" $work/setup.log | tail -2
  if grep -q "tile with ss delays, [1-9][0-9]* timing-check violations" $work/setup.log; then
    echo "shift fault: setup violation caught"
    caught=$((caught + 1))
  else
    echo "shift fault: setup violation failed for another reason"
  fi
fi

if [ $caught -eq 4 ]; then
  echo "shift fault: PASS, all 4 faults caught"
  exit 0
fi
echo "shift fault: FAIL, $caught of 4 faults caught"
exit 1
