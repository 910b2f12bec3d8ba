#!/bin/bash
# Cell breakdown against damaged inputs
set -uo pipefail
cd "$(dirname "$0")/.."
source_build=${1:-build}
work=${WORK:-build/cell_breakdown_fault}
rm -rf $work
status=0

# Link a copy of both levels, so that one file at a time can be damaged
fresh_copy() {
  local name=$1
  for level in fex_lane fex_cluster; do
    mkdir -p $work/$name/$level
    for file in synth.v place.def final.def floorplan.log scan.log grid.log global_place.log stitch.log \
      place.log cts.log global_route.log route.log final.log; do
      [ -f $source_build/$level/$file ] || { echo "fault setup: missing $source_build/$level/$file"; exit 1; }
      ln -s "$(readlink -f $source_build/$level/$file)" $work/$name/$level/$file
    done
  done
}

# Expect a non-zero exit naming the given text
expect_fail() {
  local name=$1 text=$2
  echo "fault $name: running"
  if python3 scripts/cell_breakdown.py --build $work/$name > $work/$name.log 2>&1; then
    echo "fault $name: not caught"
    status=1
  elif grep -q "^CELL BREAKDOWN FAIL: .*$text" $work/$name.log; then
    echo "fault $name: caught, $(grep -m1 '^CELL BREAKDOWN FAIL' $work/$name.log)"
  else
    echo "fault $name: failed without naming '$text'"
    status=1
  fi
}

# Check the intact copy first
fresh_copy intact
echo "intact: running"
if python3 scripts/cell_breakdown.py --build $work/intact > $work/intact.log 2>&1; then
  echo "intact: passes, $(grep -m1 'block (' $work/intact.log | sed 's/^ *//')"
else
  echo "intact: fails, $(grep -m1 'FAIL' $work/intact.log)"
  exit 1
fi

# Cut the tile's placed DEF in the middle of its components
fresh_copy truncated_def
rm $work/truncated_def/fex_lane/place.def
lines=$(grep -n '^END COMPONENTS' $source_build/fex_lane/place.def | cut -d: -f1)
head -n $((lines / 2)) $source_build/fex_lane/place.def > $work/truncated_def/fex_lane/place.def
expect_fail truncated_def "ends early"

# Drop the top's ECO log
fresh_copy missing_log
rm $work/missing_log/fex_cluster/final.log
expect_fail missing_log "missing file .*fex_cluster/final.log"

# Break the first component line of the top's placed DEF
fresh_copy broken_line
rm $work/broken_line/fex_cluster/place.def
awk '/^COMPONENTS/ { inside = 1 } inside && !done && /^    - / { sub(/ ;$/, ""); done = 1 } { print }' \
  $source_build/fex_cluster/place.def > $work/broken_line/fex_cluster/place.def
expect_fail broken_line "cannot parse the component line"

# Hide a hold repair from one of the top's routing logs. A step that rebuilt
# logic would take the difference as rebuilt cells, so take a stage without.
stage=""
for candidate in route global_route cts; do
  log=$source_build/fex_cluster/$candidate.log
  if grep -q 'RSZ-0032' $log && ! grep -q 'RSZ-9903' $log; then
    stage=$candidate
    break
  fi
done
[ -n "$stage" ] || { echo "fault setup: no routing stage of the top with hold repair and no rebuilt logic"; exit 1; }
fresh_copy hidden_repair
rm $work/hidden_repair/fex_cluster/$stage.log
grep -v 'RSZ-0032' $source_build/fex_cluster/$stage.log > $work/hidden_repair/fex_cluster/$stage.log
expect_fail hidden_repair "reports .* cells, the logged changes give"

exit $status
