#!/bin/bash
# Release goals check against damaged figures
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/release_goals
work=build/release_goals_fault
rm -rf $work
mkdir -p $work
status=0

# Run the check on a copy of the case folder after a damage command
run_goals() {
  local name=$1 damage=$2
  rm -rf $work/$name
  cp -r $cases $work/$name
  # The case's figures meet every goal, so the release's pending rows are left out
  sed '/^\[pending\]/,$d' signoff/release_goals.toml > $work/$name/goals.toml
  (cd $work/$name && eval "$damage")
  python3 scripts/release_goals.py --goals $work/$name/goals.toml --cells-report $work/$name/cells.txt \
    --flat-timing $work/$name/flat_timing \
    --clock-tree $work/$name/clock_tree --drop $work/$name/drop.rst \
    --build $work/$name/build --power-report $work/$name/build/signoff/fex_cluster/report.json > $work/$name.log 2>&1
}

# The undamaged case passes
echo "case clean: running"
if run_goals clean true; then
  echo "case clean: passes"
else
  echo "case clean: fails on undamaged figures"
  cat $work/clean.log
  status=1
fi

# A missed goal listed as pending passes, and says so
echo "case pending_miss: running"
if run_goals pending_miss "sed -i 's/hold WNS 7.2 ps/hold WNS 7.1 ps/' flat_timing/shift.FF/session.log; printf '\\n[pending]\\n\"flat hold shift FF (ps)\" = \"missed in three attempts\"\\n' >> goals.toml" \
    && grep -q "MISSED, pending: missed in three attempts" $work/pending_miss.log; then
  echo "case pending_miss: passes with the goal pending"
else
  echo "case pending_miss: a pending miss failed the check"
  tail -3 $work/pending_miss.log
  status=1
fi

# Each damage must fail the check, naming what it missed or could not read
expect_fail() {
  local name=$1 text=$2 damage=$3
  echo "fault $name: running"
  if run_goals $name "$damage"; then
    echo "fault $name: not caught"
    status=1
  elif grep -q "$text" $work/$name.log; then
    echo "fault $name: caught, $(grep -m1 "$text" $work/$name.log)"
  else
    echo "fault $name: failed without '$text'"
    tail -3 $work/$name.log
    status=1
  fi
}

expect_fail top_cells "top routed cells: 33000 .* MISSED" \
  "sed -i 's/^  top                                  1050000       32800/  top                                  1050000       33000/' cells.txt"
expect_fail flat_hold "flat hold shift FF (ps): 7.1 .* MISSED" \
  "sed -i 's/hold WNS 7.2 ps/hold WNS 7.1 ps/' flat_timing/shift.FF/session.log"
expect_fail insertion "flat insertion func SS (ps): 551.3 .* MISSED" \
  "sed -i 's/insertion 550.8 ps/insertion 551.3 ps/' clock_tree/func/SS/session.log"
expect_fail drop "summed drop shift VSS at 1.25x (%): 0.517 .* MISSED" \
  "sed -i '/^sum    VSS   shift/s/0.516/0.517/' drop.rst"
expect_fail power "block power at the workload (mW): 112.81 .* MISSED" \
  "sed -i 's/\"power_mw\": 112.8,/\"power_mw\": 112.81,/' build/signoff/fex_cluster/report.json"
expect_fail power_other_layout "is not the layout in" \
  "echo '# routed again' >> build/fex_cluster/final.def"
expect_fail power_missing "no figure power_mw" \
  "sed -i 's/\"power_mw\": 112.8,/\"clock_power_mw\": 3.0,/' build/signoff/fex_cluster/report.json"
expect_fail power_no_report "cannot judge power" "rm build/signoff/fex_cluster/report.json"
expect_fail missing_log "cannot judge clock tree" "rm clock_tree/capture/SS/session.log"
expect_fail stale_pending "flat hold func FF (ps): 7.2 .* met, but listed as pending" \
  "printf '\\n[pending]\\n\"flat hold func FF (ps)\" = \"a goal that is met\"\\n' >> goals.toml"
expect_fail unknown_pending "the pending row 'no such goal' names no goal" \
  "printf '\\n[pending]\\n\"no such goal\" = \"a row that names nothing\"\\n' >> goals.toml"
expect_fail unparsed_row "cannot judge drop" "sed -i '/^sum    VDD   functional/s/1.310 /1.3x0 /' drop.rst"

if [ $status -eq 0 ]; then
  echo "RELEASE GOALS FAULTS PASS"
else
  echo "RELEASE GOALS FAULTS FAIL"
fi
exit $status
