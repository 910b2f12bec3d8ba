#!/bin/bash
# Simulator call for the project's own checks
# usage: simulate.sh [--sdf min|max SCOPE FILE]... [--checks REPORT] LOG TOP FILE_LIST [-DNAME | +PLUSARG]...
set -uo pipefail
SIM_EXE=${SIM_EXE:-poppy}
SIM_THREADS=${SIM_THREADS:-4}

usage() {
  echo "simulate: usage: simulate.sh [--sdf min|max SCOPE FILE]... [--checks REPORT] LOG TOP FILE_LIST [-DNAME | +PLUSARG]..."
  exit 2
}

# Collect delay files and the timing-check report
timing=()
checks=""
while [ $# -gt 0 ]; do
  case $1 in
    --sdf)
      [ $# -ge 4 ] || usage
      case $2 in min|max) ;; *) usage ;; esac
      [ -f "$4" ] || { echo "simulate: no delay file $4"; exit 2; }
      timing+=(-sdf "$2:$3=$4")
      shift 4
      ;;
    --checks)
      [ $# -ge 2 ] || usage
      checks=$2
      shift 2
      ;;
    *) break ;;
  esac
done
[ $# -ge 3 ] || usage
log=$1
top=$2
list=$3
shift 3
if ! command -v "$SIM_EXE" > /dev/null; then
  echo "simulate: $SIM_EXE not found"
  exit 2
fi

# Without delay files, run without specify blocks, so cells have no delay.
# With them, take the delays at picosecond resolution, since the kit's models
# round to 10 ps, and let negative setup and hold limits act, as the Liberty
# gives them. A violation toggles the cell's notifier, so the register goes to X.
if [ ${#timing[@]} -eq 0 ]; then
  options=(-nospecify)
else
  options=(--timescale-override 1ns/1ps -neg_tchk -tchk_xgen -sdf_port_wires "${timing[@]}")
  if [ -n "$checks" ]; then
    rm -f "$checks"
    options+=(-tchk_report "$checks")
  fi
fi

"$SIM_EXE" sim "${options[@]}" --threads "$SIM_THREADS" --top "$top" -f "$list" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
[ ${#timing[@]} -eq 0 ] && exit "$status"

summarize() {
# Check that every delay file was applied in full. The top's file has one
# wire that the simulator counts as neither applied nor unresolved, so wires
# are only held to none unresolved.
files=$(( ${#timing[@]} / 2 ))
reports=$(grep -c "^\[sdf\]" "$log")
incomplete=$(grep "^\[sdf\]" "$log" | grep -vcE \
  "\(0 not found, 0 CELLTYPE mismatch\).*IOPATH ([0-9]+) \(\1 applied\); INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\2 applied\).*parse errors 0")
grep "^\[sdf\]" "$log" | sed -E 's/^\[sdf\] ([^ ]*) .*INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied.*/simulate: \1, \3 of \2 wires applied/' | sort -u
if [ "$reports" -eq "$files" ] && [ "$incomplete" -eq 0 ] && ! grep -q "entries were not applied" "$log"; then
  echo "simulate: all $files delay files applied in full"
else
  echo "simulate: $reports of $files delay files reported, $incomplete not applied in full"
fi

# Count the timing-check violations
if [ -n "$checks" ]; then
  summary=$(grep -m1 "^\[tchk\] timing checks" "$log")
  if [ ! -f "$checks" ] || [ -z "$summary" ]; then
    echo "simulate: no timing-check report"
  else
    violations=$(grep -vc "^t[[:space:]]instance" "$checks")
    if ! echo "$summary" | grep -q ": 0 violation"; then
      violations=$(( violations > 0 ? violations : 1 ))
    fi
    echo "simulate: $violations timing-check violations"
    grep -v "^t[[:space:]]instance" "$checks" | head -5 | sed 's/^/  /'
  fi
fi
}
summarize | tee -a "$log"
exit "$status"
