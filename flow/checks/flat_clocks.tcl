# Clock figures across both levels, sourced by flat_timing.tcl once the session is timed
set core_clock [sta::find_clock clk]
if {$core_clock eq "NULL"} {
  unreadable "the constraints create no clock clk"
}

# Latest (or earliest) arrival of clk's rising transition at a pin, counted from the edge at its source,
# or "" if clk does not reach the pin. An inverted branch is counted from the source edge that it follows.
# Every register of both levels takes the rising edge (DFFH, SDFH), and so do the partitions' trees behind
# their clk pins, so only the rising transition at a pin counts: run r13's first figures took the later of
# both transitions, and a falling one made the latest register 36 ps later than its clocking edge.
proc clock_arrival {pin side} {
  set found ""
  foreach vertex [$pin vertices] {
    foreach edge {rise} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
        if {$clock ne "clk"} continue
        set time [expr {[$path arrival] - [$::core_clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return $found
}

proc judge {name figure target} {
  set verdict [expr {$figure <= $target ? "met" : "MISSED"}]
  puts [format "FIGURE %-16s %-5s %-2s %8.1f ps  target %6.1f ps  %s" $name $::mode $::corner $figure $target $verdict]
  if {$figure > $target} {
    miss "$name [format %.1f $figure] ps over its target of $target ps in $::mode at $::corner"
  }
}

set judged [expr {$corner eq $::env(FLAT_CLOCK_CORNER)}]
if {!$judged} {
  puts "flat: clock arrival figures are judged at $::env(FLAT_CLOCK_CORNER); those below are for information"
}

# clock port
set clock_port [sta::find_pin clk]
set port_arrival [clock_arrival $clock_port max]
if {$port_arrival eq ""} {
  unreadable "no arrival of clk at its port"
}

# H-tree taps: the first cells inside each partition behind its clk pin
set taps {}
foreach name $partitions {
  set tap ""
  set pins [[sta::find_pin $name/clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![$pin is_load] || ![string match $name/* [get_full_name $pin]]} continue
    set arrival [clock_arrival $pin max]
    if {$arrival ne "" && ($tap eq "" || $arrival > $tap)} {
      set tap $arrival
    }
  }
  $pins finish
  if {$tap eq ""} {
    unreadable "clk reaches no cell behind $name/clk"
  }
  dict set taps $name [expr {$tap - $port_arrival}]
  puts [format "tap %-10s %8s ps from the clk port" $name [ps [dict get $taps $name]]]
}
set tap_times [dict values $taps]
set tap_spread [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]]

# flops of both levels on clk
# The SRAMs are clocked ahead of the flops on purpose, so flop skew leaves them out.
set arrivals {}
set other_clocks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival $pin max]
  if {$arrival eq ""} {
    incr other_clocks
    continue
  }
  lappend arrivals [list [expr {$arrival - $port_arrival}] $pin]
}
if {[llength $arrivals] == 0} {
  unreadable "clk reaches no register"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
puts "registers on clk: [llength $arrivals], $other_clocks on other clocks"
puts "  earliest [ps $earliest] ps at [get_full_name $earliest_pin]"
puts "  latest   [ps $latest] ps at [get_full_name $latest_pin]"

# each level's share, for the diagnosis
set levels {}
foreach entry $arrivals {
  lassign $entry arrival pin
  set level [expr {[regexp {^(u_part_(nw|sw|ne|se))/} [get_full_name $pin] -> name] ? $name : "spine"}]
  dict lappend levels $level $arrival
}
dict for {level times} $levels {
  puts [format "  %-10s %6d registers from %8s to %8s ps" $level [llength $times] \
    [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]]
}
set skew [sta::time_sta_ui [expr {$latest - $earliest}]]
set insertion [sta::time_sta_ui $latest]

if {$judged} {
  judge tap_spread $tap_spread $::env(FLAT_TAP_SPREAD_PS)
  judge flop_skew $skew $::env(FLAT_SKEW_PS)
  judge insertion_delay $insertion $::env(FLAT_INSERTION_PS)
} else {
  puts [format "figure tap_spread %.1f ps, flop_skew %.1f ps, insertion_delay %.1f ps" $tap_spread $skew $insertion]
}

# clock-path slew limits, as the constraints set them
write_sdc -no_timestamp $out/constraints.sdc
set handle [open $out/constraints.sdc]
set constraints [read $handle]
close $handle
set slew_limits {}
foreach line [split $constraints "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {\s([0-9.]+)\s+\[get_clocks \{?([^\]\}]*)\}?\]} $line -> value clocks]} {
    unreadable "cannot read the clock-path slew limit in '$line'"
  }
  foreach clock $clocks {
    if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
      dict set slew_limits $clock $value
    }
  }
}

# Every pin of a clock's tree, from its source through buffers, inverters and gates to the clock pins
proc tree_pins {clock} {
  set found {}
  set visited [dict create]
  set queue [get_property [get_clocks $clock] sources]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      lappend found $pin
      if {![$pin is_load] || [$pin is_top_level_port]} continue
      set cell_pins [[$pin instance] pin_iterator]
      while {[$cell_pins has_next]} {
        set output [$cell_pins next]
        if {[$output is_driver] && [sta::is_clock $output] && ![dict exists $visited [get_full_name $output]]} {
          lappend queue $output
        }
      }
      $cell_pins finish
    }
    $pins finish
  }
  return $found
}

set handle [open $out/clock_slew.rpt w]
foreach clock [lsort -unique [concat clk [dict keys $slew_limits]]] {
  set slews {}
  foreach pin [tree_pins $clock] {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    lappend slews [list $slew [get_full_name $pin]]
  }
  if {[llength $slews] == 0} {
    unreadable "no clock tree pins found for $clock"
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  lassign [lindex $slews 0] worst_slew worst_slew_pin
  puts $handle "$clock"
  foreach entry [lrange $slews 0 199] {
    puts $handle [format "%8.1f %s" {*}$entry]
  }
  puts "clock tree of $clock: [llength $slews] pins, worst slew [format %.1f $worst_slew] ps at $worst_slew_pin"
  if {![dict exists $slew_limits $clock]} {
    puts "clock-path slew: the constraints of mode $mode set no limit on $clock (set_max_transition -clock_path), so none is judged"
    continue
  }
  set limit [dict get $slew_limits $clock]
  judge clock_slew_$clock $worst_slew $limit
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  if {$over > 0} {
    puts "  $over pins of the tree of $clock over $limit ps; see $out/clock_slew.rpt"
  }
}
close $handle
