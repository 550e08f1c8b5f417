# ===========================================================================
# route.tcl : ECO 1 routing with every other wire held
# ===========================================================================
# A scratch session from the edited DEF. Every net that the edit did not
# change keeps its wires as special wiring, which the routers leave as it
# is, so only the changed nets are routed. splice.py copies their wiring
# into the edited DEF. The router stops on pins it cannot reach through
# the old wires when those stay regular (DRT-1231 in runs e1, e5 and e6).

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set out $::env(RESULTS_DIR)
read_def $out/6_eco1_edited.def
set block [ord::get_db_block]

set changed [dict create]
set list [open $out/eco1_changed_nets.txt]
while {[gets $list name] >= 0} {
  dict set changed $name 1
}
close $list

# In the second round, the held nets that the first round's detailed
# router reported in a violation lose their wires and are routed too.
set round $::env(BME_ECO_ROUND)
set extra 0
if {$round == 2} {
  set list [open $out/eco1_route_extra.txt]
  while {[gets $list name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 9421 "ECO 1 routing: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name 1
    incr extra
  }
  close $list
}
utl::report "ECO 1 routing, round $round: [dict size $changed] nets to route, $extra of them held in round 1"

# ---------------------------------------------------------------------------
# Global routing of every net
# ---------------------------------------------------------------------------
# The global router counts no special wiring as demand, so with the other
# nets held it sent the long new nets through the full M2 and M3 tracks
# beside the stores, where the detailed router could not pass the held
# wires (81 violations left). Every net is therefore routed globally
# first, with the frozen design's layers and adjustment (platform
# fastroute.tcl), and the changed nets keep guides that share the tracks
# with the others.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(BME_ECO_THREADS)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Held nets as special wiring
# ---------------------------------------------------------------------------
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set piece    [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set point [$piece cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "ECO 1 routing: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# ---------------------------------------------------------------------------
# Detailed routing of the changed nets
# ---------------------------------------------------------------------------
set drc_report $::env(REPORTS_DIR)/eco1_route_drc_$round.rpt
set iterations [expr {$round == 1 ? $::env(BME_ECO_ROUTE_ITER_FIRST) : 64}]
detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
write_def $out/6_eco1_routed.def

# Nets in the router's remaining violations, for the next round
set report [open $drc_report]
set violations 0
set conflicts [dict create]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS} && ![dict exists $changed $name]} {
      dict set conflicts $name 1
    }
  }
}
close $report
set list [open $out/eco1_route_conflicts.txt w]
foreach name [dict keys $conflicts] {
  puts $list $name
}
close $list
utl::report "ECO 1 routing, round $round: $routed nets routed, $violations violations, [dict size $conflicts] held nets in them"
if {$round == 2 && $violations > 0} {
  utl::error FLW 9422 "ECO 1 routing: $violations violations remain after the second round"
}
