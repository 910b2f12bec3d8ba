# Cluster abstract and timing model

set view $::env(VIEW)
set model_dir $::env(MODEL_DIR)
file mkdir $model_dir

# Write the abstract from the routed top
if {$view eq "abstract"} {
  read_db $::env(TOP_DB)
  write_abstract_lef -bloat_occupied_layers $model_dir/fex_cluster.lef
  puts "cluster_model: wrote $model_dir/fex_cluster.lef"
  exit 0
}

# Drop the driving cells, which the model would count into every arc,
# the clock port's included
set corner $view
set source [open constraints/fex_cluster.func.sdc]
set sink [open $model_dir/fex_cluster.func.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sink $line
  }
}
close $source
close $sink

# Link the top over eight tile copies with their own parasitics
set step cluster_model
set ::env(MODE) func
set ::env(CORNER) $corner
set ::env(SDC_DIR) $model_dir
set ::env(REPORT_DIR) $model_dir
set ::env(LIBERTY_FILES) $::env(LIBS_$corner)
set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(CELL_LEFS)]
set start [clock milliseconds]
source scripts/read_flat.tcl
say [format "linked and annotated in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Write the model from the ports' paths through top and tiles
set library fex_cluster_[string tolower $corner]
set start [clock milliseconds]
write_timing_model -library_name $library -cell_name fex_cluster $model_dir/fex_cluster.[string tolower $corner].lib
say [format "wrote $library in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
