# Abstract and timing view of a routed block, one corner a session

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)

foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Read the constraints without driving cells, which the view would count into every arc
set source [open $::env(SDC_FILE)]
set view_sdc $build_dir/views.sdc
set sink [open $view_sdc w]
set drivers {}
foreach line [split [read $source] \n] {
  if {[string match *set_driving_cell* $line]} {
    lappend drivers $line
  } else {
    puts $sink $line
  }
}
close $source
close $sink
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_timing_settings

set view $build_dir/$design.[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] $view.raw

# The block's minimum input delays are budgets that the level above must keep. The view
# states each input's hold requirement from the block's own padding, which may exceed its
# budget; the level above would then pad only to that and use the room. Each input's hold
# requirement is therefore raised by the block's own hold slack at its budget, plus the margin
# that the budgets' check keeps, so that the view asks what the budget promises.
set budget_margin $::view_budget_margin
if {$budget_margin < 5.0} {
  error "views: a budget margin of $budget_margin ps is less than the 5 ps that make tile-budgets keeps"
}

# Measure with the drivers that the budgets assume
foreach line $drivers {
  eval $line
}
set shift_table $view.budgets.tsv
set stream [open $shift_table w]
puts $stream "port\tslack_ps\tshift_ps"
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set counted 0
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {[dict exists $clock_sources $name]} {
    continue
  }
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set shift [expr {max(0.0, $slack + $budget_margin)}]
  puts $stream [format "%s\t%.3f\t%.3f" $name $slack $shift]
  incr counted
}
close $stream
puts "views: $counted inputs with hold checks, their hold requirements raised to the budgets in $shift_table"
if {[catch {exec python3 [file join [file dirname [info script]] .. scripts view_budgets.py] \
      --view $view.raw --shifts $shift_table --out $view} message]} {
  puts "views: $message"
  exit 1
}
puts "views: $message"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
