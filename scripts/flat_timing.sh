#!/bin/bash
# Flat timing in every mode and corner
set -uo pipefail
cd "$(dirname "$0")/.."

timer=${TIMER:-sta}
threads=${THREADS:-4}
modes=${MODES:-func shift capture}
corners=${CORNERS:-SS FF}
out=${OUT_DIR:-build/flat_timing}
export TOP_NETLIST=${TOP_NETLIST:-build/fex_cluster/final.v}
export TOP_SPEF=${TOP_SPEF:-build/fex_cluster/final.spef}
export LANE_NETLIST=${LANE_NETLIST:-build/fex_lane/final.v}
export LANE_SPEF=${LANE_SPEF:-build/fex_lane/final.spef}
export LEF_FILES="${TECH_LEF:-} ${CELL_LEFS:-}"

if ! command -v "$timer" > /dev/null; then
  echo "flat_timing: no timer '$timer'"
  echo "FLAT TIMING FAIL"
  exit 1
fi

# Take the top's port budgets from its own session, where they count from the
# mean clock arrival at the top's registers as in its sign-off. Read flat, the
# same constraints would count from the mean over the tiles' registers too,
# which arrive earlier, and so time the ports against other budgets.
export TOP_DB=${TOP_DB:-build/fex_cluster/final.odb}
export LANE_LIB_SS=${LANE_LIB_SS:-build/fex_lane/fex_lane.ss.lib}
export LANE_LIB_FF=${LANE_LIB_FF:-build/fex_lane/fex_lane.ff.lib}
for path in "$TOP_NETLIST" "$TOP_SPEF" "$LANE_NETLIST" "$LANE_SPEF" "$TOP_DB" "$LANE_LIB_SS" "$LANE_LIB_FF"; do
  if [ ! -r "$path" ]; then
    echo "flat_timing: cannot read $path"
    echo "FLAT TIMING FAIL"
    exit 1
  fi
done
budget_dir=$out/budgets
mkdir -p "$budget_dir"
for mode in $modes; do
  export MODE=$mode BUDGET_SDC=$budget_dir/fex_cluster.$mode.sdc
  rm -f "$BUDGET_SDC"
  "$timer" -threads "$threads" -exit scripts/top_budgets.tcl > "$budget_dir/$mode.log" 2>&1
  grep "^top_budgets:" "$budget_dir/$mode.log"
  if [ ! -s "$BUDGET_SDC" ]; then
    echo "flat_timing: no port budgets for $mode, see $budget_dir/$mode.log"
    echo "FLAT TIMING FAIL"
    exit 1
  fi
done
export SDC_DIR=$budget_dir

# Time each mode and corner in a session of its own, one at a time
failed=0
summary=()
for mode in $modes; do
  for corner in $corners; do
    libraries_name=LIBS_$corner
    export LIBERTY_FILES=${!libraries_name:-}
    if [ -z "$LIBERTY_FILES" ]; then
      echo "flat_timing: no Liberty files for $corner in \$$libraries_name"
      failed=1
      summary+=("$mode $corner cannot run")
      continue
    fi
    export MODE=$mode CORNER=$corner REPORT_DIR=$out/$mode.$corner
    mkdir -p "$REPORT_DIR"
    log=$REPORT_DIR/session.log
    echo "flat_timing: $mode $corner started, log in $log"
    "$timer" -threads "$threads" -exit scripts/flat_timing.tcl 2>&1 | tee "$log" | grep --line-buffered "^flat_timing:"
    status=${PIPESTATUS[0]}

    # Show constraints that match nothing on the flat design
    warnings=$(grep -c "^\[WARNING STA" "$log")
    if [ "$warnings" -gt 0 ]; then
      echo "flat_timing: $mode $corner $warnings timer warnings, the first:"
      grep "^\[WARNING STA" "$log" | head -3 | sed 's/^/  /'
    fi

    # Take the figures from the log, and fail where one is missing
    setup=$(sed -n "s/^flat_timing: $mode $corner setup WNS \(.*\)$/\1/p" "$log")
    hold=$(sed -n "s/^flat_timing: $mode $corner hold WNS \(.*\)$/\1/p" "$log")
    if [ "$status" -ne 0 ] || ! grep -q "^flat_timing: $mode $corner PASS$" "$log"; then
      failed=1
      verdict=FAIL
    else
      verdict=PASS
    fi
    if [ -z "$setup" ] || [ -z "$hold" ]; then
      failed=1
      verdict="FAIL (no slack read, exit $status)"
    fi
    summary+=("$mode $corner setup WNS ${setup:-?} | hold WNS ${hold:-?} | $verdict")
  done
done

echo "flat_timing: summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
