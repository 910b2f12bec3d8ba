# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
read_stage stitch

# Buffer every data port, so that each meets one cell of known drive
set_routing_layers -signal $routing_layers
buffer_ports -inputs -outputs

# Hold each data port's net as buffered. Setup repair otherwise rebuilds logic
# onto an input whose only loads were repeaters: wb_accept[0] of the tile met two
# AND gates after the tree. The supply nets stay free, or fill added later gets
# no supply connection.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_sources || $net eq "NULL" || [$net getSigType] ni {SIGNAL SCAN RESET}} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr held
}
puts "place: $held port nets held"

# Buffer the scan enable and long nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

# Report the placed design at the slow corner
estimate_parasitics -placement
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area [cell_area]
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } else {
    incr cells
  }
}
puts [format "place: %d cells, cell area %.1f um2 (taps included), block area %.1f um2" $cells $area $macro_area]
puts [format "place: utilization %.1f%% of the core, %.1f%% of the core outside blocks" \
  [expr {100 * ($area + $macro_area) / $core_area}] [expr {100 * $area / ($core_area - $macro_area)}]]
report_stage_timing place
write_stage place
write_def $build_dir/place.def
