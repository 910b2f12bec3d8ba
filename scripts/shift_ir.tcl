# Random-fill shift power and static drop of one level

# Settings from the driver
set design $::env(DESIGN)
set def_file $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set lef_files $::env(LEF_FILES)
set liberty_files $::env(LIBERTY_FILES)
set rc_file $::env(RC_FILE)
set report_dir $::env(REPORT_DIR)
set limit_pct $::env(LIMIT_PCT)
set scale $::env(POWER_SCALE)
set feed_layer $::env(FEED_LAYER)
set tile_master fex_lane
set tile_mw [expr {[info exists ::env(TILE_POWER_MW)] ? $::env(TILE_POWER_MW) : ""}]
set shift_period_ns 4.0
set toggle 0.5
set plan_supply 0.63
file mkdir $report_dir

# Print a line with the script and level in front
proc say {text} {
  puts "shift_ir: $::design $text"
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

# Stop at the first missing input
foreach path [list $def_file $spef_file $sdc_file $rc_file {*}$lef_files {*}$liberty_files] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Read the routed layout
say "reading [llength $lef_files] LEF files and $def_file"
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $design} {
  stop "the layout holds [$block getName], not $design"
}

# Take the supply from the typical libraries
set supply ""
foreach lib $liberty_files {
  if {[string match *.gz $lib]} {
    continue
  }
  set channel [open $lib]
  set head [read $channel 20000]
  close $channel
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> volts]} {
    if {$supply ne "" && $supply != $volts} {
      stop "the libraries disagree on the supply: $supply V and $volts V"
    }
    set supply [expr {double($volts)}]
  }
}
if {$supply eq ""} {
  stop "no nominal voltage in the libraries"
}
say "supply $supply V at the typical corner"

# Set the sheet and via resistances from the kit's per-micron table and the
# layers' widths. The kit gives nothing above M7 and V8, so the layers above
# take the highest values given.
set channel [open $rc_file]
set rc_text [read $channel]
close $channel
set last_ohms(ROUTING) ""
set last_ohms(CUT) ""
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ne "ROUTING" && $type ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {[regexp -line "^set_layer_rc\\s+-(layer|via)\\s+$name\\s+-resistance\\s+(\\S+)" $rc_text -> kind kohms]} {
    set ohms [expr {1000 * $kohms}]
    if {$type eq "ROUTING"} {
      set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    set last_ohms($type) $ohms
  } elseif {$last_ohms($type) ne ""} {
    set ohms $last_ohms($type)
  } else {
    set ohms 0.0
  }
  $layer setResistance $ohms
}
say [format "resistances from %s: M1 %.3f, M6 %.3f, M9 %.3f ohm/sq" [file tail $rc_file] \
  [[$tech findLayer M1] getResistance] [[$tech findLayer M6] getResistance] [[$tech findLayer M9] getResistance]]
if {[[$tech findLayer M1] getResistance] <= 0} {
  stop "no resistance for M1 in $rc_file"
}

# Check that each rail is fed only over its pins on the feed layer
set rails {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {$type eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  } else {
    continue
  }
  lappend rails [$net getName]
  set feeds 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $feed_layer} {
          stop "[$net getName] has a pin on $layer, outside the feed layer $feed_layer"
        }
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    stop "[$net getName] has no pin to feed it"
  }
  say "[$net getName] fed over $feeds pin shapes on $feed_layer"
}
if {[lsort $rails] ne {VDD VSS}} {
  stop "supply nets are [lsort $rails], not VDD and VSS"
}

# Read the typical corner and the parasitics
say "reading [llength $liberty_files] Liberty files"
foreach lib $liberty_files {
  read_liberty $lib
}
say "reading $spef_file"
read_spef $spef_file

# Stop on a loaded net that the parasitics missed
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
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr missed
  }
}
say "$count drivers without parasitics, $missed of them loaded"
if {$missed > 0} {
  stop "parasitics incomplete"
}

# Read the shift constraints on the built tree
say "reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Hold the level in shift
set_case_analysis 1 [get_ports scan_en]
set held_inputs {scan_en}
if {$design ne $tile_master} {
  set_case_analysis 1 [get_ports test_mode]
  lappend held_inputs test_mode
}
set_cmd_units -time ns -capacitance pF -resistance kOhm -power W

# Check that every clock runs at the shift period
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  stop "the constraints define no clock"
}
foreach clock $clocks {
  set period [get_property $clock period]
  if {abs($period - $shift_period_ns) > 0.001} {
    stop "clock [get_name $clock] has a period of $period ns, not $shift_period_ns ns"
  }
}
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
say "[llength $clocks] shift clocks at $shift_period_ns ns ([expr {1000 / $shift_period_ns}] MHz)"

# Split the registers into scan flops and others
set scan_outputs {}
set scan_flops 0
set other_registers 0
foreach register [all_registers -edge_triggered -cells] {
  if {[get_property $register ref_name] eq $tile_master} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $register -filter "name == SI"]] == 0} {
    incr other_registers
    continue
  }
  incr scan_flops
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    lappend scan_outputs $pin
  }
}
say "$scan_flops scan flops with [llength $scan_outputs] outputs, $other_registers other edge-triggered registers"
if {$scan_flops == 0} {
  stop "no scan flop found"
}

