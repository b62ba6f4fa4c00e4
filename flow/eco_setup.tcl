# Libraries and constraints of either level for the ECO stage's sessions (flow/eco.tcl, flow/eco_route.tcl)
set level $::env(LEVEL)
if {$level eq "top"} {
  source [file dirname [info script]]/top_kit.tcl
  source [file dirname [info script]]/corners.tcl
  set out $::env(OUT_DIR)
  set_thread_count $::env(THREADS)
  read_corner_timing
  set sdc $::env(TOP_SDC)
} elseif {$level eq "part"} {
  source [file dirname [info script]]/setup.tcl
  source [file dirname [info script]]/corners.tcl
  read_corner_libraries
  set sdc $::env(SDC)
} else {
  error "eco: LEVEL is $level, not part or top"
}
