# Flat timing of the cluster and its tiles

set step flat_timing
source [file join [file dirname [info script]] read_flat.tcl]

# Save the worst paths of each check
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/hold.rpt

# Print worst and total negative slack, in the libraries' ps
set failed 0
foreach {min_max check} {max setup min hold} {
  set worst [sta::worst_slack -$min_max]
  set total [sta::total_negative_slack -$min_max]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    say "$check has no timed path"
    set failed 1
    continue
  }
  say [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
  if {$worst < 0} {
    set failed 1
  }
}
say "reports in $report_dir"
if {$failed} {
  say FAIL
  exit 1
}
say PASS
