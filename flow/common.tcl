# Shared set-up for every stage

set design $::env(DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/$design.cfg.tcl

# Read the slow corner, with the views of hardened blocks
proc read_libraries {} {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
  foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}] {
    read_liberty $lib
  }
}

# Apply the router's own settings, where the router has some
proc apply_router_settings {} {
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

# Read the previous stage and its constraints
proc read_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  set_timing_settings
  apply_router_settings
}

# Write a stage's database whole or not at all
proc write_stage {stage} {
  write_db $::build_dir/$stage.odb.tmp
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
}

# Wires, derates and clock estimate at the slow corner
proc set_timing_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers $::signal_wire_layers
  set_wire_rc -clock -layer $::clock_wire_layer
  set_timing_derate -late $::derate_late
  set_timing_derate -early $::derate_early
}

# Print and save the slack at the slow corner
proc report_stage_timing {stage} {
  set report $::build_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 3 >> $report
  puts "$stage: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
  puts "$stage: total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
  puts "$stage: worst hold slack [format %.1f [sta::worst_slack -min]] ps"
  report_worst_slack -max
  report_tns
  report_design_area
}

# Scan twin of a plain flop master, or empty
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])(QN?)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge output drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDF${edge}x${drive}${suffix}]
}

# Cell area in square microns, with each plain flop counted as its scan twin
proc cell_area {{as_scanned 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    if {$as_scanned} {
      set twin [scan_twin [$master getName]]
      if {$twin ne ""} {
        set master $twin
      }
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Read the slow and fast corners, with the views of hardened blocks
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
  }
  foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}] {
    read_liberty -corner slow $lib
  }
  foreach lib [expr {[info exists ::env(MACRO_LIBS_FAST)] ? $::env(MACRO_LIBS_FAST) : {}}] {
    read_liberty -corner fast $lib
  }
}

# Read the constraints again once the tree stands, so that port budgets
# count from the registers' mean clock arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1

  # Drop the port delays first, because those set with -add_delay would
  # otherwise stay beside the new ones
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_timing_settings
}

# Read a stage behind the clock tree at both corners
proc read_built_stage {stage} {
  read_corners
  read_db $::build_dir/$stage.odb
  read_built_constraints
  apply_router_settings
}

# Print setup and hold slack and the clock latency at each corner
proc report_corners {stage} {
  set report $::build_dir/$stage.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes slow -group_path_count 3 >> $report
  foreach corner {slow fast} {
    foreach {min_max check} {max setup min hold} {
      set worst [sta::worst_slack -$min_max -scene $corner]
      set total [sta::total_negative_slack -$min_max -scene $corner]
      puts [format "%s: %s %s worst slack %.1f ps, total negative slack %.1f ps" $stage $corner $check $worst $total]
    }
  }
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast
  report_clock_skew -scenes slow
  report_clock_skew -hold -scenes fast
  report_design_area
}

# Print cells, area, utilization and the SLVT share, fillers left out
proc report_size {stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $master_area}]
      continue
    }
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + $master_area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $master_area}]
    }
  }
  puts [format "%s: %d cells, cell area %.1f um2, block area %.1f um2, utilization %.1f%% of the core outside blocks" \
    $stage $cells $area $macro_area [expr {100 * $area / ($core_area - $macro_area)}]]
  puts [format "%s: %d SLVT cells, %.1f%% of the cells" $stage $slvt [expr {100.0 * $slvt / $cells}]]
  puts [format "%s: hold buffers %.1f um2, %.2f%% of the cell area" $stage $hold_area [expr {100 * $hold_area / $area}]]
  return $area
}

# Print insertion delay and skew over every register of a clock at one corner,
# blocks' own trees included, without derates so that the spread is skew alone
proc report_clock_spread {stage clock corner} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  with_output_to_variable report [list report_clock_latency -clocks $clock -scenes $corner -include_internal_latency]
  set_timing_derate -late $::derate_late
  set_timing_derate -early $::derate_early
  if {![regexp {rise -> rise.*?([0-9.]+)\s+([0-9.]+)\s+latency} $report -> earliest latest]} {
    puts "$stage: $corner $clock has no clock latency"
    return
  }
  puts [format "%s: %s %s insertion %.1f to %.1f ps, skew %.1f ps" $stage $corner $clock $earliest $latest \
    [expr {$latest - $earliest}]]
}

# Hold repair options that the level's settings ask for
proc hold_repair_options {} {
  return [expr {$::hold_missed_only ? {-hold_missed_only} : {}}]
}

# Masters of every placed cell but fillers, by instance name
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}

# Ends under the repair's margin, or limit violations, before a repair step, as
# trace lines
proc trace_reasons {check} {
  set lines {}
  switch -- $check {
    limits {
      with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
      set kind ""
      foreach line [split $report \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
          continue
        }
        if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
          lappend lines [list reason $kind $pin $slack]
        }
      }
    }
    setup - hold {
      set scenes [expr {[info exists ::trace_scenes] ? $::trace_scenes : {slow fast}}]
      set scene [lindex $scenes [expr {$check eq "setup" ? 0 : 1}]]
      set min_max [expr {$check eq "setup" ? "max" : "min"}]
      set margin [expr {$check eq "setup" ? $::setup_margin : $::hold_margin}]
      with_output_to_variable report [list report_checks -path_delay $min_max -scenes $scene \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin -format end]
      foreach line [split $report \n] {
        if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)(\s+\(VIOLATED\))?$} $line -> pin slack]} {
          lappend lines [list reason $check $pin $slack]
        }
      }
    }
  }
  return $lines
}

# Run a repair step and write what it added, removed and resized, with the
# violations that it started from, to the stage's trace
proc trace_step {stage step check body} {
  set before [cell_masters]
  set reasons [trace_reasons $check]
  uplevel #0 $body
  set after [cell_masters]
  file mkdir $::build_dir/trace
  set trace [open $::build_dir/trace/$stage.tsv a]
  set counts [dict create added 0 removed 0 resized 0]
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      puts $trace [join [list $step added $name $master] \t]
      dict incr counts added
    } elseif {[dict get $before $name] ne $master} {
      puts $trace [join [list $step resized $name $master] \t]
      dict incr counts resized
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      puts $trace [join [list $step removed $name $master] \t]
      dict incr counts removed
    }
  }
  foreach reason $reasons {
    puts $trace [join [list $step {*}$reason] \t]
  }
  close $trace
  puts [format "trace: %s %s added %d, removed %d, resized %d, from %d %s violations" $stage $step \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [llength $reasons] $check]
}

# Start a stage's trace afresh
proc trace_start {stage} {
  file mkdir $::build_dir/trace
  close [open $::build_dir/trace/$stage.tsv w]
}
