# Hold checks and loads at the tile's ports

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

# Worst hold check at each endpoint of the paths that the options select: {endpoint role clock ps}
proc hold_ends {args} {
  set found {}
  foreach end [find_timing_paths {*}$args -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set tag [[$end path] tag]
    if {![regexp {^\S+ \S+ [v^]min (\S+) [v^]( |$)} $tag -> clock]} {
      stop "cannot parse the path tag '$tag' at [get_full_name [$end pin]]"
    }
    lappend found [list [get_full_name [$end pin]] [$end check_role] $clock [ps [$end slack]]]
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

# Why a pin starts or carries no hold check: a constant, or the start points that feed it
proc unclocked_reason {pin} {
  # Read a tile pin's value at its driver, because the timer keeps none on a hierarchical pin
  set leaf $pin
  if {[get_property $pin is_hierarchical]} {
    set leaf {}
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {![get_property $driver is_hierarchical]} {
        set leaf $driver
      }
    }
  }
  if {$leaf ne "" && [sta::pin_sim_logic_value $leaf] in {0 1}} {
    return [list constant [sta::pin_sim_logic_value $leaf]]
  }
  set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]
  return [list untimed {*}[lsort $starts]]
}

# Read the tile's timed inputs and outputs written by the tile part
proc read_ports {path} {
  set stream [open $path]
  set ::inputs {}
  set ::outputs {}
  foreach line [split [read $stream] "\n"] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      endpoint {
        dict set ::inputs [lindex $fields 1] 1
      }
      output {
        lappend ::outputs [lindex $fields 1]
      }
    }
  }
  close $stream
  if {![dict size $::inputs] || ![llength $::outputs]} {
    stop "no timed inputs or no outputs in $path"
  }
}

set stream [open $out_file.tmp w]

switch -- $part {
  tile {
    # Read the routed tile under the mode's own constraints
    set sdc_file $::env(LANE_SDC_DIR)/fex_lane.$mode.sdc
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

    # Measure each reference register, early
    set references {}
    foreach {port entry} $minimum {
      lassign $entry value clock reference
      if {[dict exists $references $clock,$reference]} {
        continue
      }
      set early [lsearch -inline -index 0 [clock_arrivals [one_pin $reference]] $clock]
      if {$early eq ""} {
        stop "no $clock arrival at the reference register $reference"
      }
      dict set references $clock,$reference 1
      puts $stream [join [list reference $clock $reference [lindex $early 1]] \t]
      say "budgets on $clock count from $reference at [lindex $early 1] ps, early"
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

    # Write the worst hold check at every endpoint of each input, at the input's own minimum delay
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set count 0
    foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
      if {$port in $clock_ports} {
        continue
      }
      set ends [hold_ends -from [get_ports $port]]
      if {![llength $ends]} {
        set reason [unclocked_reason [sta::get_port_pin [get_ports $port]]]
        puts $stream [join [list [lindex $reason 0] $port {*}[lrange $reason 1 end]] \t]
        continue
      }
      if {![dict exists $minimum $port]} {
        stop "input $port starts hold checks but has no minimum input delay"
      }
      puts $stream [join [list minimum $port [lindex [dict get $minimum $port] 0]] \t]
      foreach end $ends {
        if {[get_ports -quiet [lindex $end 0]] ne ""} {
          stop "input $port reaches the output [lindex $end 0] with no register between"
        }
        puts $stream [join [list endpoint $port {*}$end] \t]
        incr count
      }
    }
    foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
      puts $stream [join [list output $port] \t]
    }
    say "$count hold checks behind [llength [dict keys $minimum]] inputs"
  }

  flat {
    # Read both levels flat, with the top's budgets counted in its own session
    source [file join [file dirname [info script]] read_flat.tcl]
    read_ports $::env(PORTS_FILE)

    # Write the worst hold check at every endpoint behind each tile input pin
    proc write_flat {stream prefix} {
      set count 0
      foreach lane $::lanes {
        foreach port [dict keys $::inputs] {
          set ends [hold_ends -through [one_pin $lane/$port]]
          if {![llength $ends]} {
            set reason [unclocked_reason [one_pin $lane/$port]]
            puts $stream [join [list ${prefix}[lindex $reason 0] $lane $port {*}[lrange $reason 1 end]] \t]
            continue
          }
          foreach end $ends {
            puts $stream [join [list ${prefix}slack $lane $port {*}$end] \t]
            incr count
          }
        }
      }
      say "$count hold checks behind the input pins of [llength $::lanes] tiles"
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

    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fex_lane" *] { get_full_name $cell }]]
    if {[llength $lanes] != 8} {
      stop "found [llength $lanes] tile copies, not 8"
    }

    # Write the loads on each tile's outputs
    say "measuring [llength $::outputs] outputs in [llength $lanes] tiles"
    foreach lane $lanes {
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
