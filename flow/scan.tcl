# Replace every DFFHQN flop by its scan twin SDFH of the same size and flavour, keeping its name and nets.
# SE goes to the scan enable port and SI stays open until the chains are stitched. Flops inside the
# synchronizer instances that synthesis listed are left alone, because no chain may pass through them.
proc swap_scan_flops {scan_enable synchronizer_list} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_port [$block findBTerm $scan_enable]
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
  }

  set synchronizers {}
  if {[file exists $synchronizer_list]} {
    set handle [open $synchronizer_list]
    set synchronizers [split [string trim [read $handle]] "\n"]
    close $handle
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set path [string map {/ .} $name]
    set in_synchronizer 0
    foreach prefix $synchronizers {
      if {$prefix ne "" && [string first "$prefix." $path] == 0} { set in_synchronizer 1 }
    }
    if {$in_synchronizer} {
      incr kept
      continue
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
  return $swapped
}

# Stitch the scan flops into chains by location. The block is cut into as many vertical bands as
# there are chains, each band is walked row by row in a snake, and each chain runs from scan_in[k]
# through its band to scan_out[k]. SDFH has only QN, so every stage inverts the shifted data.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set band_size [expr {int(ceil([llength $flops] / double($chain_count)))}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set row_pitch [dbu_of 2.7]
    set snake {}
    foreach flop $band {
      lassign $flop x y inst
      set row [expr {$y / $row_pitch}]
      lappend snake [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set snake [lsort -integer -index 1 $snake]
    set snake [lsort -integer -index 0 $snake]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }
    foreach entry $snake {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        $output connect $previous
      }
    }

    # The RTL ties the chain's output low: the last flop drives it instead.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    if {$tied ne "NULL" && $tied ne $previous} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts "scan: chain $chain has [llength $snake] flops"
  }
}

proc dbu_of {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
