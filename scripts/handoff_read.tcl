# Read-back of one hand-off view

set check $::env(CHECK)
set design $::env(DESIGN)
set label $::env(LABEL)

proc say {text} {
  puts "handoff_read: $::label $text"
}

proc fail {text} {
  say $text
  puts "handoff_read: FAIL $::label"
  exit 1
}

proc pass {text} {
  say $text
  puts "handoff_read: PASS $::label"
  exit 0
}

proc env_list {name} {
  expr {[info exists ::env($name)] ? $::env($name) : {}}
}

# Stop at the first missing input
foreach name {LEF_FILES LIB_FILE LIBERTY_FILES NETLIST NETLISTS SPEF_FILE TILE_SPEF DEF_FILE SDC_FILE SLACK_FILE
              LIBERTY_SS LIBERTY_FF SPEF_SS SPEF_FF DB_FILE REFERENCE_TABLE} {
  foreach path [env_list $name] {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
  }
}

# Port bits of the level's top module, from the netlist's declarations
proc netlist_ports {netlist module} {
  set ports {}
  set inside 0
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $module\[ (\]" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);} $line -> direction high low name]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend ports "$name\[$bit\]"
      }
    } elseif {[regexp {^\s*(input|output|inout)\s+(\S+);} $line -> direction name]} {
      lappend ports $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_]\S*\s+\S+\s*\(} $line]} {
      break
    }
  }
  close $stream
  if {[llength $ports] == 0} {
    fail "no ports of $module in $netlist"
  }
  return [lsort $ports]
}

