#!/bin/bash
# ECO planner against netlists it must refuse
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/eco_patch_fault
rm -rf $work
mkdir -p $work
status=0
old=build/fex_cluster/synth.v
for file in $old build/fex_cluster/final.v build/fex_cluster/final.def; do
  [ -r "$file" ] || { echo "eco_patch_fault: cannot read $file"; exit 1; }
done

# Expect the planner to stop with the given text
expect_fail() {
  local name=$1 text=$2 netlist=$3
  echo "fault $name: running"
  if python3 scripts/eco_patch.py --old-synth $old --new-synth $netlist --routed build/fex_cluster/final.v \
    --def build/fex_cluster/final.def --lef $ECO_LEFS --liberty $LIBS_SS --out $work/$name.json \
    > $work/$name.log 2>&1; then
    echo "fault $name: not caught"
    status=1
  elif grep -q "eco_patch: error: .*$text" $work/$name.log; then
    echo "fault $name: caught, $(grep -m1 "eco_patch: error:" $work/$name.log)"
  else
    echo "fault $name: stopped without naming '$text'"
    tail -3 $work/$name.log
    status=1
  fi
}

# The routed release's own netlist as the new one, which changes nothing
expect_fail no_change "no register, port or macro pin changed" $old

# A register of that netlist renamed, as if a change had added one
sed -E '0,/u_apb\.counter_request\$/s//u_apb.counter_request_added$/' $old > $work/added_register.v
if cmp -s $old $work/added_register.v; then
  echo "fault added_register: no register to rename"
  exit 1
fi
expect_fail added_register "differ in registers or pins" $work/added_register.v

if [ $status -eq 0 ]; then
  echo "ECO PATCH FAULTS PASS"
else
  echo "ECO PATCH FAULTS FAIL"
fi
exit $status
