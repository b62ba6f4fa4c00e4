# Padding for the logic cells of crowded windows, taken by the next legalization (the ECO's spread step)
#
# A window is {x0 y0 x1 y1 pattern sites}: um, a glob on cell names, and sites of padding on each side.
# Placed logic cells whose centre lies in a window and whose name matches get the padding, so legalization
# moves them apart into the free sites around. Registers, clock cells (a pin on a clock net) and fixed
# cells are left alone. A cell in several windows takes the last one's padding. pad_windows returns the
# padded cells as a dict of name and sites, and unpad_cells takes the padding off again, so that it binds
# only the legalization between the two.

proc pad_windows {windows stage} {
  set block [ord::get_db_block]
  set padded_cells {}
  foreach window $windows {
    if {[llength $window] != 6} { error "$stage: spread window '$window' is not {x0 y0 x1 y1 pattern sites}" }
    lassign $window x0 y0 x1 y1 pattern sites
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
      if {[[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$clock} continue
      incr count
      dict set padded_cells [$inst getName] $sites
    }
    puts "$stage: spread window $x0 $y0 $x1 $y1, $pattern: $count cells padded by $sites sites"
  }
  dict for {name sites} $padded_cells {
    dpl::set_padding_inst [$block findInst $name] $sites $sites
  }
  return $padded_cells
}

proc unpad_cells {padded_cells} {
  set block [ord::get_db_block]
  dict for {name sites} $padded_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dpl::set_padding_inst $inst 0 0 }
  }
}
