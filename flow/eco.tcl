# Sign-off timing and repair of the routed layout

source [file join [file dirname [info script]] common.tcl]
read_corners
read_db $build_dir/route.odb
apply_router_settings
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Extract the wires and read them into every scene, with the coupling
# capacitance counted the given number of times at the slow corner
proc annotate_extraction {{slow_coupling 1}} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build_dir/final.spef
  foreach scene [sta::scenes] {
    read_scene_parasitics [$scene name] $slow_coupling
  }
}

proc read_scene_parasitics {scene slow_coupling} {
  if {[string match *slow $scene]} {
    read_spef -corner $scene -coupling_reduction_factor $slow_coupling $::build_dir/final.spef
  } else {
    read_spef -corner $scene $::build_dir/final.spef
  }
}

# Signal nets whose routed wire is long and stays in the band between the two
# rows of blocks, with the band taken from the placed blocks and widened by the
# halo so that it takes in their pins
proc spine_long_nets {min_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [[$block getDieArea] yCenter]
  set south_edges {}
  set north_edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yCenter] < $middle} {
      lappend south_edges [$box yMax]
    } else {
      lappend north_edges [$box yMin]
    }
  }
  if {[llength $south_edges] == 0 || [llength $north_edges] == 0} {
    error "eco: no rows of blocks to find the spine between"
  }
  set bottom [expr {[tcl::mathfunc::max {*}$south_edges] - round($::tile_halo * $dbu)}]
  set top [expr {[tcl::mathfunc::min {*}$north_edges] + round($::tile_halo * $dbu)}]
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set box [$wire getBBox]
    if {[$wire getLength] < $min_length * $dbu || [$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}

# Signal nets of the paths that end at the inputs of hardened blocks, and every clock net
proc block_path_nets {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set names [$net getName] 1
    }
  }
  foreach pin [get_fanin -to $pins -flat] {
    if {[$pin net] eq "NULL"} {
      continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

# Count the violations of one limit at one scene
proc count_limit_violations {check scene} {
  with_output_to_variable text [list report_check_types $check -violators -scenes $scene]
  set violations [regexp -all -line {VIOLATED} $text]
  if {$violations == 0 && [regexp {[0-9]} $text]} {
    error "eco: the $check report holds entries in a form not counted here"
  }
  return $violations
}

# Worst and total negative slack of setup and hold, and the slew and
# capacitance violations, of one mode at one corner
proc scene_figures {mode corner} {
  set scene $::mode_scene($mode,$corner)
  set figures {}
  foreach {min_max check} {max setup min hold} {
    set worst [sta::worst_slack -$min_max -scene $scene]
    if {abs($worst) > 1e20} {
      error "eco: $mode $corner has no timed path for $check"
    }
    lappend figures $worst [sta::total_negative_slack -$min_max -scene $scene]
  }
  lappend figures [count_limit_violations -max_slew $scene] [count_limit_violations -max_capacitance $scene]
  return $figures
}

# Checks that fail in one mode at either corner, printed if asked
proc failed_checks {mode {print 0}} {
  set checks {}
  foreach corner {SS FF} {
    lassign [scene_figures $mode $corner] setup setup_total hold hold_total slews loads
    if {$print} {
      puts [format "eco: %s %s setup worst slack %.1f ps, total negative slack %.1f ps" \
        $mode $corner $setup $setup_total]
      puts [format "eco: %s %s hold worst slack %.1f ps, total negative slack %.1f ps" \
        $mode $corner $hold $hold_total]
      puts [format "eco: %s %s %d slew and %d capacitance violations" $mode $corner $slews $loads]
    }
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

# Print every mode and corner, and return the checks that fail in each mode
proc report_modes {} {
  set failures {}
  foreach mode $::eco_modes {
    set checks [failed_checks $mode 1]
    if {[llength $checks] > 0} {
      dict set failures $mode $checks
    }
  }
  dict for {mode checks} $failures {
    puts "eco: $mode fails [join $checks {, }]"
  }
  return $failures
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
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_place $inst]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

# Lock the placed cells that stand as in the snapshot, and return their names
proc lock_unchanged_cells {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  set block [ord::get_db_block]
  foreach name $names {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

# Read each sign-off mode's constraints into a mode of its own, after the
# wires, because the port budgets count from the extracted clock arrivals. The
# first mode takes over the slow and fast scenes of read_corners, and each
# later one gets a pair of its own. Both corners of a mode share its
# constraints, so the budgets' reference register is the one nearest the mean
# at both: on the tile that moved port slack by 3 ps from sign-off's choice.
set start [clock seconds]
trace_start final
annotate_extraction
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
set macro_libs_fast [expr {[info exists ::env(MACRO_LIBS_FAST)] ? $::env(MACRO_LIBS_FAST) : {}}]
set ::clock_tree_built 1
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
      read_scene_parasitics $mode_scene($mode,$corner) 1
    }
  }
  read_sdc constraints/$design.$mode.sdc
  set_propagated_clock [all_clocks]
  set_timing_settings
}
puts "eco: timing the routed layout"
set failures [report_modes]
puts "eco: timed in [expr {[clock seconds] - $start}] s"

# Repair the failing checks of each mode, then legalize, route and fill. With
# sizing only, setup repair changes no netlist but the cells' sizes.
proc repair_and_route {failures {sizing_only 0}} {
  # Take the fillers out and record the layout ahead of the edit
  set start [clock seconds]
  remove_fillers
  lassign [layout_snapshot] cells_before nets_before
  global_route -start_incremental

  # Edit: repair each failing mode in turn, with its checks timed again,
  # because a repair in one mode often mends the others too. Hold repair pushes
  # neighbours aside to make room for its buffers, so the unchanged cells are
  # locked for it, but setup repair must stay free to resize them.
  foreach mode [dict keys $failures] {
    set_mode $mode
    set ::trace_scenes [list $::mode_scene($mode,SS) $::mode_scene($mode,FF)]
    set checks {}
    foreach check [failed_checks $mode] {
      if {$check in [dict get $failures $mode]} {
        lappend checks $check
      }
    }
    if {"limits" in $checks} {
      if {$::eco_repair_design} {
        trace_step final limit_repair limits {repair_design}
      } else {
        puts "eco: $mode slew and capacitance violations are left, since limit repair is off at this level"
      }
    }
    if {"setup" in $checks && $sizing_only} {
      trace_step final crosstalk_sizing setup {
        repair_timing -setup -setup_margin $::eco_crosstalk_repair_margin -skip_cell_moves -skip_buffering \
          -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
      }
    } elseif {"setup" in $checks} {
      trace_step final setup_repair setup {repair_timing -setup -setup_margin $::eco_repair_setup_margin -skip_cell_moves}
    }
    if {"hold" in $checks} {
      set locked [lock_unchanged_cells $cells_before]
      trace_step final hold_repair hold {
        repair_timing -hold -hold_margin $::eco_repair_hold_margin -setup_margin 0 -skip_cell_moves \
          -hold_missed_only -max_buffer_percent $::hold_buffer_percent -warn_on_max_buffer_count
      }
      unlock_cells $locked
    }
  }

  # Legalize new and resized cells only
  set locked [lock_unchanged_cells $cells_before]
  detailed_placement
  unlock_cells $locked
  check_placement

  # Take the wires off every net whose pins changed or moved
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place $inst]} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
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
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $moved] cells new, resized or moved, $rerouted nets to route again"

  # Route the changed nets, then fill the rows again
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/eco.drc.rpt -droute_end_iter $::droute_end_iterations -verbose 1
  filler_placement $::filler_cells
  global_connect
  check_placement
  puts "eco: edited and routed in [expr {[clock seconds] - $start}] s"
}

