#!/bin/bash
# The view's hold requirements raised to the input budgets, on a small case view, and the
# script's refusals on damaged inputs
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/view_budgets
work=build/view_budgets_test
rm -rf $work
mkdir -p $work
status=0

run() {
  python3 scripts/view_budgets.py --view "$1" --shifts "$2" --out $work/out.lib > $work/run.log 2>&1
}

# A line of the output, found after the first line that holds the pin's name
after_pin() {
  awk -v pin="pin(\"$1\")" -v n="$2" 'index($0, pin) {found = 1} found && ++count == n {print; exit}' $work/out.lib
}

echo "case clean: running"
if run $cases/view.lib $cases/shifts.tsv; then
  # data[1] rises by 12.5 ps in both hold tables, its setup stays; data[0] keeps its values; flush rises by 5
  checks=(
    "$(after_pin 'data[1]' 7)| values(\"23,23.5\",\\"
    "$(after_pin 'data[1]' 8)| \"10.5,15.75\");"
    "$(after_pin 'data[1]' 11)| values(\"13.5,14.5\",\\"
    "$(after_pin 'data[1]' 19)| values(\"100,101\",\\"
    "$(after_pin 'data[0]' 7)| values(\"5,5\",\\"
    "$(after_pin 'flush' 7)| values(\"12,12\",\\"
    "$(after_pin 'stall' 7)| values(\"7.5,7.5\",\\"
    "$(after_pin 'stall' 11)| values(\"8.5,8.5\",\\"
    "$(after_pin 'result' 7)| values(\"20,21\",\\"
  )
  for check in "${checks[@]}"; do
    if [ "${check%%|*}" != "${check#*|}" ]; then
      echo "case clean: found '${check%%|*}', expected '${check#*|}'"
      status=1
    fi
  done
  if [ $(diff $cases/view.lib $work/out.lib | grep -c '^>') -ne 13 ]; then
    echo "case clean: other lines changed"
    status=1
  fi
  [ $status -eq 0 ] && echo "case clean: passes"
else
  echo "case clean: fails on the undamaged case"
  cat $work/run.log
  status=1
fi

# Each damaged input must stop the script with its own message
refuse() {
  local name=$1 view=$2 shifts=$3 says=$4
  echo "case $name: running"
  if run "$view" "$shifts"; then
    echo "case $name: not refused"
    status=1
  elif grep -q "$says" $work/run.log; then
    echo "case $name: refused ($(head -1 $work/run.log))"
  else
    echo "case $name: refused without saying '$says'"
    cat $work/run.log
    status=1
  fi
}
refuse no_hold $cases/view.lib $cases/no_hold.tsv "have no hold constraint in the view"
refuse unmeasured $cases/view.lib $cases/unmeasured.tsv "have no measured slack"
sed 's/"7,7",/"7,seven",/' $cases/view.lib > $work/bad_value.lib
refuse bad_value $work/bad_value.lib $cases/shifts.tsv "cannot read the value"
head -40 $cases/view.lib > $work/cut.lib
refuse cut $work/cut.lib $cases/shifts.tsv "the view ends inside"
printf 'port\tslack_ps\tshift_ps\ndata[1]\t7.5\tnan\n' > $work/nan.tsv
refuse nan $cases/view.lib $work/nan.tsv "no usable shift"

printf 'port\tslack_ps\tshift_ps\ndata[1]\t7.5\t12.5\ndata[1]\t7.5\t12.5\n' > $work/twice.tsv
refuse twice $cases/view.lib $work/twice.tsv "stands twice"
printf 'port\tslack_ps\tshift_ps\ndata[1]\t7.5\t-2\n' > $work/negative.tsv
refuse negative $cases/view.lib $work/negative.tsv "no usable shift"
sed 's/time_unit : "1ps"/time_unit : "1ns"/' $cases/view.lib > $work/nanoseconds.lib
refuse nanoseconds $work/nanoseconds.lib $cases/shifts.tsv "the time unit is 1ns"
awk '/fall_constraint/ && !done {print "        fall_constraint(template_1) { values(\"1,2\", \"3,4\"); }"; skip = 3; done = 1; next} skip {skip--; next} {print}' \
  $cases/view.lib > $work/one_line.lib
refuse one_line $work/one_line.lib $cases/shifts.tsv "cannot follow the group"

if [ $status -eq 0 ]; then
  echo "view_budgets_test: PASS"
else
  echo "view_budgets_test: FAIL"
fi
exit $status
