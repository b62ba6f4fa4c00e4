source [file dirname [info script]]/top_kit.tcl
source [file dirname [info script]]/scan.tcl

read_physical
read_timing SS
read_verilog $::env(SYNTH_NETLIST)
link_design ulc_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops first, so the spine is sized with them
swap_scan_flops scan_en [file rootname $::env(SYNTH_NETLIST)].synchronizers
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# placement grid
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# partition abstract
set part_master [$db findMaster ulc_part]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# Spine area: every instance other than the partitions, the Gram SRAMs included, at the planned
# starting utilization of 56%.
set utilization 0.56
set spine_cell_area 0.0
set spine_cells 0
set grams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ulc_part"} continue
  set spine_cell_area [expr {$spine_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend grams $inst
  } else {
    incr spine_cells
  }
}

# Channels are 20 rows (5.4 um): room for the H-tree's tap buffers at double spacing and a column of
# repeaters, well inside the 12 um limit. The channel between the upper and lower partitions is
# rounded up to 2.16 um (the least common multiple of the row and the M4 track pitch), so that the
# upper copies' M4 pins stay on tracks.
set channel [expr {20 * $row_height}]
set m4_grid 2.16
set lower_y 0.0
set upper_y [snap_up [expr {$part_height + $channel}] $m4_grid]
set die_height [snap_up [expr {$upper_y + $part_height}] $row_height]

# The spine runs the die's full height. Its width holds its cell area at the starting utilization,
# and at least one Gram SRAM with a 2.16 um keep-out on its logic side.
set gram_master [[lindex $grams 0] getMaster]
set gram_width [microns [$gram_master getWidth]]
set gram_height [microns [$gram_master getHeight]]
set gram_keepout 2.16
set spine_width_for_area [expr {$spine_cell_area / $utilization / $die_height}]
set spine_width [snap_up [expr {max($spine_width_for_area, $gram_width + $gram_keepout)}] $site_width]

# The die outline was fixed at RTL freeze (commit 07e976b), when the spine's 9,424.4 um2 at 56% gave 45.468 um.
# A later RTL change keeps that outline while the spine's starting utilization stays within 1.5 points of
# 56%, the floorplan check's tolerance; past that the stage stops. The width from the area is still reported.
set frozen_spine_width 45.468
if {$spine_cell_area / ($frozen_spine_width * $die_height) > $utilization + 0.015} {
  error "floorplan: the spine's [format %.1f $spine_cell_area] um2 outgrow the frozen outline's $frozen_spine_width um"
}
set spine_width $frozen_spine_width

# vertical tracks, as the kit lays them from the die's origin
proc x_tracks {layer} {
  global kit
  set channel [open $kit/openRoad/make_tracks.tcl]
  regexp "make_tracks $layer -x_offset (\\S+) -x_pitch (\\S+)" [read $channel] -> offset pitch
  close $channel
  return [list $offset $pitch]
}
lassign [x_tracks M5] m5_origin m5_pitch

# centre of one of the partition's M5 signal pins, in its own coordinates
set pin_x ""
foreach term [$part_master getMTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  if {$pin_x ne ""} break
}

# The first site-grid x at or beyond start where the partition's M5 pins land on tracks. MY
# reverses the pins' offsets, so the two orientations need different positions.
proc partition_x {start orientation} {
  global site_width m5_origin m5_pitch part_width pin_x
  set x [snap_up $start $site_width]
  while {1} {
    set top_pin_x [expr {$orientation eq "MY" ? $x + $part_width - $pin_x : $x + $pin_x}]
    set offset [expr {fmod($top_pin_x - $m5_origin + 1000 * $m5_pitch, $m5_pitch)}]
    if {$offset < 1e-4 || $m5_pitch - $offset < 1e-4} {
      return $x
    }
    set x [expr {$x + $site_width}]
  }
}

set west_x [partition_x 0.0 R0]
set spine_x0 [snap_up [expr {$west_x + $part_width + $channel}] $site_width]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set east_x [partition_x [expr {$spine_x1 + $channel}] MY]
set die_width [snap_up [expr {$east_x + $part_width}] $site_width]

# The core stops one row short of the south and north edges, so the outer rails keep their vias.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site [$site getName]
source $kit/openRoad/make_tracks.tcl

