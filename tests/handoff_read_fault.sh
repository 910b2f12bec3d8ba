#!/bin/bash
# Hand-off read-back against damaged views
set -uo pipefail
cd "$(dirname "$0")/.."
source_dir=$(realpath "${HANDOFF_DIR:-build/handoff}")
work=${FAULT_DIR:-build/handoff_fault}
rm -rf "$work"
mkdir -p "$work"
status=0

if [ ! -d "$source_dir/work" ]; then
  echo "fault: no hand-off in $source_dir, run make handoff first"
  exit 1
fi

# Link a fresh copy of the hand-off, with the named file as a real copy to damage
new_case() {
  local name=$1 damaged=$2
  local case_dir=$work/$name
  mkdir -p "$case_dir"
  (cd "$source_dir" && find . -path ./work/read -prune -o -type f -print) | while read -r file; do
    mkdir -p "$case_dir/$(dirname "$file")"
    ln -s "$source_dir/$file" "$case_dir/$file"
  done
  rm "$case_dir/$damaged"
  cp "$source_dir/$damaged" "$case_dir/$damaged"
}

# Expect the read-back to fail on the damaged file, and where given, with the
# text in its output: expect_fail NAME FILE CHECKS [TEXT]. Damaged constraints
# are read back alone, since every other mode times as before.
expect_fail() {
  local name=$1 file=$2 checks=$3 text=${4:-}
  local log=$work/$name.log
  local select=""
  if [[ $file == sdc/* ]]; then
    select=$(basename "$file" .sdc)
  fi
  echo "fault $name: reading back with $checks"
  if env HANDOFF_DIR="$work/$name" LOG_DIR="$work/$name/read" CHECKS="$checks" SDC_SELECT="$select" \
      bash scripts/handoff_read.sh > "$log" 2>&1; then
    echo "fault $name: not caught"
    status=1
  elif [ -n "$text" ] && ! grep -qF -- "$text" "$log"; then
    echo "fault $name: failed without '$text'"
    status=1
  elif grep -q "^handoff_read: FAIL $file" "$log" && grep -q "^HANDOFF READ FAIL$" "$log"; then
    echo "fault $name: caught, $(grep -m1 "^handoff_read: FAIL $file" "$log")"
    if [ -n "$text" ]; then
      grep -F -- "$text" "$log" | head -3 | cut -c1-200 | sed 's/^/  /'
    else
      { grep "^  \(\[\|Error\)" "$log"; grep "^  $file" "$log"; } | head -3 | cut -c1-200 | sed 's/^/  /'
    fi
  else
    echo "fault $name: failed without a FAIL line for $file"
    status=1
  fi
}

# Damage one file, and stop if the damage did nothing
damage() {
  local name=$1 file=$2
  if cmp -s "$source_dir/$file" "$work/$name/$file"; then
    echo "fault $name: the damage left $file as it was"
    exit 1
  fi
}

# Rename a pin of the tile's abstract
name=lef_pin
file=fex_lane/fex_lane.lef
new_case $name $file
sed -i 's/^  PIN in_valid$/  PIN in_valid_renamed/; s/^  END in_valid$/  END in_valid_renamed/' $work/$name/$file
damage $name $file
expect_fail $name $file "layout abstract"

# Cut the slow Liberty in half
name=liberty_cut
file=fex_lane/fex_lane.ss.lib
new_case $name $file
head -c $(( $(stat -c %s "$source_dir/$file") / 2 )) "$source_dir/$file" > $work/$name/$file
damage $name $file
expect_fail $name $file liberty

# Rename a pin of the tile's fast Liberty
name=liberty_pin
file=fex_lane/fex_lane.ff.lib
new_case $name $file
sed -i 's/^    pin("in_valid") {$/    pin("in_valid_renamed") {/' $work/$name/$file
damage $name $file
expect_fail $name $file liberty

# Rename a loaded net in the tile's slow parasitics
name=spef_net
file=fex_lane/fex_lane.ss.spef
new_case $name $file
sed -i 's/^\*1 _00001_$/*1 _00001_renamed/' $work/$name/$file
damage $name $file
expect_fail $name $file netlist

# Cut the tile's GDS short
name=gds_cut
file=fex_lane/fex_lane.gds
new_case $name $file
head -c $(( $(stat -c %s "$source_dir/$file") / 2 )) "$source_dir/$file" > $work/$name/$file
damage $name $file
expect_fail $name $file gds

# Put back a source line into a written SDC
name=sdc_source
file=sdc/fex_lane.func.sdc
new_case $name $file
sed -i '1i source /opt/signoff/sdc.tcl' $work/$name/$file
damage $name $file
expect_fail $name $file sdc

# Rename the top cell of the tile's GDS
name=gds_top
file=fex_lane/fex_lane.gds
new_case $name $file
rm $work/$name/$file
"${PYTHON:-python3}" -c '
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = "fex_lane_renamed"
layout.write(sys.argv[2])
' "$source_dir/$file" $work/$name/$file
damage $name $file
expect_fail $name $file gds

# Shorten the core clock's period in a written SDC, which moves its slack
name=sdc_period
file=sdc/fex_lane.func.sdc
new_case $name $file
sed -i 's/^create_clock -name core_clk -period 1176.0000 /create_clock -name core_clk -period 1100.0000 /' $work/$name/$file
damage $name $file
expect_fail $name $file sdc

# Count one input's delay from a register's clock pin again
name=sdc_reference
file=sdc/fex_lane.func.sdc
new_case $name $file
sed -i '0,/^\(set_input_delay .* -max\) /s//\1 -reference_pin [get_pins {u_issue.slot_valid_q$_DFF_P_\/CLK}] /' $work/$name/$file
grep -q -- '-reference_pin' $work/$name/$file || { echo "fault $name: could not damage $file"; exit 1; }
damage $name $file
expect_fail $name $file sdc

# Take the common-path credit out of one output's number again, which only
# the comparison with flat timing sees
name=sdc_credit
file=sdc/fex_cluster.func.sdc
new_case $name $file
awk '!done && $1 == "set_output_delay" && $5 == "{core_clk}]" && $6 == "-max" && $NF == "{sch_op[0]}]" {
  $2 = sprintf("%.4f", $2 + 30); done = 1 } { print }' "$source_dir/$file" > $work/$name/$file
damage $name $file
expect_fail $name $file sdc "sdc/fex_cluster.func.sdc:SS beyond the tolerance: sch_op[0] "

# Drop the bounds of the outputs that the APB registers drive in func, so that
# the core clock's bound counts their numbers from the ideal edge
name=sdc_bound
file=sdc/fex_cluster.func.sdc
new_case $name $file
grep -v '^set_max_delay .* -to \[get_ports {scan_out' "$source_dir/$file" > $work/$name/$file
damage $name $file
expect_fail $name $file sdc "sdc/fex_cluster.func.sdc:SS beyond the tolerance: scan_out["

# Leave out the flat netlist
name=flat_missing
file=fex_cluster/fex_cluster.flat.v
new_case $name $file
rm $work/$name/$file
expect_fail $name $file flat

if [ $status -eq 0 ]; then
  echo "fault: every damaged view failed the read-back"
else
  echo "fault: some damage was not caught"
fi
exit $status
