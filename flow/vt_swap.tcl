# Timing ECO by threshold-voltage swaps on the routed partition
#
# A cell's LVT, RVT and SLVT flavours share their footprint and pins, so a swap moves no cell and changes no
# wire, and the layout stays as the router left it. The partition's routing ECO (flow/eco.tcl) did not
# converge: in run r12 its passes came down only to 2,291 violations, and on run r13's database its first
# pass stood at 1,795 violations at 60% after 13 minutes, where the route stage had left none. This stage
# therefore repairs setup by swaps alone, each pin over the slew limit by swapping its net's driver to
# SLVT, and an endpoint short of hold by swapping the cells that drive it to RVT.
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
    # cells kept from resizing, such as the write-data roots, keep their flavour too
    if {[$cell isDoNotTouch]} continue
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

# Hold by slower flavours
# Hold is repaired on estimates, and the extracted partition can leave endpoints short of the margin,
# where this stage adds no cell. The cells that drive such an endpoint, up to three back along a chain of
# single-input cells and at most to the launching register, go to RVT while their own setup slack stays over
# SWAP_HOLD_SETUP_GUARD.
proc hold_short_endpoints {scene margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes $scene -group_path_count 2000 -endpoint_path_count 1 -format end \
    -slack_max $margin -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc db_iterm {name} {
  global block
  set split [string last / $name]
  set cell_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]] }
  if {$inst eq "NULL"} { error "vt_swap: no cell for pin $name" }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}
set hold_margin $::env(SWAP_HOLD_MARGIN)
set hold_guard $::env(SWAP_HOLD_SETUP_GUARD)
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set swapped 0
  set short [lsort -unique [concat [hold_short_endpoints slow $hold_margin] [hold_short_endpoints fast $hold_margin]]]
  foreach name $short {
    set iterm [db_iterm $name]
    for {set depth 0} {$depth < 3} {incr depth} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isBlock]} break
      set inputs [lmap term [$cell getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      if {[$master isSequential]} { set inputs {} }
      if {![$cell isDoNotTouch] && [regsub {_ASAP7_75t_(L|SL)$} [$master getName] {_ASAP7_75t_R} slow] \
          && [[ord::get_db] findMaster $slow] ne "NULL"} {
        set output_pin [get_pins -quiet "[$cell getName]/[[$driver getMTerm] getName]"]
        set setup_slack [expr {$output_pin eq "" ? -1e9 : [get_property $output_pin slack_max]}]
        if {$setup_slack > $hold_guard} {
          replace_cell [$cell getName] $slow
          incr swapped
          break
        }
      }
      if {[llength $inputs] != 1} break
      set iterm [lindex $inputs 0]
    }
  }
  puts "vt_swap: hold round $round, [llength $short] endpoints under $hold_margin ps, $swapped cells to RVT"
  incr hold_swaps $swapped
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
puts "vt_swap: $changes cells swapped to another flavour, $slew_swaps of them for slew and $hold_swaps for hold"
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