# Compare two sorted pin lists and print the first differences
proc compare_pins {what found expected} {
  set missing {}
  set extra {}
  foreach pin $expected {
    if {[lsearch -sorted -exact $found $pin] < 0} {
      lappend missing $pin
    }
  }
  foreach pin $found {
    if {[lsearch -sorted -exact $expected $pin] < 0} {
      lappend extra $pin
    }
  }
  if {[llength $missing] + [llength $extra] > 0} {
    fail "$what has [llength $found] pins against [llength $expected] in the netlist, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  }
  say "$what has the netlist's [llength $expected] pins"
}

# Die area of a DEF in microns
proc def_die {def_file} {
  set stream [open $def_file]
  set units 0
  set die {}
  while {[gets $stream line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
      break
    }
  }
  close $stream
  if {$die eq "" || $units == 0} {
    fail "no die area in $def_file"
  }
  return $die
}

# Drivers of loaded nets without parasitics, or with part of them
proc check_annotation {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    fail "cannot parse the parasitic annotation report"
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
  foreach name [lrange $missed 0 4] {
    say "no parasitics on the net of $name"
  }
  if {[llength $missed] > 0 || $partial > 0} {
    fail "parasitics incomplete"
  }
}

# Link the level's netlists, the top last, and return the tile copies
proc link_level {} {
  foreach lef [env_list LEF_FILES] {
    read_lef $lef
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  if {[catch {link_design -hier $::design} message]} {
    fail "cannot link $::design: $message"
  }

  # Find the tile copies, each of which the linker gives a module of its own (fex_lane_u_lane1)
  set tiles {}
  foreach cell [get_cells -quiet -filter "ref_name =~ fex_lane*" *] {
    lappend tiles [get_full_name $cell]
  }
  return [lsort -dictionary $tiles]
}

# Link the level's netlists at one corner, annotate every level's wires and
# read the constraints, as flat timing reads the cluster and its tiles
proc read_flat {} {
  foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
  }
  set tiles [link_level]
  read_spef $::env(SPEF_FILE)
  if {[llength [env_list TILE_SPEF]] > 0} {
    if {[llength $tiles] != 8} {
      fail "found [llength $tiles] tile copies, not 8"
    }
    foreach tile $tiles {
      read_spef -path $tile $::env(TILE_SPEF)
    }
  } elseif {[llength $tiles] > 0} {
    fail "[llength $tiles] tile copies and no tile parasitics"
  }
  check_annotation
  read_sdc $::env(SDC_FILE)
}

# Worst slack of the corner's check at every port and over the level, in ps:
# setup at SS and hold at FF, the checks that the hand-off's numbers serve
proc port_slacks {corner} {
  set property [dict get {SS slack_max FF slack_min} $corner]
  set slacks [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set slacks [get_full_name $port] [get_property $port $property]
  }
  if {[dict size $slacks] == 0} {
    fail "no ports"
  }
  set worst [sta::worst_slack -[dict get {SS max FF min} $corner]]
  if {abs($worst) > 1e20} {
    fail "no timed path at $corner"
  }
  return [list $worst $slacks]
}

# Slack in ps to two places, or INF
proc format_slack {slack} {
  if {$slack eq "INF"} {
    return INF
  }
  return [format %.2f $slack]
}

switch $check {
  layout {
    # Read the LEF files, then the level's DEF over them
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $::env(DEF_FILE)
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $design} {
      fail "the DEF holds no block $design"
    }
    pass "[llength [$block getInsts]] instances and [llength [$block getBTerms]] pins of $design placed over the LEF files"
  }

  abstract {
    # Read the abstract with the technology alone, and match its pins and size
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "no macro $design"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]
      }
    }
    compare_pins "macro $design" [lsort $pins] [netlist_ports $::env(NETLIST) $design]
    set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    lassign [def_die $::env(DEF_FILE)] die_width die_height
    if {abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
      fail "macro $design is $size um, the die [list $die_width $die_height] um"
    }
    pass "macro $design is [join $size { x }] um, as the die"
  }

  liberty {
    # Read the timing view alone and match its pins
    read_liberty $::env(LIB_FILE)
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} {
      fail "[llength $cells] cells named $design"
    }
    set pins [lsort [lmap pin [get_lib_pins */$design/*] {get_name $pin}]]
    compare_pins "cell $design" $pins [netlist_ports $::env(NETLIST) $design]
    pass "cell [get_name [lindex $cells 0]] read"
  }

  netlist {
    # Link the netlist over the corner's cells and annotate every level's wires
    foreach lib $::env(LIBERTY_FILES) {
      read_liberty $lib
    }
    set tiles [link_level]
    read_spef $::env(SPEF_FILE)
    if {[llength [env_list TILE_SPEF]] > 0} {
      if {[llength $tiles] != 8} {
        fail "found [llength $tiles] tile copies, not 8"
      }
      foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
      }
      say "[llength $tiles] tile copies annotated by path"
    }
    check_annotation
    say "leaf cells [llength [[ord::get_db_block] getInsts]]"
    pass "linked and annotated"
  }

  flat {
    # Link the flat netlist and count its leaf cells against the hierarchy's
    foreach lib $::env(LIBERTY_FILES) {
      read_liberty $lib
    }
    set tiles [link_level]
    if {[llength $tiles] > 0} {
      fail "[llength $tiles] tile copies left in the flat netlist"
    }
    set count [llength [[ord::get_db_block] getInsts]]
    set expected $::env(EXPECTED_CELLS)
    if {![string is integer -strict $expected]} {
      fail "$count leaf cells, and no count from the hierarchy's netlist check, which must run first"
    }
    if {$count != $expected} {
      fail "$count leaf cells, the hierarchy has $expected"
    }
    pass "$count leaf cells, as the hierarchy, and no parasitics since none are written for the flat netlist"
  }

  sdc {
    # Time the hand-off netlist at both corners with the written constraints
    # alone, and compare the worst slack with the original constraints'
    set stream [open $::env(SDC_FILE)]
    set text [read $stream]
    close $stream
    if {[regexp -line {^[^#]*\msource\M.*$} $text line]} {
      fail "the constraints source another file: [string trim $line]"
    }
    if {[string first /opt/signoff $text] >= 0} {
      fail "the constraints name /opt/signoff"
    }
    if {[regexp -line {^set_(input|output)_delay .*-reference_pin.*$} $text line]} {
      fail "a port delay counts from a pin, not as a number: [string range $line 0 100]"
    }
    define_corners slow fast
    foreach lib $::env(LIBERTY_SS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(LIBERTY_FF) {
      read_liberty -corner fast $lib
    }
    link_level
    read_spef -corner slow $::env(SPEF_SS)
    read_spef -corner fast $::env(SPEF_FF)
    read_sdc $::env(SDC_FILE)
    set tolerance $::env(TOLERANCE_PS)
    set stream [open $::env(SLACK_FILE)]
    set failed 0
    set compared 0
    while {[gets $stream line] >= 0} {
      if {[llength $line] != 3} {
        fail "cannot read '$line' in $::env(SLACK_FILE)"
      }
      lassign $line corner check original
      # The numbers hold for setup at SS and hold at FF only
      if {"$corner $check" ni {{SS setup} {FF hold}}} {
        say "$corner $check not compared, since the port delays are numbers for SS setup and FF hold"
        continue
      }
      set scene [dict get {SS slow FF fast} $corner]
      set min_max [dict get {setup max hold min} $check]
      set worst [sta::worst_slack -$min_max -scene $scene]
      set difference [expr {$worst - $original}]
      say [format "%s %s worst slack %.1f ps, original constraints %.1f ps, difference %.2f ps, allowed %.1f ps" \
        $corner $check $worst $original $difference $tolerance]
      incr compared
      if {abs($difference) > $tolerance} {
        set failed 1
      }
    }
    close $stream
    if {$compared != 2} {
      fail "$compared figures to compare, not 2"
    }
    if {$failed} {
      fail "the written constraints time differently"
    }
    pass "stands alone and times as the original constraints"
  }

  budgets {
    # Write the level's own constraints from its routed layout, with each port
    # budget's reference register named, as its sign-off counts them
    define_corners slow fast
    foreach lib $::env(LIBERTY_SS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(LIBERTY_FF) {
      read_liberty -corner fast $lib
    }
    read_db $::env(DB_FILE)
    foreach scene {slow fast} {
      read_spef -corner $scene $::env(SPEF_FILE)
    }
    set ::clock_tree_built 1
    read_sdc constraints/$design.$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    set budget_sdc $::env(BUDGET_SDC)
    write_sdc $budget_sdc.tmp
    set stream [open $budget_sdc.tmp]
    set text [read $stream]
    close $stream

    # Name the driving cell without its library, so that each corner's finds it
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set stream [open $budget_sdc.tmp w]
    puts -nonewline $stream $text
    close $stream
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
    if {[llength $references] == 0} {
      fail "no port budget names a reference register"
    }
    file rename -force $budget_sdc.tmp $budget_sdc
    foreach reference $references {
      say "budgets count from [lindex [regexp -inline {\{([^\}]+)\}} $reference] 1]"
    }
    pass "constraints in $budget_sdc"
  }

  slack_table {
    # Time the level flat at one corner with its own constraints and keep the
    # worst slack at every port
    set corner $::env(CORNER)
    read_flat
    lassign [port_slacks $corner] worst slacks
    set table $::env(TABLE_OUT)
    set stream [open $table.tmp w]
    puts $stream "worst $worst"
    dict for {port slack} $slacks {
      puts $stream "port $port $slack"
    }
    close $stream
    file rename -force $table.tmp $table
    pass [format "%d ports timed at %s, worst slack %.1f ps" [dict size $slacks] $corner $worst]
  }

  slack_compare {
    # Time the level flat at one corner with the hand-off constraints, and
    # compare every port's worst slack with flat timing under its own constraints
    set corner $::env(CORNER)
    set tolerance $::env(TOLERANCE_PS)
    set stream [open $::env(REFERENCE_TABLE)]
    set reference [dict create]
    set reference_worst ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^worst (\S+)$} $line -> value]} {
        set reference_worst $value
      } elseif {[regexp {^port (\S+) (\S+)$} $line -> port value]} {
        dict set reference $port $value
      } else {
        fail "cannot read '$line' in $::env(REFERENCE_TABLE)"
      }
    }
    close $stream
    if {$reference_worst eq "" || [dict size $reference] == 0} {
      fail "no figures in $::env(REFERENCE_TABLE)"
    }
    read_flat
    lassign [port_slacks $corner] worst slacks
    if {[lsort [dict keys $slacks]] ne [lsort [dict keys $reference]]} {
      fail "the ports differ from flat timing's"
    }

    # Compare the level's worst slack, then each port's, and give the worst
    # at an input and an output that carries no clock
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set check [dict get {SS setup FF hold} $corner]
    set beyond {}
    set largest 0.0
    set largest_port ""
    set worst_at [dict create input {INF INF} output {INF INF}]
    dict set slacks "the level" $worst
    dict set reference "the level" $reference_worst
    dict for {port slack} $slacks {
      set flat [dict get $reference $port]
      if {$slack eq "INF" || $flat eq "INF"} {
        if {$slack ne $flat} {
          lappend beyond [list 1e30 "$port $slack ps, flat $flat ps"]
        }
        continue
      }
      if {![string is double -strict $slack] || ![string is double -strict $flat]} {
        fail "cannot compare '$slack' with '$flat' at $port"
      }
      set difference [expr {$slack - $flat}]
      if {abs($difference) >= abs($largest)} {
        set largest $difference
        set largest_port $port
      }
      if {abs($difference) > $tolerance} {
        lappend beyond [list [expr {abs($difference)}] [format "%s %.2f ps, flat %.2f ps" $port $slack $flat]]
      }
      if {$port ne "the level" && $port ni $clock_ports} {
        set direction [get_property [get_ports $port] direction]
        lassign [dict get $worst_at $direction] least flat_least
        if {$least eq "INF" || $slack < $least} {
          set least $slack
        }
        if {$flat_least eq "INF" || $flat < $flat_least} {
          set flat_least $flat
        }
        dict set worst_at $direction [list $least $flat_least]
      }
    }
    say [format "%s %s worst slack %.2f ps, flat %.2f ps" $corner $check $worst $reference_worst]
    foreach direction {input output} {
      lassign [dict get $worst_at $direction] least flat_least
      say "$corner $check worst at an $direction [format_slack $least] ps, flat [format_slack $flat_least] ps"
    }
    say [format "%s %s largest difference %.4f ps at %s over %d ports, allowed %.1f ps" \
      $corner $check $largest $largest_port [expr {[dict size $slacks] - 1}] $tolerance]
    foreach item [lrange [lsort -real -decreasing -index 0 $beyond] 0 4] {
      say "beyond the tolerance: [lindex $item 1]"
    }
    if {[llength $beyond] > 0} {
      fail "[llength $beyond] slacks differ from flat timing by more than $tolerance ps"
    }
    pass "times as flat timing at $corner within $tolerance ps"
  }

  default {
    fail "unknown check $check"
  }
}
