source flow/setup.tcl
load_stage $out/2_floorplan.odb

set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps are pairs 5.4 um apart, and the clock pin at the centre falls midway between two pairs.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set core [$block getCoreArea]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [um [[$clock_pin getBBox] xCenter]]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set offset [expr {fmod($clock_x - [um [$core xMin]] + $strap_pitch / 2 - $pair_width / 2, $strap_pitch)}]
set offset [expr {round($offset / 0.012) * 0.012}]

# Standard cell grid: M1 and M2 rails under the rows, M5 straps as the partition's supply pins.
# M6 and above belong to the top level.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply pins are horizontal M4 bars, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/3_pdn.$net.rpt
}

# every SRAM supply pin reached from the straps
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

save_stage 3_pdn
