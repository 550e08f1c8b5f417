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
# Routing of the changed nets
# ---------------------------------------------------------------------------
# The frozen design's layers and adjustment (platform fastroute.tcl)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)

global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
utl::report "ECO 1 routing: $routed nets routed"
write_def $out/6_eco1_routed.def
