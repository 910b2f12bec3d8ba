# Top clock trunk

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Planned lines: up the middle of the west strip, then along the middle of the spine
set trunk_x [expr {$west_strip / 2}]
set spine_y [expr {$south_margin + $tile_height + $spine_height / 2}]
set centre_x [expr {$die_width / 2}]

# Find the port and the muxes that the clock net feeds
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set port_box [$clock_bterm getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set pair_muxes {}
set core_mux ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match $pair_mux_pattern $name]} {
    lappend pair_muxes [list $inst [$iterm getMTerm]]
  } elseif {[string match $core_mux_pattern $name]} {
    set core_mux [list $inst [$iterm getMTerm]]
  } else {
    error "clock_trunk: $name [[$iterm getMTerm] getName] on $clock_port is neither a pair mux nor the core mux"
  }
}
if {[llength $pair_muxes] != $columns || $core_mux eq ""} {
  error "clock_trunk: $clock_port feeds [llength $pair_muxes] pair muxes and [expr {$core_mux ne ""}] core muxes"
}

proc pin_name {inst mterm} {
  return "[$inst getName]/[$mterm getName]"
}

proc inst_x {inst} {
  lassign [$inst getLocation] x y
  return [expr {double($x) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Put the core mux beside the trunk's centre
lassign $core_mux core_inst core_mterm
$core_inst setLocation [expr {round(($centre_x + $trunk_mux_offset) * $dbu)}] [expr {round($spine_y * $dbu)}]
$core_inst setPlacementStatus PLACED

# Drive each pair's two tile pins from a clock buffer beside its mux, whose own
# output is too weak for the wire and the pins
foreach mux $pair_muxes {
  set inst [lindex $mux 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pair_net [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu + $trunk_mux_offset}]
  set buffer [insert_buffer -buffer_cell $trunk_pair_buffer -net [get_nets [$pair_net getName]] \
    -location [list $x $spine_y] -buffer_name clock_pair -net_name clock_pair]
  puts [format "clock_trunk: pair buffer %s at %.1f %.1f um after %s" [get_full_name $buffer] $x $spine_y [$inst getName]]
}

# Branch buffers, one for each half of the columns, midway between their pair muxes
set pair_muxes [lsort -real -command {apply {{a b} {
  expr {[inst_x [lindex $a 0]] < [inst_x [lindex $b 0]] ? -1 : 1}
}}} $pair_muxes]
set half [expr {[llength $pair_muxes] / 2}]
set branch_pins {}
foreach side {west east} muxes [list [lrange $pair_muxes 0 $half-1] [lrange $pair_muxes $half end]] {
  set loads {}
  set x 0.0
  foreach mux $muxes {
    lappend loads [get_pins [pin_name {*}$mux]]
    set x [expr {$x + [inst_x [lindex $mux 0]]}]
  }
  set x [expr {$x / [llength $muxes]}]
  set buffer [insert_buffer -buffer_cell $trunk_branch_buffer -load_pins $loads -location [list $x $spine_y] \
    -buffer_name clock_branch_$side -net_name clock_branch_$side]
  lappend branch_pins [get_pins [get_full_name $buffer]/A]
  puts [format "clock_trunk: %s branch buffer %s at %.1f %.1f um for %d pair muxes" $side [get_full_name $buffer] \
    $x $spine_y [llength $muxes]]
}

# Centre buffer, which drives both branches and the core mux
set centre [insert_buffer -buffer_cell $trunk_buffer \
  -load_pins [concat $branch_pins [get_pins [pin_name {*}$core_mux]]] -location [list $centre_x $spine_y] \
  -buffer_name clock_trunk_centre -net_name clock_trunk_centre]
puts [format "clock_trunk: centre buffer %s at %.1f %.1f um" [get_full_name $centre] $centre_x $spine_y]

# Repeaters from the port to the centre, evenly spaced, the first beside the port
set corner_points [list [list $port_x $port_y] [list $trunk_x [expr {$port_y + $trunk_port_offset}]] \
  [list $trunk_x $spine_y] [list $centre_x $spine_y]]
set lengths {}
set length 0.0
foreach from [lrange $corner_points 0 end-1] to [lrange $corner_points 1 end] {
  set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  lappend lengths $step
  set length [expr {$length + $step}]
}
set repeaters [expr {int(ceil($length / $trunk_repeater_distance))}]
set trunk_load [get_pins [get_full_name $centre]/A]
for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
  set along [expr {$index == 0 ? $trunk_port_offset : $length * $index / $repeaters}]
  set point [lindex $corner_points 0]
  foreach from [lrange $corner_points 0 end-1] to [lrange $corner_points 1 end] step $lengths {
    if {$along <= $step} {
      set share [expr {$step > 0 ? $along / $step : 0}]
      set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
      break
    }
    set along [expr {$along - $step}]
  }
  set repeater [insert_buffer -buffer_cell $trunk_buffer -load_pins [list $trunk_load] -location $point \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
  set trunk_load [get_pins [get_full_name $repeater]/A]
  puts [format "clock_trunk: repeater %s at %.1f %.1f um" [get_full_name $repeater] {*}$point]
}
puts [format "clock_trunk: %.1f um from the port to the centre in %d repeaters, branches %.1f um" $length $repeaters \
  [expr {$centre_x - [inst_x [lindex [lindex $pair_muxes 0] 0]]}]]

# Legalize, then hold the trunk's cells and nets as built
detailed_placement
set trunk_insts {}
set trunk_nets [list [$clock_net getName]]
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|branch|pair)} [$inst getName]]} {
    lappend trunk_insts [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend trunk_nets [[$iterm getNet] getName]
      }
    }
  }
}
foreach mux $pair_muxes {
  foreach iterm [[lindex $mux 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend trunk_nets [[$iterm getNet] getName]
    }
  }
}
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [concat $trunk_insts $trunk_nets]
puts "clock_trunk: [llength $trunk_insts] cells and [llength $trunk_nets] nets held with rule clock_trunk"
