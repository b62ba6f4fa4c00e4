# Timing ECO on the routed database, at either level
#
# Repair reads the routed wires' parasitics, extracted in a session of their own (flow/extract.tcl), since
# extraction breaks wires that the router then finds open: slew and capacitance first, then setup and hold
# at both corners. Setup repair swaps threshold-voltage flavours first, which keeps a cell's footprint and
# place, and only then resizes and buffers. Cells that the repair leaves alone keep their places; new and
# resized cells are legalized
# around them. The nets whose cells or pins changed lose their wires, get new guides from the global router's
# incremental mode, and are routed again; the router keeps every other wire in its first passes and then
# works on what is left. The stage keeps what the router leaves for the sign-off run's routing and DRC
# checks, as the route stage does.
#
# LEVEL is part or top. The design comes from ECO_SOURCE's database in OUT_DIR (6_route.odb unless set),
# its parasitics from ECO_SPEF (6_route.spef), and the result goes to 6_eco.odb. ECO_SIGNAL_LAYERS bounds
# the changed nets' routes, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) are the repair's margins over the
# extracted slack, and ECO_SLEW_MARGIN (percent) that of slew and capacitance under their limits.

source [file dirname [info script]]/eco_setup.tcl
# ECO_SOURCE names the stage whose database is repaired (6_route unless set), and ECO_SPEF its parasitics.
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "6_route"}]
set source_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$out/6_route.spef"}]
read_db $out/$source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_back_end_parasitics
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}]
set reports $out/reports
file mkdir $reports

# parasitics of the routed wires, the same set at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $source_spef
}
report_corner_slack $reports/6_eco.before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/6_eco.before.electrical.rpt

# every cell's master, place and pin nets before the repair
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    # the master's name without its flavour, since flavours share footprint and pins
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    dict set states [$inst getName] [list $footprint [$inst getLocation] $nets [[$inst getMaster] getName]]
  }
  return $states
}
set before [cell_states]

# every net's global-route guides, by net name, which the full mode below gives back to the nets that the
# stage leaves alone
proc saved_guides {} {
  set saved {}
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $guides]} { dict set saved [$net getName] $guides }
  }
  return $saved
}

