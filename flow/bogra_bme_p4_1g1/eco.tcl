# ===========================================================================
# eco.tcl : slew, setup and hold repair on the routed speed grade
# ===========================================================================
# Repairs the routed database with its extracted parasitics: slew and
# capacitance inside a margin, setup, then hold at FF to the flow's hold
# margin. The nets of new and resized cells and those over them, or with
# BME_ECO_ROUTE_ALL every net, lose their wires and are routed again. The
# result is written before extraction, since
# extract_parasitics drops the router's patches from the wires in memory,
# and the SLVT swaps found after extraction go to 6_eco_swap.txt for
# flow/bogra_bme_p4/eco_swap.tcl.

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
  utl::report [format "ECO %-9s slew violations %d, capacitance violations %d, setup %.2f ps, hold %.2f ps" \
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
eco_report setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
eco_report hold

# ---------------------------------------------------------------------------
# Legalization of new and resized cells
# ---------------------------------------------------------------------------
# Runs e1 and e2 of bogra_bme_p4 stopped in routing on an SI or SE pin of a
# flop that a new cell abutted (DRT-1231, no access point): the new cell's
# pins and the flop's kept wires left no via to it. New and resized cells
# are legalized with BME_ECO_PADDING free sites on each side instead.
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
foreach inst $changed {
  dpl::set_padding_inst $inst $::env(BME_ECO_PADDING) $::env(BME_ECO_PADDING)
}
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Nets whose pins changed or moved
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Nets whose M2 or M3 wires pass over a new or resized cell block the
# access to its pins, so the router rips them up. Their far pins then have
# no access point, since the router's pin access covers only the cells of
# nets that it was given (DRT-1231 on a flop that no change touched, run
# e5). These nets are routed again from the start.
proc nets_over {block boxes} {
  set bin [ord::microns_to_dbu 2]
  set grid {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend grid "$bx,$by" $box
      }
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set previous {}
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
        if {$opcode != $odb::dbWireDecoder_VIA && $opcode != $odb::dbWireDecoder_TECH_VIA} {
          set previous {}
        }
        continue
      }
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] x y
      if {$layer ni {M2 M3}} {
        set previous [list $x $y]
        continue
      }
      lassign [expr {[llength $previous] ? $previous : [list $x $y]}] px py
      set sx1 [expr {min($x, $px)}]
      set sx2 [expr {max($x, $px)}]
      set sy1 [expr {min($y, $py)}]
      set sy2 [expr {max($y, $py)}]
      for {set bx [expr {$sx1 / $bin}]} {$bx <= $sx2 / $bin && !$hit} {incr bx} {
        for {set by [expr {$sy1 / $bin}]} {$by <= $sy2 / $bin && !$hit} {incr by} {
          if {![dict exists $grid "$bx,$by"]} {
            continue
          }
          foreach box [dict get $grid "$bx,$by"] {
            lassign $box x1 y1 x2 y2
            if {$sx1 <= $x2 && $x1 <= $sx2 && $sy1 <= $y2 && $y1 <= $sy2} {
              set hit 1
              break
            }
          }
        }
      }
      set previous [list $x $y]
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

set nets [nets_of $changed]
set margin [ord::microns_to_dbu 0.1]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set over [nets_over $block $boxes]
set crossing 0
dict for {name net} $over {
  if {![dict exists $nets $name]} {
    dict set nets $name $net
    incr crossing
  }
}
utl::report [format "ECO: %d cells new or resized, %d nets on or over them, %d of these only passing over those cells" \
  [llength $changed] [dict size $nets] $crossing]

# With BME_ECO_ROUTE_ALL, every net is routed again from its guides (kept,
# or new from the incremental global route), as bogra_bme_p4's stage does.
# Routing only the nets above stopped on pins without access point in run
# h2 (DRT-1231), and a second detailed_route in the same session did not
# converge (section 5 of the closure record).
if {$::env(BME_ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
destroy_wires $nets
utl::report [format "ECO: %d nets routed again" [dict size $nets]]

global_route -end_incremental

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# One detailed route. In run h2 a second detailed_route in the same session,
# after the first had stopped on DRT-1231 and every wire was destroyed,
# stalled at 15,293 violations after five passes, so a stop ends the stage.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
eco_report routed

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ---------------------------------------------------------------------------
# Extraction and threshold-voltage swap
# ---------------------------------------------------------------------------
# The driver of each pin still within BME_ECO_SWAP_MARGIN percent of the
# slew limit after extraction gets its SLVT twin, which has the same
# footprint, so no wire changes. The swaps speed up short hops too, so hold
# at FF is timed again with them made, and a swap that breaks the hold
# margin stops the stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
}
eco_report extracted
set hold_before [sta::worst_slack_cmd min]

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
close $swaps
utl::report [format "ECO: %d drivers within %s%% of the %.0f ps slew limit, %d given their SLVT twin" \
  [dict size $drivers] $::env(BME_ECO_SWAP_MARGIN) $limit $swapped]
eco_report swapped

set hold_after [sta::worst_slack_cmd min]
utl::report [format "ECO: hold at FF %.2f ps before the swaps, %.2f ps after" \
  [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
if {$hold_after < $hold_before && $hold_after < $::env(HOLD_SLACK_MARGIN) * 1e-12} {
  utl::error FLW 9322 "ECO: the SLVT swaps bring hold below the margin"
}
