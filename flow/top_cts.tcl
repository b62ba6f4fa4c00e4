source [file dirname [info script]]/top_kit.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)
read_db $out/4_place.odb

# slow and fast corners, the partition by its abstract's view of each
read_corner_timing
source flow/wire_rc.tcl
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
# Leaf clusters are held to 12 sinks within 25 um. Clustered by the buffer's load alone, a detector
# chain's leaf spread 7 registers over 64 um, and its clock pins reached 70.8 ps of slew at TT once
# routed, against a limit of 60 (run r14b).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -clk_nets [join [concat $htree_spine_nets $gated_nets]] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
# The sparse taps' leaves reached registers 76 um from their buffer (run r15b). Sinks over 40 um from their
# leaf buffer get a buffer of their own before the groups are balanced.
source [file dirname [info script]]/clock_groups.tcl
rehang_spine_clock_gates core
detailed_placement
buffer_far_clock_sinks 40

# The tree builder clones a clock gate whose registers lie far apart: each detector chain's gate got a
# clone 180 um from it, by its half of the 288 registers, and the clone's scan-enable and enable pins
# stayed on the original's nets. Repair skips the scan-enable net under case analysis, so those pins
# read 606 ps of slew against 320 at sign-off (runs r15b and r17t). The scan controls' nets are
# repaired free once more, as at placement.
set cloned_gates 0
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} { incr cloned_gates }
}
puts "cts: $cloned_gates clock gates cloned by the tree builder"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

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

set tree_report [report_tree built]
append tree_report "\n" [report_groups built slow]

balance_groups slow clock_delay_group down -placement
append tree_report "\n" [report_groups grouped slow]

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

# Port registers at the mean arrival
# The port budgets count from the port registers' mean clock arrival, and sign-off holds each of them to
# a window about it. In run r14b ld_valid's capture register came 64 ps before the mean, on the early
# end of the core tap, and missed setup by 19.1 ps.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set port_pins [port_registers]
append tree_report "\n" [report_port_registers $port_pins built]
# Sign-off's window about the mean is 45.2 ps; a port register over 40 ps late moves to a nearer leaf whose
# registers come within 30 ps of the mean.
if {[rehang_late_port_registers $port_pins 40.0 30.0 25 16]} {
  detailed_placement
  estimate_parasitics -placement
  append tree_report "\n" [report_port_registers $port_pins rehung]
}
# The output FIFO stands at the spine's north end, by the out_ pins, so out_tready reaches its load enables
# without crossing the die, and its capture registers sit at the mean like every port register. In trial
# r17t the FIFO stood at the south end: the ready path crossed 290 um through four buffers (154 ps), and
# with its capture registers clocked 30 ps late it still missed setup by 5.3 ps and broke sign-off's port
# window by 1.6 ps (its sign-off pre-check); r15b, clocked at the mean, missed by 27.5 ps.
balance_port_registers $port_pins clock_delay_port
foreach inst [$block getInsts] {
  if {[string match clock_delay_port_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
append tree_report "\n" [report_port_registers $port_pins balanced]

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
# Repair clones no gate at the top: it cloned the detector chains' clock gates here, and the clones' SE pins
# hung on scan_en unbuffered, since repair skips a net under case analysis (606 ps of slew in run r15b).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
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
report_clock_pin_slew $reports/5_cts.clock.rpt repaired
report_clock_skew -scenes slow -digits 1 >> $reports/5_cts.clock.rpt
report_clock_skew -scenes fast -digits 1 >> $reports/5_cts.clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_cts.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/5_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts.electrical.rpt
report_corner_slack $reports/5_cts.summary.rpt
write_db $out/5_cts.odb
