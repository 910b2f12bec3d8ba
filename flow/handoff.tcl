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

# Turn each port delay that counts from a register's clock arrival into a
# number from the clk pin's ideal edge. Setup is judged at SS and hold at FF,
# so a -max delay takes the slow arrival and a -min delay the fast one. The
# number loses the reference's common-path credit, at most the spread between
# its early and late arrival.
write_sdc $sdc_file.written
set source [open $sdc_file.written]
set sink [open $sdc_file.tmp w]
puts $sink "# $design, $mode mode, written from the routed layout by flow/handoff.tcl"
puts $sink "# Port delays count from the ideal clock edge at the pin: -max delays for setup at SS, -min delays for hold at FF"
set arrivals [dict create]
set spread [dict create SS 0.0 FF 0.0]
set replaced 0
foreach line [split [read $source] \n] {
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.e+]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $line -> command delay before pin after]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
      error "handoff: no clock in '$line'"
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
      lassign $arrival early late
      dict set spread $corner [expr {max([dict get $spread $corner], $late - $early)}]
      puts [format "handoff: %s %s budgets of %s count from %s, %s arrival %.2f to %.2f ps" \
        $design $mode $clock $pin $corner $early $late]
    }
    lassign [dict get $arrivals $scene,$pin,$clock] early late

    # An input launches on the late arrival for setup and the early one for
    # hold, and an output captures the other way round
    switch $command,$side {
      set_input_delay,max { set delay [expr {$delay + $late}] }
      set_input_delay,min { set delay [expr {$delay + $early}] }
      set_output_delay,max { set delay [expr {$delay - $early}] }
      set_output_delay,min { set delay [expr {$delay - $late}] }
    }
    set line [format "%s %.4f %s %s" $command $delay $before $after]
    incr replaced
  }
  # Name a driving cell without its library, so that each corner's finds it
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  if {[string match "*_delay *-reference_pin*" $line]} {
    error "handoff: a port delay still names a pin: $line"
  }
  puts $sink $line
}
close $source
close $sink
file delete $sdc_file.written
puts "handoff: $design $mode $replaced port delays written as numbers"

# Record the worst slack that the written file must give again, within the
# credit that the numbers lose
set figures [open $slack_file.tmp w]
foreach {scene corner} {slow SS fast FF} {
  foreach {min_max check} {max setup min hold} {
    set worst [sta::worst_slack -$min_max -scene $scene]
    if {abs($worst) > 1e20} {
      error "handoff: $design $mode $corner has no timed path for $check"
    }
    puts $figures [format "%s %s %.3f %.3f" $corner $check $worst [dict get $spread $corner]]
    puts [format "handoff: %s %s %s %s worst slack %.1f ps" $design $mode $corner $check $worst]
  }
}
close $figures

file rename -force $sdc_file.tmp $sdc_file
file rename -force $slack_file.tmp $slack_file
puts "handoff: $design $mode constraints in $sdc_file"
