#!/bin/bash
# Scan shift simulation on the routed netlists
set -uo pipefail
cd "$(dirname "$0")/.."

level=both
tile_netlist=build/fex_lane/final.v
top_netlist=""
work=build/scan_shift
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "shift simulation: unknown option $1"; echo "shift simulation: FAIL"; exit 2 ;;
  esac
done
KIT_MODELS=${KIT_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}

fail() {
  echo "shift simulation: $1"
  echo "shift simulation: FAIL"
  exit 1
}

# Pick the routed top, or the placed one while routing is not done
if [ -z "$top_netlist" ]; then
  top_netlist=build/fex_cluster/final.v
  if [ ! -f "$top_netlist" ] && [ -f build/fex_cluster/place.v ]; then
    top_netlist=build/fex_cluster/place.v
  fi
fi
case $level in
  tile) netlists=("$tile_netlist") ;;
  top|both) netlists=("$tile_netlist" "$top_netlist") ;;
  *) fail "unknown level $level" ;;
esac
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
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

# run_level NAME CHAINS FLOPS DEFINES NETLISTS...
run_level() {
  local name=$1
  local chains=$2
  local flops=$3
  local defines=$4
  shift 4
  local list=$work/$name.f
  local bound=$(( 2 * (flops + chains - 1) / chains + 16 ))
  cp "$work/kit.f" "$list"
  printf '%s\n' "$@" tests/scan_shift_tb.sv >> "$list"
  echo "shift simulation: $name, $chains chains, $flops scan flops, netlists $*"
  local start=$(date +%s)
  bash tools/simulate.sh "$work/$name.log" scan_shift_tb "$list" $defines \
    +max_length=$bound +scan_flops=$flops +seed=$seed
  local status=$?
  echo "shift simulation: $name took $(( $(date +%s) - start )) s"
  if [ $status -ne 0 ] || ! grep -q "^scan shift: PASS" "$work/$name.log"; then
    return 1
  fi
  return 0
}

# Tile alone, then the top with all its tiles
failed=""
if [ "$level" != top ]; then
  run_level tile 4 "$tile_flops" -DSCAN_TILE "$tile_netlist" || failed="$failed tile"
fi
if [ "$level" != tile ]; then
  lanes=$(grep -cE '^ fex_lane ' "$top_netlist")
  top_own=$(scan_flops "$top_netlist")
  echo "shift simulation: $top_netlist has $top_own scan flops and $lanes tiles"
  [ "$lanes" -eq 8 ] || fail "expected 8 tiles in $top_netlist, found $lanes"
  run_level top 32 $(( top_own + lanes * tile_flops )) "" "$tile_netlist" "$top_netlist" || failed="$failed top"
fi

if [ -n "$failed" ]; then
  echo "shift simulation: failed at$failed"
  echo "shift simulation: FAIL"
  exit 1
fi
echo "shift simulation: PASS"