# Partitions: the west pair unmirrored with the spine to its east, the east pair mirrored about the
# vertical axis, upper copies straight above the lower ones. They reach the die's edges, outside the
# core, so they are placed in the database directly.
foreach {name x y orientation} [list \
    u_part_nw $west_x $upper_y R0 \
    u_part_sw $west_x $lower_y R0 \
    u_part_ne $east_x $upper_y MY \
    u_part_se $east_x $lower_y MY] {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# The channels stay plain. Hard blockages keep every cell out of the channels beside the spine, since
# soft ones let the legalizer move 166 edge registers into them. The channel between the west partitions
# carries the ring from the die's west edge, and repair puts repeaters on it there, so its blockage is
# soft and stops 10.8 um short of the die's edge, where the port buffers stand. The channel between the
# east partitions carries no net that needs a repeater, and its blockage is hard: a soft one there let
# placement and legalization put 19 logic cells and 124 buffers and inverters of the spine, crowded
# between the Gram SRAMs, into its mouth (run r23t).
set edge_room 10.8
foreach box [list \
  [list [expr {$west_x + $part_width}] 0 $spine_x0 $die_height] \
  [list $spine_x1 0 $east_x $die_height] \
  [list $spine_x1 [expr {$lower_y + $part_height}] [expr {$die_width - $edge_room}] $upper_y]] {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
lassign [lmap value [list $edge_room [expr {$lower_y + $part_height}] $spine_x0 $upper_y] {ord::microns_to_dbu $value}] \
  x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setSoft

# Gram SRAMs at mid-height against the spine's east edge, pins facing the spine's logic to the west,
# one above and one below the channel between the partition pairs.
set gram_x [expr {floor(($spine_x1 - $gram_width) / $site_width) * $site_width}]
set middle [expr {$die_height / 2}]
set gram_names [lsort [lmap inst $grams {$inst getName}]]
place_macro -macro_name [lindex $gram_names 0] -orientation R0 \
  -location [list $gram_x [snap_up [expr {$middle + $channel / 2}] $row_height]]
place_macro -macro_name [lindex $gram_names 1] -orientation R0 \
  -location [list $gram_x [snap_up [expr {$middle - $channel / 2 - $gram_height}] $row_height]]

# The channels beside the spine, and the one between the east partitions, hold no rows, so taps and end
# caps stay out of their blockages too. Every row that crosses one, between y0 and y1 if they are given, is
# cut into the pieces either side of it.
proc cut_rows_at {x0 x1 {y0 ""} {y1 ""}} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    if {$y0 ne "" && ([$box yMax] <= $y0 || [$box yMin] >= $y1)} continue
    set site [$row getSite]
    set width [$site getWidth]
    set origin [$box xMin]
    set y [$box yMin]
    set orientation [$row getOrient]
    set name [$row getName]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin) / $width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin $y $orientation HORIZONTAL $left_sites $width
    }
    set right_origin [expr {$origin + (($x1 - $origin + $width - 1) / $width) * $width}]
    set right_sites [expr {($end - $right_origin) / $width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_origin $y $orientation HORIZONTAL $right_sites $width
    }
  }
}
cut_rows_at [ord::microns_to_dbu [expr {$west_x + $part_width}]] [ord::microns_to_dbu $spine_x0]
cut_rows_at [ord::microns_to_dbu $spine_x1] [ord::microns_to_dbu $east_x]
cut_rows_at [ord::microns_to_dbu $east_x] [ord::microns_to_dbu [expr {$die_width - $edge_room}]] \
  [ord::microns_to_dbu [expr {$lower_y + $part_height}]] [ord::microns_to_dbu $upper_y]

# Rows stay out of the macros, with the SRAMs' keep-out on their pin side, and taps every 25 um. The tap
# is the first flavour's, as in the partition, so both levels tie their n-wells with one master (run r12's
# layout check counted the partitions' taps only where the top used their master).
set tap TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $gram_keepout -halo_width_y $row_height

# Top pins: the core clock on M7 at the middle of the spine's south edge, where the trunk starts.
set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
lassign [x_tracks M7] m7_origin m7_pitch
set clk_x [expr {$m7_origin + round(($spine_middle - $m7_origin) / $m7_pitch) * $m7_pitch}]
# The pin lies wholly inside the die and is 0.16 um wide, five minimum widths and a width of the layer's
# width table: centred on the edge at two widths, it stood half outside the die (GRT-0036) and broke
# rule M7.W.3 (run r12).
place_pin -pin_name clk -layer M7 -location [list $clk_x 0.192] -pin_size {0.16 0.384}

# Lanes, load stream and reset on the south edge of the spine and its channels; output stream, fault
# report and scan on the north; the ring on the west edge, in the channel between nw and sw.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set south [port_names {rx* ld_* rst_n}]
set north [port_names {out_* fault_* scan_*}]
set west [port_names {ring_*}]
# The pins keep 1.08 um from the partitions' corners: the north scan_in[1] pin at the channel's edge broke
# M4 spacing against the nw partition's obstruction, and detailed routing could not clear it (run record r10).
set pin_clearance 1.08
set edge_x0 [expr {$spine_x0 - $channel + $pin_clearance}]
set edge_x1 [expr {$spine_x1 + $channel - $pin_clearance}]
set_io_pin_constraint -pin_names $south -region bottom:$edge_x0-$edge_x1
set_io_pin_constraint -pin_names $north -region top:$edge_x0-$edge_x1
set_io_pin_constraint -pin_names $west -region left:[expr {$part_height}]-$upper_y
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# floorplan figures
set report [open $::env(OUT_DIR)/2_floorplan.rpt w]
foreach {label value} [list \
    partition_width_um $part_width partition_height_um $part_height \
    spine_cells $spine_cells spine_cell_area_um2 [format %.1f $spine_cell_area] \
    spine_width_for_area_um [format %.3f $spine_width_for_area] spine_width_um $spine_width \
    spine_x0_um $spine_x0 channel_um $channel die_width_um $die_width die_height_um $die_height \
    die_area_um2 [format %.1f [expr {$die_width * $die_height}]] \
    spine_utilization [format %.3f [expr {$spine_cell_area / ($spine_width * $die_height)}]]] {
  puts $report "$label $value"
}
close $report

write_db $::env(OUT_DIR)/2_floorplan.odb
