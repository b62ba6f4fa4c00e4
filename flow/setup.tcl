set kit $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit/lib/NLDM
set design $::env(DESIGN)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# Kit cells at the slow corner in the flavours that synthesis used, and the macros' single typical view
proc read_slow_libraries {} {
  global lib_dir
  foreach vt $::env(SYNTH_VT) {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_physical_views {} {
  global kit
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(SYNTH_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $kit/lef/$macro.lef
  }
}

# Resume from a stage's database with the mode's constraints and the kit's wire estimates.
proc load_stage {odb} {
  global kit
  read_slow_libraries
  read_db $odb
  read_sdc $::env(SDC)
  source flow/wire_rc.tcl
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
}

# Cell counts, areas and threshold flavours of the block, printed and written to a file
proc report_cell_usage {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {cells 0 flops 0 scan_flops 0 taps 0 buffers 0 macros 0 LVT 0 RVT 0 SLVT 0}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[regexp {^BUF} $name]} { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { dict incr counts ${flavour}VT }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set lines {}
  lappend lines [format "die            %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  lappend lines [format "core           %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
  lappend lines [format "cells          %d (%d flops, %d scan flops, %d buffers), %d taps, %d macros" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
  lappend lines [format "cell area      %.1f um2" $cell_area]
  lappend lines [format "macro area     %.1f um2" $macro_area]
  lappend lines [format "utilization    %.1f%% of the core, cells and macros" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  foreach flavour {LVT RVT SLVT} {
    lappend lines [format "%-14s %.1f%% of cells" $flavour [expr {100.0 * [dict get $counts $flavour] / max(1, [dict get $counts cells])}]]
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Write-data roots along their spans
# The floorplan gives each write-data bit a chain of two root buffers along its span (sram_write_root_*).
# A root's wire length is the same anywhere on the line between its feed and its loads, so the global placer
# leaves it anywhere there, and it put r16a's single roots at the row's east end. After global placement,
# each western root goes to its easternmost load's x, two rows under the SRAMs' 1.08 um halo below its lowest
# load, where the eastern span passes, and each eastern root beside the arbiter's gate that feeds it, as
# r16a's roots stood. An eastern root in the strip east of the last SRAM drew the arbiter's 128 nets through
# the SRAM's south-east corner, where its read data leaves, and the first global route overflowed in 70
# gcells there (run r17a's third attempt). Legalization then finds each root's site.
proc place_write_roots {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set placed 0
  foreach inst [$block getInsts] {
    if {![string match sram_write_root_* [$inst getName]]} continue
    if {[string match *_east [$inst getName]]} {
      set driver {}
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq {}} { error "placement: no driver for write-data root [$inst getName]" }
      $inst setLocation {*}[$driver getLocation]
      incr placed
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![string match sram_write_buffer_* [[$iterm getInst] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} { error "placement: write-data root [$inst getName] drives nothing" }
    $inst setLocation [tcl::mathfunc::max {*}$xs] [expr {[tcl::mathfunc::min {*}$ys] - 6 * $row_height}]
    incr placed
  }
  puts "placement: $placed write-data roots placed along their spans"
}

# Cells out of the channels between SRAMs
# The channels' soft blockages bind the global placer only, and the detailed placer put repair's repeaters
# inside them: a partial-sum input's repeater in the channel west of the last SRAM took 610 um of global
# route to reach from the strip east of it, and setup fell to -740 ps at global route. Every movable cell
# inside a channel above its buffer rows goes to the channel's foot ahead of legalization. The strip east
# of the last SRAM is left alone, since the partial-sum inputs' buffers stand there under their pins, and so
# are the SRAMs' clock buffers beside their clock pins.
proc clear_sram_channels {} {
  set block [ord::get_db_block]
  set core_east [[$block getCoreArea] xMax]
  set channels {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMax] < $core_east} { lappend channels $box }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[string match sram_clock_pin_buffer_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $channels {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $inst setLocation $x [expr {[$box yMin] - [[$inst getMaster] getHeight]}]
        incr moved
        break
      }
    }
  }
  puts "placement: $moved cells moved out of the SRAM channels"
}
