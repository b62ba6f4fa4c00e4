# The ECO stage's drivers step (flow/eco.tcl): each pin over the slew limit on the extracted parasitics gets
# the repair that its wire needs. repair_design judges slew on placement estimates, which can read a routed
# net under its limit while the extracted wires put it over, so this step reads the extracted violators.
#
# - A load pin farther than ECO_REPEATER_SPAN um (Manhattan distance) from its net's driver gets a chain of
#   repeaters (ECO_REPEATER_CELL), evenly along the straight line from the driver to the load, so that no
#   stretch is longer than the span. A stronger driver does not mend such a pin: the wire's own delay grows
#   with the square of its length. The far loads of one net over the limit that lie within half a span of
#   each other share a chain, which ends at their centre.
# - The driver of a load pin over the limit on a shorter wire, and a driver whose own output is over the
#   limit, is resized to the smallest flavour-mate with at least twice its drive, if it is a buffer or an
#   inverter; any other driver, and a port over the limit, is left to the design step's repair_design.
#
# A repeater's place is moved off the hardened blocks, macros and hard placement blockages that it falls on,
# to their nearest edge, and legalization then treats it as any new cell.

# slew violators' pin names, as the report prints them, in the report's order
proc eco_slew_violators {report} {
  set handle [open $report]
  set section {}
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {$section ne "slew" || ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    if {$pin_name ni $pins} { lappend pins $pin_name }
  }
  close $handle
  return $pins
}

# the database's terminal of a pin name that the report prints without the escapes before brackets
proc eco_iterm {block pin_name} {
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

# whether a terminal is a port (a dbBTerm, by its handle's type) rather than a cell's pin
proc eco_is_port {term} {
  return [string match *dbBTerm $term]
}

# a terminal's place in database units: its cell's centre, or a port's pin shape's centre
proc eco_terminal_point {term} {
  if {[eco_is_port $term]} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_stronger_master {master_name} {
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master_name -> kind drive suffix flavour]} { return {} }
  set best {}
  set best_drive 0
  foreach candidate [[ord::get_db] getLibs] {
    foreach master [$candidate getMasters] {
      if {![regexp "^${kind}x(\[0-9\]+)(f?)_ASAP7_75t_${flavour}\$" [$master getName] -> other]} continue
      if {$other < 2 * $drive} continue
      if {$best eq {} || $other < $best_drive} { set best [$master getName]; set best_drive $other }
    }
  }
  return $best
}

# rectangles that a new cell must not stand on: hardened blocks, macros and hard placement blockages,
# widened by a margin
proc eco_keepouts {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# a point moved out of every keep-out rectangle that it lies in, to the nearest edge, and into the core
proc eco_free_point {point keepouts core} {
  lassign $point x y
  lassign $core cx0 cy0 cx1 cy1
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set choices {}
      if {$x0 > $cx0} { lappend choices [list [expr {$x - $x0}] $x0 $y] }
      if {$x1 < $cx1} { lappend choices [list [expr {$x1 - $x}] $x1 $y] }
      if {$y0 > $cy0} { lappend choices [list [expr {$y - $y0}] $x $y0] }
      if {$y1 < $cy1} { lappend choices [list [expr {$y1 - $y}] $x $y1] }
      if {![llength $choices]} continue
      lassign [lindex [lsort -integer -index 0 $choices] 0] -> x y
      set moved 1
    }
    if {!$moved} break
  }
  set x [expr {min(max($x, $cx0), $cx1)}]
  set y [expr {min(max($y, $cy0), $cy1)}]
  return [list $x $y]
}

# the STA pin of a database terminal
proc eco_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { error "eco: [llength $pins] timing pins for $name" }
  return $pins
}

