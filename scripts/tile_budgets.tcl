# Arrivals and loads at the tile's ports

set step tile_budgets
set part $::env(PART)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT_TSV)

proc say {text} {
  puts "$::step: $::part $::mode $::corner $text"
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc need_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      stop "cannot read $path"
    }
  }
}

proc one_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    stop "found [llength $pins] pins named $name"
  }
  return $pins
}

# Stop on a loaded net that the parasitics missed
proc check_parasitics {} {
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
}

# Earliest data arrivals at a pin, one a tag: {clock edge transition ps}
proc data_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[string match "*(clock *" $tag]} {
        continue
      }
      if {![regexp {^\S+ \S+ [v^]min (\S+) ([v^])( |$)} $tag -> clock edge]} {
        $paths finish
        stop "cannot parse the arrival tag '$tag' at [get_full_name $pin]"
      }
      lappend found [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $transition [ps [$path arrival]]]
    }
    $paths finish
  }
  return $found
}

# Early arrival of each clock's rising edge at a clock pin: {clock ps}
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[regexp {^\S+ \S+ \^min (\S+) \^ \(clock prop\)} $tag -> clock]} {
      lappend found [list $clock [ps [$path arrival]]]
    } elseif {[string match "*(clock *" $tag]} {
      $paths finish
      stop "cannot parse the clock tag '$tag' at [get_full_name $pin]"
    }
  }
  $paths finish
  return $found
}

# Why a pin carries no clocked arrival: a constant, or the start points that feed it
proc unclocked_reason {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return [list constant $value]
  }
  set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]
  return [list unclocked {*}[lsort $starts]]
}

proc write_clocks {stream} {
  foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    puts $stream [join [list clock [get_name $clock] [ps [$clock period]] [ps $rise] [ps $fall]] \t]
  }
}

# Write every arrival at a pin under a label, or why it has none
proc write_arrivals {stream kind lane port name} {
  set pin [one_pin $lane/$name]
  set arrivals [data_arrivals $pin]
  if {![llength $arrivals]} {
    puts $stream [join [list [lindex [unclocked_reason $pin] 0] $lane $port $name \
      {*}[lrange [unclocked_reason $pin] 1 end]] \t]
    return
  }
  foreach arrival $arrivals {
    puts $stream [join [list $kind $lane $port $name {*}$arrival] \t]
  }
}

# Read the tile's ports, load pins and references written by the tile part
proc read_ports {path} {
  set stream [open $path]
  set ::inputs {}
  set ::outputs {}
  set ::references {}
  set ::clock_loads {}
  foreach line [split [read $stream] "\n"] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      input {
        dict lappend ::inputs [lindex $fields 1] [lindex $fields 4]
      }
      output {
        lappend ::outputs [lindex $fields 1]
      }
      reference - signoff_reference {
        lappend ::references [lindex $fields 2]
      }
      clock_load {
        lappend ::clock_loads [lindex $fields 3]
      }
    }
  }
  close $stream
  if {![dict size $::inputs] || ![llength $::outputs] || ![llength $::references]} {
    stop "no inputs, outputs or reference pins in $path"
  }
}

set stream [open $out_file.tmp w]

