#!/bin/bash
# Scan shift simulation on the routed netlists
set -uo pipefail
cd "$(dirname "$0")/.."

level=both
tile_netlist=build/fex_lane/final.v
top_netlist=""
top_layout=build/fex_cluster
work=build/scan_shift
sdf_out=build/scan_shift_sdf
sdf_dir=""
delays="zero ss ff"
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-layout) top_layout=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --delays) delays=$2; shift 2 ;;
    --sdf-dir) sdf_dir=$2; shift 2 ;;
    --sdf-out) sdf_out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "shift simulation: unknown option $1"; echo "shift simulation: FAIL"; exit 2 ;;
  esac
done
KIT_MODELS=${KIT_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
TIMER=${TIMER:-openroad}
TIMER_THREADS=${TIMER_THREADS:-4}

fail() {
  echo "shift simulation: $1"
  echo "shift simulation: FAIL"
  exit 1
}

# Pick the routed top, or the placed one while routing is not done
if [ -z "$top_netlist" ]; then
  top_netlist=$top_layout/final.v
  if [ ! -f "$top_netlist" ] && [ -f "$top_layout/place.v" ]; then
    top_netlist=$top_layout/place.v
  fi
fi

# Write the delays from the layouts, unless prepared ones are given
write_sdf=0
if [ -z "$sdf_dir" ] || [ "$sdf_dir" = "$sdf_out" ]; then
  sdf_dir=$sdf_out
  write_sdf=1
fi
case $level in
  tile) netlists=("$tile_netlist") ;;
  top|both) netlists=("$tile_netlist" "$top_netlist") ;;
  *) fail "unknown level $level" ;;
esac
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
for corner in $delays; do
  case $corner in
    zero|ss|ff) ;;
    *) fail "unknown delays $corner, expected zero, ss or ff" ;;
  esac
done
[ -d "$KIT_MODELS" ] || fail "no cell models in $KIT_MODELS"
mkdir -p "$work"

# Count scan flops by cell type, independently of the stitching
scan_flops() {
  grep -cE '^ SDF[A-Za-z0-9_]+ ' "$1"
}
tile_flops=$(scan_flops "$tile_netlist")
echo "shift simulation: $tile_netlist has $tile_flops scan flops"

# Wrap the other threshold voltages around the kit's RVT models
python3 scripts/sim_cells.py --kit "$KIT_MODELS" --output "$work/cells.v" "${netlists[@]}" \
  || fail "cannot write the cell wrappers"
ls "$KIT_MODELS"/asap7sc7p5t_*.v "$KIT_MODELS"/empty.v > "$work/kit.f"
echo "$work/cells.v" >> "$work/kit.f"

# Copy the RVT models whole for the other threshold voltages of the annotated runs.
# A wrapper has no specify block, so the delays and checks of an LVT or SLVT
# cell would find nothing to annotate.
if [ "$delays" != zero ]; then
  python3 - "$KIT_MODELS" "$work/timed_cells.v" "${netlists[@]}" <<'PY' || fail "cannot write the timed cell models"
import pathlib
import re
import sys

kit, target, netlists = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3:]
suffix = "_ASAP7_75t_"
used = set()
for netlist in netlists:
    used.update(re.findall(r"^\s+(\w+" + suffix + r"(?:L|SL))\s", pathlib.Path(netlist).read_text(), re.M))
models = {}
for path in sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]:
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.M | re.S):
        models[match.group(1)] = match.group(0)
lines = ["`timescale 1ns/10ps", "`celldefine"]
missing = []
for cell in sorted(used):
    twin = cell.rsplit(suffix, 1)[0] + suffix + "R"
    if twin not in models:
        missing.append(cell)
        continue
    lines += [re.sub(r"^module\s+\w+", "module " + cell, models[twin], count=1), ""]
lines.append("`endcelldefine")
if missing:
    sys.exit("timed cells: no model for " + " ".join(missing))
pathlib.Path(target).write_text("\n".join(lines) + "\n")
print(f"shift simulation: {len(used)} LVT and SLVT cell types copied from their RVT models")
PY
  ls "$KIT_MODELS"/asap7sc7p5t_*.v "$KIT_MODELS"/empty.v > "$work/timed_kit.f"
  echo "$work/timed_cells.v" >> "$work/timed_kit.f"
fi

