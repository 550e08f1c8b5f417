# ===========================================================================
# edit.tcl : ECO 1 netlist edit and placement
# ===========================================================================
# Starts from the frozen design's final database (6_frozen.odb). Writes
# the edited, placed and unrouted-where-changed database for the routing
# step, with the list of nets that it changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_frozen.odb 6_frozen.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set out   $::env(RESULTS_DIR)
set log   [open $out/eco1_edits.txt w]

# ---------------------------------------------------------------------------
# Lookup by name
# ---------------------------------------------------------------------------
# odb keeps the netlist's escapes (\[ \]); the lookups take plain names.
proc plain {name} {
  return [string map {"\\" ""} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

proc inst_of {name} {
  global instances
  if {![dict exists $instances $name]} {
    utl::error FLW 9401 "ECO 1: no instance $name"
  }
  return [dict get $instances $name]
}

proc net_of {name} {
  global nets
  if {![dict exists $nets $name]} {
    utl::error FLW 9402 "ECO 1: no net $name"
  }
  return [dict get $nets $name]
}

proc flop {pattern} {
  global instances
  set hits [dict keys $instances $pattern]
  if {[llength $hits] != 1} {
    utl::error FLW 9403 "ECO 1: $pattern matches [llength $hits] instances"
  }
  return [dict get $instances [lindex $hits 0]]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# ---------------------------------------------------------------------------
# Edit primitives
# ---------------------------------------------------------------------------
# Every net that gains or loses a pin is routed again; new cells are
# listed with their type for the record.
set changed_nets [dict create]
set new_cells {}
set new_flops {}

proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

proc new_net {name} {
  global block nets
  set net [odb::dbNet_create $block $name]
  dict set nets [plain $name] $net
  touch $net
  return $net
}

proc new_cell {master name connections} {
  global block db new_cells instances
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 9404 "ECO 1: cannot create $name ($master)"
  }
  dict set instances [plain $name] $cell
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $cell
  return $cell
}

proc gate {master name args} {
  global block
  set output [new_net "${name}_y"]
  set connections {}
  foreach {pin net} $args {
    lappend connections $pin $net
  }
  lappend connections Y $output
  new_cell $master $name $connections
  return $output
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ---------------------------------------------------------------------------
# Edit points traced in the frozen netlist
# ---------------------------------------------------------------------------
# trace_nets.py finds each store's two carry nets from the saturation gates
# ahead of w_data and checks each against the carry out of its add by
# simulation, and checks the qualifier, the event nets and the access
# state machine's idle code the same way.
exec python3 eco/eco1/trace_nets.py $::env(BME_FROZEN_RESULTS)/6_final.v \
  $::env(PLATFORM_DIR)/lib/NLDM $out/eco1_edit_points.txt > $out/eco1_trace.txt
set carries [dict create]
set qualifiers [dict create]
set named [dict create]
set points [open $out/eco1_edit_points.txt]
while {[gets $points line] >= 0} {
  switch [lindex $line 0] {
    carry     { dict set carries [lindex $line 1],[lindex $line 2] [list [lindex $line 3] [lindex $line 4]] }
    qualifier { dict set qualifiers [lindex $line 1] [lindex $line 2] }
    net       { dict set named [lindex $line 1] [lindex $line 2] }
  }
}
close $points
puts $log "# Edit points, from eco1_trace.txt"
puts $log [exec cat $out/eco1_edit_points.txt]

# ---------------------------------------------------------------------------
# Taps beside each store
# ---------------------------------------------------------------------------
# The carry nets are the inverted carries, so one NAND gives the carry out
# of either add. The tap flop's QN (the tap inverted) drives a buffer for
# the hop to the register file.
set panels 4
set tap_far {}
for {set panel 0} {$panel < $panels} {incr panel} {
  set prefix "g_panel\\\[$panel\\\].u_acc_store/"
  lassign [dict get $carries $panel,sig]  sig_inverted  sig_name
  lassign [dict get $carries $panel,intf] intf_inverted intf_name
  if {!$sig_inverted || !$intf_inverted} {
    utl::error FLW 9405 "ECO 1: panel $panel's carry nets are not the inverted carries that the tap expects"
  }
  set carry [gate NAND2x1_ASAP7_75t_L eco1_tap_carry_$panel A [net_of $sig_name] B [net_of $intf_name]]
  set tap_d [gate AND2x2_ASAP7_75t_L eco1_tap_d_$panel A [net_of [dict get $qualifiers $panel]] B $carry]
  set tap_n [new_net "eco1_tap_n_$panel"]
  set tap [new_cell SDFHx1_ASAP7_75t_L "${prefix}sat_tap\$_SDFF_PN0_" [list D $tap_d QN $tap_n]]
  lappend new_flops [list $tap "g_panel\\\[$panel\\\].u_acc_store/*"]
  lappend tap_far [gate BUFx6f_ASAP7_75t_L eco1_tap_buf_$panel A $tap_n]
  puts $log "panel $panel: carries $sig_name, $intf_name (inverted), qualifier [dict get $qualifiers $panel]"
}

# ---------------------------------------------------------------------------
# Sweep and held bits at the register file
# ---------------------------------------------------------------------------
# Sources are the registers' QN nets (the inverse of each state), the
# traced event nets and the resets' buffered nets nearest the new cells.
proc qn {pattern} {
  return [pin_net [flop $pattern] QN]
}

proc reset_net {port near} {
  # The buffer tree of a reset port, through buffers only
  set best ""
  set best_distance 1e30
  set queue [list [net_of $port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] ok x y
      set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match "BUF*" [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

set anchor [[flop "u_regfile/result_sweep\\\[0\\\]\$*"] getLocation]
set core_reset [reset_net core_rst_n $anchor]
set axi_reset  [reset_net axi_rst_n $anchor]
puts $log "register file: core_rst_n from [$core_reset getName], axi_rst_n from [$axi_reset getName]"

set aborted [net_of [dict get $named ev_aborted]]
set ranked  [net_of [dict get $named ev_ranked]]
set load    [net_of [dict get $named results_load]]
set ranked_n [qn "u_sequencer.ev_ranked\$*"]

set abort0_n [new_net eco1_abort0_n]
set abort1_n [new_net eco1_abort1_n]
set sweep_n  [new_net eco1_sweep_n]
set held_n   [new_net eco1_held_n]

# sat_abort, two cycles of ev_aborted
set d_abort0 [gate AND2x2_ASAP7_75t_L eco1_abort0_d A $core_reset B $aborted]
set abort0   [gate INVx1_ASAP7_75t_L eco1_abort0 A $abort0_n]
set d_abort1 [gate AND2x2_ASAP7_75t_L eco1_abort1_d A $core_reset B $abort0]

# sat_sweep: set by any tap, cleared by a ranking or the delayed abort
set taps_n   [gate AND4x1_ASAP7_75t_L eco1_taps_n A [lindex $tap_far 0] B [lindex $tap_far 1] \
  C [lindex $tap_far 2] D [lindex $tap_far 3]]
set sweep_or [gate NAND2x1_ASAP7_75t_L eco1_sweep_or A $sweep_n B $taps_n]
set d_sweep  [gate AND4x1_ASAP7_75t_L eco1_sweep_d A $core_reset B $ranked_n C $abort1_n D $sweep_or]

# sat_held: loaded with the result set
set sweep    [gate INVx1_ASAP7_75t_L eco1_sweep A $sweep_n]
set held     [gate INVx1_ASAP7_75t_L eco1_held A $held_n]
set load_n   [gate INVx1_ASAP7_75t_L eco1_load_n A $load]
set held_mux [gate AO22x1_ASAP7_75t_L eco1_held_mux A1 $load A2 $sweep B1 $load_n B2 $held]
set d_held   [gate AND2x2_ASAP7_75t_L eco1_held_d A $core_reset B $held_mux]

foreach {name d q} [list \
    "u_regfile/sat_abort\\\[0\\\]\$_SDFF_PN0_" $d_abort0 $abort0_n \
    "u_regfile/sat_abort\\\[1\\\]\$_SDFF_PN0_" $d_abort1 $abort1_n \
    "u_regfile/sat_sweep\$_SDFF_PP0_"          $d_sweep  $sweep_n \
    "u_regfile/sat_held\$_SDFFE_PN0P_"         $d_held   $held_n] {
  lappend new_flops [list [new_cell SDFHx1_ASAP7_75t_L $name [list D $d QN $q]] "u_regfile/*"]
}

# ---------------------------------------------------------------------------
# Read data bits 16, 8 and 9, at the read data register's input
# ---------------------------------------------------------------------------
# The register loads the read mux's value when an access starts in the
# idle state with no response pending, a read address held and no
# complete write waiting. Bit 16 of RESULT_SWEEP (word 0x008) takes the
# held bit unless the access fails in a core reset; ID (word 0x000) moves
# its version bit from 8 to 9. The result window's mux is not touched.
for {set bit 2} {$bit <= 11} {incr bit} {
  set address_n($bit) [qn "u_regfile/read_addr\\\[$bit\\\]\$*"]
}
set zero_low  [gate AND5x1_ASAP7_75t_L eco1_addr_zero_low A $address_n(2) B $address_n(3) C $address_n(4) \
  D $address_n(6) E $address_n(7)]
set zero_high [gate AND4x1_ASAP7_75t_L eco1_addr_zero_high A $address_n(8) B $address_n(9) C $address_n(10) \
  D $address_n(11)]
set address5  [gate INVx1_ASAP7_75t_L eco1_addr5 A $address_n(5)]
set word_id   [gate AND3x1_ASAP7_75t_L eco1_word_id A $zero_low B $zero_high C $address_n(5)]
set word_rs   [gate AND3x1_ASAP7_75t_L eco1_word_result_sweep A $zero_low B $zero_high C $address5]

# Synthesis recoded the access state machine one-hot (state[0] IDLE,
# state[1] STORE_DONE, state[2] STORE_FREE), and the read path decodes
# each state from its own bit. The start is formed as that path forms it
# (checked by trace_nets.py): state[0] set, unless state[1] is set with a
# store completion or a core reset pending, or state[2] with a core reset.
set state0   [gate INVx1_ASAP7_75t_L eco1_state0 A [qn "u_regfile/state\\\[0\\\]\$*"]]
set state1   [gate INVx1_ASAP7_75t_L eco1_state1 A [qn "u_regfile/state\\\[1\\\]\$*"]]
set state2   [gate INVx1_ASAP7_75t_L eco1_state2 A [qn "u_regfile/state\\\[2\\\]\$*"]]
set toggled  [gate XOR2x1_ASAP7_75t_L eco1_done_pending A [qn "u_regfile/done_toggle\$*"] \
  B [qn "u_regfile/done_seen\$*"]]
set core_reset_n [gate INVx1_ASAP7_75t_L eco1_core_reset A $core_reset]
set pending  [gate OR2x2_ASAP7_75t_L eco1_store_pending A $toggled B $core_reset_n]
set no_done  [gate NAND2x1_ASAP7_75t_L eco1_no_done A $state1 B $pending]
set no_free  [gate NAND2x1_ASAP7_75t_L eco1_no_free A $state2 B $core_reset_n]
set idle     [gate AND3x1_ASAP7_75t_L eco1_idle A $state0 B $no_done C $no_free]
set free     [gate AND3x1_ASAP7_75t_L eco1_access_free A $idle \
  B [qn "u_regfile/s_axil_bvalid\$*"] C [qn "u_regfile/s_axil_rvalid\$*"]]
set no_write [gate OR2x2_ASAP7_75t_L eco1_no_write A [qn "u_regfile/aw_held\$*"] B [qn "u_regfile/w_held\$*"]]
set read_held [gate INVx1_ASAP7_75t_L eco1_read_held A [qn "u_regfile/ar_held\$*"]]
set start    [gate AND4x1_ASAP7_75t_L eco1_read_start A $free B $no_write C $read_held D $axi_reset]
set load_id  [gate AND2x2_ASAP7_75t_L eco1_load_id A $start B $word_id]
set load_rs  [gate AND4x1_ASAP7_75t_L eco1_load_result_sweep A $start B $word_rs \
  C [qn "u_regfile/read_reset_seen\$*"] D $core_reset]
set set16    [gate AND2x2_ASAP7_75t_L eco1_rdata16_set A $load_rs B $held]
set load_id_n [gate INVx1_ASAP7_75t_L eco1_load_id_n A $load_id]

proc edit_data {bit master other} {
  set register [flop "u_regfile/s_axil_rdata\\\[$bit\\\]\$*"]
  set old [pin_net $register D]
  set new [gate $master eco1_rdata${bit}_d A $old B $other]
  move_pin $register D $new
  puts $::log "read data bit $bit: D from [$old getName] through eco1_rdata${bit}_d ($master)"
}
edit_data 16 OR2x2_ASAP7_75t_L  $set16
edit_data 9  OR2x2_ASAP7_75t_L  $load_id
edit_data 8  AND2x2_ASAP7_75t_L $load_id_n

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# Each new cell goes to a free site near the mean of the pins that it
# connects to. Every other cell stays where it is, and so do the other
# nets' wires, so a new cell's pins are reached only where no held M2
# wire passes over it. Among the free sites within reach the one with the
# fewest held M2 shapes over the cell wins, each shape counting as
# BME_ECO_M2_WEIGHT um of distance. Cells that connect only to new cells
# follow in later rounds.
remove_fillers

set site_width 54
set row_height 270
set row_base   [[lindex [$block getRows] 0] getOrigin]
set row_base   [lindex $row_base 1]

proc row_index {y} {
  global row_base row_height
  return [expr {($y - $row_base) / $row_height}]
}

# Row segments, occupied intervals and held M2 shapes, by row index
set segments [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend segments [row_index $y] [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  for {set row [row_index [$box yMin]]} {$row < [row_index [expr {[$box yMax] - 1}]] + 1} {incr row} {
    dict lappend occupied $row [list [$box xMin] [$box xMax]]
  }
}
set m2 [dict create]
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set piece    [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[lsearch -exact $layers M2] < 0} {
          continue
        }
        set point [$piece cget -point]
        set x1 [expr {[$point getX] - 30}]
        set x2 [expr {[$point getX] + 30}]
        set y  [$point getY]
      } else {
        if {[[$shape getTechLayer] getName] ne "M2"} {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y  [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
      dict lappend m2 [row_index $y] [list $x1 $x2 $net]
    }
  }
}

proc m2_nets {row x1 x2} {
  global m2
  set nets {}
  if {[dict exists $m2 $row]} {
    foreach span [dict get $m2 $row] {
      if {[lindex $span 0] < $x2 && $x1 < [lindex $span 1]} {
        lappend nets [lindex $span 2]
      }
    }
  }
  return $nets
}

proc m2_count {row x1 x2} {
  return [llength [m2_nets $row $x1 $x2]]
}

proc site_free {row x1 x2} {
  global occupied
  if {![dict exists $occupied $row]} {
    return 1
  }
  foreach span [dict get $occupied $row] {
    if {[lindex $span 0] < $x2 && $x1 < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

proc place_near {cell target {scale 1}} {
  global segments occupied site_width row_height row_base
  set width [[$cell getMaster] getWidth]
  lassign $target tx ty
  set target_row [row_index $ty]
  set weight [expr {$::env(BME_ECO_M2_WEIGHT) * 1000}]
  set reach_rows [expr {int($scale * $::env(BME_ECO_REACH_Y) * 1000 / $row_height)}]
  set reach_x [expr {int($scale * $::env(BME_ECO_REACH_X) * 1000)}]
  set best ""
  set best_cost 1e30
  for {set row [expr {$target_row - $reach_rows}]} {$row <= $target_row + $reach_rows} {incr row} {
    if {![dict exists $segments $row]} {
      continue
    }
    set y [expr {$row_base + $row * $row_height}]
    foreach segment [dict get $segments $row] {
      lassign $segment sx1 sx2 orient
      set first [expr {max($sx1, $tx - $reach_x)}]
      set first [expr {$sx1 + (($first - $sx1 + $site_width - 1) / $site_width) * $site_width}]
      set last  [expr {min($sx2 - $width, $tx + $reach_x)}]
      for {set x $first} {$x <= $last} {incr x $site_width} {
        set distance [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]
        if {$distance >= $best_cost || ![site_free $row $x [expr {$x + $width}]]} {
          continue
        }
        set cost [expr {$distance + $weight * [m2_count $row $x [expr {$x + $width}]]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y $orient $row]
        }
      }
    }
  }
  # A target over a macro has no row within reach: look farther.
  if {$best eq ""} {
    if {$scale >= 8} {
      utl::error FLW 9407 "ECO 1: no free site near [$cell getName]"
    }
    return [place_near $cell $target [expr {$scale * 2}]]
  }
  lassign $best x y orient row
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict lappend occupied $row [list $x [expr {$x + $width}]]
  return [m2_nets $row $x [expr {$x + $width}]]
}

proc pin_center {cell placed} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || ![dict exists $placed $inst]} {
        continue
      }
      lassign [$other getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  return [list $x $y]
}

# The taps are combined and held at the register file, so the gates that
# join them start beside RESULT_SWEEP's register and the long hops are
# the taps' buffered nets.
set anchor_cells [list [inst_of eco1_taps_n] [inst_of eco1_sweep_or] [inst_of eco1_sweep] \
  [inst_of "u_regfile/sat_sweep\$_SDFF_PP0_"]]

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach cell $new_cells {
  dict unset placed $cell
}
set blocked {}
for {set round 0} {$round < 4} {incr round} {
  foreach cell $new_cells {
    if {[dict exists $placed $cell]} {
      continue
    }
    if {[lsearch -exact $anchor_cells $cell] >= 0} {
      set center $anchor
    } else {
      set center [pin_center $cell $placed]
    }
    if {$center eq ""} {
      continue
    }
    lappend blocked {*}[place_near $cell $center]
    dict set placed $cell 1
  }
}
foreach cell $new_cells {
  if {![dict exists $placed $cell]} {
    utl::error FLW 9408 "ECO 1: [$cell getName] has no placed neighbour"
  }
}
set blocked_nets [lsort -unique $blocked]
utl::report "ECO 1: new cells placed, [llength $blocked] held M2 shapes of [llength $blocked_nets] nets over them"
check_placement

# With BME_ECO_STRIP_BLOCKED set, the nets whose M2 wires pass over a new
# cell lose their wires too and are routed with the changed nets, since
# the router cannot reach a pin under a held wire.
if {$::env(BME_ECO_STRIP_BLOCKED)} {
  foreach net $blocked_nets {
    touch $net
    puts $log "blocked net routed again: [$net getName]"
  }
}

# ---------------------------------------------------------------------------
# Clock, scan enable and scan chains
# ---------------------------------------------------------------------------
# Each new flop takes the clock leaf and scan enable net of the nearest
# flop of its group (the store's own gated clock, or the register file's
# core clock), and is stitched into the chain just ahead of that flop.
proc nearest_flop {cell pattern} {
  global instances new_flops
  lassign [$cell getLocation] x y
  set best ""
  set best_distance 1e30
  foreach name [dict keys $instances $pattern] {
    set inst [dict get $instances $name]
    if {![string match "SDFH*" [[$inst getMaster] getName]] || $inst eq $cell} {
      continue
    }
    set clock [pin_net $inst CLK]
    if {$clock eq "NULL" || [string match "*axi_clk*" [$clock getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $new_flops {
  lassign $entry cell pattern
  set neighbour [nearest_flop $cell $pattern]
  if {$neighbour eq ""} {
    utl::error FLW 9406 "ECO 1: no core_clk flop near [$cell getName]"
  }
  set clock [pin_net $neighbour CLK]
  set enable [pin_net $neighbour SE]
  set chain_in [pin_net $neighbour SI]
  [$cell findITerm CLK] connect $clock
  [$cell findITerm SE] connect $enable
  [$cell findITerm SI] connect $chain_in
  move_pin $neighbour SI [pin_net $cell QN]
  foreach net [list $clock $enable $chain_in] {
    touch $net
  }
  puts $log [format "flop %s: clock %s, scan enable %s, chain %s -> it -> %s" [plain [$cell getName]] \
    [$clock getName] [$enable getName] [$chain_in getName] [plain [$neighbour getName]]]
}

global_connect

# ---------------------------------------------------------------------------
# Record and hand-over to routing
# ---------------------------------------------------------------------------
puts $log "# New cells: name, type, x, y (um)"
set counts [dict create]
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  set master [[$cell getMaster] getName]
  dict incr counts $master
  puts $log [format "%-48s %-22s %8.3f %8.3f" [plain [$cell getName]] $master \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
dict for {master count} $counts {
  puts $log "cells added: $count $master"
}
puts $log "cells added: [llength $new_cells], nets changed: [dict size $changed_nets]"
close $log

set list [open $out/eco1_new_cells.txt w]
foreach cell $new_cells {
  puts $list [$cell getName]
}
close $list

set list [open $out/eco1_changed_nets.txt w]
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list

utl::report "ECO 1: [llength $new_cells] cells added, [dict size $changed_nets] nets to route"
orfs_write_db $out/6_eco1_edited.odb
