#!/bin/bash
# Four-state reset check of the RTL and netlists
set -uo pipefail
cd "$(dirname "$0")/.."

levels=rtl,synth
rtl_dir=rtl
design=design.json
top_synth=build/fex_cluster/synth.v
top_final=build/fex_cluster/final.v
work=build/xcheck
while [ $# -gt 0 ]; do
  case $1 in
    --levels) levels=$2; shift 2 ;;
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --top-synth) top_synth=$2; shift 2 ;;
    --top-final) top_final=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "xcheck: unknown option $1"; echo "xcheck: FAIL"; exit 2 ;;
  esac
done
KIT_MODELS=${KIT_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}

fail() {
  echo "xcheck: $1"
  echo "xcheck: FAIL"
  exit 1
}

[ -d "$KIT_MODELS" ] || fail "no cell models in $KIT_MODELS"
mkdir -p "$work"
ls "$KIT_MODELS"/asap7sc7p5t_*.v > "$work/kit.f" || fail "no cell models in $KIT_MODELS"

# run_level NAME FILES...
run_level() {
  local name=$1
  shift
  local list=$work/$name.f
  for file in "$@"; do
    [ -f "$file" ] || { echo "xcheck: no file $file"; return 1; }
  done
  cp "$work/kit.f" "$list"
  printf '%s\n' "$@" tests/xcheck_tb.sv >> "$list"
  echo "xcheck: $name"
  bash tools/simulate.sh "$work/$name.log" xcheck_tb "$list"
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^xcheck: PASS" "$work/$name.log"; then
    return 1
  fi
  return 0
}

# netlist_level NAME TILE_NETLIST TOP_NETLIST
netlist_level() {
  local name=$1
  local tile=$2
  local top=$3
  [ -f "$tile" ] && [ -f "$top" ] || { echo "xcheck: no netlists $tile and $top"; return 1; }
  python3 scripts/sim_cells.py --kit "$KIT_MODELS" --output "$work/$name.cells.v" "$tile" "$top" || return 1
  run_level "$name" "$KIT_MODELS/empty.v" "$work/$name.cells.v" "$tile" "$top"
}

failed=""
for level in ${levels//,/ }; do
  case $level in
    rtl)
      mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
        "$design")
      [ ${#sources[@]} -gt 0 ] || fail "no RTL files in $design"
      run_level rtl "${sources[@]/#rtl\//$rtl_dir/}" || failed="$failed rtl"
      ;;
    synth)
      netlist_level synth build/fex_lane/synth.v "$top_synth" || failed="$failed synth"
      ;;
    final)
      netlist_level final build/fex_lane/final.v "$top_final" || failed="$failed final"
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
done

if [ -n "$failed" ]; then
  echo "xcheck: failed at$failed"
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS ($levels)"
