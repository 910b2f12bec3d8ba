#!/bin/bash
# Read-back of every hand-off view
set -uo pipefail
cd "$(dirname "$0")/.."

handoff=${HANDOFF_DIR:-build/handoff}
layouts=${LAYOUT_DIR:-build}
top_layout=${TOP_LAYOUT_DIR:-$layouts/fex_cluster}
timer=${TIMER:-}
threads=${THREADS:-4}
python=${PYTHON:-python3}
all_checks="layout abstract liberty netlist flat gds sdc"
checks=${CHECKS:-$all_checks}
cluster_model=${CLUSTER_MODEL:-1}
sdc_select=${SDC_SELECT:-}
logs=${LOG_DIR:-$handoff/work/read}
lane=fex_lane
top=fex_cluster

# Routed layout of a level, with the top taken from its own folder:
# layout_file LEVEL def
layout_file() {
  if [ "$1" = "$top" ]; then
    echo "$top_layout/final.$2"
  else
    echo "$layouts/$1/final.$2"
  fi
}

mkdir -p "$logs"

if [ -z "$timer" ] || ! command -v "$timer" > /dev/null; then
  echo "handoff_read: no timer '$timer'"
  echo "HANDOFF READ FAIL"
  exit 1
fi

# Files that the hand-off must hold, each read back by at least one check
expected=(
  $lane/$lane.lef $lane/$lane.gds $lane/$lane.v
  $lane/$lane.ss.lib $lane/$lane.tt.lib $lane/$lane.ff.lib
  $lane/$lane.ss.spef $lane/$lane.tt.spef $lane/$lane.ff.spef
  $top/$top.gds $top/$top.v $top/$top.flat.v
  $top/$top.ss.spef $top/$top.tt.spef $top/$top.ff.spef
)
if [ "$cluster_model" = 1 ]; then
  expected+=($top/$top.lef $top/$top.ss.lib $top/$top.tt.lib $top/$top.ff.lib)
fi
for level in $lane $top; do
  for mode in func shift capture; do
    expected+=(sdc/$level.$mode.sdc)
  done
done

declare -A verdict
failed=0

# Record the outcome of one check for every file it read
record() {
  local outcome=$1
  shift
  for file in "$@"; do
    if [ "$outcome" = FAIL ] || [ -z "${verdict[$file]:-}" ]; then
      verdict[$file]=$outcome
    fi
  done
  if [ "$outcome" = FAIL ]; then
    failed=1
  fi
}

