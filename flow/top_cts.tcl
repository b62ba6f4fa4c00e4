source [file dirname [info script]]/top_kit.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $out/4_place.odb

# slow and fast corners, the partition by its abstract's view of each
read_corner_timing
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::env(TOP_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# The partition's port registers' mean clock arrival behind its clock pin at SS, written with the
# abstract. The abstract's earliest clock tree path is an SRAM's, clocked early on purpose.
proc abstract_latency_ps {} {
  set handle [open $::env(ABSTRACT_DIR)/ulc_part_SS.arrival]
  set arrival [string trim [read $handle]]
  close $handle
  return $arrival
}
set partition_latency [abstract_latency_ps]
puts [format "cts: partition register arrival behind its clock pin %.1f ps at SS" $partition_latency]

# H-tree, spine taps
source [file dirname [info script]]/htree.tcl

# Local trees below the spine taps. Their nets keep the default rule, since the tree's own NDR stops
# repair on this version (ODB-0445).
# A gated net gets a tree only when listed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -clk_nets [join [concat $htree_spine_nets $gated_nets]] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# Each Gram SRAM's clock pin joins the nearest ungated leaf net of the core tap that clocks registers.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set net [[$inst findITerm Y] getNet]
  if {![string match *clock_spine_core_clk_regs [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      lappend leaves [list $inst $net]
      break
    }
  }
}
foreach pin $htree_srams {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: [[$pin getInst] getName]/clk on [$best getName], %.1f um from its buffer" [expr {$best_distance / double($dbu)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival at a pin, midway between early and late, in ps at one corner.
proc arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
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
  set_wire_rc -clock -layer M5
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
set tree_report [report_tree built]

# Each spine tap feeds groups of registers, each entered at one pin: a clock gate's clock pin, or the
# input of the register tree that the tree builder splits off the tap. Registers within a group arrive
# within a few ps, but a gated group comes later than the tap's ungated registers by its gate and its own
# tree. Delay buffers ahead of the earlier groups' entry pins bring every group of a tap to its latest.
set delay_buffer BUFx2_ASAP7_75t_L
set entry_cache {}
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
    if {[regexp {^clock_spine_\w+$} [[[[$input getNet] getFirstOutput] getInst] getName]]} {
      set entry [list [tap_of_net [$input getNet]] $input]
    } else {
      set entry [clock_entry [$input getNet]]
    }
  }
  dict set entry_cache $name $entry
  return $entry
}

# {group {tap entry mean}} at one corner, a group named by its clock gate or by its tap
proc group_arrivals {corner} {
  global entry_cache
  set entry_cache {}
  set times {}
  set entries {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [clock_entry [$iterm getNet]] tap entry
      set gate [$entry getInst]
      set key [expr {[string match ICG* [[$gate getMaster] getName]] ? [$gate getName] : "registers_$tap"}]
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

proc insert_delay {pin name} {
  global delay_buffer dbu
  lassign [[$pin getInst] getLocation] x y
  insert_buffer -buffer_cell $delay_buffer -net [[$pin getNet] getName] \
    -load_pins [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
}

# Each round inserts a chain by the delay of a buffer measured in the round before, which depends on
# the load behind it. The first round starts from a high guess, so that it inserts too few: with a low
# one the groups passed the latest, which then rose in every round (the capture tap ended 540 ps late).
set delay_count 0
set group_step 30.0
set previous {}
for {set round 0} {$round < 10} {incr round} {
  set groups [group_arrivals slow]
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
    # Whole buffers only, so that no group passes the latest.
    set count [expr {int(floor($missing / $group_step))}]
    if {$count <= 0} continue
    for {set index 0} {$index < $count} {incr index} {
      insert_delay $pin clock_delay_group_[incr delay_count]
    }
    incr inserted $count
    dict set previous $key $count
    dict set before $key $mean
  }
  puts [format "cts: group balance round %d, %d delay buffers at %.1f ps each" $round $inserted $group_step]
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# The spine taps' delay chains go onto the trunk's net, so the H-tree's nets are open for them.
hold_htree_nets 0

# Balance each spine tap to the partitions' register arrival at SS, early and late taps 30 ps either
# side, with a chain of buffers between the trunk and the tap. The taps are measured again in every
# round, since the chain's first buffer loads the trunk less than the tap did.
set useful_skew {early -30.0 core 0.0 late 30.0}
set tap_step {early 25.0 core 25.0 late 25.0}
set before {}
for {set round 0} {$round < 8} {incr round} {
  set taps [tap_arrivals slow]
  set tap_mean [expr {([tcl::mathfunc::max {*}[dict values $taps]] + [tcl::mathfunc::min {*}[dict values $taps]]) / 2.0}]
  set partition_arrival [expr {$tap_mean + $partition_latency}]
  set classes [spine_arrivals slow]
  set inserted 0
  dict for {class offset} $useful_skew {
    set target [expr {$partition_arrival + $offset}]
    set mean [lindex [dict get $classes $class] 1]
    if {[dict exists $before $class]} {
      lassign [dict get $before $class] old_mean old_count
      if {$old_count > 0} { dict set tap_step $class [expr {max(5.0, ($mean - $old_mean) / $old_count)}] }
    }
    set step [dict get $tap_step $class]
    set missing [expr {$target - $mean}]
    set count [expr {$missing < $step / 2 ? 0 : max(1, int(floor($missing / $step)))}]
    puts [format "cts: round %d, spine %s tap mean %.1f ps against %.1f ps (taps %.1f ps), %d delay buffers at %.1f ps each" \
      $round $class $mean $target $tap_mean $count $step]
    for {set index 0} {$index < $count} {incr index} {
      insert_delay [[$block findInst clock_spine_$class] findITerm A] clock_delay_${class}_[incr delay_count]
    }
    dict set before $class [list $mean $count]
    incr inserted $count
  }
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# The delay chains' nets copied the trunk's rule: only trunk, bar and spurs keep it.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clock_(root|h_)} [[$driver getInst] getName]]} {
    $net setNonDefaultRule NULL
  }
}
hold_htree_nets 1
append tree_report "\n" [report_tree balanced]

# The chains were stitched by location before the trees, so they hop between the taps' subtrees,
# whose skew left about 7,000 scan inputs short of hold. Grouped by clock leaf they hop far less.
source [file dirname [info script]]/scan_reorder.tcl
reorder_scan_chains

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_corner_slack $reports/5_cts.pre_repair.rpt

# timing repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
append tree_report "\n" [report_tree repaired]
set handle [open $reports/5_cts.clock.rpt w]
puts $handle $tree_report
close $handle
report_clock_skew -scenes slow -digits 1 >> $reports/5_cts.clock.rpt
report_clock_skew -scenes fast -digits 1 >> $reports/5_cts.clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_cts.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts.electrical.rpt
report_corner_slack $reports/5_cts.summary.rpt
write_db $out/5_cts.odb
