# Crosstalk bound on the spine's long nets

set top fex_cluster
set step $::env(STEP)
set nets_file $::env(NETS_FILE)
source [file join [file dirname [info script]] .. flow $top.cfg.tcl]

proc say {text} {
  puts "crosstalk_bound: $text"
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

proc check_readable {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      stop "cannot read $path"
    }
  }
}

# Select the nets

if {$step eq "select"} {
  check_readable $::env(TOP_DB)
  read_db $::env(TOP_DB)
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Take the band between the tile rows from the placed tiles, widened by the
  # halo because the tiles' pins reach into the tiles
  set south_edges {}
  set north_edges {}
  set middle [expr {[[$block getDieArea] yCenter]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yCenter] < $middle} {
      lappend south_edges [$box yMax]
    } else {
      lappend north_edges [$box yMin]
    }
  }
  if {[llength $south_edges] != $columns || [llength $north_edges] != $columns} {
    stop "found [llength $south_edges] south and [llength $north_edges] north tiles, not $columns each"
  }
  set band_bottom [expr {[tcl::mathfunc::max {*}$south_edges] - round($tile_halo * $dbu)}]
  set band_top [expr {[tcl::mathfunc::min {*}$north_edges] + round($tile_halo * $dbu)}]
  say [format "spine band from y %.2f to %.2f um" [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]

  # Keep signal nets, clocks aside, whose routed wire is long and stays in the band
  set min_length 75.0
  set signal_nets 0
  set total_length 0.0
  set selected {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr signal_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set length [expr {double([$wire getLength]) / $dbu}]
    set box [$wire getBBox]
    if {$length < $min_length || [$box yMin] < $band_bottom || [$box yMax] > $band_top} {
      continue
    }
    lappend selected [list [$net getName] $length]
    set total_length [expr {$total_length + $length}]
  }

  # Write them, longest first
  set stream [open $nets_file.tmp w]
  foreach entry [lsort -real -decreasing -index 1 $selected] {
    puts $stream [format "%s %.3f" {*}$entry]
  }
  close $stream
  file rename -force $nets_file.tmp $nets_file
  if {[llength $selected] == 0} {
    stop "selected no nets of $signal_nets signal nets"
  }
  say [format "selected %d nets of %d signal nets, %.1f um of routed wire, at least %.0f um each" \
    [llength $selected] $signal_nets $total_length $min_length]
  say "selection written to $nets_file"
  exit 0
}

# Time one mode at one corner, SS for setup or FF for hold

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set sdc_file [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/$top.$mode.sdc
switch $corner {
  SS {set check setup; set min_max max; set bound_factor 2}
  FF {set check hold; set min_max min; set bound_factor 0}
  default {stop "$mode corner $corner is neither SS nor FF"}
}
set label "$mode $corner"
file mkdir $report_dir
check_readable [concat $::env(TOP_DB) $::env(TOP_SPEF) $::env(SPINE_SPEF) $nets_file $::env(LIBERTY_FILES) $sdc_file]
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the selected nets in the netlist
set names {}
set stream [open $nets_file]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [lindex $line 0]
  }
}
close $stream
if {[llength $names] == 0} {
  stop "$label no nets in $nets_file"
}
set nets {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    stop "$label net $name not found in the netlist"
  }
  lappend nets $net
}
say "$label [llength $nets] selected nets found"

# Sum the wire capacitance of the selected nets, in fF
proc wire_capacitance {nets} {
  set total 0.0
  foreach net $nets {
    with_output_to_variable text {report_net -digits 6 [get_full_name $net]}
    if {![regexp -line {^\s*Wire capacitance: ([-0-9.eE+]+)$} $text -> value]} {
      stop "$::label cannot parse the report of net [get_full_name $net]"
    }
    set total [expr {$total + $value}]
  }
  return $total
}

# Return the slack, start, end and pins of the worst path of the session's
# check, or stop if there is none
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -path_delay $::min_max -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set pins {}
      foreach point [get_property $end points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      set worst [list $slack [lindex $pins 0] [lindex $pins end] $pins]
    }
  }
  if {$worst eq ""} {
    stop "$::label no timed $::check path through the selected nets"
  }
  return $worst
}

proc save_report {name} {
  report_checks -through $::nets -path_delay $::min_max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap net fanout} > $::report_dir/$name.rpt
}

# Time with every coupling counted once, and over the whole top for comparison
# with sign-off
set capacitance_once [wire_capacitance $nets]
set design_worst [sta::worst_slack -$min_max]
if {![string is double -strict $design_worst] || abs($design_worst) > 1e20} {
  stop "$label no timed $check path in the top"
}
say [format "%s factor 1 top worst %s slack %.1f ps" $label $check $design_worst]
lassign [worst_path -through $nets] slack_once start_once end_once
save_report factor1
say [format "%s factor 1 worst %s slack %.1f ps from %s to %s" $label $check $slack_once $start_once $end_once]

# Scale the selected nets' couplings. Factor 2 is every neighbour switching the
# other way at the same time, which slows the net, and factor 0 every neighbour
# switching with it, which speeds it. The reader grounds each coupling on the
# net whose section lists it, and the SPEF lists it in both nets' sections, so
# a net outside the selection keeps its side once.
read_spef -coupling_reduction_factor $bound_factor $::env(SPINE_SPEF)
set change [expr {[wire_capacitance $nets] - $capacitance_once}]
set expected [expr {($bound_factor - 1) * $::env(COUPLING_FF)}]
say [format "%s factor %d changes the selected nets by %+.1f fF, their coupling is %.1f fF" \
  $label $bound_factor $change $::env(COUPLING_FF)]
if {abs($change - $expected) > 0.001 * abs($expected) + 0.1} {
  stop "$label the scaled coupling does not match the SPEF"
}
lassign [worst_path -through $nets] slack_bound start_bound end_bound pins
save_report factor$bound_factor
say [format "%s factor %d worst %s slack %.1f ps from %s to %s" \
  $label $bound_factor $check $slack_bound $start_bound $end_bound]

# Time that path again with the coupling counted once
read_spef $::env(SPINE_SPEF)
if {abs([wire_capacitance $nets] - $capacitance_once) > 0.1} {
  stop "$label the second read at factor 1 does not give back the first capacitance"
}
set throughs {}
foreach pin [lrange $pins 1 end-1] {
  lappend throughs -through [get_pins $pin]
}
set from [get_pins -quiet $start_bound]
if {[llength $from] == 0} {
  set from [get_ports $start_bound]
}
set to [get_pins -quiet $end_bound]
if {[llength $to] == 0} {
  set to [get_ports $end_bound]
}
lassign [worst_path -from $from {*}$throughs -to $to] slack_back
say [format "%s factor %d worst path at factor 1 %s slack %.1f ps" $label $bound_factor $check $slack_back]

if {$slack_bound < 0} {
  stop "$label factor $bound_factor $check slack below zero"
}
say "$label PASS"