# Give every scan flop output a random next bit in each shift cycle
set_power_activity -pins $scan_outputs -activity $toggle -duty 0.5

# Drive the inputs. The tile's data inputs come from the top's scan flops, so
# they carry random data too. The tester holds the top's own functional inputs,
# the core and APB clocks and the resets while it shifts.
set random_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $held_inputs} {
    continue
  }
  if {[string match scan_in* $name]} {
    lappend random_inputs $port
  } elseif {$design eq $tile_master && $name ne "clk" && $name ne "rst_n"} {
    lappend random_inputs $port
  } else {
    lappend held_inputs $name
  }
}
set_power_activity -input -activity 0.0
set_power_activity -input_ports $random_inputs -activity $toggle -duty 0.5
say "[llength $random_inputs] inputs with random data, [llength $held_inputs] held"

# Check the activity on one scan flop output, in transitions per second
set sample [lindex $scan_outputs 0]
report_power > /dev/null
set density [lindex [get_property $sample activity] 0]
say [format "%s toggles %.3g times a second (%.2f a shift cycle)" [get_full_name $sample] $density \
  [expr {$density * $shift_period_ns * 1e-9}]]

# Find the power, tiles apart
with_output_to_variable power_report {report_power -digits 6}
set report [open $report_dir/power.rpt w]
puts $report $power_report
close $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
  stop "cannot parse the power report"
}
set tiles [get_cells -quiet -filter "ref_name == $tile_master" *]
set liberty_tile_w 0.0
foreach tile $tiles {
  set liberty_tile_w [expr {$liberty_tile_w + [lindex [sta::instance_power $tile [sta::cmd_scene]] 3]}]
}
set own_mw [expr {1000 * ($total - $liberty_tile_w)}]
say [format "own power %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $own_mw \
  [expr {1000 * $internal}] [expr {1000 * $switching}] [expr {1000 * $leakage}]]

# Charge each tile with its own shift power, in place of its Liberty view's
set power_mw $own_mw
if {[llength $tiles] > 0} {
  if {![string is double -strict $tile_mw] || $tile_mw <= 0} {
    stop "[llength $tiles] tiles but no tile shift power"
  }
  foreach tile $tiles {
    set_pdnsim_inst_power -inst [get_full_name $tile] -power [expr {$tile_mw / 1000.0}]
  }
  set power_mw [expr {$own_mw + [llength $tiles] * $tile_mw}]
  say [format "%d tiles at %.3f mW each, in place of %.3f mW from their Liberty view" [llength $tiles] $tile_mw \
    [expr {1000 * $liberty_tile_w}]]
}
say [format "power %.3f mW" $power_mw]

# Solve each rail and take the solver's worst drop
set rail_volts(VDD) $supply
set rail_volts(VSS) 0.0
set tile_names {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
}
set failed 0
foreach rail {VDD VSS} {
  utl::teeStringBegin
  set status [catch {
    analyze_power_grid -net $rail -voltage_file $report_dir/$rail.voltage.csv
  } message]
  set solver_report [utl::teeStringEnd]
  if {$status} {
    stop "$rail cannot be solved: $message"
  }
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $solver_report -> drop]} {
    stop "$rail has no worst drop in the solver's report"
  }
  regexp {Total power\s*:\s*(\S+)\s*W} $solver_report -> solver_watts
  set drop_mv [expr {1000 * $drop}]
  set drop_pct [expr {100 * $drop / $supply}]
  set scaled_pct [expr {$scale * $drop_pct}]
  set verdict PASS
  if {$drop_pct > $limit_pct} {
    set verdict FAIL
    set failed 1
  }
  say [format "%s worst drop %.3f mV, %.3f%% of %s V (%.3f%% of %.2f V), at %.2fx %.3f%%, limit %.2f%% at power, %s" \
    $rail $drop_mv $drop_pct $supply [expr {100 * $drop / $plan_supply}] $plan_supply $scale $scaled_pct \
    $limit_pct $verdict]
  say [format "%s solver power %.3f mW" $rail [expr {1000 * $solver_watts}]]

  # Name the worst terminal of a tile and of the level's own cells
  set worst(tile) {-1}
  set worst(cell) {-1}
  set channel [open $report_dir/$rail.voltage.csv]
  gets $channel
  while {[gets $channel row] >= 0} {
    lassign [split $row ,] instance terminal layer x y volts
    set kind [expr {$instance in $tile_names ? "tile" : "cell"}]
    set terminal_drop [expr {abs($rail_volts($rail) - $volts)}]
    if {$terminal_drop > [lindex $worst($kind) 0]} {
      set worst($kind) [list $terminal_drop $instance $x $y]
    }
  }
  close $channel
  foreach {kind label} {tile "tile pins" cell "own cells"} {
    lassign $worst($kind) terminal_drop instance x y
    if {$terminal_drop >= 0} {
      say [format "%s worst on %s %.2f mV at %s (%s, %s um)" $rail $label [expr {1000 * $terminal_drop}] \
        $instance $x $y]
    }
  }
}

say "reports in $report_dir"
if {$failed} {
  say FAIL
  exit 1
}
say PASS
