#!/bin/bash
# Directed testbench on the RTL
# usage: rtl_bench.sh --bench FILE --top MODULE [--rtl-dir DIR] [--work DIR] [+PLUSARG]...
set -uo pipefail
cd "$(dirname "$0")/.."

bench=""
top=""
rtl_dir=rtl
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --bench) bench=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --*) echo "rtl bench: unknown option $1"; echo "rtl bench: FAIL"; exit 2 ;;
    *) break ;;
  esac
done

fail() {
  echo "rtl bench: $1"
  echo "rtl bench: FAIL"
  exit 1
}

[ -n "$bench" ] && [ -n "$top" ] || fail "--bench and --top are needed"
[ -f "$bench" ] || fail "no bench $bench"
[ -n "$work" ] || work=build/rtl_bench/$top
mkdir -p "$work"
KIT_MODELS=${KIT_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}

# List the kit's cell models, which the clock and reset cells of the RTL need
ls "$KIT_MODELS"/asap7sc7p5t_*.v > "$work/files.f" 2> /dev/null || fail "no cell models in $KIT_MODELS"

# List the sources in design.json's order
mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  design.json)
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in design.json"
for file in "${sources[@]/#rtl\//$rtl_dir/}"; do
  [ -f "$file" ] || fail "no file $file"
  echo "$file" >> "$work/files.f"
done
echo "$bench" >> "$work/files.f"

# Run, and pass only on a last line of BENCH PASS with no BENCH FAIL before it
echo "rtl bench: $top on $rtl_dir"
bash tools/simulate.sh "$work/sim.log" "$top" "$work/files.f" "$@" > /dev/null
status=$?
grep "^BENCH FAIL" "$work/sim.log" | head -5
tail -3 "$work/sim.log"
[ $status -eq 0 ] || fail "the simulator ended with status $status"
grep -q "^BENCH FAIL" "$work/sim.log" && fail "the bench failed"
last=$(grep -v '^[[:space:]]*$' "$work/sim.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "the last line is not BENCH PASS"
echo "rtl bench: PASS ($top)"
