# APB register region

# Hold the APB registers in the rows nearest their south pins, the south end of
# the west strip. No rows lie under the south tiles, so a register drawn east by
# a late path is legalized into the spine, and the APB clock tree then grows two
# levels deeper.
if {![info exists apb_region_width]} {
  puts "apb_place: no APB region at this level"
  return
}

# Take the box at the strip's east end, from the core's south edge up. The
# strip's middle stays free for the clock trunk and its first repeater beside
# the clock port, since the legalizer keeps every other cell out of the box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_x_max [expr {round(($west_strip - $tile_halo) * $dbu)}]
set region_x_min [expr {$region_x_max - round($apb_region_width * $dbu)}]
set region_y_min [$core yMin]
set region_y_max [expr {$region_y_min + round($apb_region_height * $dbu)}]

# Create the region and its group
set region [odb::dbRegion_create $block apb_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x_min $region_y_min $region_x_max $region_y_max
set group [odb::dbGroup_create $region apb_registers]

# Put every register of the APB clock into the group
set members 0
set member_area 0.0
foreach cell [all_registers -clock $apb_clock -cells] {
  set inst [$block findInst [get_full_name $cell]]
  $group addInst $inst
  set master [$inst getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr members
}
if {$members == 0} {
  error "apb_place: no register is clocked by $apb_clock"
}
set region_area [expr {double($region_x_max - $region_x_min) * ($region_y_max - $region_y_min) / $dbu / $dbu}]
puts [format "apb_place: %d registers of %s (%.1f um2) held in %.1f x %.1f um at the west strip's south end" \
  $members $apb_clock $member_area [expr {double($region_x_max - $region_x_min) / $dbu}] \
  [expr {double($region_y_max - $region_y_min) / $dbu}]]
puts [format "apb_place: the registers fill %.1f%% of the region" [expr {100 * $member_area / $region_area}]]
