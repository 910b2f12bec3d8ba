#!/bin/bash
# Flat core clock tree in each clocked mode at every corner
set -uo pipefail
cd "$(dirname "$0")/.."

timer=${TIMER:-sta}
threads=${THREADS:-4}
corners=${CORNERS:-SS TT FF}
modes=${MODES:-func capture}
out=${OUT_DIR:-build/clock_tree}
export TOP_NETLIST=${TOP_NETLIST:-build/fex_cluster/final.v}
export TOP_SPEF=${TOP_SPEF:-build/fex_cluster/final.spef}
export LANE_NETLIST=${LANE_NETLIST:-build/fex_lane/final.v}
export LANE_SPEF=${LANE_SPEF:-build/fex_lane/final.spef}
export LEF_FILES="${TECH_LEF:-} ${CELL_LEFS:-}"

if ! command -v "$timer" > /dev/null; then
  echo "clock_tree: no timer '$timer'"
  echo "CLOCK TREE FAIL"
  exit 1
fi

# Measure each mode and corner in a session of its own, one at a time
failed=0
summary=()
for mode in $modes; do
  for corner in $corners; do
    libraries_name=LIBS_$corner
    export LIBERTY_FILES=${!libraries_name:-}
    if [ -z "$LIBERTY_FILES" ]; then
      echo "clock_tree: no Liberty files for $corner in \$$libraries_name"
      failed=1
      summary+=("$mode $corner cannot run")
      continue
    fi
    export MODE=$mode CORNER=$corner REPORT_DIR=$out/$mode/$corner
    mkdir -p "$REPORT_DIR"
    log=$REPORT_DIR/session.log
    echo "clock_tree: $mode $corner started, log in $log"
    "$timer" -threads "$threads" -exit scripts/clock_tree.tcl 2>&1 | tee "$log" | grep --line-buffered "^clock_tree:"
    status=${PIPESTATUS[0]}

    # Take the figures from the log, and fail where they are missing
    figures=$(sed -n "s/^clock_tree: $mode $corner \(insertion .*\), without derates$/\1/p" "$log")
    if [ "$status" -ne 0 ] || ! grep -q "^clock_tree: $mode $corner PASS$" "$log"; then
      failed=1
      verdict=FAIL
    else
      verdict=PASS
    fi
    if [ -z "$figures" ]; then
      failed=1
      verdict="FAIL (no figures read, exit $status)"
    fi
    summary+=("$mode $corner ${figures:-?} | $verdict")
  done
done

echo "clock_tree: summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ]; then
  echo "CLOCK TREE FAIL"
  exit 1
fi
echo "CLOCK TREE PASS"
