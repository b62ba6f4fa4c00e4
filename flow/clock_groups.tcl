# Clock arrival by spine tap and by clock-gate group, and the delay chains that balance the groups

# Arrival at a pin, midway between early and late, in ps at one corner.
proc arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  if {![string match _*_p_Pin $pin]} { set pin [get_pins $pin] }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The spine tap above a clock net, through tree buffers, delay buffers and clock gates
set tap_cache {}
proc tap_of_net {net} {
  global tap_cache
  set name [$net getName]
  if {[dict exists $tap_cache $name]} { return [dict get $tap_cache $name] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return none }
  set inst [$driver getInst]
  if {[regexp {^clock_spine_(\w+)$} [$inst getName] -> class]} {
    set tap $class
  } else {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set tap [expr {$input eq "NULL" ? "none" : [tap_of_net [$input getNet]]}]
  }
  dict set tap_cache $name $tap
  return $tap
}

# Register arrival by spine tap at one corner: {tap {count mean min max}}
proc spine_arrivals {corner} {
  global block
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set time [expr {[dict get $corners $corner] * 1e12}]
      dict lappend found [tap_of_net [[sta::sta_to_db_pin $pin] getNet]] $time
    }
  }
  set summary {}
  dict for {class times} $found {
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    dict set summary $class [list [llength $times] [expr {$sum / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $summary
}

# The H-tree's 0.16 um wires on M6 and M7 are far faster than the M5 wires that estimate the local trees: in
# run r13's database the taps came at 238.6 ps on that estimate and at 192.0 ps extracted, while each spine
# tap's registers came within 10 ps of their estimate, so the spine landed about 40 ps late against the
# partitions. The taps are measured with the H-tree's own wire: M7's estimate resistance (12.5 ohm/um at its
# 0.032 um width) scaled to 0.16 um, and 0.20 fF/um, which put r13's taps at 195.3 ps.
set htree_wire_rc {0.0025 0.20}
proc tap_arrivals {corner} {
  global partitions htree_wire_rc
  set_wire_rc -clock -resistance [lindex $htree_wire_rc 0] -capacitance [lindex $htree_wire_rc 1]
  estimate_parasitics -placement
  set times {}
  foreach inst $partitions {
    dict set times [$inst getName] [arrival_ps [$inst getName]/clk $corner]
  }
  set_clock_wire_rc
  estimate_parasitics -placement
  return $times
}

proc report_tree {label} {
  global partition_latency
  set lines {}
  foreach corner {slow fast} {
    set taps [tap_arrivals $corner]
    set values [dict values $taps]
    lappend lines [format "%s %s taps %s, spread %.1f ps" $label $corner \
      [join [lmap {name time} $taps {format "%s %.1f" $name $time}] ", "] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    dict for {class summary} [spine_arrivals $corner] {
      lassign $summary count mean low high
      lappend lines [format "%s %s spine %-5s %5d registers, mean %.1f ps, %.1f to %.1f ps" $label $corner $class $count $mean $low $high]
    }
  }
  puts [join $lines "\n"]
  return [join $lines "\n"]
}

# Each spine tap feeds groups of registers, each entered at one pin: a clock gate's clock pin, or the
# input of a subtree of ungated registers, the highest buffer below the tap with no clock gate under it.
# Registers within a group arrive within a few ps, but a gated group comes later than the tap's ungated
# registers by its gate and its own tree. Delay buffers ahead of the earlier groups' entry pins bring every
# group of a tap to its latest. An ungated group entered above a clock gate would carry the gate's group
# with its chain: in run r18b one buffer for far sinks came to drive both the late tap's register tree and
# its clock gates' tree, the ungated registers' eight-buffer chain went ahead of it and delayed the whole
# tap, and the late tap ended at a mean of 637.9 ps against 503.9 (up to 684.8 ps, over the 595 ps
# insertion target), with the gated groups' own chains on top.
set delay_buffer BUFx2_ASAP7_75t_L
set entry_cache {}
set gate_cache {}

# 1 when a clock gate lies anywhere below a clock net, through buffers
proc gate_below {net} {
  global gate_cache
  set name [$net getName]
  if {[dict exists $gate_cache $name]} { return [dict get $gate_cache $name] }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set found 1
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { set found [gate_below [$output getNet]] }
    }
    if {$found} break
  }
  dict set gate_cache $name $found
  return $found
}

proc clock_entry {net} {
  global entry_cache
  set name [$net getName]
  if {[dict exists $entry_cache $name]} { return [dict get $entry_cache $name] }
  set inst [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
    set entry [list [tap_of_net [$input getNet]] $input]
  } else {
    set input [$inst findITerm A]
    set above [$input getNet]
    if {[regexp {^clock_spine_\w+$} [[[$above getFirstOutput] getInst] getName]] || [gate_below $above]} {
      set entry [list [tap_of_net $above] $input]
    } else {
      set entry [clock_entry $above]
    }
  }
  dict set entry_cache $name $entry
  return $entry
}

# {group {tap entry mean}} at one corner, a group named by its clock gate or by its tap
proc group_arrivals {corner} {
  global entry_cache gate_cache
  set entry_cache {}
  set gate_cache {}
  set times {}
  set entries {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [clock_entry [$iterm getNet]] tap entry
      set gate [$entry getInst]
      set key [expr {[string match ICG* [[$gate getMaster] getName]] ? [$gate getName] : "registers_[$gate getName]"}]
      dict set entries $key [list $tap $entry]
      dict lappend times $key [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  set groups {}
  dict for {key values} $times {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    dict set groups $key [list {*}[dict get $entries $key] [expr {$sum / [llength $values]}]]
  }
  return $groups
}

# Groups of each tap at one corner: their count, the earliest and latest group's mean arrival, and the
# registers' entry pins, so that the tree report shows what the group balancing starts from and reaches.
proc report_groups {label corner} {
  set taps {}
  dict for {key group} [group_arrivals $corner] {
    lassign $group tap pin mean
    dict lappend taps $tap [list $mean $key]
  }
  set lines {}
  dict for {tap groups} $taps {
    set groups [lsort -real -index 0 $groups]
    lassign [lindex $groups 0] low low_key
    lassign [lindex $groups end] high high_key
    set ungated [llength [lsearch -all -glob [lmap entry $groups {lindex $entry 1}] registers_*]]
    lappend lines [format "%s %s spine %-5s %3d groups (%d ungated), earliest %.1f ps (%s), latest %.1f ps (%s)" \
      $label $corner $tap [llength $groups] $ungated $low $low_key $high $high_key]
  }
  puts [join $lines "\n"]
  return [join $lines "\n"]
}

proc insert_delay {pin name} {
  global delay_buffer dbu
  lassign [[$pin getInst] getLocation] x y
  insert_buffer -buffer_cell $delay_buffer -net [[$pin getNet] getName] \
    -load_pins [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
}

set delay_count 0

# Groups earlier than their tap's latest get delay buffers ahead of their entry pins. Each round inserts
# a chain by the delay of a buffer measured in the round before, which depends on the load behind it.
# The first round starts from a high guess, so that it inserts too few: with a low one the groups passed
# the latest, which then rose in every round (the capture tap ended 540 ps late).
proc balance_groups {corner prefix rounding parasitics} {
  set group_step 30.0
  set previous {}
  for {set round 0} {$round < 10} {incr round} {
    set groups [group_arrivals $corner]
    set gained 0.0
    set added 0
    # The latest group of each tap is found once. A chain ahead of one group's entry can also delay a
    # group entered below it, and a target measured again in each round then rose with every round.
    if {$round == 0} {
      set latest {}
      dict for {key group} $groups {
        lassign $group tap pin mean
        if {![dict exists $latest $tap] || $mean > [dict get $latest $tap]} { dict set latest $tap $mean }
      }
    }
    dict for {key count} $previous {
      if {![dict exists $groups $key]} continue
      set gained [expr {$gained + [lindex [dict get $groups $key] 2] - [dict get $before $key]}]
      incr added $count
    }
    if {$added > 0} { set group_step [expr {max(5.0, $gained / $added)}] }
    set previous {}
    set before {}
    set inserted 0
    dict for {key group} $groups {
      lassign $group tap pin mean
      set missing [expr {[dict get $latest $tap] - $mean}]
      # Rounded down, no group passes the latest. Rounded to the nearest, none passes it by over half a buffer.
      set count [expr {$rounding eq "down" ? int(floor($missing / $group_step)) : int(round($missing / $group_step))}]
      if {$count <= 0} continue
      for {set index 0} {$index < $count} {incr index} {
        insert_delay $pin ${prefix}_[incr ::delay_count]
      }
      incr inserted $count
      dict set previous $key $count
      dict set before $key $mean
    }
    puts [format "$prefix: group balance round %d, %d delay buffers at %.1f ps each" $round $inserted $group_step]
    if {$inserted == 0} break
    detailed_placement
    estimate_parasitics $parasitics
  }
}

# Worst slew at the registers' and clock gates' clock pins over both corners, and the pins over a limit.
# The limit of sign-off's clocks check is 60 ps at TT, and the slow corner reads higher, so the tree is
# built to meet it at the slow corner.
proc report_clock_pin_slew {file label {limit 60.0}} {
  set slews {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      lappend slews [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] [get_full_name $pin]]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over [llength [lsearch -all [lmap entry $slews {expr {[lindex $entry 0] > $limit}}] 1]]
  set lines [list [format "%s clock-pin slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" $label {*}[lindex $slews 0] $over [llength $slews] $limit]]
  foreach entry [lrange $slews 0 [expr {min($over, 20) - 1}]] {
    lappend lines [format "  %6.1f ps %s" {*}$entry]
  }
  set handle [open $file a]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Clock pins of the registers that capture a data input or launch a data output of the top, clock, reset,
# ring and scan ports aside
proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|rst_n|ring_|scan_)} [get_full_name $port]]} { lappend inputs $port }
  }
  foreach port [all_outputs] {
    if {![regexp {^(ring_|scan_)} [get_full_name $port]]} { lappend outputs $port }
  }
  set found {}
  set pins [concat [sta::get_fanout -from $inputs -endpoints_only -flat] [sta::get_fanin -to $outputs -startpoints_only -flat]]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} { dict set found [get_full_name $cell] [get_pins [get_full_name $cell]/CLK] }
  }
  return [dict values $found]
}

