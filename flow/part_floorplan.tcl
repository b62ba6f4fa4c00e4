source flow/setup.tcl
source flow/scan.tcl

read_physical_views
read_slow_libraries
read_verilog $out/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value grid} { return [expr {round(floor($value / $grid + 1e-6)) * $grid}] }

# scan flops first, so the core is sized with them
swap_scan_flops scan_en $out/1_synth.synchronizers

# areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set by_name {}
foreach inst $macros {
  lappend by_name [list [$inst getName] $inst]
}
set macros {}
foreach pair [lsort -dictionary -index 0 $by_name] {
  lappend macros [lindex $pair 1]
}
set utilization $::env(UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# SRAM row geometry
set site_width 0.054
set row_height 0.27
set halo 1.08
set sram_master [[lindex $macros 0] getMaster]
set macro_width [um [$sram_master getWidth]]
set macro_height [um [$sram_master getHeight]]

# Each SRAM's pin edge faces a channel of its own that opens south onto the logic. Every signal pin's
# net leaves through the channel's mouth, so the channel holds them all on the vertical M3 and M5
# tracks at 60% use, plus both halos. 267 pins at 0.036 and 0.048 um pitches give 11.34 um.
set signal_pins 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
set vertical_tracks_per_um [expr {1 / 0.036 + 1 / 0.048}]
set channel [expr {$signal_pins / (0.6 * $vertical_tracks_per_um) + 2 * $halo}]
set channel [expr {ceil($channel / $site_width - 1e-6) * $site_width}]

# The row stands flush with the core's north-west corner. The clock pin at the centre must fall
# among rows below the row, so the core is at least twice the row's height plus a clearance.
set clearance 5.4
set minimum_height [expr {2 * ($macro_height + $halo + $clearance)}]
set core_height [snap [expr {max(sqrt($core_area), $minimum_height)}] [expr {4 * $row_height}]]
set core_width [snap [expr {$core_area / $core_height}] [expr {4 * $site_width}]]

# The outline was fixed at RTL freeze (commit 07e976b), when 7,862.8 um2 of cells gave a core of
# 147.312 x 180.36 um. A later change keeps it while the starting utilization stays within 1.5 points of
# 56%, the floorplan check's tolerance; past that the stage stops.
set frozen_core [list 147.312 180.36]
lassign $frozen_core frozen_width frozen_height
if {($cell_area + $macro_area) / ($frozen_width * $frozen_height) > $utilization + 0.015} {
  error "floorplan: [format %.1f $cell_area] um2 of cells outgrow the frozen core of $frozen_width x $frozen_height um"
}
puts [format "floorplan: area alone gives a core of %.3f x %.3f um, the frozen core is %.3f x %.3f um" \
  $core_width $core_height $frozen_width $frozen_height]
set core_width $frozen_width
set core_height $frozen_height
set row_width [expr {[llength $macros] * $macro_width + ([llength $macros] - 1) * $channel}]
if {$core_width < $row_width + $channel} {
  error "floorplan: core width $core_width um leaves no rows beside the SRAM row of $row_width um"
}

# die and core, with a margin that keeps the straps off the pins
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# SRAM row: every SRAM is mirrored (MY), so its pins are on its east edge and face its own channel,
# and the last one faces the logic east of the row. No write-data net then joins two SRAMs across one,
# because each SRAM's pins are reached only through its own channel's mouth.
set y [expr {$margin + $core_height - $macro_height}]
set y [expr {$margin + [snap [expr {$y - $margin}] $row_height]}]
set index 0
foreach inst $macros {
  set x [expr {$margin + [snap [expr {$index * ($macro_width + $channel)}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  puts "floorplan: [$inst getName] MY at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]]"
  incr index
}

# The channels between SRAMs carry routing, the write-data buffers at their feet and whatever repair
# adds on one SRAM's own nets. Soft blockages keep the placer's logic out of them, so the read
# registers stay south of the row and no net starts inside one channel to end in another.
# The strip east of the last SRAM is kept free the same way up to the core's edge. Its logic
# had filled the last SRAM's pin edge, and global routing then crossed that SRAM to reach it.
set buffer_rows 6
set row_top [expr {$margin + $core_height}]
for {set index 0} {$index < [llength $macros]} {incr index} {
  set west [[lindex $macros $index] getBBox]
  if {$index < [llength $macros] - 1} {
    set east_edge [expr {[[[lindex $macros [expr {$index + 1}]] getBBox] xMin] - [dbu $halo]}]
  } else {
    set east_edge [dbu [expr {$margin + $core_width}]]
  }
  set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + [dbu $halo]}] [expr {[$west yMin] + [dbu [expr {$buffer_rows * $row_height}]]}] \
    $east_edge [dbu $row_top]]
  $blockage setSoft
  puts [format "floorplan: channel %d from %.3f to %.3f um" $index [um [$west xMax]] [um $east_edge]]
}

# rows, keep-outs and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
set tap TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap

# Write-data buffers at the channels' feet
# The write data reaches all five SRAMs at the same pin heights, so one net joining them would run
# straight across the SRAMs between, and repair buffers on that line cannot be legalized. Every SRAM
# gets its own buffer for each write-data bit, fixed in the lowest rows beside its pin edge and kept
# out of the repair of its branch, so the shared net stays south of the row and each branch runs up its own channel.
set buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]]
set buffer_width [$buffer_master getWidth]
set site [dbu $site_width]
set index 0
foreach inst $macros {
  set box [$inst getBBox]
  set x_start [expr {[$box xMax] + [dbu $halo]}]
  set x_end [expr {[$box xMax] + [dbu $channel] - [dbu $halo]}]
  set y_end [expr {[$box yMin] + [dbu [expr {$buffer_rows * $row_height}]]}]
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other isPlaced] && [$other_box xMax] > $x_start && [$other_box xMin] < $x_end && [$other_box yMax] > [$box yMin] && [$other_box yMin] < $y_end} {
      lappend taken [list [$other_box xMin] [$other_box yMin] [$other_box xMax]]
    }
  }
  set slots {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMin] >= $y_end} continue
    if {[$row_box xMax] <= $x_start || [$row_box xMin] >= $x_end} continue
    set x [expr {[$row_box xMin] + max(0, ($x_start - [$row_box xMin] + $site - 1) / $site) * $site}]
    while {$x + $buffer_width <= min($x_end, [$row_box xMax])} {
      set free 1
      foreach used $taken {
        lassign $used used_x0 used_y0 used_x1
        if {$used_y0 == [$row_box yMin] && $used_x0 < $x + $buffer_width && $used_x1 > $x} { set free 0; set x $used_x1; break }
      }
      if {$free} {
        lappend slots [list $x [$row_box yMin] [$row getOrient]]
        set x [expr {$x + $buffer_width}]
      } else {
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
      }
    }
  }
  set slots [lsort -integer -index 1 [lsort -integer -index 0 $slots]]
  set count 0
  foreach iterm [$inst getITerms] {
    if {![regexp {^wd_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    if {$count >= [llength $slots]} {
      error "floorplan: no room for the write-data buffers of [$inst getName]"
    }
    lassign [lindex $slots $count] x y orientation
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master "sram_write_buffer_${index}_$bit"]
    set branch [odb::dbNet_create $block "sram_write_data_${index}_$bit"]
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setOrient $orientation
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $branch setDoNotTouch 1
    incr count
  }
  puts [format "floorplan: %d write-data buffers beside %s" $count [$inst getName]]
  incr index
}

# Write-data roots
# Each write-data bit's net joins its five fixed buffers across the 112 um of the row's foot, where the
# buses crowd. Routed, such a net was three to four times its half-perimeter long, and its inverter from
# the arbiter gave 468 ps of slew at the fixed buffers against 125 ps on the placement estimate (run r15a).
# With one strong buffer a bit in the strip east of the last SRAM, beside the arbiter, the span still ran
# the row's whole length and 20 pins into SRAMs 0 to 2 read up to 453 ps extracted (run r16a).
# Each bit now has two BUFx6f in a chain along its span: the eastern root, beside the arbiter, drives the
# two eastern SRAMs' buffers and the western root, which stands at the third SRAM's buffer and drives the
# three western ones (place_write_roots in flow/setup.tcl), so that no root drives more than about 56 um of
# span and the wire keeps the row's length. A western root at its loads' middle, fed from the arbiter, made
# each bit's wire half as long again, pulled the arbiter west and overflowed the first global route in 15
# and 589 gcells around the last SRAM (run r17a's first attempts). Each span net is kept from repair, which keeps
# its root from removal; repair may resize the roots and must be free to buffer the arbiter's net to the
# chain, which is why the roots themselves are not kept (RSZ-3006, no buffer before a kept cell's pin).
set root_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]]
set roots 0
set spans {}
set row_foot [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] yMin }]]
foreach net [$block getNets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[string match sram_write_buffer_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] == 0} continue
  if {[llength $loads] != [llength $macros]} {
    error "floorplan: write-data net [$net getName] reaches [llength $loads] fixed buffers, not [llength $macros]"
  }
  if {![regexp {^sram_write_buffer_\d+_(\d+)$} [[[lindex $loads 0 1] getInst] getName] -> bit]} {
    error "floorplan: no bit in [[[lindex $loads 0 1] getInst] getName]"
  }
  set loads [lsort -integer -index 0 $loads]
  set west_count [expr {([llength $loads] + 1) / 2}]
  # the eastern root from the arbiter's net, the western one from the eastern span
  set feed $net
  foreach side {east west} group [list [lrange $loads $west_count end] [lrange $loads 0 [expr {$west_count - 1}]]] {
    set root [odb::dbInst_create $block $root_master "sram_write_root_${bit}_$side"]
    set span [odb::dbNet_create $block "sram_write_span_${bit}_$side"]
    set sum_x 0
    foreach load $group {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $span
      incr sum_x [lindex [[$iterm getInst] getLocation] 0]
    }
    [$root findITerm A] connect $feed
    [$root findITerm Y] connect $span
    set feed $span
    # on a row under the SRAMs' halo, in the row's orientation, so that its supply pins meet the rails
    # in the grid's check, until placement puts it by its loads
    set root_x [expr {$sum_x / [llength $group]}]
    set root_y [expr {$row_foot - [dbu [expr {$halo + 3 * $row_height}]]}]
    set root_row {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$root_y >= [$box yMin] && $root_y < [$box yMax] && $root_x >= [$box xMin] && $root_x < [$box xMax]} {
        set root_row $row
        break
      }
    }
    if {$root_row eq {}} { error "floorplan: no row under [$root getName]" }
    set site_width [[$root_row getSite] getWidth]
    lassign [$root_row getOrigin] row_x row_y
    $root setOrient [$root_row getOrient]
    $root setLocation [expr {$row_x + (($root_x - $row_x) / $site_width) * $site_width}] $row_y
    $root setPlacementStatus PLACED
    lappend spans $span
    incr roots
  }
}
# kept once the chains are joined (ODB-0373, no pin joins a kept net)
foreach span $spans {
  $span setDoNotTouch 1
}
puts "floorplan: $roots write-data roots"

