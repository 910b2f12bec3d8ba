# Stand-alone constraints of a routed level in one mode

source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set sdc_file $::env(SDC_OUT)
set slack_file $::env(SLACK_OUT)

# Read both corners, the signed-off layout and its parasitics
read_corners
read_db $build_dir/final.odb
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/final.spef
}

# Read the mode's constraints as sign-off does, behind the built tree, so
# that the port budgets count from the extracted clock arrivals
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Give a pin's early and late arrival of a clock's rising edge in one scene
proc clock_arrival {scene pin clock} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $report -> early late]} {
    error "handoff: cannot read the arrival of $clock at $pin in $scene"
  }
  return [list $early $late]
}

# Give the least common-path credit of the paths to each port in one scene,
# in ps. The search lists every path to a port up to a limit, and a port at
# the limit stops the hand-off, since a path left out could earn less.
proc port_credits {ports min_max scene} {
  set limit 64
  set credits [dict create]
  set counts [dict create]
  foreach end [find_timing_paths -to $ports -path_delay $min_max -scene $scene \
                 -group_path_count 1000000 -endpoint_path_count $limit -unique_paths_to_endpoint] {
    set port [get_full_name [$end pin]]
    dict incr counts $port
    set credit [expr {abs([$end crpr]) * 1e12}]
    if {![dict exists $credits $port] || $credit < [dict get $credits $port]} {
      dict set credits $port $credit
    }
  }
  dict for {port count} $counts {
    if {$count >= $limit} {
      error "handoff: $count paths end at $port, too many to find its least credit"
    }
  }
  return $credits
}

# Find the credit of every output, setup at SS and hold at FF
set credits [dict create max [port_credits [all_outputs] max slow] min [port_credits [all_outputs] min fast]]

# Stop if an input earns credit. The timer gives none to a path from an input
# whose delay counts from a register's clock pin, so the numbers take none.
foreach {min_max scene} {max slow min fast} {
  foreach end [find_timing_paths -from [all_inputs] -path_delay $min_max -scene $scene \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {abs([$end crpr]) > 1e-15} {
      error "handoff: a path from [get_full_name [$end startpoint]] earns common-path credit"
    }
  }
}

