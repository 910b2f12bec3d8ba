#!/bin/bash
# Random-fill shift drop of the tile and the top
set -uo pipefail
cd "$(dirname "$0")/.."

tool=${IR_TOOL:-openroad}
threads=${THREADS:-4}
levels=${LEVELS:-fex_lane fex_cluster}
out=${OUT_DIR:-build/shift_ir}
scale=1.25
sum_limit_pct=3.0
lane_def=${LANE_DEF:-build/fex_lane/final.def}
lane_spef=${LANE_SPEF:-build/fex_lane/final.spef}
top_def=${TOP_DEF:-build/fex_cluster/final.def}
top_spef=${TOP_SPEF:-build/fex_cluster/final.spef}
tile_lef=${TILE_LEF:-build/fex_lane/fex_lane.lef}
tile_lib=${TILE_LIB:-build/fex_lane/fex_lane.tt.lib}
tile_mw=${TILE_POWER_MW:-}

fail() {
  echo "shift_ir: $1"
  echo "SHIFT IR FAIL"
  exit 1
}

# Check the tool and the kit's files from the Makefile
command -v "$tool" > /dev/null || fail "no tool '$tool'"
[ -n "${LIBS_TT:-}" ] || fail "no typical Liberty files in \$LIBS_TT"
[ -n "${TECH_LEF:-}" ] && [ -n "${CELL_LEFS:-}" ] || fail "no LEF files in \$TECH_LEF and \$CELL_LEFS"
[ -n "${PLATFORM_DIR:-}" ] || fail "no kit folder in \$PLATFORM_DIR"

# Check every level's layout before the first session
for level in $levels; do
  case $level in
    fex_lane) inputs=("$lane_def" "$lane_spef") ;;
    fex_cluster) inputs=("$top_def" "$top_spef" "$tile_lef" "$tile_lib") ;;
    *) fail "unknown level $level" ;;
  esac
  for path in "${inputs[@]}"; do
    [ -r "$path" ] || fail "cannot read $path"
  done
done

# Solve each level in a session of its own, the tile first for its power
failed=0
summary=()
declare -A drop
for level in $levels; do
  export DESIGN=$level POWER_SCALE=$scale RC_FILE=$PLATFORM_DIR/setRC.tcl
  export SDC_FILE=constraints/$level.shift.sdc REPORT_DIR=$out/$level
  case $level in
    fex_lane)
      export DEF_FILE=$lane_def SPEF_FILE=$lane_spef LIMIT_PCT=0.6 FEED_LAYER=M6
      export LEF_FILES="$TECH_LEF $CELL_LEFS" LIBERTY_FILES="$LIBS_TT"
      unset TILE_POWER_MW
      ;;
    fex_cluster)
      [ -n "$tile_mw" ] || fail "no tile shift power for the top: run fex_lane first or set TILE_POWER_MW"
      export DEF_FILE=$top_def SPEF_FILE=$top_spef LIMIT_PCT=1.8 FEED_LAYER=M9 TILE_POWER_MW=$tile_mw
      export LEF_FILES="$TECH_LEF $CELL_LEFS $tile_lef" LIBERTY_FILES="$LIBS_TT $tile_lib"
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  mkdir -p "$REPORT_DIR"
  log=$REPORT_DIR/session.log
  echo "shift_ir: $level started, log in $log"
  "$tool" -no_splash -threads "$threads" -exit scripts/shift_ir.tcl 2>&1 | tee "$log" | grep --line-buffered "^shift_ir:"
  status=${PIPESTATUS[0]}

  # Take the figures from the log, and fail where one is missing
  power=$(sed -n "s/^shift_ir: $level power \([0-9.]*\) mW$/\1/p" "$log")
  if [ "$level" = fex_lane ]; then
    tile_mw=$power
  fi
  if [ "$status" -ne 0 ] || ! grep -q "^shift_ir: $level PASS$" "$log"; then
    failed=1
    verdict=FAIL
  else
    verdict=PASS
  fi
  line="$level power ${power:-?} mW"
  for rail in VDD VSS; do
    figures=$(sed -n "s/^shift_ir: $level $rail worst drop \([0-9.]*\) mV, \([0-9.]*\)% of .*/\1 \2/p" "$log")
    if [ -z "$figures" ]; then
      failed=1
      verdict="FAIL (no $rail drop read, exit $status)"
      continue
    fi
    read -r millivolts percent <<< "$figures"
    drop[$level.$rail]=$percent
    line="$line | $rail $millivolts mV $percent%"
  done
  [ -n "$power" ] || { failed=1; verdict="FAIL (no power read, exit $status)"; }
  summary+=("$line | $verdict")
done

# Add the levels' drops per rail and scale them to 1.25 times the power
if [ -n "${drop[fex_lane.VDD]:-}" ] && [ -n "${drop[fex_cluster.VDD]:-}" ]; then
  for rail in VDD VSS; do
    total=$(awk -v a="${drop[fex_lane.$rail]:-x}" -v b="${drop[fex_cluster.$rail]:-x}" -v s=$scale -v l=$sum_limit_pct \
      'BEGIN { if (a == "x" || b == "x") { print "missing"; exit } t = (a + b) * s; printf "%.3f%% %s", t, (t <= l ? "PASS" : "FAIL") }')
    case $total in
      *PASS) ;;
      *) failed=1 ;;
    esac
    summary+=("$rail tile plus top at ${scale}x: $total (limit $sum_limit_pct%)")
  done
elif [[ " $levels " == *" fex_lane "* ]] && [[ " $levels " == *" fex_cluster "* ]]; then
  failed=1
  summary+=("sum of the levels cannot be formed")
fi

echo "shift_ir: summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ]; then
  echo "SHIFT IR FAIL"
  exit 1
fi
echo "SHIFT IR PASS"