# Run one check in a session of its own: run_check LABEL "FILES" COMMAND...
run_check() {
  local label=$1 files=$2
  shift 2
  local log=$logs/${label//[\/:]/_}.log
  "$@" > "$log" 2>&1
  local status=$?
  grep "^handoff_read: " "$log" | grep -v "^handoff_read: \(PASS\|FAIL\) " | sed 's/^handoff_read: /  /'
  local problems count
  # Count every error, and every warning that names a hand-off file, since a
  # reader may pass over a name that it cannot find
  problems=$( { grep "^\[ERROR\|^Error\|^ERROR" "$log"; grep "^\[WARNING" "$log" | grep -F "$handoff/"; } )
  count=$(printf "%s" "$problems" | grep -c .)
  if [ $status -eq 0 ] && [ "$count" -eq 0 ] && grep -q "^handoff_read: PASS $label$" "$log"; then
    echo "handoff_read: PASS $label"
    record PASS $files
  else
    echo "handoff_read: FAIL $label (exit $status, $count errors or warnings on hand-off files, log $log)"
    printf "%s\n" "$problems" | grep . | head -3 | cut -c1-300 | sed 's/^/  /'
    record FAIL $files
  fi
}

# Run a script of the timer with the given settings
timer_session() {
  env "$@" "$timer" -threads "$threads" -exit scripts/handoff_read.tcl
}

libraries() {
  local name=LIBS_${1^^}
  echo "${!name:-}"
}

cell_lefs="${TECH_LEF:-} ${CELL_LEFS:-}"
if [ -z "${TECH_LEF:-}" ] || [ -z "${CELL_LEFS:-}" ] || [ -z "$(libraries ss)" ]; then
  echo "handoff_read: TECH_LEF, CELL_LEFS and LIBS_SS, LIBS_TT, LIBS_FF must be set"
  echo "HANDOFF READ FAIL"
  exit 1
fi

# Stop early on a missing file
for file in "${expected[@]}"; do
  if [ ! -s "$handoff/$file" ]; then
    echo "handoff_read: FAIL $file (missing or empty)"
    record FAIL "$file"
  fi
done

for check in $checks; do
  echo "handoff_read: $check"
  case $check in
    layout)
      # Cells and tile abstract in the router, then each level's DEF
      for level in $lane $top; do
        run_check $lane/$lane.lef:$level.def "$lane/$lane.lef" timer_session CHECK=layout DESIGN=$level \
          LABEL=$lane/$lane.lef:$level.def LEF_FILES="$cell_lefs $handoff/$lane/$lane.lef" \
          DEF_FILE=$(layout_file $level def)
      done
      ;;
    abstract)
      # Each abstract with the technology alone
      levels="$lane"
      [ "$cluster_model" = 1 ] && levels="$lane $top"
      for level in $levels; do
        run_check $level/$level.lef:abstract "$level/$level.lef" timer_session CHECK=abstract DESIGN=$level \
          LABEL=$level/$level.lef:abstract LEF_FILES="${TECH_LEF} $handoff/$level/$level.lef" \
          NETLIST=$handoff/$level/$level.v DEF_FILE=$(layout_file $level def)
      done
      ;;
    liberty)
      levels="$lane"
      [ "$cluster_model" = 1 ] && levels="$lane $top"
      for level in $levels; do
        for corner in ss tt ff; do
          file=$level/$level.$corner.lib
          run_check $file "$file" timer_session CHECK=liberty DESIGN=$level LABEL=$file \
            LIB_FILE=$handoff/$file NETLIST=$handoff/$level/$level.v
        done
      done
      ;;
    netlist)
      # Each netlist with its parasitics, and the top over the tile's netlist
      for corner in ss tt ff; do
        run_check $lane/$lane.$corner.spef "$lane/$lane.v $lane/$lane.$corner.spef" timer_session \
          CHECK=netlist DESIGN=$lane LABEL=$lane/$lane.$corner.spef LIBERTY_FILES="$(libraries $corner)" \
          LEF_FILES="$cell_lefs" NETLISTS=$handoff/$lane/$lane.v SPEF_FILE=$handoff/$lane/$lane.$corner.spef
        run_check $top/$top.$corner.spef "$top/$top.v $top/$top.$corner.spef $lane/$lane.$corner.spef" \
          timer_session CHECK=netlist DESIGN=$top LABEL=$top/$top.$corner.spef \
          LIBERTY_FILES="$(libraries $corner)" LEF_FILES="$cell_lefs" \
          NETLISTS="$handoff/$lane/$lane.v $handoff/$top/$top.v" SPEF_FILE=$handoff/$top/$top.$corner.spef \
          TILE_SPEF=$handoff/$lane/$lane.$corner.spef
      done
      ;;
    flat)
      # The flat netlist has no parasitics of its own, so only its link and cell count are checked
      leaves=$(sed -n "s/^handoff_read: $top\/$top.ss.spef leaf cells \([0-9]*\)$/\1/p" \
        "$logs/${top}_$top.ss.spef.log" 2>/dev/null)
      run_check $top/$top.flat.v "$top/$top.flat.v" timer_session CHECK=flat DESIGN=$top \
        LABEL=$top/$top.flat.v LIBERTY_FILES="$(libraries ss)" LEF_FILES="$cell_lefs" \
        NETLISTS=$handoff/$top/$top.flat.v EXPECTED_CELLS=${leaves:-unknown}
      ;;
    gds)
      for level in $lane $top; do
        run_check $level/$level.gds "$level/$level.gds" "$python" scripts/handoff_read_gds.py \
          --gds $handoff/$level/$level.gds --design $level --def $(layout_file $level def) --label $level/$level.gds
      done
      ;;
    sdc)
      # Each mode's written constraints in a fresh session on the hand-off
      # netlist, then flat at SS and FF against the level's own constraints.
      # The slack at every port must agree within 0.5 ps. That is far above
      # the rounding and extraction noise between the sessions (under 0.001 ps)
      # and below the least common-path credit of any output (about 4 ps), so
      # an output that loses its credit never passes.
      tolerance=0.5
      budgets=$logs/budgets
      mkdir -p "$budgets"
      for level in $lane $top; do
        macros_ss="" macros_ff="" lefs="$cell_lefs" tile_netlist="" tile_spef_ss="" tile_spef_ff=""
        if [ $level = $top ]; then
          macros_ss=$handoff/$lane/$lane.ss.lib
          macros_ff=$handoff/$lane/$lane.ff.lib
          lefs="$cell_lefs $handoff/$lane/$lane.lef"
          tile_netlist=$handoff/$lane/$lane.v
          tile_spef_ss=$handoff/$lane/$lane.ss.spef
          tile_spef_ff=$handoff/$lane/$lane.ff.spef
        fi
        for mode in func shift capture; do
          if [ -n "$sdc_select" ] && [[ " $sdc_select " != *" $level.$mode "* ]]; then
            continue
          fi
          file=sdc/$level.$mode.sdc
          run_check $file "$file" timer_session CHECK=sdc DESIGN=$level LABEL=$file \
            LIBERTY_SS="$(libraries ss) $macros_ss" LIBERTY_FF="$(libraries ff) $macros_ff" LEF_FILES="$lefs" \
            NETLISTS=$handoff/$level/$level.v SPEF_SS=$handoff/$level/$level.ss.spef \
            SPEF_FF=$handoff/$level/$level.ff.spef SDC_FILE=$handoff/$file SLACK_FILE=$handoff/work/$level.$mode.slack \
            TOLERANCE_PS=$tolerance

          # Count the port budgets from the registers that the level's own
          # sign-off picks, which flat timing takes from the routed layout too
          reference_sdc=$budgets/$level.$mode.sdc
          rm -f "$reference_sdc"
          run_check $file:budgets "$file" timer_session CHECK=budgets DESIGN=$level MODE=$mode LABEL=$file:budgets \
            LIBERTY_SS="$(libraries ss) $macros_ss" LIBERTY_FF="$(libraries ff) $macros_ff" \
            DB_FILE=$(layout_file $level odb) SPEF_FILE=$(layout_file $level spef) BUDGET_SDC=$reference_sdc
          for corner in SS FF; do
            spef_name=tile_spef_${corner,,}
            table=$budgets/$level.$mode.$corner.slack
            rm -f "$table"
            run_check $file:$corner:flat "$file" timer_session CHECK=slack_table DESIGN=$level LABEL=$file:$corner:flat \
              CORNER=$corner LIBERTY_FILES="$(libraries $corner)" LEF_FILES="$cell_lefs" \
              NETLISTS="$tile_netlist $handoff/$level/$level.v" SPEF_FILE=$handoff/$level/$level.${corner,,}.spef \
              TILE_SPEF="${!spef_name}" SDC_FILE=$reference_sdc TABLE_OUT=$table
            run_check $file:$corner "$file" timer_session CHECK=slack_compare DESIGN=$level LABEL=$file:$corner \
              CORNER=$corner LIBERTY_FILES="$(libraries $corner)" LEF_FILES="$cell_lefs" \
              NETLISTS="$tile_netlist $handoff/$level/$level.v" SPEF_FILE=$handoff/$level/$level.${corner,,}.spef \
              TILE_SPEF="${!spef_name}" SDC_FILE=$handoff/$file REFERENCE_TABLE=$table TOLERANCE_PS=$tolerance
          done
        done
      done
      ;;
    *)
      echo "handoff_read: unknown check $check"
      failed=1
      ;;
  esac
done

# One line a file, and a failure for any file that no check read
echo "handoff_read: summary"
passed=0
count=0
for file in "${expected[@]}"; do
  outcome=${verdict[$file]:-}
  if [ -z "$outcome" ]; then
    if [ "$checks" = "$all_checks" ]; then
      outcome="FAIL (not read back)"
      failed=1
    else
      continue
    fi
  fi
  count=$((count + 1))
  [ "$outcome" = PASS ] && passed=$((passed + 1))
  echo "  $outcome $file"
done
echo "handoff_read: $passed of $count files read back"
if [ $failed -ne 0 ]; then
  echo "HANDOFF READ FAIL"
  exit 1
fi
echo "HANDOFF READ PASS"
