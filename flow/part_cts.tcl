source flow/setup.tcl
source flow/corners.tcl
source flow/scan_reorder.tcl
read_corner_libraries
read_db $out/4_place.odb
read_sdc $::env(SDC)
set_back_end_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}]
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# Port buffers, and the scan controls' nets to every scan flop and clock gate. Both controls are
# constant in functional mode, so buffer_ports and repair_design would skip them: they are repaired
# free and then held again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs

# The partial-sum inputs run about 160 um from their north-edge pins down the strip beside the last SRAM
# to their registers below the row. Repeaters there stand among the SRAMs' own nets: with repeaters on
# every wire over 100 um, 368 of them in the row's channels, global routing overflowed 77 gcells at the
# row. So the port buffers drive the whole wire, where a BUFx2 gave 400 ps of slew at SS (run r14a).
set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set strong_count 0
foreach bterm [$block getBTerms] {
  if {![string match ps_in_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $strong_buffer
      incr strong_count
    }
  }
}
puts "cts: $strong_count partial-sum port buffers as BUFx6f"
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
clear_sram_channels
detailed_placement -max_displacement {60 100}
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own. Their clock pins are taken off the
# net and fed after the tree from a short trunk of their own near the tree's root, so the SRAMs are
# clocked about 130 ps before the registers at SS. Their inputs need 50 ps of hold, and clocked from a
# leaf they took about 4,000 hold buffers. Clocked early they need few, and their read data leaves early.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

# SRAM clock trunk
# One buffer beside the clk pin drives a buffer at the foot of each SRAM's pin edge, which drives the 84 um
# up the channel to a buffer beside the SRAM's clock pin. The trunk hangs on the output of the register
# tree's root buffer rather than on the port. The SRAMs have one typical view, so their clock-to-output stays
# 196 ps at SS while the tree's lead over the read registers grows with the corner: fed from the port,
# SRAM 2's read data missed hold by 2.3 ps at SS (run r14a) with 80 ps and more to spare at FF.
# The buffer beside the pin makes the long wire up the channel a clock net that clocks no SRAM directly, and
# the global router keeps such nets on the clock layers. Driving the SRAM's pin itself, the wire was routed
# as a signal: SRAM 4's went up the strip east of the row on M3 with 60 um of detours, took 89 ps at FF, and
# its write data missed hold by 26.5 ps at FF (run r15a).
set master [[ord::get_db] findMaster $clock_buffer]
set clock_port [$block findBTerm clk]
set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
set tree_root {}
foreach sink [[$clock_port getNet] getITerms] {
  if {[[$sink getInst] getMaster] eq $master && [[$sink getMTerm] getName] eq "A"} {
    set tree_root [[[$sink getInst] findITerm Y] getNet]
  }
}
if {$tree_root eq {}} {
  error "cts: no root buffer of the register tree on the clk port's net"
}
set trunk_buffer [odb::dbInst_create $block $master sram_clock_root]
set trunk [odb::dbNet_create $block sram_clock_trunk]
$trunk setSigType CLOCK
[$trunk_buffer findITerm A] connect $tree_root
puts "cts: SRAM clock trunk fed from [$tree_root getName]"
[$trunk_buffer findITerm Y] connect $trunk
$trunk_buffer setLocation [$clock_box xMin] [expr {[$clock_box yMin] - 2000}]
$trunk_buffer setPlacementStatus PLACED
set index 0
set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set sram [$pin getInst]
  set foot_y [[$sram getBBox] yMin]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set riser [odb::dbNet_create $block "sram_clock_riser_$index"]
  set pin_buffer [odb::dbInst_create $block $master "sram_clock_pin_buffer_$index"]
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $riser setSigType CLOCK
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $riser
  [$pin_buffer findITerm A] connect $riser
  [$pin_buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation $pin_x [expr {$foot_y - 3000}]
  $buffer setPlacementStatus PLACED
  # in the channel beside the pin, one micron off the SRAM's edge and clear of the core's top row
  $pin_buffer setLocation [expr {$pin_x + $dbu}] [expr {$pin_y - 3 * $dbu}]
  $pin_buffer setPlacementStatus PLACED
  puts "cts: [$sram getName]/clk through sram_clock_root, [$buffer getName] and [$pin_buffer getName]"
  incr index
}

# Chains stitched by location hop between gated subtrees, which cost about 9,400 hold buffers.
# Grouped by clock leaf they need about 4,200.
reorder_scan_chains

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_corner_slack $reports/5_cts.pre_repair.rpt

# Port budgets now follow the tree through the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corner_slack $reports/5_cts.budgets.rpt

# timing repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
estimate_parasitics -placement
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
estimate_parasitics -placement

# legal placement
clear_sram_channels
detailed_placement -max_displacement {60 100}
optimize_mirroring
check_placement -verbose
foreach pin $sram_clocks {
  set pin_buffer [$block findInst "sram_clock_pin_buffer_[lsearch -exact $sram_clocks $pin]"]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [[$pin_buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  set distance [expr {(abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / double($dbu)}]
  puts [format "cts: %s %.1f um from %s/clk" [$pin_buffer getName] $distance [[$pin getInst] getName]]
  if {$distance > 10.0} {
    error "cts: [$pin_buffer getName] was legalized $distance um from its SRAM's clock pin"
  }
}
estimate_parasitics -placement

# reports
report_clock_skew -scenes slow -digits 1 > $reports/5_cts.clock.rpt
report_clock_skew -scenes fast -digits 1 >> $reports/5_cts.clock.rpt
report_clock_latency -scenes slow -digits 1 >> $reports/5_cts.clock.rpt
report_clock_latency -scenes fast -digits 1 >> $reports/5_cts.clock.rpt
puts [format "mean clock arrival at the registers: slow %.1f ps, fast %.1f ps" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_cts.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts.electrical.rpt
report_cell_usage $reports/5_cts.area.rpt
report_corner_slack $reports/5_cts.summary.rpt

save_stage 5_cts
