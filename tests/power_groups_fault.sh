#!/bin/bash
# Power groups against damaged inputs
set -uo pipefail
cd "$(dirname "$0")/.."
build=${1:-${BUILD:-build}}
signoff=${2:-$build/signoff/fex_lane}
work=${WORK:-build/power_groups_fault}
rm -rf "$work"
mkdir -p "$work"
status=0
power=$signoff/power/instances.tsv
report=$signoff/report.json
def=$build/fex_lane/final.def
for path in "$power" "$report" "$def"; do
  [ -f "$path" ] || { echo "fault setup: missing $path"; exit 1; }
done

# Run the tile with the given files in place of its own
run() {
  local name=$1
  shift
  python3 scripts/power_groups.py --design fex_lane --build "$build" --power "$power" --report "$report" "$@" \
    > $work/$name.log 2>&1
}

# Expect a non-zero exit naming the given text
expect_fail() {
  local name=$1 text=$2
  shift 2
  echo "fault $name: running"
  if run $name "$@"; then
    echo "fault $name: not caught"
    status=1
  elif grep -q "^POWER GROUPS FAIL: .*$text" $work/$name.log; then
    echo "fault $name: caught, $(grep -m1 '^POWER GROUPS FAIL' $work/$name.log)"
  else
    echo "fault $name: failed without naming '$text'"
    status=1
  fi
}

# Check the intact inputs first
echo "intact: running"
if run intact; then
  echo "intact: passes, $(grep -m1 '^  total' $work/intact.log | sed 's/^ *//')"
else
  echo "intact: fails, $(grep -m1 'FAIL' $work/intact.log)"
  exit 1
fi

# Cut the table in the middle of its last line
size=$(stat -c %s "$power")
head -c $((size - 20)) "$power" > $work/truncated.tsv
expect_fail truncated_table "cannot parse" --power $work/truncated.tsv

# Take one hold buffer out of the DEF, with the header's count kept right
awk '/^COMPONENTS [0-9]+ ;/ { $2 = $2 - 1 }
  /^    - hold[0-9]+ / && !done { done = 1; next }
  { print }' "$def" > $work/missing_instance.def
expect_fail missing_instance "is absent from the DEF" --def $work/missing_instance.def

# Point at a table that is not there
expect_fail missing_table "missing file $work/absent.tsv" --power $work/absent.tsv

# Give the sign-off a total 1% above what its table holds
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= 1.01
json.dump(report, open(sys.argv[2], "w"))
' "$report" $work/report.json
expect_fail other_total "do not add up" --report $work/report.json

exit $status
