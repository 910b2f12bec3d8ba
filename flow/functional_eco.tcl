# Functional ECO on the routed top

source [file join [file dirname [info script]] common.tcl]
set eco_dir $::env(ECO_DIR)
set start_db $::env(START_DB)
read_corners
read_db $start_db
apply_router_settings
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_filler_margin 2.0
set block [ord::get_db_block]
set db [ord::get_db]

# Read the patch that scripts/eco_patch.py planned
source $::env(PATCH_FILE)
puts "functional_eco: [llength $patch_cells] cells to add, [llength $patch_connections] register inputs to\
  reconnect, [llength $patch_removed] cells to remove, [llength $patch_fillers] fillers to take out"

# Names in the database escape the brackets of flattened names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "functional_eco: no cell $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

# Master, location and orientation of a cell
proc cell_place {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Sorted pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Placement of every cell and the pins of every signal net
proc layout_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [cell_place $inst]
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

# Lock every placed cell that stands as in the snapshot, and return their names
proc lock_unchanged_cells {cells_before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [cell_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $name
    }
  }
  return $locked
}

proc unlock_cells {names} {
  foreach name $names {
    [$::block findInst $name] setPlacementStatus PLACED
  }
}

# Take out the fillers near every new or changed cell, within the given distance
# along its row and one row above and below, so that legalizing has room
proc clear_fillers_near {cells_before margin} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set boxes {}
  set fillers {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fillers $inst
    } elseif {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place $inst]} {
      set box [$inst getBBox]
      set height [expr {[$box yMax] - [$box yMin]}]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $height}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $height}]]
    }
  }
  set removed 0
  foreach inst $fillers {
    set filler [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$filler xMin] < $x1 && [$filler xMax] > $x0 && [$filler yMin] < $y1 && [$filler yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Take the wires off every net whose pins changed or whose cells moved
proc unroute_changed_nets {cells_before nets_before} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place $inst]} {
      dict set moved $name 1
    }
  }
  set rerouted {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set changed [dict exists $moved [[$iterm getInst] getName]]
    }
    if {!$changed} {
      continue
    }
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $rerouted
}

# Snapshot of the start database, then open incremental global routing
lassign [layout_snapshot] cells_before nets_before
global_route -start_incremental

# Take out the fillers where new cells go
foreach name $patch_fillers {
  odb::dbInst_destroy [find_inst $name]
}

# Take out the cells that no longer drive anything
set removed_nets {}
foreach name $patch_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set removed_nets [$net getName] 1
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

# Add the new cells at their planned sites, with their output nets
foreach cell $patch_cells {
  lassign $cell name master_name x y orient pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    if {[string match "1'*" $net_name]} {
      error "functional_eco: $name/$pin is tied to a constant, which needs a tie cell"
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    odb::dbITerm_connect [$inst findITerm $pin] $net
  }
}

# Reconnect each changed register input
foreach connection $patch_connections {
  lassign $connection inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "functional_eco: no net $net_name for $inst_name"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set removed_nets [$old_net getName] 1
  }
  $iterm disconnect
  odb::dbITerm_connect $iterm $net
}

# Delete the nets left with no pin
set deleted_nets 0
foreach name [dict keys $removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr deleted_nets
  }
}
puts "functional_eco: $deleted_nets nets deleted"

# Every cell must stand legally where it was put, since nothing may move
check_placement -verbose

# Route the changed nets
set rerouted [unroute_changed_nets $cells_before $nets_before]
puts "functional_eco: [llength $rerouted] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_route.drc.rpt -droute_end_iter $droute_end_iterations -verbose 1
filler_placement $filler_cells
global_connect
check_placement

# Extract the wires and read them into every scene
proc annotate_extraction {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::eco_dir/final.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::eco_dir/final.spef
  }
}

# Count the violations of one limit at one scene
proc count_limit_violations {check scene} {
  with_output_to_variable text [list report_check_types $check -violators -scenes $scene]
  set violations [regexp -all -line {VIOLATED} $text]
  if {$violations == 0 && [regexp {[0-9]} $text]} {
    error "functional_eco: the $check report holds entries in a form not counted here"
  }
  return $violations
}

