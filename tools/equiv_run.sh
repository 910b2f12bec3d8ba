#!/bin/bash
# Equivalence run of one prepared folder
set -uo pipefail
folder=$(readlink -f "$1")
cd "$folder" || exit 5

# Run the job and keep its outcome in a word
echo "equivalence: running the job in $folder"
start=$(date +%s)
${EQUIV_EXE:-eqcheck} --config job.yaml > run.log 2>&1
code=$?
case $code in
  0) outcome=equivalent ;;
  1) outcome=different ;;
  2) outcome=no_answer ;;
  3|4) outcome=refused ;;
  *) outcome=error ;;
esac
echo $outcome > outcome

# List the cells that the diagnosis of a failed job suspects, one a line
sed -n 's/^.*diagnosis: suspect: \([^ ]*\) .*$/\1/p' run.log > suspects
grep -h "Verdict:" run.log | sed 's/^.*\] \[eqcheck\] //'
echo "equivalence: $outcome (exit $code) after $(( $(date +%s) - start )) s, log in $folder/run.log"
exit $code
