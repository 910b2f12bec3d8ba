# Scan stitch by location

source [file join [file dirname [info script]] common.tcl]
read_stage global_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $scan_buffer]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Net of an input port, made if the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Remove cells whose outputs no longer drive anything
proc remove_dead_cells {insts} {
  while {[llength $insts] > 0} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      } else {
        lappend inputs $net
      }
    }
    if {$used} {
      continue
    }
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
          lappend insts [$iterm getInst]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Drive an output pin (a port or a block's pin) from a net through a new buffer
proc drive_from {target net buffer_name} {
  set old [$target getNet]
  set drivers {}
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
        $iterm disconnect
      }
    }
  } else {
    set old [odb::dbNet_create $::block ${buffer_name}_out]
    $target connect $old
  }
  set buffer [odb::dbInst_create $::block $::buffer_master $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $old
  lassign [center $target] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  remove_dead_cells $drivers
}

# Order flops along a U from the pin edge: down the west half, back up the east half
proc u_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  if {$::pin_edge ne "top"} {
    lassign [list [lreverse $up] [lreverse $down]] down up
  }
  return [concat $down $up]
}

# Split a list into n contiguous parts whose lengths differ by one at most
proc split_even {items count} {
  set parts {}
  set total [llength $items]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}

# Keep a synchronizer's first stage, and the registers of other clocks than the
# scan outputs' own, off a chain's end, where they would cross to the scan_out pin
proc keep_off_end {chain} {
  set patterns [concat $::scan_end_exclude [expr {$::sync_first_stage_pattern ne "" ? [list $::sync_first_stage_pattern] : {}}]]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index 0] getName]
    set kept 1
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set kept 0
        break
      }
    }
    if {$kept} {
      break
    }
  }
  if {$index < 0} {
    error "scan: no flop of a chain may end it"
  }
  if {$index < [llength $chain] - 1} {
    puts "scan: [[lindex $chain end 0] getName] kept off a chain's end"
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  }
  return $chain
}

# Order flops by nearest neighbour from a starting point
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $flops {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $entry
    lassign [lrange $entry 1 2] x y
  }
  return $order
}

# Stitch flops behind a net, and return the net after the last one
proc stitch_flops {order net names_variable} {
  upvar $names_variable names
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN]]
    lappend names [$flop getName]
  }
  return $net
}

# Index of a bus port name
proc bit_of {name} {
  regexp {\[([0-9]+)\]} $name -> bit
  return $bit
}

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $tile_instance_pattern [$inst getName] -> lane]} {
    dict set tiles $lane $inst
  }
}

set chains_file [open $build_dir/scan_chains.txt w]
if {[dict size $tiles] == 0} {
  # Cut the flops into stripes of equal count from west to east
  set stripes [split_even [lsort -integer -index 1 $flops] $chain_count]
  set scan_ins {}
  foreach port [get_ports $scan_in_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    lappend scan_ins [list [get_full_name $port] {*}[center $bterm]]
  }
  set scan_ins [lsort -integer -index 1 $scan_ins]

  # Stitch each chain: port in, flops, port out
  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set in_port [lindex $scan_ins $stripe 0]
    set chain [bit_of $in_port]
    set out_port [string map [list [string trimright $scan_in_ports *] [string trimright $scan_out_ports *]] $in_port]
    set order [keep_off_end [u_order [lindex $stripes $stripe]]]
    set names {}
    set net [stitch_flops $order [port_net $in_port] names]
    drive_from [$block findBTerm $out_port] $net scan_out_buffer_$chain
    puts "scan stitch: chain $chain from $in_port to $out_port, [llength $names] flops"
    puts $chains_file "chain $chain $in_port $out_port [llength $names] [join $names { }]"
  }
} else {
  # Chain k: scan_in[k], chain k mod 4 of tile k/4, an equal share of the top's flops, scan_out[k]
  set shares [split_even [lsort -integer -index 1 $flops] $chain_count]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set lane [expr {$chain / $tile_chain_count}]
    set tile_chain [expr {$chain % $tile_chain_count}]
    set tile [dict get $tiles $lane]
    set in_port [string trimright $scan_in_ports *]\[$chain\]
    set out_port [string trimright $scan_out_ports *]\[$chain\]
    set tile_in [$tile findITerm [string trimright $scan_in_ports *]\[$tile_chain\]]
    set tile_out [$tile findITerm [string trimright $scan_out_ports *]\[$tile_chain\]]
    if {[$tile_in getNet] ne [port_net $in_port]} {
      $tile_in disconnect
      $tile_in connect [port_net $in_port]
    }
    set net [output_net $tile_out]
    lassign [center $tile_out] x y
    set order [keep_off_end [nearest_order [lindex $shares $chain] $x $y]]
    set names [list "[$tile getName]:$tile_chain"]
    set net [stitch_flops $order $net names]
    drive_from [$block findBTerm $out_port] $net scan_out_buffer_$chain
    puts "scan stitch: chain $chain from $in_port through [$tile getName] chain $tile_chain and [llength $order] top flops to $out_port"
    puts $chains_file "chain $chain $in_port $out_port [llength $order] [join $names { }]"
  }
}
close $chains_file

write_stage stitch
