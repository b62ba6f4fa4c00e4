# Timing ECO by threshold-voltage swaps on the routed partition
#
# A cell's LVT, RVT and SLVT flavours share their footprint and pins, so a swap moves no cell and changes no
# wire, and the layout stays as the router left it. The partition's routing ECO (flow/eco.tcl) did not
# converge: in run r12 its passes came down only to 2,291 violations, and on run r13's database its first
# pass stood at 1,795 violations at 60% after 13 minutes, where the route stage had left none. This stage
# therefore repairs setup by swaps alone, and each pin over the slew limit by swapping its net's driver to
# SLVT. Hold needs added cells and keeps the route stage's figure.
#
# The stage runs in two sessions. SWAP_PHASE=choose times the design from 6_route.odb in OUT_DIR with its
# parasitics from 6_route.spef (flow/extract.tcl), chooses the swaps and writes them to 6_swap.list, and writes
# no database: with the timing tools loaded, a master swap marks the cell's nets for the global router, which
# stopped on signal 11 outside its incremental mode and inside it dropped the nets' wires (500 nets open in
# the first sign-off run of the stage, r14). SWAP_PHASE=apply then reads 6_route.odb alone, swaps the masters
# in the database, checks that every net keeps its wire, and writes 6_swap.odb. SWAP_SETUP_MARGIN (ps) is the
# setup repair's margin.

source [file dirname [info script]]/setup.tcl
set reports $out/reports
file mkdir $reports

if {$::env(SWAP_PHASE) eq "apply"} {
  read_db $out/6_route.odb
  set block [ord::get_db_block]
  proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
  }
  set wired [wired_nets]
  set handle [open $out/6_swap.list]
  set swaps 0
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "vt_swap: no cell $name or master $master_name" }
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} old_footprint
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_footprint
    if {$old_footprint ne $new_footprint} { error "vt_swap: $name would change footprint to $master_name" }
    $inst swapMaster $master
    incr swaps
  }
  close $handle
  if {[wired_nets] != $wired} { error "vt_swap: [expr {$wired - [wired_nets]}] nets lost their wires" }
  puts "vt_swap: $swaps masters swapped in the database, $wired nets keep their wires"
  write_db $out/6_swap.odb
  exit
}

source [file dirname [info script]]/corners.tcl
set_thread_count $::env(THREADS)
read_corner_libraries
read_db $out/6_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_back_end_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}]
report_corner_slack $reports/6_swap.before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/6_swap.before.electrical.rpt

# every cell's master before the stage
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A swap marks its nets dirty for the global router, which must be in its incremental mode then (the stage
# stopped on signal 11 in addDirtyNet without it). The mode is never ended, so nothing is routed again.
# The swapped cells' nets get placement estimates, as in the routing ECO.
est::set_parasitics_src placement
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SWAP_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap
report_corner_slack $reports/6_swap.setup.rpt

# Pins over the slew limit, read from the violators' table: pin, limit, slew, slack.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The driver of a pin's net goes to SLVT where it has that flavour.
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  set violators [slew_violators]
  foreach name $violators {
    set split [string last / $name]
    if {$split < 0} continue
    # The database keeps the bus brackets of a register's name escaped.
    set cell_name [string range $name 0 [expr {$split - 1}]]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]] }
    if {$inst eq "NULL"} { error "vt_swap: no cell for pin $name" }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set driver [[$iterm getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} continue
    if {[[ord::get_db] findMaster $fast] eq "NULL"} continue
    replace_cell [$cell getName] $fast
    incr swapped
  }
  puts "vt_swap: slew round $round, [llength $violators] pins over the limit, $swapped drivers to SLVT"
  incr slew_swaps $swapped
  if {$swapped == 0} break
}

# what changed: masters only, every place and net as before
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "vt_swap: cell $name was added" }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} { incr changes }
}
if {[dict size $masters] != [llength [$block getInsts]]} { error "vt_swap: cells were removed" }
puts "vt_swap: $changes cells swapped to another flavour, $slew_swaps of them for slew"
set handle [open $out/6_swap.list w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} { puts $handle [list [$inst getName] $master] }
}
close $handle

# slack on the routed wires' parasitics again
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}
report_corner_slack $reports/6_swap.summary.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/6_swap.electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_swap.setup.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/6_swap.hold.rpt