# make_sdf LEVEL CORNER: write the level's delays unless they are newer than the layout
make_sdf() {
  local design=$1
  local corner=$2
  local sdf=$sdf_dir/$design.$corner.sdf
  local layout=build/$design
  [ "$design" = fex_cluster ] && layout=$top_layout
  local inputs=($layout/final.odb $layout/final.spef constraints/$design.shift.sdc flow/sdf.tcl)
  local stale=0
  [ -f "$sdf" ] || stale=1
  for input in "${inputs[@]}"; do
    [ -f "$input" ] || fail "no $input for the delays"
    [ "$input" -nt "$sdf" ] && stale=1
  done
  if [ $stale -eq 0 ]; then
    echo "shift simulation: $sdf is up to date"
    return 0
  fi
  local upper=${corner^^}
  local libraries=LIBS_$upper
  [ -n "${!libraries:-}" ] || fail "no Liberty files for $upper in \$$libraries"
  command -v "$TIMER" > /dev/null || fail "no timer $TIMER"
  echo "shift simulation: writing $sdf"
  mkdir -p "$sdf_dir"
  local start=$(date +%s)
  LEVEL=$design BUILD_DIR=$layout CORNER=$upper SDF_FILE=$sdf "$TIMER" -threads "$TIMER_THREADS" -exit flow/sdf.tcl \
    > "$sdf_dir/$design.$corner.log" 2>&1
  local status=$?
  grep "^sdf:" "$sdf_dir/$design.$corner.log" | sed 's/^/  /'
  if [ $status -ne 0 ] || ! grep -q "^sdf: $design $upper PASS" "$sdf_dir/$design.$corner.log"; then
    fail "cannot write $sdf, see $sdf_dir/$design.$corner.log"
  fi
  echo "shift simulation: $sdf took $(( $(date +%s) - start )) s"
}

# shift_checks SDF TARGET: keep only the conditioned checks of scan flops and clock gates.
# The Liberty's unconditioned checks on D and ENA also act while scan_en selects
# SI, where functional data between pairs may change at any time, and an SDF
# check without a condition would also overwrite the conditioned ones.
shift_checks() {
  awk '
    /\(CELLTYPE "/ { timed = ($0 ~ /"(SDF|ICG)/) }
    timed && /^ *\((SETUP|HOLD|SETUPHOLD|WIDTH|RECOVERY|REMOVAL) / && !/COND/ { dropped++; next }
    { print }
    END { printf "shift simulation: %d unconditioned checks of scan flops and clock gates left out\n", dropped > "/dev/stderr" }
  ' "$1" > "$2.tmp" && mv "$2.tmp" "$2"
}

