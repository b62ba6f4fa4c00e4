source [file dirname [info script]]/top_kit.tcl
source [file dirname [info script]]/scan.tcl

set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)
read_db $out/3_pdn.odb
read_timing SS
source flow/wire_rc.tcl
read_sdc $::env(TOP_SDC)

# the synthesis don't-use list, for repair too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*}

# The spine is sized for 56%, so the placer aims a little above it to keep the logic compact
# around its pins and the partitions' edges.
# The output FIFO's output register goes to the spine's north end, where out_ leaves (Shishi-ULC
# architecture, section Floorplan). Left free, the placer put the whole FIFO by the join at the south end,
# 290 um from the out_ pins, and out_tready crossed the die to the register's load enables (trial r17t).
# The register's flops are held in rows at the north end while the placer runs, and are free again for
# the tree, repair and legalization; the select gates between each flop's own output and the ready signal
# follow them. A placement region for the FIFO's cells read the partitions into its fixed area, above its
# own, and the placer diverged (GPL-0307, trial r18t's first attempt).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [expr {20 * $row_height}]
set spine_x0 [expr {[[[$block findInst u_part_nw] getBBox] xMax] + $channel}]
set spine_x1 [expr {[[[$block findInst u_part_ne] getBBox] xMin] - $channel}]
set core_top [[$block getCoreArea] yMax]
set output_registers {}
foreach inst [$block getInsts] {
  if {[string match u_out_fifo/out_t* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend output_registers $inst
  }
}
set output_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $output_registers]
set pitch [expr {2 * [[[lindex $output_registers 0] getMaster] getWidth]}]
set per_row [expr {($spine_x1 - $spine_x0) / $pitch}]
set index 0
foreach inst $output_registers {
  set x [expr {$spine_x0 + ($index % $per_row) * $pitch}]
  set y [expr {$core_top - (2 + 2 * ($index / $per_row)) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "placement: %d output register flops held in %d rows at the spine's north end during global placement" \
  [llength $output_registers] [expr {($index + $per_row - 1) / $per_row}]]
global_placement -timing_driven -density 0.65 -skip_io
foreach inst $output_registers { $inst setPlacementStatus PLACED }

# the spine's and the ring's scan chains by location, ahead of port buffering and repair
stitch_top_scan_chains $::env(SPINE_SCAN_CHAINS) $::env(SYNCHRONIZERS)

estimate_parasitics -placement

# The scan controls are constant in functional mode, so port buffering and repair_design would leave
# their nets to every clock gate and scan flop unbuffered. They are repaired free and then held low again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# Setup repair resizes and rebuffers, SLVT among the flavours, since the spine's long
# vertical wires leave weak drivers with slow edges.
repair_timing -setup -skip_gate_cloning
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports at SS with the constraints' 5% derates
set report $out/4_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set handle [open $out/4_place_summary.rpt w]
puts $handle "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $handle "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $handle "setup_violations [sta::endpoint_violation_count max]"
close $handle
report_design_area

write_db $out/4_place.odb

# layout picture, with the metal above M1 hidden so the spine's cells show
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $out/4_place.png
