# Flat cluster and tiles for one mode and corner

# Settings from the driver
set mode $::env(MODE)
set corner $::env(CORNER)
set top fex_cluster
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_netlist $::env(LANE_NETLIST)
set lane_spef $::env(LANE_SPEF)
set sdc_file [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/$top.$mode.sdc
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Print a line with the script, mode and corner in front
proc say {text} {
  puts "$::step: $::mode $::corner $text"
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

# Stop at the first missing input
foreach path [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc_file {*}$::env(LIBERTY_FILES)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Read the cells, with their LEF where the timer keeps a layout database
say "reading [llength $::env(LIBERTY_FILES)] Liberty files"
if {[info commands read_lef] ne ""} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

# Link both levels into one hierarchy
say "linking $top_netlist over $lane_netlist"
read_verilog $lane_netlist
read_verilog $top_netlist
if {[info commands read_lef] ne ""} {
  link_design -hier $top
} else {
  link_design $top
}

# Annotate the top, then each tile copy under its own instance
set lanes {}
foreach cell [get_cells -filter "ref_name =~ fex_lane*" *] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  stop "found [llength $lanes] tile copies, not 8"
}
say "reading $top_spef"
read_spef $top_spef
foreach lane $lanes {
  say "reading $lane_spef for $lane"
  read_spef -path $lane $lane_spef
}

# Read the mode's constraints as on a built tree
say "reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Stop on a loaded net that the parasitics missed
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  stop "cannot parse the parasitic annotation report"
}
set missed {}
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
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend missed $name
  }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
say "$count drivers without parasitics, [llength $missed] of them loaded, $partial partly annotated"
foreach name [lrange $missed 0 9] {
  say "no parasitics on the net of $name"
}
if {[llength $missed] > 0 || $partial > 0} {
  stop "parasitics incomplete"
}
