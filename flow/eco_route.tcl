# Detailed routing of the ECO stage's changed nets, one attempt a session
#
# flow/eco.tcl repairs the routed database, clears the changed nets' wires and writes 6_eco.unrouted.odb in
# OUT_DIR, with the H-tree's guard obstructions listed in 6_eco.guards. This session routes it. The router can
# stop on a pin without an access point (DRT-1231) on a net that the stage did not clear, beside a cell that
# moved (the partition, run r12; the top's trial on r15a's abstract). The session then writes the pins to
# 6_eco.blocked and fails; ECO_PHASE=unblock clears those pins' nets in 6_eco.unrouted.odb, and the next
# attempt starts in a new session. ECO_ROUTE_ATTEMPT numbers the attempt's log. After routing, the guards go,
# and the layout, its parasitics and the stage's reports are written.

source [file dirname [info script]]/eco_setup.tcl
set reports $out/reports
file mkdir $reports
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "route"}]
read_db $out/6_eco.unrouted.odb
set block [ord::get_db_block]

# pins of cells by their full names
proc blocked_nets {file} {
  global block
  set nets {}
  set handle [open $file]
  foreach pin [split [string trim [read $handle]] "\n"] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: no cell for pin $pin" }
    lappend nets [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  }
  close $handle
  return $nets
}

if {$phase eq "unblock"} {
  foreach net [blocked_nets $out/6_eco.blocked] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: net [$net getName] routed again"
  }
  file delete $out/6_eco.blocked
  write_db $out/6_eco.unrouted.odb
} elseif {$phase eq "route"} {
  set attempt $::env(ECO_ROUTE_ATTEMPT)
  set log $reports/6_eco.route_$attempt.log
  utl::redirectFileBegin $log
  set failed [catch {detailed_route -output_drc $reports/6_eco.drc.rpt -droute_end_iter $::env(ROUTE_PASSES) -verbose 1} message]
  utl::redirectFileEnd
  set handle [open $log]
  set text [read $handle]
  close $handle
  puts -nonewline $text
  if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]
    if {[llength $pins]} {
      set handle [open $out/6_eco.blocked w]
      puts $handle [join $pins "\n"]
      close $handle
      puts "eco: attempt $attempt stopped on [llength $pins] pins without access: [join $pins {, }]"
    }
    error "eco: detailed routing stopped in attempt $attempt: $message"
  }

  # the guards out
  set handle [open $out/6_eco.guards]
  set guards {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} { dict set guards $line 1 }
  }
  close $handle
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $guards $key]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $guards]} {
    error "eco: $removed of [dict size $guards] guard obstructions found"
  }
  puts "eco: $removed guard obstructions removed"

  set violations 0
  if {[file exists $reports/6_eco.drc.rpt]} {
    set handle [open $reports/6_eco.drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "eco: $violations violations after detailed routing"

  write_db $out/6_eco.odb
  write_def $out/6_eco.def

  # slack on the new wires, extracted after the layout is written
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/6_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/6_eco.spef
  }
  report_corner_slack $reports/6_eco.summary.rpt
  if {$level eq "top"} {
    source [file dirname [info script]]/clock_groups.tcl
    file delete $reports/6_eco.clock.rpt
    report_clock_pin_slew $reports/6_eco.clock.rpt extracted
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/6_eco.electrical.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_eco.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_eco.hold.rpt
} else {
  error "eco: ECO_PHASE is $phase, not route or unblock"
}
