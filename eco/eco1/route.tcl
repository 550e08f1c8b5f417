# ===========================================================================
# route.tcl : ECO 1 routing in the edited database
# ===========================================================================
# The changed nets are routed in place. Every other net keeps its wires
# as regular routing, which the detailed router reads as routed: its first
# three passes route only nets without wires, and later passes move a held
# net only when a violation involves it. The nets whose wires the router
# changed are listed, and a violation or an antenna fails the stage. The
# fill is put back, and 6_1_fill is written for the final report and GDS.
#
# Two settings hold only inside this session (eco/eco1/config.mk):
# - the gcell grid is BME_ECO_GCELL um, and the frozen grid is put back
#   after routing. With the frozen design's 0.57 um gcells, the router's
#   checker reads false markers on wires that it reads back from a
#   database: 15 in a 20 x 30 um window of d3's final database, against 1
#   with 1.871 um gcells. Routing in place on the frozen grid left 507
#   violations after the first pass (development run x7), and the router
#   would have routed the held nets in them again.
# - the held nets have no non-default rule. With their rules, the router
#   marked 140 spacing violations between the clock roots' frozen wires
#   and the supply rails (run x7), which it would have routed again. The
#   rules are put back before the database is written.
#
# The held-wire method in a session of its own, with the other nets as
# special wiring, left 55 spacing markers against held wires at sign-off
# (run k1, sign-off run se2); the ECO record lists the routing runs.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_edited.odb 6_frozen.sdc

set block [ord::get_db_block]
set out   $::env(RESULTS_DIR)

set changed [dict create]
set list [open $out/eco1_changed_nets.txt]
while {[gets $list name] >= 0} {
  dict set changed $name 1
}
close $list

# ---------------------------------------------------------------------------
# Wires before routing
# ---------------------------------------------------------------------------
# Each held net's shapes (layer and box of each segment, each via and its
# place), to find the nets whose wires the router changed. The router's
# patches are not among the path shapes; sign-off's frozen check compares
# every shape.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set path_itr [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set piece    [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set point [$piece cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getName]
        } else {
          set via [$via getName]
        }
        lappend shapes [list $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set before [dict create]
set guides 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $changed $name] && ![$net isSpecial]} {
    dict set before $name [wire_signature $net]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr guides
  }
}
utl::report "ECO 1 routing: $guides guides of the frozen routing removed"

# ---------------------------------------------------------------------------
# Global routing of the nets without wires
# ---------------------------------------------------------------------------
# The frozen design's layers and adjustment (platform fastroute.tcl). Only
# the nets without wires are routed; the held nets keep no guides.
set_thread_count $::env(BME_ECO_THREADS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Session settings
# ---------------------------------------------------------------------------
set grid [$block getGCellGrid]
set frozen_x [$grid getGridX]
set frozen_y [$grid getGridY]

proc set_grid {grid axis lines} {
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  foreach a [lrange $lines 0 end-1] b [lrange $lines 1 end] {
    if {$b - $a != $step} {
      utl::error FLW 9443 "ECO 1 routing: gcell lines in $axis are not evenly spaced"
    }
  }
  $grid addGridPattern$axis $origin [llength $lines] $step
}

proc session_grid {block grid step} {
  set die [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}

set step [expr {round($::env(BME_ECO_GCELL) * [$block getDbUnitsPerMicron])}]
session_grid $block $grid $step
utl::report "ECO 1 routing: gcells of $step database units in this session"

set rules {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::report "ECO 1 routing: [expr {[llength $rules] / 2}] held nets without their non-default rule in this session"

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
set drc_report $::env(REPORTS_DIR)/eco1_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
$grid resetGrid
set_grid $grid X $frozen_x
set_grid $grid Y $frozen_y
if {[$grid getGridX] ne $frozen_x || [$grid getGridY] ne $frozen_y} {
  utl::error FLW 9444 "ECO 1 routing: the frozen gcell grid was not put back"
}

set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report

# ---------------------------------------------------------------------------
# Nets routed
# ---------------------------------------------------------------------------
set moved {}
dict for {name signature} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_signature $net] ne $signature} {
    lappend moved $name
  }
}
set list [open $out/eco1_route_moved.txt w]
foreach name $moved {
  puts $list $name
}
close $list
utl::report [format "ECO 1 routing: %d changed nets routed, %d held nets' wires changed by the router, %d violations" \
  [dict size $changed] [llength $moved] $violations]
if {$violations > 0} {
  utl::error FLW 9441 "ECO 1 routing: $violations violations remain"
}

# ---------------------------------------------------------------------------
# Checks, fill and hand-over
# ---------------------------------------------------------------------------
# The platform has no diode cell, so an antenna violation fails the stage
# here, before fill.
check_placement
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antenna.rpt]
utl::report "ECO 1: $antennas antenna violations after routing"
if {$antennas > 0} {
  utl::error FLW 9442 "ECO 1: $antennas nets break the antenna rule"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $out/6_1_fill.odb
file copy -force $out/6_frozen.sdc $out/6_1_fill.sdc
