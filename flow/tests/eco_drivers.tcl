# Test of the ECO stage's drivers step (flow/eco_drivers.tcl) on a small routed case
# (tests/cases/eco_drivers): PHASE route places and routes it, repair runs the step on the routed wires'
# parasitics, reroute routes the repaired case again, and check fails unless every register input is under
# the slew limit on the new wires' parasitics and the step added REPEATERS repeaters. Extraction runs in a
# session of its own (flow/extract.tcl). CASE names the case's folder, OUT the work folder, SPAN and CELL
# are the step's settings.
set kit $::env(FLOW_HOME)/platforms/asap7
set case $::env(CASE)
set out $::env(OUT)
set phase $::env(PHASE)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $kit/lib/NLDM/*_RVT_SS_* $kit/lib/NLDM/*_LVT_SS_*] {
  read_liberty $lib
}

proc route_case {} {
  set_routing_layers -signal M2-M4
  global_route
  detailed_route -verbose 0
}

if {$phase eq "route"} {
  read_verilog $case/long_wire.v
  link_design long_wire
  initialize_floorplan -die_area {0 0 40 290} -core_area {2 2 38 288} -site asap7sc7p5t
  source $kit/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  foreach {name x y} {far_driver 20 10 {far_load\[0\]_reg} 22 275 {far_load\[1\]_reg} 30 266 short_driver 8 10 short_load 8 50} {
    set inst [$block findInst $name]
    $inst setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
  }
  place_pins -hor_layers M4 -ver_layers M5
  detailed_placement
  route_case
  write_db $out/routed.odb
} elseif {$phase eq "repair"} {
  read_db $out/routed.odb
  read_sdc $case/long_wire.sdc
  read_spef $out/routed.spef
  est::set_parasitics_src placement
  report_check_types -max_slew -violators > $out/before.rpt
  source [file dirname [info script]]/../eco_drivers.tcl
  set counts [eco_repair_drivers [ord::get_db_block] $out/before.rpt $::env(SPAN) $::env(CELL)]
  puts "counts $counts"
  set handle [open $out/counts w]
  puts $handle $counts
  close $handle
  detailed_placement
  check_placement
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  write_db $out/repaired.odb
} elseif {$phase eq "reroute"} {
  read_db $out/repaired.odb
  route_case
  write_db $out/rerouted.odb
} elseif {$phase eq "check"} {
  read_db $out/rerouted.odb
  read_sdc $case/long_wire.sdc
  read_spef $out/rerouted.spef
  set handle [open $out/counts]
  set counts [read $handle]
  close $handle
  set failed 0
  set handle [open $out/before.rpt]
  set before [read $handle]
  close $handle
  if {[string first VIOLATED $before] < 0} {
    puts "eco drivers test: FAIL, the case broke no slew limit before the step"
    set failed 1
  }
  foreach pin [get_pins -hierarchical */D] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts "[get_full_name $pin] slew [format %.1f $slew] ps"
    if {$slew > 100} {
      puts "eco drivers test: FAIL, [get_full_name $pin] at [format %.1f $slew] ps over the limit of 100 ps"
      set failed 1
    }
  }
  if {[dict get $counts repeaters] != $::env(REPEATERS)} {
    puts "eco drivers test: FAIL, [dict get $counts repeaters] repeaters where $::env(REPEATERS) were expected"
    set failed 1
  }
  if {$failed} { exit 1 }
  puts "eco drivers test: PASS ([string trim $counts])"
} else {
  error "eco drivers test: unknown PHASE $phase"
}
