# Synthesis for one level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis: environment variable $name is not set"
  }
  return $::env($name)
}

set top [setting DESIGN]
set netlist [setting SYNTH_NETLIST]
set_thread_count [setting NUM_THREADS]

# Read the slow corner in every flavour
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}] {
  read_liberty $lib
}
read_lef [setting TECH_LEF]
foreach lef [setting CELL_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the level's sources
set options [list -top $top]
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend options -blackbox $box
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}[setting RTL_FILES]
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# Keep the inner stages as hints for the equivalence check, which leaves the netlist unchanged
set stages [setting SYNTH_STAGES]
file delete -force $stages
synthesize -effort [setting SYNTH_EFFORT] -stages $stages

# Report and write
report_results
report_design_area
report_cell_usage > [file rootname $netlist].cells.rpt
report_checks -path_count 5 > [file rootname $netlist].timing.rpt
write_netlist $netlist.tmp
file rename -force $netlist.tmp $netlist
