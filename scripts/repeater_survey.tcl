# Repeater survey of a placed or routed stage

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set stage $::env(SURVEY_STAGE)
read_stage $stage
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build_dir/$stage.survey.spef
  read_spef $build_dir/$stage.survey.spef
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net groups by the chain's first driver, or else by its loads, first match wins
set groups(fex_cluster) {
  broadcast {u_lane*/out_* u_lane*/remote_*}
  write-back {u_writeback_in.* wb_* u_lane*/wb_*}
  {decode slots} {u_issue.* u_lane*/in_*}
  scheduler {u_sched_out.* sch_*}
}
set groups(fex_lane) {
  {remote results} {remote_*}
  write-back {wb_*}
  slot {in_*}
  {clock and test} {scan_* rst_n stall flush}
}
set group_names [concat [dict keys $groups($design)] other]

# A chain runs through repeaters, port buffers, other buffers and inverters
proc passes {inst} {
  if {[regexp $::repeater_pattern [$inst getName]]} {
    return 1
  }
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq ""} {
    return 0
  }
  set cell [lindex $cell 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc single_term {inst input} {
  foreach term [$inst getITerms] {
    if {($input && [$term isInputSignal]) || (!$input && [$term isOutputSignal])} {
      return $term
    }
  }
  return ""
}

# First driver of a chain that is no repeater, buffer or inverter
proc chain_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return none
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set iterm [single_term $inst 1]
  }
}

# Loads at the end of a chain, by name
proc chain_loads {oterm} {
  set loads {}
  set queue [list $oterm]
  while {[llength $queue]} {
    set queue [lassign $queue term]
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[passes $inst]} {
        lappend queue [single_term $inst 0]
      } else {
        lappend loads "[$inst getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return $loads
}

proc group_of {root loads} {
  foreach names [list [list $root] $loads] {
    foreach {group patterns} $::groups($::design) {
      foreach pattern $patterns {
        foreach name $names {
          if {[string match $pattern $name]} {
            return $group
          }
        }
      }
    }
  }
  return other
}

# Spine band between the two rows of tiles, if any
set south_top -1
set north_bottom -1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend block_boxes [list [$box yMin] [$box yMax]]
}
if {[info exists block_boxes]} {
  set lows [lsort -integer [lmap b $block_boxes {lindex $b 0}]]
  set south_top [tcl::mathfunc::min {*}[lmap b $block_boxes {expr {[lindex $b 0] == [lindex $lows 0] ? [lindex $b 1] : 1e12}}]]
  set north_bottom [lindex $lows end]
}

# Measure each repair repeater
set repeater_pattern {^(rebuffer|max_length|load_slew|max_cap|max_fanout|wire|split)[0-9]+$}
set csv [open $build_dir/$stage.repeaters.csv w]
puts $csv "name,cell,x_um,y_um,in_spine,driver_distance_um,input_slew_ps,setup_slack_ps,fanout,group,root"
set rows {}
foreach inst [$block getInsts] {
  if {![regexp $repeater_pattern [$inst getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  if {$input eq "" || [$input getNet] eq "NULL"} {
    continue
  }
  set driver_xy ""
  foreach term [[$input getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver_xy [lrange [$term getAvgXY] 1 2]
    }
  }
  if {$driver_xy eq ""} {
    foreach bterm [[$input getNet] getBTerms] {
      set box [$bterm getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  lassign [lrange [$input getAvgXY] 1 2] x y
  set distance [expr {$driver_xy eq "" ? -1 : (abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1])) / double($dbu)}]
  set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  set slew [get_property $pin slew_max]
  set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set slack [get_property $out_pin slack_max]
  set in_spine [expr {$north_bottom > 0 && $y > $south_top && $y < $north_bottom}]
  set fanout [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] - 1}]
  set root [chain_root $input]
  set group [group_of $root [chain_loads $output]]
  puts $csv [format "%s,%s,%.2f,%.2f,%d,%.2f,%.1f,%.1f,%d,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $in_spine $distance $slew $slack $fanout $group $root]
  lappend rows [list $distance $slew $slack $in_spine $group $root $fanout]
}
close $csv

# Summaries
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0
  }
  return [lindex $sorted [expr {$count / 2}]]
}

set count [llength $rows]
puts "repeaters: $stage, $count repair repeaters"
if {$count == 0} {
  exit
}
set distances [lmap r $rows {lindex $r 0}]
set slews [lmap r $rows {lindex $r 1}]
set slacks [lmap r $rows {lindex $r 2}]
set close 0
set spine 0
set easy 0
foreach r $rows {
  if {[lindex $r 0] < 5} {
    incr close
  }
  if {[lindex $r 3]} {
    incr spine
  }
  if {[lindex $r 2] > 200} {
    incr easy
  }
}
puts [format "repeaters: driver distance median %.1f um, %d under 5 um; input edge median %.1f ps, largest %.1f ps" \
  [median $distances] $close [median $slews] [tcl::mathfunc::max {*}$slews]]
puts [format "repeaters: %d in the spine (%.0f%%), %d with over 200 ps of setup slack (%.0f%%), least slack %.1f ps" \
  $spine [expr {100.0 * $spine / $count}] $easy [expr {100.0 * $easy / $count}] [tcl::mathfunc::min {*}$slacks]]
foreach name $group_names {
  set members [lsearch -all -inline -index 4 $rows $name]
  set roots [lsort -unique [lmap r $members {lindex $r 5}]]
  if {[llength $members] == 0} {
    puts "repeaters: group $name, 0"
    continue
  }
  set spaced [lmap r $members {expr {[lindex $r 0] >= 5 ? [lindex $r 0] : [continue]}}]
  puts [format "repeaters: group %s, %d on %d chains, driver distance median %.1f um (%.1f um over those 5 um or more), fanout median %d" \
    $name [llength $members] [llength $roots] [median [lmap r $members {lindex $r 0}]] [median $spaced] \
    [median [lmap r $members {lindex $r 6}]]]
}
