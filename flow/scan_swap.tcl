# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
read_stage floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set inverter_master [[ord::get_db] findMaster $scan_inverter]

# Replace each plain flop by its scan twin under the same name
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  [$scan findITerm D] connect [dict get $nets D]
  [$scan findITerm CLK] connect [dict get $nets CLK]
  [$scan findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$scan findITerm QN] connect [dict get $nets QN]
  } elseif {[dict exists $nets Q]} {
    # Give a flop with Q an inverter behind the scan flop's QN
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $inverted with an inverter on Q"
puts [format "scan swap: cell area %.1f um2" [cell_area]]
write_stage scan
