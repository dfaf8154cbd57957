# Second session of the ECO 1 stage: the routed database as the router wrote it, with the masters that the first
# session chose for the new cells after timing them on the extracted wires, then fill, supplies and the database.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO1_ROUTED)
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
  error "eco1: $message"
}

set swapped 0
set file [open $::env(ECO1_SWAPS)]
set lines [split [string trim [read $file]] \n]
close $file
if {![llength $lines]} {
  fail "no cells in $::env(ECO1_SWAPS)"
}
foreach line $lines {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "cannot apply '$line': no such cell or master"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      fail "$master_name is not of the width of [$inst getName]'s master"
    }
    $inst swapMaster $master
    incr swapped
  }
}

proc fill_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
set fill_before [fill_count]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
puts "eco1: [llength $lines] new cells, $swapped of them swapped to their chosen twin,\
  [expr {[fill_count] - $fill_before}] fill cells put back"
orfs_write_db $::env(ECO1_OUT)