# tile_boundary TOP_SDF TILE_SDF CORNER: hand the top's wires into tile pins to the tiles.
# The simulator cannot apply a top wire that ends at a tile's pin, so each one
# is added to the tile's own wires from that pin and written for its instance.
tile_boundary() {
  python3 - "$1" "$2" "$work" "$3" <<'PY'
import collections
import re
import sys

top_file, tile_file, work, corner = sys.argv[1:]
wire = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
triple = re.compile(r"\(([^()]*)\)")


def add(first, second):
    values = []
    for left, right in zip(triple.findall(first), triple.findall(second)):
        parts = []
        for a, b in zip(left.split(":"), right.split(":")):
            parts.append("" if a == "" or b == "" else f"{float(a) + float(b):.4f}")
        values.append("(" + ":".join(parts) + ")")
    return " ".join(values)


# Tile wires from each of its pins
inside = collections.defaultdict(list)
with open(tile_file) as tile:
    for line in tile:
        match = wire.match(line)
        if match and "/" not in match.group(2):
            inside[match.group(2)].append((match.group(3), match.group(4)))

# Top wires that end at a tile pin come out of the top's file
kept = []
moved = collections.defaultdict(list)
with open(top_file) as top:
    for line in top:
        match = wire.match(line)
        if match and re.match(r"u_lane\d+/", match.group(3)):
            lane, pin = match.group(3).split("/", 1)
            if pin not in inside:
                sys.exit(f"shift simulation: no wire inside the tile from {pin}")
            for load, values in inside[pin]:
                moved[lane].append(f"    (INTERCONNECT {pin} {load} {add(match.group(4), values)})")
            continue
        kept.append(line)
with open(top_file, "w") as top:
    top.writelines(kept)

header = re.search(r"^.*?\(TIMESCALE [^)]*\)\n", open(tile_file).read(200000), re.S).group(0)
for lane, lines in sorted(moved.items()):
    with open(f"{work}/{lane}.{corner}.sdf", "w") as target:
        target.write(header)
        target.write(' (CELL\n  (CELLTYPE "fex_lane")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
        target.write("\n".join(lines) + "\n")
        target.write("   )\n  )\n )\n)\n")
print(f"shift simulation: {sum(map(len, moved.values()))} wires into {len(moved)} tiles joined to the tiles' own")
PY
}

# run_level NAME DELAYS CHAINS FLOPS DEFINES NETLISTS...
run_level() {
  local name=$1
  local corner=$2
  local chains=$3
  local flops=$4
  local defines=$5
  shift 5
  local run=$name.$corner
  local list=$work/$run.f
  local bound=$(( 2 * (flops + chains - 1) / chains + 16 ))
  local timing=()
  if [ "$corner" = zero ]; then
    cp "$work/kit.f" "$list"
  else
    # Slow delays at SS for setup, fast ones at FF for hold
    local side=max
    [ "$corner" = ff ] && side=min
    cp "$work/timed_kit.f" "$list"
    if [ "$name" = tile ]; then
      timing+=(--sdf $side scan_shift_tb.dut "$work/fex_lane.$corner.sdf")
    else
      timing+=(--sdf $side scan_shift_tb.dut "$work/fex_cluster.$corner.sdf")
      for lane in 0 1 2 3 4 5 6 7; do
        timing+=(--sdf $side scan_shift_tb.dut.u_lane$lane "$work/fex_lane.$corner.sdf")
        timing+=(--sdf $side scan_shift_tb.dut.u_lane$lane "$work/u_lane$lane.$corner.sdf")
      done
    fi
    timing+=(--checks "$work/$run.checks")
  fi
  printf '%s\n' "$@" tests/scan_shift_tb.sv >> "$list"
  echo "shift simulation: $name with $corner delays, $chains chains, $flops scan flops, netlists $*"
  local start=$(date +%s)
  bash tools/simulate.sh "${timing[@]}" "$work/$run.log" scan_shift_tb "$list" $defines \
    +max_length=$bound +scan_flops=$flops +seed=$seed
  local status=$?
  echo "shift simulation: $name with $corner delays took $(( $(date +%s) - start )) s"
  local verdict=0
  if [ $status -ne 0 ] || ! grep -q "^scan shift: PASS" "$work/$run.log"; then
    verdict=1
  fi

  # Fail where a delay file was not applied in full, or on any timing-check violation
  if [ "$corner" != zero ]; then
    if ! grep -qE "^simulate: all [0-9]+ delay files applied in full" "$work/$run.log"; then
      echo "shift simulation: $name with $corner delays, not every delay file applied"
      verdict=1
    fi
    local violations
    violations=$(sed -n 's/^simulate: \([0-9]*\) timing-check violations$/\1/p' "$work/$run.log")
    if [ -z "$violations" ]; then
      echo "shift simulation: no timing-check count for $name with $corner delays"
      return 1
    fi
    echo "shift simulation: $name with $corner delays, $violations timing-check violations"
    [ "$violations" -eq 0 ] || verdict=1
  fi
  return $verdict
}

# Delays of each level for the annotated runs
for corner in $delays; do
  [ "$corner" = zero ] && continue
  designs=(fex_lane)
  [ "$level" != tile ] && designs+=(fex_cluster)
  for design in "${designs[@]}"; do
    if [ $write_sdf -eq 1 ]; then
      make_sdf "$design" "$corner"
    fi
    [ -f "$sdf_dir/$design.$corner.sdf" ] || fail "no delays $sdf_dir/$design.$corner.sdf"
    shift_checks "$sdf_dir/$design.$corner.sdf" "$work/$design.$corner.sdf" \
      || fail "cannot filter $sdf_dir/$design.$corner.sdf"
  done
  if [ "$level" != tile ]; then
    tile_boundary "$work/fex_cluster.$corner.sdf" "$work/fex_lane.$corner.sdf" "$corner" \
      || fail "cannot join the wires into the tiles at $corner"
  fi
done

# Tile alone, then the top with all its tiles, at each delay
failed=""
if [ "$level" != top ]; then
  for corner in $delays; do
    run_level tile "$corner" 4 "$tile_flops" -DSCAN_TILE "$tile_netlist" || failed="$failed tile.$corner"
  done
fi
if [ "$level" != tile ]; then
  lanes=$(grep -cE '^ fex_lane ' "$top_netlist")
  top_own=$(scan_flops "$top_netlist")
  echo "shift simulation: $top_netlist has $top_own scan flops and $lanes tiles"
  [ "$lanes" -eq 8 ] || fail "expected 8 tiles in $top_netlist, found $lanes"

  # Run the top's corners side by side, each on its own threads, since each takes minutes
  pids=()
  for corner in $delays; do
    run_level top "$corner" 32 $(( top_own + lanes * tile_flops )) "" "$tile_netlist" "$top_netlist" \
      > "$work/top.$corner.out" 2>&1 &
    pids+=($!)
  done
  index=0
  for corner in $delays; do
    wait "${pids[$index]}" || failed="$failed top.$corner"
    cat "$work/top.$corner.out"
    index=$(( index + 1 ))
  done
fi

if [ -n "$failed" ]; then
  echo "shift simulation: failed at$failed"
  echo "shift simulation: FAIL"
  exit 1
fi
echo "shift simulation: PASS"