# Repairs the slew violators of the report; returns a dictionary of counts.
proc eco_repair_drivers {block report span_um cell} {
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {int($span_um * $dbu)}]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  set keepouts [eco_keepouts $block [expr {2 * $dbu}]]
  if {[get_lib_cells -quiet $cell] eq {}} { error "eco: no repeater cell $cell" }

  # far loads by net, and drivers to resize
  set far {}
  set resize {}
  set left 0
  foreach pin_name [eco_slew_violators $report] {
    if {[string first / $pin_name] < 0} {
      if {[$block findBTerm $pin_name] eq "NULL"} { error "eco: no port $pin_name in the slew report" }
      puts "eco: port $pin_name over the slew limit, left to repair_design"
      incr left
      continue
    }
    set iterm [eco_iterm $block $pin_name]
    if {$iterm eq "NULL"} { error "eco: no cell for pin $pin_name in the slew report" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: pin $pin_name in the slew report is on no net" }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq {}} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
      }
    }
    if {$driver eq {}} { puts "eco: $pin_name has no driver on net [$net getName], left to repair_design"; incr left; continue }
    if {$iterm eq $driver} {
      dict set resize [[$driver getInst] getName] $pin_name
      continue
    }
    lassign [eco_terminal_point $driver] dx dy
    lassign [eco_terminal_point $iterm] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > $span} {
      dict lappend far [$net getName] [list $iterm $lx $ly $distance]
      puts "eco: $pin_name [format %.1f [expr {double($distance) / $dbu}]] um from its driver"
    } elseif {![eco_is_port $driver]} {
      dict set resize [[$driver getInst] getName] $pin_name
    } else {
      puts "eco: $pin_name is driven by port [$driver getName] [format %.1f [expr {double($distance) / $dbu}]] um away, left to repair_design"
      incr left
    }
  }

  set chains 0
  set repeaters 0
  dict for {net_name loads} $far {
    # the farthest load first; the far loads within half a span of it join its chain
    set loads [lsort -integer -decreasing -index 3 $loads]
    while {[llength $loads]} {
      lassign [lindex $loads 0] -> fx fy
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load iterm lx ly
        if {abs($lx - $fx) + abs($ly - $fy) <= $span / 2} { lappend group $load } else { lappend rest $load }
      }
      set loads $rest
      set tx 0
      set ty 0
      set pins {}
      foreach load $group {
        lassign $load iterm lx ly
        set tx [expr {$tx + $lx}]
        set ty [expr {$ty + $ly}]
        lappend pins [eco_sta_pin $iterm]
      }
      set tx [expr {$tx / [llength $group]}]
      set ty [expr {$ty / [llength $group]}]
      set first [lindex $group 0 0]
      set net [$first getNet]
      set driver {}
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq {}} { set driver [lindex [$net getBTerms] 0] }
      lassign [eco_terminal_point $driver] dx dy
      set length [expr {abs($tx - $dx) + abs($ty - $dy)}]
      set count [expr {max(1, int(ceil(double($length) / $span)) - 1)}]
      # from the loads back to the driver: each repeater drives the one placed before it
      for {set k $count} {$k >= 1} {incr k -1} {
        set x [expr {$dx + ($tx - $dx) * $k / ($count + 1)}]
        set y [expr {$dy + ($ty - $dy) * $k / ($count + 1)}]
        lassign [eco_free_point [list $x $y] $keepouts $core] x y
        set sta_net [get_nets -of_objects [lindex $pins 0]]
        insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_repeater -net_name eco_repeater_net
        # the new repeater is the driver of the first load's new net
        set repeater {}
        foreach candidate [[$first getNet] getITerms] {
          if {[$candidate isOutputSignal]} { set repeater $candidate }
        }
        if {$repeater eq {} || $repeater eq $driver} { error "eco: no repeater inserted for $net_name" }
        set first [[$repeater getInst] findITerm A]
        if {$first eq "NULL"} { error "eco: repeater cell $cell has no input A" }
        set pins [list [eco_sta_pin $first]]
        puts "eco: repeater [[$repeater getInst] getName] on $net_name at ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]]) um"
        incr repeaters
      }
      incr chains
    }
  }

  # stronger drivers after the chains, whose insertion reads the parasitics that resizing leaves stale
  set resized 0
  dict for {driver_name pin_name} $resize {
    set driver [$block findInst $driver_name]
    set master [eco_stronger_master [[$driver getMaster] getName]]
    if {$master eq {}} { puts "eco: driver $driver_name of $pin_name ([[$driver getMaster] getName]) has no stronger flavour-mate, left to repair_design"; incr left; continue }
    puts "eco: driver $driver_name of $pin_name, [[$driver getMaster] getName] to $master"
    replace_cell $driver_name $master
    incr resized
  }

  return [dict create resized $resized chains $chains repeaters $repeaters left $left]
}
