source [file dirname [info script]]/top_kit.tcl
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set part ulc_part

read_db $::env(PART_ODB)

# one corner a session, so each view keeps its own clock-to-output
read_cell_timing $corner
foreach macro $::env(PART_MACROS) {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# The timing model counts an input's driving cell into every arc, so the
# partition's constraints are read without set_driving_cell.
set text [string map [list "\\\n" " "] [read [open $::env(PART_SDC)]]]
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  lappend lines $line
}
set sdc $out_dir/${part}_$corner.sdc
set channel [open $sdc w]
puts $channel [join $lines "\n"]
close $channel

set ::clock_tree_built $::env(PART_CLOCK_TREE_BUILT)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_sdc $sdc

# parasitics
source $kit/setRC.tcl
if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
  read_spef $::env(PART_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${part}_$corner -cell_name $part $out_dir/${part}_$corner.lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$part.lef
}
