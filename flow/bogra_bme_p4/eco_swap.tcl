# ===========================================================================
# eco_swap.tcl : threshold-voltage swaps of the repair stage
# ===========================================================================
# flow/bogra_bme_p4/eco.tcl writes the routed database before extraction
# (extract_parasitics drops the router's patches from the wires in memory)
# and lists in 6_eco_swap.txt the cells that get their SLVT twin after
# extraction. This script makes those swaps in the written database. The
# twin has the same footprint and pins, so no cell moves and no wire
# changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_pre_eco.sdc

set block [ord::get_db_block]
set list [open $::env(RESULTS_DIR)/6_eco_swap.txt r]
set count 0
while {[gets $list line] >= 0} {
  lassign $line name master twin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9311 "ECO swap: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 9312 "ECO swap: $name is [[$inst getMaster] getName], not $master"
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    utl::error FLW 9313 "ECO swap: no master $twin"
  }
  $inst swapMaster $twin_master
  incr count
}
close $list
utl::report "ECO swap: $count cells given their SLVT twin"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
