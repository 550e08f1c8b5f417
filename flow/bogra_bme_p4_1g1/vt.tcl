# ===========================================================================
# vt.tcl : threshold-voltage repair of setup on the routed speed grade
# ===========================================================================
# Routing every net again in the repair stage changes the extracted load
# of most nets, so the final layout misses setup that the repair had met
# on the old wires (run h2: +11.6 ps before routing, -38.2 ps after
# extraction). This stage reads the repair stage's final database and its
# extraction, and gives each LVT or RVT combinational cell on a path under
# BME_VT_SETUP_MARGIN ps its SLVT twin, worst paths first, until no path
# is under the margin or no such cell is left on one. The twin has the
# same footprint and pins, so no cell moves and no wire changes. Hold at
# FF is timed again after the swaps, and a swap that brings hold under the
# flow's margin stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_pre_vt.odb 6_pre_eco.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_pre_vt.spef
}

proc vt_report {when} {
  utl::report [format "VT %-7s setup %.2f ps, hold %.2f ps, %d setup endpoints under the margin" \
    $when [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [llength [vt_endpoints]]]
}

# Setup paths under the margin, the worst to each endpoint
proc vt_endpoints {} {
  return [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$::env(BME_VT_SETUP_MARGIN) * 1e-12}]]]
}

vt_report before
set hold_before [sta::worst_slack_cmd min]

set block [ord::get_db_block]
set db [ord::get_db]
set swaps [open $::env(RESULTS_DIR)/6_vt_swap.txt w]
set swapped 0
for {set round 1} {$round <= $::env(BME_VT_ROUNDS)} {incr round} {
  set candidates {}
  foreach path [vt_endpoints] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        continue
      }
      # Flops, latches and clock gates keep their Vt
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
        continue
      }
      if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
        continue
      }
      dict set candidates [$inst getName] [list $inst $master $twin]
    }
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name entry} $candidates {
    lassign $entry inst master twin
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      utl::error FLW 9331 "VT: no master $twin for $name"
    }
    $inst swapMaster $twin_master
    puts $swaps [list $name $master $twin]
    incr swapped
  }
  utl::report [format "VT round %d: %d cells given their SLVT twin" $round [dict size $candidates]]
  vt_report "round $round"
}
close $swaps
utl::report "VT: $swapped cells given their SLVT twin in all"
vt_report after

set hold_after [sta::worst_slack_cmd min]
utl::report [format "VT: hold %.2f ps before the swaps, %.2f ps after" \
  [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
if {$hold_after < $hold_before && $hold_after < $::env(HOLD_SLACK_MARGIN) * 1e-12} {
  utl::error FLW 9332 "VT: the SLVT swaps bring hold below the margin"
}

orfs_write_db $::env(RESULTS_DIR)/6_vt.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
