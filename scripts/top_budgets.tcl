# Top's port budgets in one mode, as its own session counts them

set mode $::env(MODE)
set top fex_cluster
set out $::env(BUDGET_SDC)

# Read both corners with the tile's views, and the routed top
define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(LANE_LIB_SS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(LANE_LIB_FF)] {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_DB)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_SPEF)
}

# Count the budgets from the mean arrival at the top's own registers, behind the built tree
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints with each budget's reference register named
write_sdc $out.tmp
set stream [open $out.tmp]
set text [read $stream]
close $stream

# Name the driving cell without its library, which is the slow corner's
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set stream [open $out.tmp w]
puts -nonewline $stream $text
close $stream
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $references] == 0} {
  puts "top_budgets: $mode no port budget names a reference register"
  exit 1
}
foreach reference $references {
  puts "top_budgets: $mode budgets count from [lindex [regexp -inline {\{([^\}]+)\}} $reference] 1]"
}
file rename -force $out.tmp $out
puts "top_budgets: $mode constraints in $out"
