source [file dirname [info script]]/top_kit.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $out/5_cts.odb
set block [ord::get_db_block]

# slow and fast corners, the partition by its abstract's view of each
read_corner_timing
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# global route
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router leaves an earlier run's congestion report in place when it finds none.
file delete -force $reports/6_route.congestion.rpt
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

# The H-tree's layers as routed: wire length on each layer for the trunk, bar and spurs
proc report_htree_layers {file} {
  global block
  set handle [open $file w]
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(root|h_)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set lengths {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    puts $handle "[$net getName] guides [join [lmap {layer length} $lengths {format "%s %.1f um" $layer [expr {$length / 1000.0}]}] ", "]"
  }
  close $handle
}
report_htree_layers $reports/6_groute.htree.rpt

# Spine tap arrivals on the routed clock nets
# The groups are balanced in the tree stage only. Balanced again here on the global route's parasitics, every
# group went to its tap's latest: the core tap's spread stayed at 40 ps, and across both levels the latest
# register came at 585.1 ps and flop skew rose to 133.8 ps against 100 (run r15b; r14: 540.1 and 96.1 ps).
source [file dirname [info script]]/clock_groups.tcl
proc report_spine {label} {
  set lines {}
  foreach corner {slow fast} {
    dict for {class summary} [spine_arrivals $corner] {
      lassign $summary count mean low high
      lappend lines [format "%s %s spine %-5s %5d registers, mean %.1f ps, %.1f to %.1f ps" $label $corner $class $count $mean $low $high]
    }
  }
  puts [join $lines "\n"]
  return [join $lines "\n"]
}
global_route -start_incremental
set tree_report [report_spine routed]

# incremental repair on global route parasitics
# Slew and capacitance are repaired to 80% of their limits: on global-route estimates the stage left
# 375 pins over the 320 ps slew limit on the routed top's extracted parasitics (run r11, worst 518 ps).
# Setup repair removes no buffer here: in a trial on r15a's abstract (commit a7be495's tree stage), a removal
# under the global router's incremental mode stopped the stage with GRT-0228 (an edge's usage at 65535).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
file delete -force $reports/6_route.congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports/6_route.congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack $reports/6_groute_repair.summary.rpt
append tree_report "\n" [report_spine repaired]
set handle [open $reports/6_groute.clock.rpt w]
puts $handle $tree_report
close $handle
report_clock_pin_slew $reports/6_groute.clock.rpt "global route"
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_groute.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_groute.hold.rpt
write_db $out/6_groute.odb

# detailed route
detailed_route -output_drc $reports/6_route.drc.rpt -output_maze $out/6_route.maze.log \
  -droute_end_iter $::env(ROUTE_PASSES) -drc_report_iter_step 10 -verbose 1

# Violations the router leaves after its passes stay in the database and its report, and the
# sign-off run's routing and DRC checks judge them.
set violations 0
if {[file exists $reports/6_route.drc.rpt]} {
  set handle [open $reports/6_route.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "route: $violations violations after detailed routing"
write_db $out/6_route.odb
write_def $out/6_route.def
