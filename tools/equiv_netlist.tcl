# Netlist of a placed level for the equivalence check

set design $::env(DESIGN)
set database $::env(EQUIV_DATABASE)
set netlist $::env(EQUIV_NETLIST)
set functional_netlist $::env(EQUIV_FUNCTIONAL_NETLIST)

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $database

# Write the placed netlist without taps and fill
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $netlist

# Drop the scan outputs, which carry nothing in functional mode. The flow holds
# every port's net, so release the net first.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equivalence netlist: $removed scan outputs removed, [llength $physical_cells] physical cells left out"
write_verilog -remove_cells $physical_cells $functional_netlist
