source flow/setup.tcl
load_stage $out/3_pdn.odb

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}]

# global placement, timing-driven, with the flops already scan flops
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1

# The partial-sum input registers go to the adder that they feed, below the SRAM row, so that the
# wire from their north-edge pins falls in the input budget (record r09: -126 ps at global route).
# The output registers go to the adder that feeds them, out of the south-east corner, where they
# crowded the ps_out_ pins beside the first spine-facing pins and detailed routing did not converge
# (record r09: 1,111 of 1,125 markers there).
source flow/port_registers.tcl
set row_bottom {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [[$inst getBBox] yMin]
    if {$row_bottom eq {} || $y < $row_bottom} { set row_bottom $y }
  }
}
move_registers_to_loads {ps_in_data*} [expr {$row_bottom - 3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
move_registers_to_drivers {ps_out_*} [expr {$row_bottom - 3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
place_write_roots
estimate_parasitics -placement
report_worst_slack -max -digits 1

# scan chains by location, one for each scan_in port
source flow/scan.tcl
stitch_scan_chains [llength [get_ports scan_in*]]
estimate_parasitics -placement

# slew, capacitance and fanout repair, slew to 80% of its limit
repair_design -slew_margin 20
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Setup repair resizes, rebuffers and moves cells to faster flavours, SLVT among them.
repair_timing -setup
estimate_parasitics -placement
report_worst_slack -max -digits 1

# legal placement
clear_sram_channels
detailed_placement -max_displacement {60 100}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place.electrical.rpt
report_cell_usage $reports/4_place.area.rpt
report_worst_slack -max -digits 1 > $reports/4_place.summary.rpt
report_tns -digits 1 >> $reports/4_place.summary.rpt
report_worst_slack -min -digits 1 >> $reports/4_place.summary.rpt

save_stage 4_place
