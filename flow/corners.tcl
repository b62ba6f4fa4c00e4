# Slow and fast corners for the back end. The SRAMs have one typical view, read at both corners
# and derated 10% by the shared constraints.
proc read_corner_libraries {} {
  global lib_dir
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $::env(SYNTH_VT) {
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
        # The kit ships a second, later SIMPLE RVT FF view: we keep the platform's dated set.
        if {[string match *_250407.lib* $lib]} continue
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc set_back_end_parasitics {} {
  source flow/wire_rc.tcl
}

# Setup and hold slack at each corner, worst negative slack and total negative slack
proc report_corner_slack {file} {
  set lines {}
  foreach corner {slow fast} {
    foreach {kind side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
      lappend lines [format "%-5s %-6s wns %8.1f ps  tns %10.1f ps" $corner $kind $worst $total]
    }
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Hold repair with the kit's RVT delay cells (HB1xp67 to HB4xp67) free as well as the buffers. An HB4xp67
# gives about 34 ps at FF for 1.4 times a BUFx2's area where a BUFx2 gives 13 ps, so a port input that
# took two or three buffers takes one cell. The platform's dont-use list bars every *xp* cell, so the
# delay cells are freed for this repair alone and barred again after it.
proc repair_hold {args} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}
