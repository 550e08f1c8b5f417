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
# - the non-default rules of the held nets (the clock roots) have the
#   layers' own spacing. With the rules' double spacing, the router marked
#   140 spacing violations between the clock roots' frozen wires and the
#   supply rails (run x7), which it would have routed again; with the
#   rules taken off the nets (run k2), it wrote the roots' wires back
#   without their rule. The spacings are put back before the database is
#   written.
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

# The held nets' non-default rules keep the frozen widths, and their
# spacing is the layer's own for the session. Every net with such a rule
# is held; the stage fails otherwise.
set tech [[ord::get_db] getTech]
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    utl::error FLW 9445 "ECO 1 routing: changed net [$net getName] has the non-default rule [$rule getName]"
  }
  dict set rules [$rule getName] $rule
}
set spacings {}
dict for {name rule} $rules {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend spacings $layer_rule [$layer_rule getSpacing]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
utl::report "ECO 1 routing: [dict size $rules] non-default rules at the layers' spacing in this session ([expr {[llength $spacings] / 2}] layer rules)"

# The router writes every net's wires back, and a held net with a rule
# came back with its paths' rule marks changed, though not its shapes
# (run x9: the via paths that the frozen wires mark TAPER). So each such
# net's frozen wire is kept in a copy that belongs to no net, and put back
# if the router left its shapes as they were.
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set kept [$net getName] $copy
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
set drc_report $::env(REPORTS_DIR)/eco1_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

foreach {layer_rule spacing} $spacings {
  $layer_rule setSpacing $spacing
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
set moved_names [dict create]
foreach name $moved {
  dict set moved_names $name 1
}
set restored 0
dict for {name copy} $kept {
  set net [$block findNet $name]
  if {[dict exists $moved_names $name]} {
    odb::dbWire_destroy $copy
    continue
  }
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
  incr restored
}
utl::report "ECO 1 routing: frozen wires put back on $restored held nets with a non-default rule"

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
