# Top floorplan

source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# Size the die from the tiles, channels, spine and end strips
set die_width [expr {$west_strip + $columns * $tile_width + ($columns - 1) * $channel_width + $east_strip}]
set die_height [expr {$south_margin + 2 * $tile_height + $spine_height + $north_margin}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.270) * 0.270}]
puts [format "floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place lane 2c north and 2c+1 south in column c, the north ones mirrored to face the spine
set south_y $south_margin
set north_y [expr {$south_margin + $tile_height + $spine_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  regexp $tile_instance_pattern [$inst getName] -> lane
  set column [expr {$lane / 2}]
  set x [expr {$west_strip + $column * ($tile_width + $channel_width)}]
  if {$lane % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s (lane %d) in column %d, %s" [$inst getName] $lane $column \
    [expr {$lane % 2 == 0 ? "north, mirrored" : "south"}]]
}

# Keep rows in the spine and the end strips only, since the channels are for wires
set spine_bottom [expr {round(($south_y + $tile_height + $tile_halo) * $dbu)}]
set spine_top [expr {round(($north_y - $tile_halo) * $dbu)}]
set west_end [expr {round(($west_strip - $tile_halo) * $dbu)}]
set east_start [expr {round(($die_width - $east_strip + $tile_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    continue
  }
  set site_master [$row getSite]
  set site_width [$site_master getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set name [$row getName]
  set core_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($west_end - $x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site_master $x $y $orient HORIZONTAL $west_sites $site_width
  set east_x [expr {$east_start + ($site_width - ($east_start - $x) % $site_width) % $site_width}]
  set east_sites [expr {($core_end - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_east $site_master $east_x $y $orient HORIZONTAL $east_sites $site_width
}

# Insert well taps. The kit asks for a tap within 30 um along both wells of each
# cell, which the taps meet alone, so the rows get no end caps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $tile_halo -halo_width_y $tile_halo
puts "floorplan: taps without end caps"

# Put clock and reset at the southwest corner
set offset $corner_pin_offset
foreach name $corner_ports {
  place_pin -pin_name $name -layer [lindex $pin_layers_vertical 0] \
    -location [list $offset 0] -pin_size {0.032 0.4} -force_to_die_boundary
  set offset [expr {$offset + 1.0}]
}

# Decode west, scheduler and write-back east, APB and test south
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -region left:* -pin_names [port_names $west_ports]
set_io_pin_constraint -region right:* -pin_names [port_names $east_ports]
set_io_pin_constraint -region bottom:* -pin_names [port_names $south_ports]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -exclude top:*

write_stage floorplan
