set block [ord::get_db_block]
set db [ord::get_db]

# Every DFFHQN becomes the SDFH of the same drive and threshold. The reset synchronizers keep their plain flops.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[string match u_core_reset_sync.* $name] || [string match u_mem_reset_sync.* $name]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "scan_swap: $name/$pin is not connected"
    }
    dict set nets $pin $net
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}
if {!$swapped} {
  error "scan_swap: no flop to swap"
}
puts "scan_swap: $swapped flops now SDFH"
