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
