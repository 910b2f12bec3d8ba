# Hold paths through each hold buffer of a level

set mode $::env(MODE)
set level $::env(LEVEL)
set db_file $::env(LEVEL_DB)
set spef_file $::env(LEVEL_SPEF)
set sdc_file constraints/$level.$mode.sdc
set out_file $::env(OUT_TSV)
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]

proc say {text} {
  puts "hold_trace: $::level $::mode $text"
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

# Stop at the first missing input
foreach path [list $db_file $spef_file $sdc_file {*}$::env(LIBERTY_FILES) {*}$macro_libs] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Read the cells, the tile's view and the routed level
say "reading [llength $::env(LIBERTY_FILES)] Liberty files and [llength $macro_libs] block views"
foreach lib [concat $::env(LIBERTY_FILES) $macro_libs] {
  read_liberty $lib
}
say "reading $db_file"
read_db $db_file

# Find the hold buffers by the repair's name for them
set hold_cells {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
if {[llength $hold_cells] == 0} {
  stop "no hold buffers in $db_file"
}
say "[llength $hold_cells] hold buffers"

# Annotate the wires and stop on a loaded net that the parasitics missed
say "reading $spef_file"
read_spef $spef_file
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
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missed
  }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {$missed > 0 || $partial > 0} {
  stop "parasitics incomplete: $missed loaded drivers without and $partial partly annotated"
}

# Read the mode's constraints behind the built tree, as the flow's ECO does
say "reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take each input's minimum delay and reference register from the
# constraints as the timer holds them
set written [file rootname $out_file].sdc
write_sdc $written
set stream [open $written]
set lines [split [read $stream] "\n"]
close $stream
array set input_delay {}
array set reference_pin {}
foreach line $lines {
  if {![string match "set_input_delay *" $line]} {
    continue
  }
  if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
      $line -> value clock options ports]} {
    stop "cannot parse the written constraint '[string range $line 0 120]'"
  }
  if {[string match "* -max*" $options]} {
    continue
  }
  set pin ""
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin]} {
    set reference_pin($clock) $pin
  }
  foreach port $ports {
    set key $port,$clock
    if {![info exists input_delay($key)] || $value < [lindex $input_delay($key) 0]} {
      set input_delay($key) [list $value $pin]
    }
  }
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Clock arrival in ps after the clock's own edge, early as a launch takes it
proc early_latency {pin clock} {
  set edge [ps [lindex [$clock waveform] 0]]
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    return ""
  }
  return [expr {$arrival - $edge}]
}

# Reference arrival of each clock: its budgets' register, or the edge itself
array set reference_latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference_latency($name) 0.0
  if {[info exists reference_pin($name)]} {
    set latency [early_latency [get_pins $reference_pin($name)] $clock]
    if {$latency eq ""} {
      stop "no clock arrival at the reference register $reference_pin($name)"
    }
    set reference_latency($name) $latency
    say [format "%s budgets count from %s at %.1f ps" $name $reference_pin($name) $latency]
  } else {
    say "$name budgets count from its edge, since no register of the level sets their reference"
  }
}

# Kind of a path's start or end pin
proc pin_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    return tile
  }
  return register
}

# Trace the worst hold path through each buffer
set stream [open $out_file.tmp w]
puts $stream [join {mode buffer cell slack_ps slack_without_ps start start_type launch_clock end end_type capture_clock
  launch_ps reference_ps input_delay_ps capture_ps capture_early_ps path_ps hold_buffers hold_delay_ps path_without_ps
  library_hold_ps uncertainty_ps crpr_ps requirement_ps} \t]