# Port registers' arrival at SS against the port budgets' reference, the mean arrival that
# at_mean_arrival finds
proc report_port_registers {registers label} {
  set mean [mean_clock_arrival clk slow]
  set times [lmap register $registers { arrival_ps $register slow }]
  set line [format "%s port registers: %d, mean arrival %.1f ps, from %.1f to %.1f ps" $label [llength $registers] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts $line
  return $line
}

# Early port registers of each leaf net move together onto a delay chain of their own, to within half a
# buffer of the mean. Later ones stay, since no delay makes a clock earlier. The chain's last buffer drives
# the registers: a BUFx2 there gave 15 lane registers 83.1 ps of clock slew on estimates, against a limit
# of 60 at TT, so a chain for more than four registers ends in a BUFx4.
# late_registers are registers whose target lies late_ps after the mean: the capture registers of an input
# whose budget their place cannot meet at the mean, moved within sign-off's window about it.
proc balance_port_registers {registers prefix {late_registers {}} {late_ps 0.0}} {
  global dbu delay_buffer
  set step 25.0
  set moved {}
  set late {}
  foreach register $late_registers { dict set late [get_full_name $register] 1 }
  for {set round 0} {$round < 4} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set leaves {}
    foreach register $registers {
      set pin [sta::sta_to_db_pin $register]
      set time [arrival_ps $register slow]
      set target [expr {[dict exists $late [get_full_name $register]] ? $mean + $late_ps : $mean}]
      if {$time < $target - $step / 2} { dict lappend leaves [list [[$pin getNet] getName] $target] [list $pin $time $register $target] }
    }
    # The delay of a chain buffer as measured over the last round's moves
    if {[llength $moved]} {
      set gained 0.0
      set added 0
      foreach move $moved {
        lassign $move register before count
        set gained [expr {$gained + [arrival_ps $register slow] - $before}]
        incr added $count
      }
      set step [expr {max(5.0, $gained / $added)}]
    }
    set moved {}
    set inserted 0
    dict for {leaf entries} $leaves {
      set sum 0.0
      set target_sum 0.0
      set x 0
      set y 0
      set loads {}
      foreach entry $entries {
        lassign $entry pin time register target
        set sum [expr {$sum + $time}]
        set target_sum [expr {$target_sum + $target}]
        lassign [[$pin getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        lappend loads [get_full_name $register]
      }
      set count [llength $entries]
      set early [expr {$sum / $count}]
      set chain [expr {int(round(($target_sum / $count - $early) / $step))}]
      if {$chain <= 0} continue
      set location [list [expr {$x / double($count) / $dbu}] [expr {$y / double($count) / $dbu}]]
      for {set index 0} {$index < $chain} {incr index} {
        set pin [lindex $entries 0 0]
        # each insert goes between the net and the registers, so the last one drives them
        set cell [expr {$index == $chain - 1 && $count > 4 ? "BUFx4_ASAP7_75t_L" : $delay_buffer}]
        insert_buffer -buffer_cell $cell -net [[$pin getNet] getName] -load_pins $loads \
          -location $location -buffer_name ${prefix}_[incr ::delay_count]
      }
      foreach entry $entries {
        lassign $entry pin time register target
        lappend moved [list $register $time $chain]
      }
      incr inserted $chain
    }
    puts [format "%s: port register round %d, %d delay buffers at %.1f ps each, mean %.1f ps, late registers %+.1f ps" $prefix $round $inserted $step $mean $late_ps]
    if {$inserted == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
}

# Late port registers onto a nearer leaf. No delay makes a clock earlier, so a port register later than
# late_ps after the mean moves, with nothing else, onto the clock leaf of its own group (the same gate, or the
# same ungated subtree) whose buffer lies within max_um of it and whose registers arrive nearest the mean,
# within target_ps of it, if that leaf has fewer than max_sinks sinks, counting those moved onto it here. The
# latest registers choose first. A register with no such leaf stays, and is listed. A far-sink buffer left
# with no load goes. With late_ps and target_ps equal (30 ps), 32 registers at 30 to 35 ps after the mean
# filled the nearby leaves for a gain of 1 to 5 ps each, and the one at 63.7 ps found none (trial of this
# stage, stopped). In run r19a
# u_out_fifo/out_tdata[93]_reg stood 45 um from its leaf's buffer, got a far-sink buffer of its own, and came
# 64.5 ps after the port registers' mean at sign-off, against a window of 45.2 ps, with another leaf's
# buffer 1.1 um from it.
proc rehang_late_port_registers {registers late_ps target_ps max_um max_sinks} {
  global block dbu entry_cache gate_cache
  set entry_cache {}
  set gate_cache {}
  set mean [mean_clock_arrival clk slow]
  set leaves {}
  set sink_count {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
        lappend leaves [list $net [$driver getInst] "[[$iterm getInst] getName]/CLK" [$net getName]]
        dict set sink_count [$net getName] $sinks
        break
      }
    }
  }
  set late {}
  foreach register $registers {
    set time [arrival_ps $register slow]
    if {$time > $mean + $late_ps} { lappend late [list $register $time] }
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry register time
    set pin [sta::sta_to_db_pin $register]
    set own [$pin getNet]
    set entry [lindex [clock_entry $own] 1]
    lassign [[$pin getInst] getLocation] x y
    set best ""
    set best_time [expr {$mean + $target_ps}]
    foreach leaf $leaves {
      lassign $leaf net buffer sink name
      if {$net eq $own || [dict get $sink_count $name] >= $max_sinks} continue
      lassign [$buffer getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $max_um * $dbu} continue
      if {[lindex [clock_entry $net] 1] ne $entry} continue
      set leaf_time [arrival_ps $sink slow]
      if {abs($leaf_time - $mean) < abs($best_time - $mean)} {
        set best $net
        set best_time $leaf_time
      }
    }
    if {$best eq ""} {
      puts [format "clock: port register %s at %.1f ps, %.1f ps after the mean, has no nearer leaf" [get_full_name $register] $time [expr {$time - $mean}]]
      continue
    }
    $pin disconnect
    $pin connect $best
    dict incr sink_count [$best getName]
    incr moved
    puts [format "clock: port register %s from %s (%.1f ps) to %s (its registers at %.1f ps), mean %.1f ps" \
      [get_full_name $register] [$own getName] $time [$best getName] $best_time $mean]
    if {[llength [$own getITerms]] == 1} {
      set buffer [[$own getFirstOutput] getInst]
      set name [$buffer getName]
      if {[string match clock_far_* $name]} {
        # a leaf no more
        dict set sink_count [$own getName] $max_sinks
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $own
        puts "clock: $name removed, its only load moved"
      }
    }
  }
  puts "clock: $moved late port registers moved to a nearer leaf"
  return $moved
}

# Clock sinks far from their leaf buffer
# A leaf of a sparse tap can spread its registers far from its buffer, whose long wire then gives slow clock
# edges. Sinks more than max_um from the driver of a clock net move behind a buffer of their own at their
# centroid. The H-tree's nets are held and left alone.
proc buffer_far_clock_sinks {max_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {$iterm eq $driver} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $max_um * $dbu} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] == 0} continue
    set location [list [expr {$sum_x / double([llength $far]) / $dbu}] [expr {$sum_y / double([llength $far]) / $dbu}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $far -location $location \
      -buffer_name clock_far_[incr ::delay_count]
    incr inserted
  }
  puts "clock: $inserted buffers ahead of clock sinks over $max_um um from their leaf buffer"
}

