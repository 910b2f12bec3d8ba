# Top power grid

source [file join [file dirname [info script]] common.tcl]
read_stage scan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Connect every cell's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails in the spine and strips, M7 straps over everything, and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 {*}$m7_strap
add_pdn_stripe -grid top -layer M8 {*}$m8_strap
add_pdn_stripe -grid top -layer M9 {*}$m9_strap
add_pdn_connect -grid top -layers {M1 M2}
# Space the stack's cuts as for M6 to M7, whose default arrays break the V6 spacing rule
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join each tile's M6 supply pins to the M7 straps
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen

# Bumps at a square pitch, VDD and VSS alternating, each a pin on every M9 strap of its net under the pad
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set half [expr {round($bump_size * $dbu / 2)}]
set pitch [expr {round($bump_pitch * $dbu)}]
set bumps 0
for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
  for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    set column [expr {$x / $pitch}]
    set row [expr {$y / $pitch}]
    set net [$block findNet [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box yMin] > $y - $half || [$box yMax] < $y + $half} {
          continue
        }
        if {[$box xMax] < $x - $half || [$box xMin] > $x + $half} {
          continue
        }
        lappend boxes [list [expr {max([$box xMin], $x - $half)}] [expr {min([$box xMax], $x + $half)}]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set bterm [odb::dbBTerm_create $net "[$net getName]_bump_${column}_${row}"]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $m9 [lindex $box 0] [expr {$y - $half}] [lindex $box 1] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    incr bumps
  }
}
puts "grid: $bumps bumps at $bump_pitch um pitch"

check_power_grid -net VDD
check_power_grid -net VSS
write_stage grid