set untimed 0
set worst ""
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set best ""
  foreach path_end [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    if {$best eq "" || [$path_end slack] < [$best slack]} {
      set best $path_end
    }
  }

  # Note why a buffer has no path: case analysis holds it constant, or no
  # hold check lies behind it, with the first start point that feeds it
  if {$best eq ""} {
    incr untimed
    set value [sta::pin_sim_logic_value $input]
    if {$value in {0 1}} {
      set reason "constant $value"
    } else {
      set starts [get_fanin -to $input -startpoints_only -flat]
      set reason "no hold check, from [get_full_name [lindex $starts 0]]"
    }
    puts $stream [join [list $mode $name $master untimed $reason] \t]
    continue
  }

  # Start, end and clocks
  set start [$best startpoint]
  set start_type [pin_kind $start]
  set end [$best endpoint]
  set end_type [pin_kind $end]
  set launch_clock [$best source_clk]
  set capture_clock [$best target_clk]
  set capture_name [get_name $capture_clock]
  set launch_name [get_name $launch_clock]
  set capture [expr {[ps [$best target_clk_arrival]] - [ps [$best target_clk_time]]}]

  # Early capture arrival, which the timed late one exceeds by the derates and slews
  set capture_early ""
  if {$end_type ne "port"} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1} {
      set capture_early [early_latency $clock_pin $capture_clock]
    }
  }

  # Launch arrival: the budget's reference for a port, the clock pin otherwise
  set delay 0.0
  if {$start_type eq "port"} {
    set key [get_full_name $start],$launch_name
    if {![info exists input_delay($key)]} {
      stop "no minimum input delay on [get_full_name $start] for $launch_name"
    }
    lassign $input_delay($key) delay pin
    set launch [expr {$pin eq "" ? 0.0 : [early_latency [get_pins $pin] $launch_clock]}]
  } else {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      stop "no single clock pin on the start of the path through $name"
    }
    set launch [early_latency $clock_pin $launch_clock]
  }
  if {$launch eq ""} {
    stop "no launch clock arrival for the path through $name"
  }

  # Find the launch edge in the path's own cycle, from its first point
  set points [$best points]
  set first [ps [[lindex $points 0] arrival]]
  set edge [ps [lindex [$launch_clock waveform] 0]]
  set period [ps [$launch_clock period]]
  set edge [expr {$edge + $period * floor(($first - $edge - $launch - $delay) / $period)}]
  set path [expr {[ps [$best data_arrival_time]] - $edge - $launch - $delay}]

  # Own delay of every hold buffer on the path, from its input to its output
  set hold_count 0
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set arrival [ps [$point arrival]]
    if {$previous ne "" && [get_property $pin direction] eq "output" &&
        [regexp {^hold[0-9]+$} [get_full_name [get_cells -of_objects $pin]]]} {
      incr hold_count
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }

  # Requirement after the capture arrival, and slack
  set slack [ps [$best slack]]
  set required [expr {[ps [$best data_required_time]] - [ps [$best target_clk_arrival]]}]
  set margin [ps [$best margin]]
  set crpr [ps [$best check_crpr]]
  set uncertainty [expr {$required - $margin - $crpr}]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  set fields [list $mode $name $master]
  foreach value [list $slack [expr {$slack - $hold_delay}]] {
    lappend fields [format %.2f $value]
  }
  lappend fields [get_full_name $start] $start_type $launch_name [get_full_name $end] $end_type $capture_name
  foreach value [list $launch $reference_latency($capture_name) $delay $capture $capture_early $path] {
    lappend fields [expr {$value eq "" ? "" : [format %.2f $value]}]
  }
  lappend fields $hold_count
  foreach value [list $hold_delay [expr {$path - $hold_delay}] $margin $uncertainty $crpr $required] {
    lappend fields [format %.2f $value]
  }
  puts $stream [join $fields \t]
}
close $stream
file rename -force $out_file.tmp $out_file

# Print the count and the worst slack, which the driver checks
say "[llength $hold_cells] hold buffers traced, $untimed on no timed path"
if {$worst ne ""} {
  say [format "worst hold slack through a hold buffer %.2f ps" $worst]
}
say "paths in $out_file"
say PASS
