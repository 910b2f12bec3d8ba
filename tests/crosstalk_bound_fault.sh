#!/bin/bash
# Crosstalk bound against damaged parasitics and an unrouted layout
set -uo pipefail
cd "$(dirname "$0")/.."
build=${1:-${BUILD:-build}}
work=${WORK:-build/crosstalk_bound_fault}
spef=${TOP_SPEF:-$build/fex_cluster/final.spef}
rm -rf "$work"
mkdir -p "$work"
status=0
export MODES=func

# Run the check on the intact build for its selection and its slacks
echo "intact: running"
OUT_DIR=$work/intact bash scripts/crosstalk_bound.sh "$build" > $work/intact.log 2>&1
intact_status=$?
setup_line='^crosstalk_bound: func SS factor 2 worst setup slack (-?[0-9.]+) ps .*$'
hold_line='^crosstalk_bound: func FF factor 0 worst hold slack (-?[0-9.]+) ps .*$'
intact_slack=$(sed -n -E "s/$setup_line/\1/p" $work/intact.log)
intact_hold=$(sed -n -E "s/$hold_line/\1/p" $work/intact.log)
if [ -z "$intact_slack" ] || [ -z "$intact_hold" ] || [ ! -s $work/intact/spine_nets.txt ]; then
  echo "intact: no factor 2 setup slack, factor 0 hold slack or selection, see $work/intact.log"
  exit 1
fi
echo "intact: exit $intact_status, func SS factor 2 worst setup slack $intact_slack ps," \
  "func FF factor 0 worst hold slack $intact_hold ps, $(wc -l < $work/intact/spine_nets.txt) nets"

# Expect the check to fail with a line that matches the given pattern
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "fault $name: running"
  if env "$@" OUT_DIR=$work/$name bash scripts/crosstalk_bound.sh "$build" > $work/$name.log 2>&1; then
    echo "fault $name: not caught"
    status=1
  elif grep -Eq -- "$pattern" $work/$name.log && grep -q "^CROSSTALK BOUND FAIL$" $work/$name.log; then
    echo "fault $name: caught, $(grep -Em1 -- "$pattern" $work/$name.log)"
  else
    echo "fault $name: check failed without a line matching '$pattern'"
    status=1
  fi
}

# Damage a copy of the SPEF on the selected nets: scale each of their couplings
# in both nets' sections, or drop one coupling from the other net's section
damage() {
  python3 - "$spef" $work/intact/spine_nets.txt "$@" <<'PYTHON'
import sys

sys.path.insert(0, "scripts")
from crosstalk_spef import capacitances, plain, read_header, sections

source, nets_file, target, action = sys.argv[1:5]
selected = {plain(line.split()[0]) for line in open(nets_file) if line.strip()}
header, names, _ = read_header(source)
nodes = set()
for net, lines in sections(source, names):
    if net in selected:
        ground, coupling = capacitances(lines)
        nodes.update(node for node, _ in ground)
        nodes.update(first for first, _, _ in coupling)

changed = 0
with open(target, "w") as output:
    output.writelines(header)
    for net, lines in sections(source, names):
        part = None
        added = 0.0
        kept = []
        for line in lines:
            words = line.split()
            if words and words[0].startswith("*"):
                part = words[0]
            touched = part == "*CAP" and len(words) == 4 and (net in selected or words[2] in nodes)
            if touched and action == "tenfold":
                value = float(words[3])
                added += 9 * value
                line = f"{words[0]} {words[1]} {words[2]} {10 * value:g}\n"
                changed += 1
            elif touched and action == "one_sided" and changed == 0 and net not in selected:
                print(f"dropped {' '.join(words[1:])} from net {net}")
                changed += 1
                continue
            kept.append(line)
        if added:
            words = kept[0].split()
            kept[0] = f"{words[0]} {words[1]} {float(words[2]) + added:g}\n"
        output.writelines(kept)
        output.write("\n")
if changed == 0:
    sys.exit("no coupling of the selected nets found")
print(f"changed {changed} coupling entries")
PYTHON
}

# Scale the selected nets' couplings tenfold
echo "fault coupling_tenfold: scaling the couplings of the selected nets"
damage $work/tenfold.spef tenfold || { echo "fault coupling_tenfold: cannot damage the SPEF"; exit 1; }
expect_fail coupling_tenfold "^crosstalk_bound: func SS factor 2 worst setup slack -" TOP_SPEF=$work/tenfold.spef
tenfold_slack=$(sed -n -E "s/$setup_line/\1/p" $work/coupling_tenfold.log)
if [ -z "$tenfold_slack" ] || ! awk -v damaged="$tenfold_slack" -v intact="$intact_slack" \
  'BEGIN { exit !(damaged < intact) }'; then
  echo "fault coupling_tenfold: slack ${tenfold_slack:-?} ps not below the intact $intact_slack ps"
  status=1
fi

# List one coupling of a selected net in its own section only
echo "fault one_sided_coupling: dropping one coupling from the other net's section"
damage $work/one_sided.spef one_sided || { echo "fault one_sided_coupling: cannot damage the SPEF"; exit 1; }
expect_fail one_sided_coupling "do not list their couplings in both nets' sections" TOP_SPEF=$work/one_sided.spef

# Raise the hold uncertainty in a copy of the constraints, so that the bounded
# hold slack ends at least 10 ps below zero. Every hold slack moves by the
# increase, so the damaged slack must be the intact one less the increase.
echo "fault hold_uncertainty: raising the hold uncertainty of func"
mkdir -p $work/hold_sdc
sdc=constraints/fex_cluster.func.sdc
uncertainty=$(sed -n -E 's/^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]$/\1/p' $sdc)
if [ -z "$uncertainty" ]; then
  echo "fault hold_uncertainty: no hold uncertainty line in $sdc"
  exit 1
fi
increase=$(awk -v slack="$intact_hold" 'BEGIN { print (slack > 0 ? slack : 0) + 10 }')
raised=$(awk -v base="$uncertainty" -v increase="$increase" 'BEGIN { print base + increase }')
sed -E "s/^set_clock_uncertainty -hold [0-9.]+ \[all_clocks\]$/set_clock_uncertainty -hold $raised [all_clocks]/" \
  $sdc > $work/hold_sdc/fex_cluster.func.sdc
echo "fault hold_uncertainty: hold uncertainty $uncertainty ps raised to $raised ps"
expect_fail hold_uncertainty "^crosstalk_bound: func FF factor 0 worst hold slack -" SDC_DIR=$work/hold_sdc
damaged_hold=$(sed -n -E "s/$hold_line/\1/p" $work/hold_uncertainty.log)
if [ -z "$damaged_hold" ] || ! awk -v damaged="$damaged_hold" -v intact="$intact_hold" -v increase="$increase" \
  'BEGIN { difference = damaged - (intact - increase); exit !(difference < 0.2 && difference > -0.2) }'; then
  echo "fault hold_uncertainty: hold slack ${damaged_hold:-?} ps, not the intact $intact_hold ps less $increase ps"
  status=1
fi

# Leave out the tile's fast view
expect_fail missing_fast_view "cannot read $work/missing.ff.lib" LANE_LIB_FF=$work/missing.ff.lib

# Leave out the SPEF
expect_fail missing_spef "cannot read $work/missing.spef" TOP_SPEF=$work/missing.spef

# Give the placed layout, which has no wires
expect_fail unrouted "no nets selected" TOP_DB=$build/fex_cluster/place.odb

exit $status
