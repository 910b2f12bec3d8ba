# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
read_stage stitch

# Buffer every data port, so that each meets one cell of known drive
set_routing_layers -signal $routing_layers
trace_start place
trace_step place port_buffers none {buffer_ports -inputs -outputs}

# Move each input's buffer to its pin. Placement pulls a buffer that an earlier
# repair put on a port towards its loads, up to 90 um into the top's spine, and
# the pin then carries that wire: the level's timing model can only show it as
# one lumped load, which made the model's hold 12 ps optimistic on dec_op.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > 10 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "place: $moved input buffers moved to their pins"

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
trace_step place limit_repair limits {repair_design}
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
