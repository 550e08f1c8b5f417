# ===========================================================================
# eco.tcl : slew and setup repair on the routed bogra_bme_p4
# ===========================================================================
# The long nets from the rankers to the register file are routed on M2 and
# M3 with more resistance than the global router's estimate, so after
# routing about 55 of their pins pass the 320 ps slew limit (run d1). No
# margin in the earlier repairs caught them (run d2). They are repaired
# here on the routed database with its extracted parasitics: new and
# resized cells are legalized with every other cell locked, the nets whose
# pins changed lose their wires and are routed again, and the fill is put
# back. The final report and GDS are then written again from the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_pre_eco.odb 6_pre_eco.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/final_rc.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_pre_eco.spef
}

proc eco_report {when} {
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  utl::report [format "ECO %-6s slew violations %d, capacitance violations %d, setup %.2f ps, hold %.2f ps" \
    $when $slew $cap [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
eco_report before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_design -slew_margin $::env(BME_ECO_MARGIN) -cap_margin $::env(BME_ECO_MARGIN)
repair_timing -setup -setup_margin $::env(BME_ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal

# ---------------------------------------------------------------------------
# Legalization of new and resized cells
# ---------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# The router finds no access to some pins next to the new cells while
# their old wires stay (DRT-1231), so the nets of every cell within
# BME_ECO_REACH um of a changed cell are routed again too.
set reach [ord::microns_to_dbu $::env(BME_ECO_REACH)]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set touched $changed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach near $boxes {
    lassign $near nx1 ny1 nx2 ny2
    if {$x1 < $nx2 && $nx1 < $x2 && $y1 < $ny2 && $ny1 < $y2} {
      lappend touched $inst
      break
    }
  }
}

set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report [format "ECO: %d cells new or resized, %d cells near them, %d nets routed again" \
  [llength $changed] [expr {[llength $touched] - [llength $changed]}] [dict size $nets]]

global_route -end_incremental

# ---------------------------------------------------------------------------
# Routing, fill, supplies
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
eco_report routed

# The routed database is written before extraction, since
# extract_parasitics drops the router's patches from the wires in memory
# (run d3's first result lost them, and its GDS then failed the sign-off
# layout check against the database).
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ---------------------------------------------------------------------------
# Extraction and threshold-voltage swap
# ---------------------------------------------------------------------------
# The estimate above is not the routed result: routing every net again
# grew some wires by half (run e3). The result is extracted as the final
# report does, and the driver of each pin still within
# BME_ECO_SWAP_MARGIN percent of the slew limit gets its SLVT twin. The
# twin has the same footprint and pins, so no cell moves and no wire
# changes. The swaps are written to 6_eco_swap.txt, and
# flow/bogra_bme_p4/eco_swap.tcl makes them in the database written
# above, which keeps its patches; the final report extracts the layout
# again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
eco_report extracted

set limit [sta::max_slew_check_limit]
if {$limit >= 1e30} {
  utl::error FLW 9301 "ECO: the design sets no slew limit"
}
set threshold [expr {$limit * (1.0 - $::env(BME_ECO_SWAP_MARGIN) / 100.0)}]
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[catch {get_property $pin slew_max} slew] || $slew eq "" || $slew <= $threshold} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
set swaps [open $::env(RESULTS_DIR)/6_eco_swap.txt w]
set swapped 0
dict for {name driver} $drivers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    utl::warn FLW 9302 "ECO: $name ($master) is SLVT already or has no twin, and keeps its slew"
    continue
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    utl::warn FLW 9303 "ECO: no master $twin for $name"
    continue
  }
  $inst swapMaster $twin_master
  puts $swaps [list [$inst getName] $master $twin]
  utl::report "ECO: $name $master -> $twin"
  incr swapped
}
utl::report [format "ECO: %d drivers within %s%% of the %.0f ps slew limit, %d given their SLVT twin" \
  [dict size $drivers] $::env(BME_ECO_SWAP_MARGIN) $limit $swapped]
close $swaps
eco_report after
