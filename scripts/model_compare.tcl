# Port slack of the flat cluster or of its timing model

set step model_compare
set session $::env(SESSION)
set out_dir $::env(OUT_DIR)
set mode func
set corner $::env(CORNER)
set ports_pattern {dec_* sch_* wb_*}
set ::env(MODE) $mode
set ::env(REPORT_DIR) $out_dir

proc say {text} {
  puts "$::step: $::session $text"
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

# Write the worst setup and hold slack of every port in the groups, 1e30 where unconstrained
proc write_port_slack {path} {
  set table [open $path w]
  puts $table "# port setup_slack_ps hold_slack_ps"
  set count 0
  set unconstrained 0
  foreach port [get_ports $::ports_pattern] {
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack 1e30
        incr unconstrained
      }
      lappend values $slack
    }
    puts $table [format "%s %s %s" [get_full_name $port] {*}$values]
    incr count
  }
  close $table
  say "$count ports, $unconstrained unconstrained checks, slack in $path"
}

# Give one rising edge's early and late clock arrival at a pin
proc clock_arrival {pin clock} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $report -> early late]} {
    stop "cannot read the arrival of $clock at $pin"
  }
  return [list $early $late]
}

switch $session {
  budgets {
    # Flat session on the mode's own constraints
    set ::env(SDC_DIR) constraints
    source scripts/read_flat.tcl
    write_port_slack $out_dir/flat_reference.txt

    # Turn each budget that counts from a register's clock arrival into a plain number, so that the
    # model's session, which has no such register, gets the same input and output delays
    write_sdc $out_dir/written.sdc
    set source [open $out_dir/written.sdc]
    set sink [open $out_dir/$top.$mode.sdc w]
    set replaced 0
    set arrivals [dict create]
    foreach line [split [read $source] \n] {
      if {[string match "current_design *" $line]} {
        continue
      }
      if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.e+]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
             $line -> command delay before pin after]} {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
          stop "no clock in '$line'"
        }
        if {![dict exists $arrivals $pin,$clock]} {
          dict set arrivals $pin,$clock [clock_arrival $pin $clock]
          say "budgets of $clock count from $pin, arrival [join [dict get $arrivals $pin,$clock] { to }] ps"
        }
        lassign [dict get $arrivals $pin,$clock] early late

        # An input launches on the late arrival for setup and the early one for hold, and an
        # output captures the other way round
        if {[string match "* -max *" " $before $after "]} {
          set side max
        } elseif {[string match "* -min *" " $before $after "]} {
          set side min
        } else {
          stop "no -min or -max in '$line'"
        }
        switch $command,$side {
          set_input_delay,max { set delay [expr {$delay + $late}] }
          set_input_delay,min { set delay [expr {$delay + $early}] }
          set_output_delay,max { set delay [expr {$delay - $early}] }
          set_output_delay,min { set delay [expr {$delay - $late}] }
        }
        set line [format "%s %.4f %s %s" $command $delay $before $after]
        incr replaced
      }
      if {[regexp {get_pins|get_cells|get_nets} $line]} {
        stop "the written constraints name an inner object: $line"
      }
      puts $sink $line
    }
    close $source
    close $sink
    say "$replaced port delays written as numbers to $out_dir/$top.$mode.sdc"
  }

  flat {
    # Flat session on the written constraints
    set ::env(SDC_DIR) $out_dir
    source scripts/read_flat.tcl
    write_port_slack $out_dir/flat.txt
  }

  model {
    # One instance of the model on the written constraints
    foreach path [list $::env(MODEL_LIB) $::env(MODEL_LEF) $out_dir/wrapper.v $out_dir/fex_cluster.$mode.sdc] {
      if {![file readable $path]} {
        stop "cannot read $path"
      }
    }
    if {[info commands read_lef] ne ""} {
      foreach lef [concat $::env(LEF_FILES) $::env(MODEL_LEF)] {
        read_lef $lef
      }
    }
    foreach lib [concat $::env(LIBERTY_FILES) $::env(MODEL_LIB)] {
      read_liberty $lib
    }
    read_verilog $out_dir/wrapper.v
    link_design fex_cluster_model
    read_sdc $out_dir/fex_cluster.$mode.sdc
    set_propagated_clock [all_clocks]

    # Keep the constraints' derates on the model. Its clock-to-output arcs are written
    # without them, while its setup and hold arcs hold the derated paths already.
    write_port_slack $out_dir/model.txt
  }

  default {
    stop "unknown session $session"
  }
}
say PASS