if {[dict size $failures] == 0} {
  puts "eco: nothing to fix in any mode or corner"
} else {
  repair_and_route $failures
}

# Bound crosstalk where the level asks for it. Sign-off times no crosstalk, so
# setup is repaired once more with the spine's long nets' coupling counted twice
# at the slow corner, as if every neighbour switched the other way at once, and
# hold with their coupling taken out at the fast corner, as if every neighbour
# switched with the net. Hold also takes every net of the paths into the blocks, and
# the clock nets, because the blocks' views ask for their input budgets, which must
# hold with all of the top's coupling taken out. The
# SPEF lists each coupling in both nets' sections and the reader grounds it on
# the net whose section it reads, so the other net keeps its side once. The
# repair only sizes cells: buffering for the doubled load took 2,659 cells at
# the top, where stronger drivers met the same bound with none.
set crosstalk_rounds 0
for {set round 1} {$round <= $eco_crosstalk_rounds} {incr round} {
  annotate_extraction
  set nets [spine_long_nets $eco_crosstalk_length]
  write_spef -nets [get_nets $nets] $build_dir/spine_nets.spef
  set hold_nets [lsort -unique [concat $nets [block_path_nets]]]
  write_spef -nets [get_nets $hold_nets] $build_dir/hold_nets.spef
  foreach mode $eco_modes {
    read_spef -corner $mode_scene($mode,SS) -coupling_reduction_factor $eco_crosstalk_coupling \
      $build_dir/spine_nets.spef
    read_spef -corner $mode_scene($mode,FF) -coupling_reduction_factor $eco_crosstalk_hold_coupling \
      $build_dir/hold_nets.spef
  }
  puts "eco: crosstalk round $round on [llength $nets] spine nets of $eco_crosstalk_length um or more,\
    for hold with [expr {[llength $hold_nets] - [llength $nets]}] more nets on paths into blocks and clock nets"
  set crosstalk_failures {}
  foreach mode $eco_modes {
    set worst [sta::worst_slack -max -scene $mode_scene($mode,SS)]
    puts [format "eco: crosstalk round %d, %s SS setup worst slack %.1f ps with coupling counted %s times" \
      $round $mode $worst $eco_crosstalk_coupling]
    if {$worst < $eco_setup_margin} {
      dict lappend crosstalk_failures $mode setup
    }
    set worst [sta::worst_slack -min -scene $mode_scene($mode,FF)]
    puts [format "eco: crosstalk round %d, %s FF hold worst slack %.1f ps with coupling counted %s times" \
      $round $mode $worst $eco_crosstalk_hold_coupling]
    if {$worst < $eco_crosstalk_hold_margin} {
      dict lappend crosstalk_failures $mode hold
    }
  }
  if {[dict size $crosstalk_failures] == 0} {
    break
  }
  repair_and_route $crosstalk_failures 1
  incr crosstalk_rounds
}
# Mend what the crosstalk rounds left at the normal reading, such as the slew
# of a net whose driver was sized for the doubled load elsewhere
if {$crosstalk_rounds > 0} {
  lappend failures crosstalk setup
  annotate_extraction
  puts "eco: timing the layout after the crosstalk rounds"
  set after_crosstalk [report_modes]
  if {[dict size $after_crosstalk] > 0} {
    repair_and_route $after_crosstalk
  }
}

# Count the router's and the antenna violations
detailed_route -check_only -output_drc $build_dir/eco.drc.rpt
set report [open $build_dir/eco.drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "eco: the router's report holds markers in a form not counted here"
}
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
puts "eco: $antennas antenna violations"

# Write the database, DEF and netlist ahead of a new extraction. The first
# extraction left the wiring as it was, so an unchanged layout is written
# after it.
write_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final.pg.v

# Time the edited layout again
if {[dict size $failures] > 0} {
  set start [clock seconds]
  annotate_extraction
  puts "eco: timing the edited layout"
  set left [report_modes]
  puts "eco: timed in [expr {[clock seconds] - $start}] s"
  if {[dict size $left] > 0} {
    puts "eco: [dict size $left] modes still fail"
  }
}
report_size eco
