#!/bin/bash
# Drop record against missing, garbled and over-limit inputs
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/ir_record_fault
rm -rf $work
mkdir -p $work
status=0

# Copy the figures' sources of both levels into a case folder
copy_sources() {
  local case=$work/$1
  for level in fex_lane fex_cluster; do
    mkdir -p $case/signoff/$level/ir $case/shift_ir/$level
    cp build/signoff/$level/report.json $case/signoff/$level/ || return 1
    cp build/signoff/$level/ir/VDD.log $case/signoff/$level/ir/ || return 1
    cp build/shift_ir/$level/session.log $case/shift_ir/$level/ || return 1
  done
}

run_record() {
  local case=$work/$1
  python3 scripts/ir_record.py --out $case/out \
    --lane-signoff $case/signoff/fex_lane --top-signoff $case/signoff/fex_cluster \
    --lane-shift $case/shift_ir/fex_lane --top-shift $case/shift_ir/fex_cluster > $case/record.log 2>&1
}

# Expect a failure naming the given text
expect_fail() {
  local name=$1 text=$2
  echo "fault $name: running"
  if run_record $name; then
    echo "fault $name: not caught"
    status=1
  elif grep -q "^ir_record: FAIL: .*$text" $work/$name/record.log \
    && grep -q "^IR RECORD FAIL$" $work/$name/record.log; then
    echo "fault $name: caught, $(grep -m1 "^ir_record: FAIL: .*$text" $work/$name/record.log | sed 's/^ir_record: //')"
    # Expect the figure in the summary's table when it was read, and no summary when an input was bad
    if [ "${3:-}" = shown ]; then
      if ! grep -q "  over$" $work/$name/out/summary.rst 2>/dev/null; then
        echo "fault $name: the summary does not show the figure over its limit"
        status=1
      fi
    elif [ -e $work/$name/out/summary.rst ]; then
      echo "fault $name: a summary was written from bad inputs"
      status=1
    fi
  else
    echo "fault $name: check failed without naming '$text'"
    tail -3 $work/$name/record.log
    status=1
  fi
}

# Set one drop item of a sign-off report to the given text
edit_item() {
  python3 - "$1" "$2" "$3" <<'PY'
import json
import sys

path, name, text = sys.argv[1:]
report = json.load(open(path))
items = [item for item in report["checks"]["ir"]["items"] if item["name"] == name]
if len(items) != 1:
    sys.exit(f"no item {name} in {path}")
items[0]["text"] = text
json.dump(report, open(path, "w"), indent=1)
PY
}

# Unchanged copies must pass, or the faults below prove nothing
echo "reference: running on unchanged copies"
copy_sources reference || { echo "reference: cannot copy the sources"; exit 1; }
if run_record reference && grep -q "^IR RECORD PASS$" $work/reference/record.log; then
  echo "reference: passed, $(grep -c "  pass$" $work/reference/out/summary.rst) rows within their limits"
else
  echo "reference: failed on unchanged copies"
  tail -3 $work/reference/record.log
  exit 1
fi

# Remove the top's sign-off report
copy_sources missing_report || exit 1
rm $work/missing_report/signoff/fex_cluster/report.json
expect_fail missing_report "cannot read .*fex_cluster/report.json"

# Raise the top's functional VSS drop over its 1.8% share
copy_sources top_over || exit 1
edit_item $work/top_over/signoff/fex_cluster/report.json drop/VSS \
  "1.9 % (at most 1.8), 13.3 mV at rebuffer13054 (149.418, 95.58)" || exit 1
expect_fail top_over "functional top VSS drop 1.900% at 1x is over its limit" shown

# Raise the tile's shift VDD drop over its 0.6% share
copy_sources tile_shift_over || exit 1
sed -i -E 's/^(shift_ir: fex_lane VDD worst drop )[0-9.]+ mV, [0-9.]+%/\14.500 mV, 0.643%/' \
  $work/tile_shift_over/shift_ir/fex_lane/session.log
expect_fail tile_shift_over "shift tile VDD drop 0.643% at 1x is over its limit" shown

# Garble the top's shift power
copy_sources garbled_power || exit 1
sed -i -E 's/^(shift_ir: fex_cluster power )[0-9.]+ mW$/\1nan mW/' $work/garbled_power/shift_ir/fex_cluster/session.log
expect_fail garbled_power "fex_cluster/session.log power: 'nan'"

# Give the tile's drop a percent that its millivolts do not match
copy_sources mismatch || exit 1
edit_item $work/mismatch/signoff/fex_lane/report.json drop/VDD \
  "0.0232 % (at most 0.6), 1.62 mV at input4672 (79.245, 86.67)" || exit 1
expect_fail mismatch "drop/VDD: 0.0232% of 0.7 V is not 1.62 mV"

if [ $status -eq 0 ]; then
  echo "ir_record_fault: every fault caught"
else
  echo "ir_record_fault: FAIL"
fi
exit $status