# Checks that fail in one mode at either corner
proc failed_checks {mode} {
  set checks {}
  foreach corner {SS FF} {
    set scene $::mode_scene($mode,$corner)
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    set slews [count_limit_violations -max_slew $scene]
    set loads [count_limit_violations -max_capacitance $scene]
    puts [format "functional_eco: %s %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
      $mode $corner $setup $hold $slews $loads]
    if {$setup < $::eco_setup_margin} {
      lappend checks setup
    }
    if {$hold < $::eco_hold_margin} {
      lappend checks hold
    }
    if {$slews + $loads > 0} {
      lappend checks limits
    }
  }
  return [lsort -unique $checks]
}

# Time every sign-off mode on the extracted wires
annotate_extraction
set ::clock_tree_built 1
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
set macro_libs_fast [expr {[info exists ::env(MACRO_LIBS_FAST)] ? $::env(MACRO_LIBS_FAST) : {}}]
foreach mode $eco_modes {
  set_mode $mode
  if {$mode eq [lindex $eco_modes 0]} {
    set mode_scene($mode,SS) slow
    set mode_scene($mode,FF) fast
  } else {
    set mode_scene($mode,SS) ${mode}_slow
    set mode_scene($mode,FF) ${mode}_fast
    define_scene $mode_scene($mode,SS) -mode $mode -liberty [concat $::env(LIBS_SS) $macro_libs]
    define_scene $mode_scene($mode,FF) -mode $mode -liberty [concat $::env(LIBS_FF) $macro_libs_fast]
    foreach corner {SS FF} {
      read_spef -corner $mode_scene($mode,$corner) $eco_dir/final.spef
    }
  }
  read_sdc constraints/$design.$mode.sdc
  set_propagated_clock [all_clocks]
  set_timing_settings
}
set failures {}
foreach mode $eco_modes {
  set checks [failed_checks $mode]
  if {[llength $checks] > 0} {
    dict set failures $mode $checks
  }
}

# Repair what the change broke, keeping every start cell in place: new buffers
# only, and sizing only of the cells that the ECO added
if {[dict size $failures] > 0} {
  puts "functional_eco: repairing $failures"
  lassign [layout_snapshot] cells_routed nets_routed
  global_route -start_incremental

  # Keep every cell of the start database as it is: repair may buffer and size
  # only what the ECO added
  set kept 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isFiller] &&
        ![string match FILLER* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "functional_eco: $kept start cells kept from repair"
  foreach mode [dict keys $failures] {
    set_mode $mode
    set checks [dict get $failures $mode]
    if {"limits" in $checks} {
      repair_design
    }
    if {"setup" in $checks} {
      repair_timing -setup -setup_margin $eco_repair_setup_margin -skip_cell_moves
    }
    if {"hold" in $checks} {
      repair_timing -hold -hold_margin $eco_repair_hold_margin -setup_margin 0 -skip_cell_moves \
        -hold_missed_only -max_buffer_percent $hold_buffer_percent
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }
  set cleared [clear_fillers_near $cells_routed $eco_filler_margin]
  puts "functional_eco: $cleared fillers taken out near repair cells"
  set locked [lock_unchanged_cells $cells_routed]
  detailed_placement
  unlock_cells $locked
  check_placement -verbose
  set repaired [unroute_changed_nets $cells_routed $nets_routed]
  puts "functional_eco: [llength $repaired] nets to route after repair"
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/eco_route.drc.rpt -droute_end_iter $droute_end_iterations -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement
  annotate_extraction
  foreach mode $eco_modes {
    set_mode $mode
    failed_checks $mode
  }
}

# Count the router's and the antenna violations
detailed_route -check_only -output_drc $eco_dir/eco_route.drc.rpt
set report [open $eco_dir/eco_route.drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "functional_eco: the router's report holds markers in a form not counted here"
}
puts "functional_eco: $violations router violations"
set antennas [check_antennas -report_file $eco_dir/eco.antenna.rpt]
puts "functional_eco: $antennas antenna violations"

# Write the database, DEF, netlists and parasitics
write_db $eco_dir/final.odb.tmp
file rename -force $eco_dir/final.odb.tmp $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final.pg.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
report_size functional_eco
