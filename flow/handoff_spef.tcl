# Parasitics of a routed level at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set spef_file $::env(SPEF_FILE)

# Read the corner's cells, the tile's view and the signed-off layout
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Extract with the rules of the ECO stage, which are the kit's only ones
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_file.tmp
file rename -force $spef_file.tmp $spef_file
puts "handoff: $design $corner parasitics in $spef_file"