# Repair on the routed parasitics. Nets that the repair adds or changes get placement estimates: with no
# source set, repair fell back to wire-load models on them and inserted no buffer (run r11), and with the
# global router's guides as the source it stopped on a net whose saved guides reach only one of its pins.
est::set_parasitics_src placement
# ECO_GLOBAL_ROUTE is incremental (the default) or full. In the incremental mode the global router first
# routes the whole design again on one thread, which took over 20 minutes on the partition (a trial on r15a's
# routed database); a full route with the route stage's layer adjustments, after the repair, takes about four
# on eight threads and gives guides to the cleared nets, while the detailed router keeps the other nets' wires.
set global_mode [expr {[info exists ::env(ECO_GLOBAL_ROUTE)] ? $::env(ECO_GLOBAL_ROUTE) : "incremental"}]
if {$global_mode ni {incremental full}} { error "eco: ECO_GLOBAL_ROUTE is $global_mode, not incremental or full" }
if {$global_mode eq "incremental"} {
  global_route -start_incremental
} else {
  set guides_before [saved_guides]
  puts "eco: guides of [dict size $guides_before] nets kept"
}
# Buffer removal stays off: merging a removed buffer's two nets needs global routes for both, and the
# routed top's nets have only their wires (GRT-0703 in the first pass).
# ECO_STEPS names the steps, in this order: spread (cells apart in a crowded window), drivers (repeaters and
# stronger drivers for pins over the slew limit on the routed wires), design (slew and capacitance), setup,
# hold.
set steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : {design setup hold}}]
foreach step $steps {
  if {$step ni {spread drivers design setup hold}} { error "eco: unknown step $step in ECO_STEPS" }
}
puts "eco: steps $steps"
# Spread: ECO_SPREAD lists windows as {x0 y0 x1 y1 pattern sites} (flow/spread.tcl). The matching logic
# cells get padding, and the legalization below moves them apart, into the free sites around, while every
# other cell keeps its place. The padding is taken off once the cells are legal, so it binds only this stage.
source [file dirname [info script]]/spread.tcl
set spread_cells {}
if {"spread" in $steps} {
  if {![info exists ::env(ECO_SPREAD)] || [llength $::env(ECO_SPREAD)] == 0} { error "eco: step spread without ECO_SPREAD" }
  set spread_cells [pad_windows $::env(ECO_SPREAD) eco]
}
# Drivers: repeaters on long wires and stronger drivers on short ones for the pins over the slew limit on
# the extracted parasitics (flow/eco_drivers.tcl). ECO_REPEATER_SPAN (um) is the longest stretch of wire
# that the step leaves to a single driver, and ECO_REPEATER_CELL the repeaters' cell.
source [file dirname [info script]]/eco_drivers.tcl
if {"drivers" in $steps} {
  foreach name {ECO_REPEATER_SPAN ECO_REPEATER_CELL} {
    if {![info exists ::env($name)]} { error "eco: step drivers without $name" }
  }
  set counts [eco_repair_drivers $block $reports/6_eco.before.electrical.rpt $::env(ECO_REPEATER_SPAN) $::env(ECO_REPEATER_CELL)]
  puts "eco: [dict get $counts resized] drivers resized, [dict get $counts repeaters] repeaters in [dict get $counts chains] chains, [dict get $counts left] pins left to repair_design for the slew limit"
  report_corner_slack $reports/6_eco.after_drivers.rpt
  report_check_types -max_slew -max_capacitance -violators > $reports/6_eco.after_drivers.electrical.rpt
}
if {"design" in $steps} {
  set margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
  repair_design -slew_margin $margin -cap_margin $margin
  report_corner_slack $reports/6_eco.after_design.rpt
}
if {"setup" in $steps} {
  # Threshold-voltage swaps first: a cell's flavours share their footprint and pins, so a swapped cell stays in
  # place. In this session the global router's incremental mode drops a swapped cell's nets' wires, and the
  # router joins them again with the rest (the partition's swap stage, flow/vt_swap.tcl, keeps them).
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap
  report_corner_slack $reports/6_eco.after_vt.rpt
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
  report_corner_slack $reports/6_eco.after_setup.rpt
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
}
set repaired [cell_states]

# Only new and resized cells are legalized: the others are locked in place meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] || [dict exists $spread_cells $name]} continue
  if {[lrange [dict get $before $name] 0 1] ne [lrange [dict get $repaired $name] 0 1]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[dict size $spread_cells]} {
  detailed_placement -max_displacement {20 10}
  unpad_cells $spread_cells
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New, resized and moved cells lose the wires of all their nets, so the router joins them again. A cell
# that kept its footprint and place but has a pin on another net (a load behind a new buffer) loses only
# the wires of that pin's old and new nets: on r15a's routed partition, clearing every net of such cells
# cleared 3,326 nets for 128 buffers, the registers' clock leaves among them, and the router did not
# converge.
set after [cell_states]
set touched {}
set changed 0
set rewired 0
set swapped 0
proc touch_net {net} {
  upvar touched touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [dict get $after $name] 0 2]} {
    incr swapped
    continue
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange [dict get $after $name] 0 1]} {
    # same footprint and place: only the pins that changed nets
    incr rewired
    foreach iterm [$inst getITerms] old_name [lindex [dict get $before $name] 2] new_name [lindex [dict get $after $name] 2] {
      if {$old_name eq $new_name} continue
      foreach net_name [list $old_name $new_name] {
        if {$net_name eq "-"} continue
        touch_net [$block findNet $net_name]
      }
    }
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}
set removed 0
dict for {name value} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$global_mode eq "incremental"} {
  global_route -end_incremental
} else {
  if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -congestion_iterations 30 -allow_congestion
  # The nets that keep their wires keep the guides that they were routed in, so the router finds each of
  # them inside its guides.
  set restored 0
  dict for {name guides} $guides_before {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    incr restored
  }
  puts "eco: guides of $restored untouched nets restored after the global route"
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr open }
}
puts "eco: $swapped cells swapped to another flavour in place, $changed cells added, changed or moved, $rewired cells with pins on other nets, $removed removed, [dict size $touched] nets cleared by the stage, $open nets to route"

