# Clock H-tree of the top level, sourced by the clock tree stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port, partitions and their clock pins
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm clk] ne "NULL" && [$master getName] ne "fakeram_256x64"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "htree: expected four partitions, found [llength $partitions]"
}

# Spine outline: the strip between the channels' full-height blockages.
set die [$block getDieArea]
set spine_x0 ""
set spine_x1 ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDY] != [$die dy]} continue
  if {[$box xMax] <= $trunk_x} {
    set spine_x0 [$box xMax]
  } else {
    set spine_x1 [$box xMin]
  }
}
if {$spine_x0 eq "" || $spine_x1 eq "" || $trunk_x <= $spine_x0 || $trunk_x >= $spine_x1} {
  error "htree: the clock pin at x $trunk_x is not inside the spine"
}

# The partitions' clock pins in the lower and upper pairs, where the M6 spurs end.
set taps {}
foreach inst $partitions {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend taps $y $pin
  puts [format "htree: tap [$inst getName]/clk at %.3f %.3f um, [$inst getOrient]" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set tap_heights [lsort -integer [dict keys $taps]]
if {[llength $tap_heights] != 2} {
  error "htree: the partitions' clock pins stand at [llength $tap_heights] heights, not two"
}
lassign $tap_heights south_y north_y
set centre_y [expr {($south_y + $north_y) / 2}]

# Wide wires and double spacing on the H-tree's own layers. M6 and M7 take only the widths of their
# width table (LEF58_WIDTHTABLE 0.032 0.16 ...): double width, 0.064 um, left wire ends that break rules
# M6.W.3 and M7.W.3 (17 markers in run r12), so the tree takes the first wide width, 0.16 um, five
# minimum widths. Spacing is the larger of double the minimum and the spacing table's for wide wires
# (0.072 um). On M2 to M5 the wider drops to the buffers' pins broke the rule that those layers hold
# rectangles only (LEF58_RECTONLY), 190 markers in the router.
set tech [ord::get_db_tech]
set wide_width 0.16
set widths {}
set spacings {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name $wide_width
  set wide_spacing [$layer findV55Spacing [expr {round($wide_width * $dbu)}] 0]
  lappend spacings $layer_name [expr {max(2 * [$layer getSpacing], $wide_spacing) / double($dbu)}]
}
puts "htree: wire widths $widths, spacings $spacings"
create_ndr -name clock_wide -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_wide]

# A buffer of the tree at a point, legalized later, and the net that it drives.
set htree_buffer BUFx16f_ASAP7_75t_L
proc place_tree_buffer {name input_net x y} {
  global block htree_buffer rule
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $htree_buffer] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  $output_net setNonDefaultRule $rule
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Every sink of the port's net moves below the tree, so the port drives the root buffer alone.
set sinks [$clock_net getITerms]
foreach sink $sinks {
  $sink disconnect
}

# Root at the spine's south edge, with the trunk on M7 up to the die centre. A repeater halfway up keeps
# each half of the trunk within one buffer's reach, so that clock-net repair has nothing to add: a
# repeater that it added in run r10 made the double-width trunk jog on M6 (rect-only markers).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set root [place_tree_buffer clock_root $clock_net $trunk_x [$core yMin]]

# The H: its centre drives the bar along the spine, whose ends drive the spurs over both partitions
# at the height of their clock pins.
set trunk [place_tree_buffer clock_h_trunk $root $trunk_x [expr {([$core yMin] + $centre_y) / 2}]]
set bar [place_tree_buffer clock_h_centre $trunk $trunk_x [expr {$centre_y - $row_height / 2}]]
foreach {side y} [list south $south_y north $north_y] {
  set spur [place_tree_buffer clock_h_$side $bar $trunk_x [expr {$y - $row_height / 2}]]
  foreach pin [dict get $taps $y] {
    $pin connect $spur
  }
}

# Spine taps off the trunk at the die centre (spine edge timing, design review finding R11).
# Registers that launch toward a partition get the late tap and those that capture from one the early
# tap, clocked about 30 ps after and before the partitions' registers. A clock gate follows its
# registers when they all fall in one class. Register classes come from the netlist: a launch register
# reaches a partition input through repeaters alone, a capture register is reached from a partition
# output the same way.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {[is_repeater $inst]} {
      lappend found {*}[registers_behind [[$inst findITerm A] getNet]]
    }
  }
  return $found
}
proc registers_ahead {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {[is_repeater $inst]} {
      lappend found {*}[registers_ahead [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set register_class {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} {
      foreach name [registers_behind $net] { dict set register_class $name late }
    } else {
      foreach name [registers_ahead $net] { dict set register_class $name early }
    }
  }
}

proc sink_class {sink} {
  global register_class
  set inst [$sink getInst]
  if {[is_register $inst]} {
    return [expr {[dict exists $register_class [$inst getName]] ? [dict get $register_class [$inst getName]] : "core"}]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set classes {}
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$gated isInputSignal]} { dict set classes [sink_class $gated] 1 }
    }
    return [expr {[dict size $classes] == 1 ? [lindex [dict keys $classes] 0] : "core"}]
  }
  return core
}

# The Gram SRAMs stay off the trees, and the clock tree stage hangs them on register leaves.
set htree_spine_nets {}
set htree_srams {}
set spine_nets {}
set counts {}
foreach class {early core late} {
  set net [place_tree_buffer clock_spine_$class $trunk $trunk_x [expr {$centre_y + $row_height / 2}]]
  $net setNonDefaultRule NULL
  dict set spine_nets $class $net
  lappend htree_spine_nets [$net getName]
}
foreach sink $sinks {
  set inst [$sink getInst]
  if {[[$inst getMaster] isBlock]} {
    if {[lsearch $partitions $inst] < 0} { lappend htree_srams $sink }
    continue
  }
  set class [sink_class $sink]
  $sink connect [dict get $spine_nets $class]
  dict incr counts $class
}
puts "htree: spine sinks by tap: $counts, [llength $htree_srams] SRAM clock pins held apart"

# Legal sites for the new buffers, then fixed so that repair leaves the tree where it stands.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "htree: %-20s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Repair leaves the trunk, bar and spurs as built: the flag stays in the database for the later stages.
set htree_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|h_)} [$inst getName]]} { lappend htree_nets [[$inst findITerm Y] getNet] }
}
proc hold_htree_nets {flag} {
  foreach net $::htree_nets { $net setDoNotTouch $flag }
}
hold_htree_nets 1
