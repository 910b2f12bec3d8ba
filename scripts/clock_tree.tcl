# Flat core clock insertion and skew

set step clock_tree
source [file join [file dirname [info script]] read_flat.tcl]
set clock core_clk
set insertion_limit 595.0
# The plan's aim leaves 40 ps of the limit for changes after sign-off
set insertion_aim 555.0
set skew_limit 100.0

# Take the derates off, so that the spread is the tree's own
unset_timing_derate

# Collect the early and late clock arrival at every register on the core
# clock. Skew counts from the earliest early to the latest late arrival, as
# the flow's own report does.
set arrivals {}
set unclocked {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    set timed [expr {[string is double -strict $early] && [string is double -strict $late]}]
    if {!$timed || abs($late) > 1e20 || abs($early) > 1e20} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list [get_full_name $pin] $early $late]
  }
}
if {[llength $arrivals] == 0} {
  stop "no register on $clock"
}

# Every register of the mode must have some clock
set registers [llength [all_registers -edge_triggered -clock_pins]]
set other 0
foreach other_clock [all_clocks] {
  if {[get_name $other_clock] ne $clock} {
    incr other [llength [all_registers -clock $other_clock -edge_triggered -clock_pins]]
  }
}
set without_clock [expr {$registers - [llength $arrivals] - [llength $unclocked] - $other}]

# Spread over the whole block and in each tile
lassign [lindex [lsort -real -index 1 $arrivals] 0] earliest_pin earliest
lassign [lindex [lsort -real -index 2 $arrivals] end] latest_pin - latest
set skew [expr {$latest - $earliest}]
foreach entry $arrivals {
  lassign $entry pin early late
  set level top
  regexp {^(u_lane[0-9]+)/} $pin -> level
  if {![info exists level_count($level)]} {
    set level_min($level) $early
    set level_max($level) $late
    set level_count($level) 0
  }
  set level_min($level) [expr {min($level_min($level), $early)}]
  set level_max($level) [expr {max($level_max($level), $late)}]
  incr level_count($level)
}
foreach level [lsort -dictionary [array names level_count]] {
  say [format "%-7s %5d registers, arrival %.1f to %.1f ps" $level $level_count($level) \
    $level_min($level) $level_max($level)]
}
set tiles [llength [array names level_count u_lane*]]
say [format "%d registers on %s, %d of them in %d tiles" [llength $arrivals] $clock \
  [expr {[llength $arrivals] - $level_count(top)}] $tiles]
say [format "earliest %.1f ps (early) at %s" $earliest $earliest_pin]
say [format "latest %.1f ps (late) at %s" $latest $latest_pin]
say [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), without derates" \
  $latest $insertion_limit $skew $skew_limit]

say [format "insertion %s the plan's aim of %.0f ps by %.1f ps" \
  [expr {$latest <= $insertion_aim ? "meets" : "misses"}] $insertion_aim [expr {abs($insertion_aim - $latest)}]]

# Judge the tree
set failed 0
if {[llength $unclocked] > 0 || $without_clock > 0} {
  say "[llength $unclocked] registers with no arrival and $without_clock registers with no clock"
  set failed 1
}
if {$tiles != 8} {
  say "registers of $tiles tiles on $clock, not 8"
  set failed 1
}
if {$latest > $insertion_limit} {
  say "insertion over the limit"
  set failed 1
}
if {$skew > $skew_limit} {
  say "skew over the limit"
  set failed 1
}
if {$failed} {
  say FAIL
  exit 1
}
say PASS
