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

# Read the previous stage and its constraints
proc read_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  set_timing_settings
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