# The tree builder gives each spine tap's clock gates a tree of their own beside the registers' tree (the
# net names without and with _regs), and with about 50 gates spread over the spine's 370 um that tree's
# leaves stood up to 150 um from their gates: a lane's entry gate at y 37 um hung on a leaf at y 187 um
# whose wire came down from a branch at y 105 um, 334 um of path for 165 um of distance, and 42 of the 67
# gates had over 60 um of detour (trial r22t). Each gate of the named taps moves onto the nearest branch net
# of its tap's register tree above the leaves, and the gate tree's buffers left without a load are removed.
# The early and late taps' register trees are too sparse for it: moved, their gates stood up to 250 um from
# their branches and the taps' means rose by 104 and 132 ps (trial r22t).
proc rehang_spine_clock_gates {classes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set detour 0.0
  foreach class $classes {
    set branches {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set name [$net getName]
      if {![string match "*clock_spine_${class}_clk_regs" $name] || [string match clknet_leaf_* $name]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found x y
      lappend branches [list $net $x $y]
    }
    if {[llength $branches] == 0} {
      puts "clock: no register tree branches under the $class tap, its gates stay"
      continue
    }
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set pin [$inst findITerm CLK]
      set net [$pin getNet]
      if {$net eq "NULL" || ![string match "*clock_spine_${class}_clk" [$net getName]]} continue
      lassign [$pin getAvgXY] found pin_x pin_y
      set best {}
      set best_distance {}
      foreach branch $branches {
        lassign $branch branch_net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best $branch_net
          set best_distance $distance
        }
      }
      $pin disconnect
      $pin connect $best
      incr moved
      set detour [expr {max($detour, $best_distance / double($dbu))}]
    }
  }
  # buffers of the gate trees that drive nothing now, from the leaves up
  set removed 0
  for {set found 1} {$found} {} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts [format "clock: %d clock gates of the %s taps moved onto their register trees' branches, the farthest %.1f um from its branch buffer; %d gate tree buffers removed" $moved [join $classes ", "] $detour $removed]
}
