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
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
# Two facing pin edges share one channel: 8.64 um of rows for the read registers and the hold
# buffers of both SRAMs' inputs, plus both halos.
set channel [expr {8.64 + 2 * $halo}]
set back_gap [expr {2 * $halo}]

# The row stands flush with the core's north-west corner. The clock pin at the centre must fall
# among rows below the row, so the core is at least twice the row's height plus a clearance.
set clearance 5.4
set minimum_height [expr {2 * ($macro_height + $halo + $clearance)}]
set core_height [snap [expr {max(sqrt($core_area), $minimum_height)}] [expr {4 * $row_height}]]
set core_width [snap [expr {$core_area / $core_height}] [expr {4 * $site_width}]]
set row_width [expr {[llength $macros] * $macro_width + 2 * $channel + 2 * $back_gap}]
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

# SRAM row: from the west edge the orientations alternate MY, R0, MY, R0, MY. An MY copy has its
# pins on its east edge, so each pair faces across a channel and the last one faces the logic.
set x $margin
set y [expr {$margin + $core_height - $macro_height}]
set y [expr {$margin + [snap [expr {$y - $margin}] $row_height]}]
set index 0
foreach inst $macros {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  set x [expr {$margin + [snap [expr {$x - $margin + $site_width - 1e-6}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  puts "floorplan: [$inst getName] $orientation at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]]"
  set x [expr {$x + $macro_width + ($index % 2 == 0 ? $channel : $back_gap)}]
  incr index
}

# rows, keep-outs and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
set tap TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap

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

# The clock pin is an M5 shape at the core's centre, under the top level's clock tap.
set m5_pitch 0.048
set m5_offset 0.012
set center_x [expr {$margin + $core_width / 2}]
set center_y [expr {$margin + $core_height / 2}]
set clock_x [expr {$m5_offset + round(($center_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $center_y] -pin_size {0.048 0.48}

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

# Spine-facing pins on M4 along the east edge, from south to north: test and reset, samples, downdate,
# readback and load. Load and readback end nearest the SRAM row that they write and read.
set m4_pitch 0.048
set m4_offset 0.012
set east_groups {{scan_*} {rst_n} {smp_*} {dd_*} {rb_*} {ld_*}}
set east_pins {}
foreach group $east_groups {
  lappend east_pins {*}[ports_matching $group]
}
set span [expr {$die_height - 2 * $margin - 2.16}]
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
