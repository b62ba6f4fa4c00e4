source [file dirname [info script]]/top_kit.tcl

read_physical
read_db $::env(OUT_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The spine carries cell rails on M1 and M2 with M5 straps at the partitions' pitch, which also
# cross the Gram SRAMs' M4 pins. M8 and M9 carry the top's mesh. A pair of 1.6 um straps every
# 10.8 um leaves at least one strap of each rail under every 16 um bump.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The deck wants V6 cuts 45 nm apart and V8 cuts at a 114 nm pitch, wider than pdngen's defaults. A stack
# from an M5 strap to a 1.6 um M8 strap leaves an M6 pad as tall as its via rows, and M6 may be at most
# 0.64 um tall (rule M6.W.2: 952 markers in run r12 at twenty rows, 1.57 um): eight rows at 0.08 um
# give 0.614 um.
set stack_rows 8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Gram SRAMs: M4 pins to the spine's M5 straps
define_pdn_grid -name gram -macro -cells fakeram_256x64 -halo {2.16 0.27 2.16 0.27}
add_pdn_connect -grid gram -layers {M4 M5}

# Partitions: their M5 straps to the top's M8 mesh by via stacks
define_pdn_grid -name partition -macro -cells ulc_part -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows

pdngen

# The platform gives M8 and M9 no resistance, which the grid checks need.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# Bumps: 16 um pads at a 50 um pitch for each rail, VSS offset by half a pitch in x, centred on
# the die. Each pad feeds its rail at the M9 straps under it, at three heights across the pad.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pitch 50.0
set pad 16.0
set columns [expr {int(floor(($die_width - $pad) / ($pitch / 2))) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch / 2) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]

proc strap_centres {net_name} {
  global block
  set centres {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [lsort -real -unique $centres]
}

set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set x [expr {$x0 + $column * $pitch / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $pitch}]
    foreach strap [strap_centres $net] {
      if {abs($strap - $x) > $pad / 2} continue
      foreach dy {-6.0 0.0 6.0} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
      }
    }
  }
}
set handle [open $::env(OUT_DIR)/bumps.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $handle

write_db $::env(OUT_DIR)/3_pdn.odb
