# Abstract and timing view of a routed block, one corner a session

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)

foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Read the constraints without driving cells, which the view would count into every arc
set source [open $::env(SDC_FILE)]
set view_sdc $build_dir/views.sdc
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sink $line
  }
}
close $source
close $sink
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_timing_settings

write_timing_model -library_name ${design}_[string tolower $corner] $build_dir/$design.[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