# Turn each port delay that counts from a register's clock arrival into a
# number from the clk pin's ideal edge. Setup is judged at SS and hold at FF,
# so a -max delay takes the slow arrival and a -min delay the fast one. An
# output's number also keeps the common-path credit between the reference
# register and the registers that drive the port.
write_sdc $sdc_file.written
set source [open $sdc_file.written]
set sink [open $sdc_file.tmp w]
puts $sink "# $design, $mode mode, written from the routed layout by flow/handoff.tcl"
puts $sink "# Port delays count from the ideal clock edge at the pin: -max delays for setup at SS, -min delays for hold at FF"
puts $sink "# Output delays include the common-path credit between the budget's reference register and the port's driving register"
set arrivals [dict create]
set written [dict create]
set latency_bounds {}
set replaced 0
set statement ""
foreach line [split [read $source] \n] {
  append statement $line
  if {[string index $line end] eq "\\"} {
    append statement \n
    continue
  }
  set line $statement
  set statement ""
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.e+]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $line -> command delay before pin after]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
      error "handoff: no clock in '$line'"
    }
    if {![regexp {\[get_ports \{([^\} ]+)\}\]$} $after -> port]} {
      error "handoff: not one port in '$line'"
    }
    if {[string match "* -max *" " $before $after "]} {
      set side max
      set scene slow
      set corner SS
    } elseif {[string match "* -min *" " $before $after "]} {
      set side min
      set scene fast
      set corner FF
    } else {
      error "handoff: no -min or -max in '$line'"
    }
    if {![dict exists $arrivals $scene,$pin,$clock]} {
      set arrival [clock_arrival $scene $pin $clock]
      dict set arrivals $scene,$pin,$clock $arrival
      puts [format "handoff: %s %s budgets of %s count from %s, %s arrival %.2f to %.2f ps" \
        $design $mode $clock $pin $corner {*}$arrival]
    }
    lassign [dict get $arrivals $scene,$pin,$clock] early late

    # An input launches on the late arrival for setup and the early one for
    # hold, and an output captures the other way round with its credit back
    set budget $delay
    set credit 0.0
    if {$command eq "set_output_delay" && [dict exists $credits $side $port]} {
      set credit [dict get $credits $side $port]
    }
    switch $command,$side {
      set_input_delay,max { set delay [expr {$delay + $late}] }
      set_input_delay,min { set delay [expr {$delay + $early}] }
      set_output_delay,max { set delay [expr {$delay - $early - $credit}] }
      set_output_delay,min { set delay [expr {$delay - $late + $credit}] }
    }
    dict set written $command,$side,$clock,$port [list $budget $delay]
    set line [format "%s %.4f %s %s" $command $delay $before $after]
    incr replaced
  }

  # Keep the clocks of each bound that ignores clock latency
  set joined [regsub -all {\\\n\s*} $line { }]
  if {[regexp {^set_max_delay -ignore_clock_latency -from (.*) -to (.*) ([-0-9.e+]+)$} $joined -> from to bound]
      && ![regexp {get_(ports|pins|cells)|-through} $joined]} {
    set from_clocks [regexp -all -inline {get_clocks \{[^\}]+\}} $from]
    set to_clocks [regexp -all -inline {get_clocks \{[^\}]+\}} $to]
    lappend latency_bounds [list [lmap item $from_clocks {lindex $item 1}] [lmap item $to_clocks {lindex $item 1}] $bound]
  }

  # Name a driving cell without its library, so that each corner's finds it
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  if {[string match "*_delay *-reference_pin*" $line]} {
    error "handoff: a port delay still names a pin: $line"
  }
  puts $sink $line
}
close $source
file delete $sdc_file.written
puts "handoff: $design $mode $replaced port delays written as numbers"
foreach {side corner} {max SS min FF} {
  set values [dict values [dict get $credits $side]]
  if {[llength $values] > 0} {
    puts [format "handoff: %s %s output credit %.1f to %.1f ps at %s" $design $mode \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
  }
}

# Give each port on a path under a bound with -ignore_clock_latency a bound of
# its own. Such a bound drops the reference register's arrival, which the
# port's number now carries, so the port's bound is shifted by the difference.
set port_bounds {}
foreach entry $latency_bounds {
  lassign $entry from_clocks to_clocks bound
  set from_list "\[get_clocks {$from_clocks}\]"
  set to_list "\[get_clocks {$to_clocks}\]"
  dict for {key values} $written {
    lassign [split $key ,] command side clock port
    lassign $values budget delay
    if {$side ne "max"} {
      continue
    }
    if {$command eq "set_output_delay" && $clock in $to_clocks} {
      set paths [find_timing_paths -from [get_clocks $from_clocks] -to [get_ports $port] -path_delay max -scene slow]
      if {[llength $paths] > 0 && [[lindex $paths 0] is_path_delay]} {
        lappend port_bounds [format "set_max_delay %.4f -ignore_clock_latency -from %s -to \[get_ports {%s}\]" \
          [expr {$bound - $budget + $delay}] $from_list $port]
      }
    } elseif {$command eq "set_input_delay" && $clock in $from_clocks} {
      set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $to_clocks] -path_delay max -scene slow]
      if {[llength $paths] > 0 && [[lindex $paths 0] is_path_delay]} {
        lappend port_bounds [format "set_max_delay %.4f -ignore_clock_latency -from \[get_ports {%s}\] -to %s" \
          [expr {$bound + $delay - $budget}] $port $to_list]
      }
    }
  }
}
if {[llength $port_bounds] > 0} {
  puts $sink "###############################################################################"
  puts $sink "# Bounds that ignore clock latency, for ports whose numbers carry a register's arrival"
  puts $sink "###############################################################################"
  puts $sink [join $port_bounds \n]
}
close $sink
puts "handoff: $design $mode [llength $port_bounds] port bounds shifted by their reference arrival"

# Record the worst slack that the written file must give again
set figures [open $slack_file.tmp w]
foreach {scene corner} {slow SS fast FF} {
  foreach {min_max check} {max setup min hold} {
    set worst [sta::worst_slack -$min_max -scene $scene]
    if {abs($worst) > 1e20} {
      error "handoff: $design $mode $corner has no timed path for $check"
    }
    puts $figures [format "%s %s %.3f" $corner $check $worst]
    puts [format "handoff: %s %s %s %s worst slack %.1f ps" $design $mode $corner $check $worst]
  }
}
close $figures

file rename -force $sdc_file.tmp $sdc_file
file rename -force $slack_file.tmp $slack_file
puts "handoff: $design $mode constraints in $sdc_file"