# Guards beside the H-tree's wide wires
# The router reads the routed H-tree's wires back at the layer's default width (0.032 um on M6 and M7), not
# the tree's 0.16 um, so it put changed nets 0.032 um from the real wire's edge where the wide wire needs
# 0.072 (two M7 spacing markers in run r15b's sign-off, seven in r13). While the changed nets are routed,
# an obstruction of default width runs along each side of every wide segment, from 8 to 40 nm off its real
# edge: a wire beyond it then stands at least 0.072 um from the wide wire, and the obstruction itself stands
# 0.072 um from the default-width wire that the router sees. The obstructions go before the layout is written.
proc guard_wide_clock_wires {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_wide]
  if {$rule eq "NULL"} { return {} }
  set tech [ord::get_db_tech]
  set guards {}
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    set half_wide($layer_name) [expr {[$layer_rule getWidth] / 2}]
    set wide_spacing($layer_name) [$layer_rule getSpacing]
    set thin_spacing($layer_name) [$layer getSpacing]
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_wide"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == 12} break
      # a path, junction or short starts a new run of points
      if {$op <= 2} { set previous {}; continue }
      if {$op != 4 && $op != 5 && $op != 6 && $op != 7} continue
      set layer_name [[$decoder getLayer] getName]
      set point [lrange [$decoder getPoint] 0 1]
      if {$op == 4 || $op == 5} {
        if {[llength $previous] && [lindex $previous 0] eq $layer_name && [info exists half_wide($layer_name)]} {
          lassign [lindex $previous 1] x0 y0
          lassign $point x1 y1
          set inner [expr {$half_wide($layer_name) + $wide_spacing($layer_name) - 2 * $thin_spacing($layer_name)}]
          set outer [expr {$half_wide($layer_name) + $wide_spacing($layer_name) - $thin_spacing($layer_name)}]
          if {$x0 == $x1 && $y0 != $y1} {
            set low [expr {min($y0, $y1)}]
            set high [expr {max($y0, $y1)}]
            lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {$x0 - $outer}] $low [expr {$x0 - $inner}] $high]
            lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {$x0 + $inner}] $low [expr {$x0 + $outer}] $high]
          } elseif {$y0 == $y1 && $x0 != $x1} {
            set low [expr {min($x0, $x1)}]
            set high [expr {max($x0, $x1)}]
            lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer_name] $low [expr {$y0 - $outer}] $high [expr {$y0 - $inner}]]
            lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer_name] $low [expr {$y0 + $inner}] $high [expr {$y0 + $outer}]]
          }
        }
      }
      set previous [list $layer_name $point]
    }
  }
  puts "eco: [llength $guards] obstructions beside the H-tree's wide wires"
  return $guards
}
set guards [expr {$level eq "top" ? [guard_wide_clock_wires] : {}}]
set handle [open $out/6_eco.guards w]
foreach guard $guards {
  set box [$guard getBBox]
  puts $handle [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $handle

# The router runs in sessions of its own (flow/eco_route.tcl): a second detailed_route in the session where
# the first stopped on a pin without access (DRT-1231) kept the first one's 1,534 markers through all its
# passes (a trial on r15a's abstract).
file delete $out/6_eco.blocked
write_db $out/6_eco.unrouted.odb
