#!/bin/bash
# Crosstalk bound on the top's spine nets
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-${BUILD:-build}}
timer=${TIMER:-openroad}
threads=${THREADS:-4}
modes=${MODES:-func capture shift}
out=${OUT_DIR:-build/crosstalk_bound}
export TOP_DB=${TOP_DB:-$build/fex_cluster/final.odb}
export TOP_SPEF=${TOP_SPEF:-$build/fex_cluster/final.spef}
export LANE_LIB_SS=${LANE_LIB_SS:-$build/fex_lane/fex_lane.ss.lib}
export LANE_LIB_FF=${LANE_LIB_FF:-$build/fex_lane/fex_lane.ff.lib}
export SDC_DIR=${SDC_DIR:-constraints}

fail() {
  echo "crosstalk_bound: $1"
  echo "CROSSTALK BOUND FAIL"
  exit 1
}

# Stop at the first missing tool or input
command -v "$timer" > /dev/null || fail "no timer '$timer'"
[ -n "${LIBS_SS:-}" ] || fail "no slow Liberty files in \$LIBS_SS"
[ -n "${LIBS_FF:-}" ] || fail "no fast Liberty files in \$LIBS_FF"
for path in "$TOP_DB" "$TOP_SPEF" "$LANE_LIB_SS" "$LANE_LIB_FF" $LIBS_SS $LIBS_FF; do
  [ -r "$path" ] || fail "cannot read $path"
done
for mode in $modes; do
  [ -r "$SDC_DIR/fex_cluster.$mode.sdc" ] || fail "cannot read $SDC_DIR/fex_cluster.$mode.sdc"
done
export NETS_FILE=$out/spine_nets.txt SPINE_SPEF=$out/spine_nets.spef
mkdir -p "$out"
rm -rf "$NETS_FILE" "$SPINE_SPEF" "$out"/*.log "$out"/{func,capture,shift}.{SS,FF}

# Select the spine's long nets on the routed top
log=$out/select.log
echo "crosstalk_bound: selecting nets on $TOP_DB, log in $log"
STEP=select "$timer" -threads "$threads" -exit scripts/crosstalk_bound.tcl 2>&1 | tee "$log" \
  | grep --line-buffered "^crosstalk_bound:"
status=${PIPESTATUS[0]}
selection='^crosstalk_bound: selected ([0-9]+) nets of [0-9]+ signal nets, ([0-9.]+) um of routed wire, at least [0-9]+ um each$'
line=$(grep -E "$selection" "$log")
if [ "$status" -ne 0 ] || [ -z "$line" ] || ! grep -q "^crosstalk_bound: selection written to $NETS_FILE$" "$log"; then
  fail "no nets selected (exit $status)"
fi
[[ $line =~ $selection ]]
selected=${BASH_REMATCH[1]}
length=${BASH_REMATCH[2]}
[ "$selected" -gt 0 ] || fail "no nets selected"

# Cut their sections out of the SPEF, for a second read with the coupling scaled
log=$out/spef.log
echo "crosstalk_bound: writing the selected nets' parasitics to $SPINE_SPEF"
python3 scripts/crosstalk_spef.py --spef "$TOP_SPEF" --nets "$NETS_FILE" --output "$SPINE_SPEF" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
summary='^crosstalk_spef: ground ([0-9.]+) fF, coupling ([0-9.]+) fF in [0-9]+ entries, each listed in both nets'"'"' sections$'
line=$(grep -E "$summary" "$log")
[ "$status" -eq 0 ] && [ -n "$line" ] || fail "cannot cut the selected nets out of $TOP_SPEF (exit $status)"
[[ $line =~ $summary ]]
export COUPLING_FF=${BASH_REMATCH[2]}

# Time each mode and corner in a session of its own, because a session with
# both corners loaded gives wrong fast views, and read every figure back. SS
# bounds setup with the coupling doubled, FF bounds hold with it removed.
failed=0
report=()
number='-?[0-9]+\.[0-9]'
for mode in $modes; do
  for corner in SS FF; do
    case $corner in
      SS) check=setup factor=2 libraries="$LIBS_SS $LANE_LIB_SS" ;;
      FF) check=hold factor=0 libraries="$LIBS_FF $LANE_LIB_FF" ;;
    esac
    export STEP=time MODE=$mode CORNER=$corner REPORT_DIR=$out/$mode.$corner LIBERTY_FILES=$libraries
    mkdir -p "$REPORT_DIR"
    log=$REPORT_DIR/session.log
    echo "crosstalk_bound: $mode $corner started, log in $log"
    "$timer" -threads "$threads" -exit scripts/crosstalk_bound.tcl 2>&1 | tee "$log" \
      | grep --line-buffered "^crosstalk_bound:"
    status=${PIPESTATUS[0]}

    label="$mode $corner"
    top=$(sed -n -E "s/^crosstalk_bound: $label factor 1 top worst $check slack ($number) ps$/\1/p" "$log")
    once=$(sed -n -E "s/^crosstalk_bound: $label factor 1 worst $check slack ($number) ps from .*$/\1/p" "$log")
    bound_line=$(grep -E "^crosstalk_bound: $label factor $factor worst $check slack $number ps from \S+ to \S+$" "$log")
    back=$(sed -n -E "s/^crosstalk_bound: $label factor $factor worst path at factor 1 $check slack ($number) ps$/\1/p" \
      "$log")
    bound=$(echo "$bound_line" | sed -n -E "s/^.* slack ($number) ps from (\S+) to (\S+)$/\1/p")
    path=$(echo "$bound_line" | sed -n -E "s/^.* slack $number ps from (\S+) to (\S+)$/\1 to \2/p")
    if [ "$status" -ne 0 ] || ! grep -q "^crosstalk_bound: $label PASS$" "$log"; then
      verdict=FAIL
    elif [ -z "$top" ] || [ -z "$once" ] || [ -z "$bound" ] || [ -z "$back" ] || [ -z "$path" ]; then
      verdict="FAIL (a report line was not read)"
    else
      verdict=PASS
    fi
    [ "$verdict" = PASS ] || failed=1
    report+=("$label $check: factor $factor ${bound:-?} ps, same path at factor 1 ${back:-?} ps, \
worst at factor 1 ${once:-?} ps (top ${top:-?} ps), from ${path:-?} | $verdict")
  done
done

echo "crosstalk_bound: $selected nets, $length um, $COUPLING_FF fF of coupling, worst setup slack through them at SS \
with the coupling doubled and worst hold slack at FF with it removed"
for line in "${report[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ]; then
  echo "CROSSTALK BOUND FAIL"
  exit 1
fi
echo "CROSSTALK BOUND PASS"