# pin groups
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# The clock pin is an M5 shape at the core's centre, under the top level's clock tap, one track wide: at
# two minimum widths it broke the deck's rule M5.W.3 (run r12).
set m5_pitch 0.048
set m5_offset 0.012
set center_x [expr {$margin + $core_width / 2}]
set center_y [expr {$margin + $core_height / 2}]
set clock_x [expr {$m5_offset + round(($center_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $center_y] -pin_size {0.024 0.48}

# Partial sums cross to the vertical neighbour on M5 near the spine-side corner: ps_in on the north
# edge straight above the matching ps_out bit on the south edge, so the hop is one straight wire.
set hop_pitch [expr {2 * $m5_pitch}]
set hop_out [ports_matching {ps_out_*}]
set hop_in [ports_matching {ps_in_*}]
set hop_x [expr {$die_width - $margin - 1.08 - [llength $hop_out] * $hop_pitch}]
set hop_x [expr {$m5_offset + ceil(($hop_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
set pin_depth 0.48
for {set bit 0} {$bit < [llength $hop_out]} {incr bit} {
  set x [expr {$hop_x + $bit * $hop_pitch}]
  place_pin -pin_name [lindex $hop_out $bit] -layer M5 -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
  if {$bit < [llength $hop_in]} {
    place_pin -pin_name [lindex $hop_in $bit] -layer M5 -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
  }
}

# Spine-facing pins on M4 along the east edge below the SRAM row, from south to north: test and reset,
# samples, downdate, readback and load. The strip beside the row is left to the last SRAM's own nets,
# which filled its vertical tracks when the load and readback pins shared it.
set m4_pitch 0.048
set m4_offset 0.012
set east_groups {{scan_*} {rst_n} {smp_*} {dd_*} {rb_*} {ld_*}}
set east_pins {}
foreach group $east_groups {
  lappend east_pins {*}[ports_matching $group]
}
set span [expr {[[[lindex $macros 0] getBBox] yMin] / double($dbu) - $halo - 2 * $margin - 2.16}]
set east_pitch [expr {max(2, floor($span / [llength $east_pins] / $m4_pitch)) * $m4_pitch}]
set y [expr {$m4_offset + ceil(($margin + 1.08 - $m4_offset) / $m4_pitch) * $m4_pitch}]
foreach name $east_pins {
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
  set y [expr {$y + $east_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

file mkdir $out/reports
report_cell_usage $out/reports/2_floorplan.area.rpt
save_stage 2_floorplan
