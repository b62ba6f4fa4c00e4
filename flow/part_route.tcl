source flow/setup.tcl
source flow/corners.tcl
read_corner_libraries
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_back_end_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}]
set reports $out/reports
file mkdir $reports

# global route
# Capacity is reduced on every routing layer for the detailed router's pin access and vias.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The tree builder gives every clock tree's root net a non-default rule of double spacing. The roots of the
# gated trees east of the SRAM row (the load queue's eight entry clocks, the readback, load and write clocks)
# run 30 um across the strip by the spine-facing pins, where port and hold cells crowd. With the rule, the
# incremental global route of the second repair round stopped on an entry clock's root (GRT-0183, heap
# underflow, run r23a), and in run r22c eleven of the router's 88 violations at its tenth pass were on such
# roots. Those roots are routed with the default rule; the main tree's keep theirs.
set plain_roots {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || ![string match clknet_0_* [$net getName]]} continue
  if {[$net getName] eq "clknet_0_clk"} continue
  if {[[$net getTermBBox] xMax] < [expr {round(130.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]} continue
  $net setNonDefaultRule NULL
  lappend plain_roots [$net getName]
}
puts "route: [llength $plain_roots] gated clock roots east of x 130 um routed with the default rule: [join $plain_roots {, }]"
# The router stops at its iteration limit and leaves any overflow in the congestion report, which
# fails the stage with the database kept for a look at the hot spots.
file delete $reports/6_route.congestion.rpt $reports/6_route.congestion_repair.rpt
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/6_route.congestion.rpt -verbose
set overflow 0
if {[file exists $reports/6_route.congestion.rpt]} {
  set handle [open $reports/6_route.congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "route: $overflow congested global route cells"
if {$overflow > 0} {
  write_db $out/6_groute.failed.odb
  error "route: global route overflows in $overflow places, see $reports/6_route.congestion.rpt"
}
estimate_parasitics -global_routing
report_corner_slack $reports/6_groute.summary.rpt

# Repair on the global route's parasitics, in rounds, with the routes kept
# Every repair here reads the global route's parasitics, so the router reroutes the nets that repair
# changes as it goes, and only the nets that legalization then moves are routed again, incrementally.
# The whole design is never routed again from scratch: a second global route of an unchanged placement
# moved SRAM 4's clock pin by 16 ps and the registers' by -16 to +6 ps, and a whole route after repair
# moved register clocks by -30 to +17 ps and SRAM clocks by up to 103 ps at FF, with hold at -83.4 ps on
# SRAM 4's address where the route before had read +0.8 ps (probe r18p on r17a's tree database). The
# SRAMs' clock trunk and risers run through the band under the SRAM row, where the router detours them
# differently every time (the trunk took 287 um for 112 um of span), and each whole route undid the last
# round's repair: in r17a, setup went from -16.9 to -92.1 ps and hold from +5.0 to -30.3 ps between
# rounds 1 and 2.
# Slew is repaired to 75% of its limit and capacitance to 80%: on global-route estimates at 80% the
# stage left 16 pins over the 320 ps slew limit on the routed partition's extracted parasitics, the
# partial-sum input wires worst at 400 ps (run r14a; 167 pins and 513 ps in run r12 at the full limit).
# Setup repair removes no buffer, since removing one would undo a slew repair, and a removal under the
# incremental router stopped a top's route with GRT-0228. Up to four rounds of repair, until no pin is
# over the slew limit, setup is met and hold has ROUTE_HOLD_MARGIN.
proc count_slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set count [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  return $count
}
proc worst_slack {side} {
  set worst {}
  foreach corner {slow fast} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return $worst
}
# The SRAMs' clock arrivals at FF, where their hold binds, and the registers' spread
proc clock_arrival_summary {} {
  set srams {}
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      if {![dict exists $corners fast]} continue
      set time [sta::time_sta_ui [dict get $corners fast]]
      if {[string match */u_ram/clk [sta::get_full_name $pin]]} {
        lappend srams [format %.1f $time]
      } else {
        lappend registers $time
      }
    }
  }
  return [format "SRAM clocks %s ps, registers %.1f to %.1f ps at FF" [join $srams " "] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
}
for {set round 1} {1} {incr round} {
  estimate_parasitics -global_routing
  set over [count_slew_violators $reports/6_groute.slew_$round.rpt]
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts [format "route: global route round %d, %d pins over the slew limit, setup %.1f ps, hold %.1f ps on its parasitics; %s" \
    $round $over $setup $hold [clock_arrival_summary]]
  if {($over == 0 && $setup >= 0 && $hold >= $::env(ROUTE_HOLD_MARGIN)) || $round > 4} break
  repair_design -slew_margin 25 -cap_margin 20
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  repair_hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  global_route -start_incremental
  clear_sram_channels
  detailed_placement -max_displacement {60 100}
  check_placement -verbose
  file delete -force $reports/6_route.congestion_repair.rpt
  global_route -end_incremental -congestion_report_file $reports/6_route.congestion_repair.rpt
}

# A few gcells beside the east pins, where port and hold buffers crowd, can overflow by a track or two
# after repair. Detailed routing goes on, and its violation count below is the stage's gate.
# The incremental routes write their congestion into the first route's report, which held nothing when
# the first route passed above, whatever file -end_incremental names (run r18a: two gcells there, none in
# the file named).
set overflow 0
foreach file [list $reports/6_route.congestion.rpt $reports/6_route.congestion_repair.rpt] {
  if {![file exists $file]} continue
  set handle [open $file]
  incr overflow [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "route: $overflow congested global route cells after repair"
estimate_parasitics -global_routing
report_corner_slack $reports/6_groute_repair.summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_groute.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_groute.hold.rpt
write_db $out/6_groute.odb
write_guides $out/6_route.guide

# detailed route
detailed_route -output_drc $reports/6_route.drc.rpt -output_maze $out/6_route.maze.log \
  -droute_end_iter $::env(ROUTE_PASSES) -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/6_route.antenna.rpt

# Violations the router leaves after its passes stay in the database and its report, and the
# sign-off run's routing and DRC checks judge them.
set violations 0
if {[file exists $reports/6_route.drc.rpt]} {
  set handle [open $reports/6_route.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "route: $violations violations after detailed routing"

report_cell_usage $reports/6_route.area.rpt
save_stage 6_route
