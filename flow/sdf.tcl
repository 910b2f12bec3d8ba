# Shift-mode delays of a routed level, one corner a session

set level $::env(LEVEL)
set corner $::env(CORNER)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set sdf_file $::env(SDF_FILE)

proc stop {text} {
  puts "sdf: $::level $::corner $text"
  puts "sdf: $::level $::corner FAIL"
  exit 1
}

foreach path [list $build_dir/final.odb $build_dir/final.spef constraints/$level.shift.sdc {*}$::env(LIBS_$corner)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Read the corner's cells and the routed level
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Time the shift mode on the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.shift.sdc
set_propagated_clock [all_clocks]

# Stop on a loaded net that the parasitics missed
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  stop "cannot parse the parasitic annotation report"
}
set missed 0
set listed 0
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {[string match "Found * unannotated drivers*" $name]} {
    set listed 1
    continue
  }
  if {[string match Found* $name]} {
    set listed 0
  }
  if {!$listed || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "sdf: $level $corner cannot find the driver $name"
    incr missed
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    if {$missed < 10} {
      puts "sdf: $level $corner no parasitics on the net of $name"
    }
    incr missed
  }
}
puts "sdf: $level $corner $count drivers without parasitics, $missed of them loaded"
if {$missed > 0} {
  stop "parasitics incomplete"
}

# Write the delays whole or not at all.
# Arcs held by scan_en and test_mode get values too, so that no path of the
# simulation keeps a zero delay.
puts "sdf: $level $corner writing $sdf_file"
file mkdir [file dirname $sdf_file]
write_sdf -divider / -digits 4 -compute_unused_arcs $sdf_file.tmp
file rename -force $sdf_file.tmp $sdf_file
puts "sdf: $level $corner PASS"