switch -- $part {
  tile {
    # Read the routed tile under the mode's own constraints
    set sdc_file constraints/fex_lane.$mode.sdc
    need_files [list $::env(LANE_DB) $::env(LANE_SPEF) $sdc_file {*}$::env(LIBERTY_FILES)]
    say "reading [llength $::env(LIBERTY_FILES)] Liberty files and $::env(LANE_DB)"
    foreach lib $::env(LIBERTY_FILES) {
      read_liberty $lib
    }
    read_db $::env(LANE_DB)
    read_spef $::env(LANE_SPEF)
    check_parasitics
    say "reading $sdc_file"
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_clocks $stream

    # Take each input's minimum delay and reference register as the timer holds them
    set written [file rootname $out_file].sdc
    write_sdc $written
    set sdc_stream [open $written]
    set minimum {}
    foreach line [split [read $sdc_stream] "\n"] {
      if {![string match "set_input_delay *-min*" $line]} {
        continue
      }
      if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> value clock reference port]} {
        close $sdc_stream
        stop "cannot parse the written constraint '[string range $line 0 140]'"
      }
      dict set minimum $port [list $value $clock $reference]
    }
    close $sdc_stream

    # Measure each reference register and the clock port, early
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set reference_ps {}
    foreach {port entry} $minimum {
      lassign $entry value clock reference
      if {[dict exists $reference_ps $clock,$reference]} {
        continue
      }
      set early [lsearch -inline -index 0 [clock_arrivals [one_pin $reference]] $clock]
      if {$early eq ""} {
        stop "no $clock arrival at the reference register $reference"
      }
      dict set reference_ps $clock,$reference [lindex $early 1]
      puts $stream [join [list reference $clock $reference [lindex $early 1]] \t]
      say "budgets on $clock count from $reference at [lindex $early 1] ps, early"
      foreach source $clock_ports {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $source]] -filter "direction == input"] {
          set at_load [lsearch -inline -index 0 [clock_arrivals $load] $clock]
          if {$at_load ne ""} {
            puts $stream [join [list clock_load $clock $source [get_full_name $load] [lindex $at_load 1]] \t]
          }
        }
      }
    }
    if {[info exists ::env(SIGNOFF_REFERENCE)] && $::env(SIGNOFF_REFERENCE) ne ""} {
      lassign $::env(SIGNOFF_REFERENCE) clock reference
      set early [lsearch -inline -index 0 [clock_arrivals [one_pin $reference]] $clock]
      if {$early eq ""} {
        stop "no $clock arrival at sign-off's reference register $reference"
      }
      puts $stream [join [list signoff_reference $clock $reference [lindex $early 1]] \t]
      say "sign-off's reference $reference arrives at [lindex $early 1] ps here"
    }

    # Measure each input and its loads against the reference, as a minimum delay of 0 would place them
    set count 0
    foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
      if {$port in $clock_ports} {
        continue
      }
      set pin [sta::get_port_pin [get_ports $port]]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
      if {![llength $loads]} {
        stop "input $port drives nothing"
      }
      if {![dict exists $minimum $port]} {
        foreach load $loads {
          puts $stream [join [list [lindex [unclocked_reason $pin] 0] - $port [get_full_name $load] \
            {*}[lrange [unclocked_reason $pin] 1 end]] \t]
        }
        continue
      }
      lassign [dict get $minimum $port] value clock reference
      set base [expr {[dict get $reference_ps $clock,$reference] + $value}]
      set at_port [lsearch -all -inline -index 0 [data_arrivals $pin] $clock]
      if {![llength $at_port]} {
        stop "no $clock arrival at input $port"
      }
      set port_ps [tcl::mathfunc::min {*}[lmap arrival $at_port { lindex $arrival 3 }]]
      foreach load $loads {
        set at_load [lsearch -all -inline -index 0 [data_arrivals $load] $clock]
        if {![llength $at_load]} {
          stop "no $clock arrival at [get_full_name $load]"
        }
        set load_ps [tcl::mathfunc::min {*}[lmap arrival $at_load { lindex $arrival 3 }]]
        puts $stream [join [list input $port $value [format %.3f [expr {$port_ps - $base}]] [get_full_name $load] \
          [format %.3f [expr {$load_ps - $base}]]] \t]
        incr count
      }
    }
    foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
      puts $stream [join [list output $port] \t]
    }
    say "$count input loads measured"
  }

  flat {
    # Read both levels flat, with the top's budgets counted in its own session
    source [file join [file dirname [info script]] read_flat.tcl]
    read_ports $::env(PORTS_FILE)
    write_clocks $stream

    # Write each tile's reference arrivals and the arrivals at its input loads
    proc write_flat {stream prefix} {
      foreach lane $::lanes {
        foreach reference [lsort -unique $::references] {
          foreach arrival [clock_arrivals [one_pin $lane/$reference]] {
            puts $stream [join [list ${prefix}reference $lane $reference {*}$arrival] \t]
          }
        }
        foreach load [lsort -unique $::clock_loads] {
          foreach arrival [clock_arrivals [one_pin $lane/$load]] {
            puts $stream [join [list ${prefix}clock_load $lane $load {*}$arrival] \t]
          }
        }
        foreach {port loads} $::inputs {
          foreach load $loads {
            write_arrivals $stream ${prefix}arrival $lane $port $load
          }
        }
      }
    }
    say "measuring [dict size $::inputs] inputs in [llength $lanes] tiles"
    write_flat $stream ""

    # Take the coupling out of the top's wires, as if every neighbour switched with them
    if {[info exists ::env(UNCOUPLED)] && $::env(UNCOUPLED)} {
      say "reading $top_spef again with its coupling removed"
      read_spef -coupling_reduction_factor 0 $top_spef
      write_flat $stream uncoupled_
    }
  }

  top {
    # Read the routed top with the tile as a block
    set sdc_file $::env(SDC_DIR)/fex_cluster.$mode.sdc
    set libraries [concat $::env(LIBERTY_FILES) $::env(LANE_LIB)]
    need_files [list $::env(TOP_DB) $::env(TOP_SPEF) $sdc_file {*}$libraries]
    say "reading [llength $libraries] Liberty files and $::env(TOP_DB)"
    foreach lib $libraries {
      read_liberty $lib
    }
    read_db $::env(TOP_DB)
    read_spef $::env(TOP_SPEF)
    check_parasitics
    say "reading $sdc_file"
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_ports $::env(PORTS_FILE)
    write_clocks $stream

    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fex_lane" *] { get_full_name $cell }]]
    if {[llength $lanes] != 8} {
      stop "found [llength $lanes] tile copies, not 8"
    }

    # Write each tile's clock pin, the arrivals at its input pins and the loads on its outputs
    say "measuring [dict size $::inputs] inputs and [llength $::outputs] outputs in [llength $lanes] tiles"
    foreach lane $lanes {
      foreach arrival [clock_arrivals [one_pin $lane/clk]] {
        puts $stream [join [list clock_pin $lane clk {*}$arrival] \t]
      }
      foreach port [dict keys $::inputs] {
        write_arrivals $stream arrival $lane $port $port
      }
      foreach port $::outputs {
        set net [get_nets -of_objects [one_pin $lane/$port]]
        with_output_to_variable text {report_net -digits 4 [get_full_name $net]}
        if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?\s} $text -> pin_low pin_high] ||
            ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?\s} $text -> wire_low wire_high] ||
            ![regexp {Number of loads: (\d+)} $text -> loads]} {
          stop "cannot parse the net report of [get_full_name $net]"
        }
        set pin_cap [expr {$pin_high eq "" ? $pin_low : $pin_high}]
        set wire_cap [expr {$wire_high eq "" ? $wire_low : $wire_high}]
        puts $stream [join [list load $lane $port [get_full_name $net] $pin_cap $wire_cap $loads] \t]
      }
    }
  }

  default {
    stop "no part named $part"
  }
}

close $stream
file rename -force $out_file.tmp $out_file
say "table in $out_file"
say PASS
