# ===========================================================================
# post_cts.tcl : macro clocks, AXI root delay and repair
# ===========================================================================

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_arrival.tcl]

# ---------------------------------------------------------------------------
# Register tree leaves
# ---------------------------------------------------------------------------
# Leaf buffers below each clock port with no clock gate in between, by the
# net that they drive. A leaf drives flop clock pins.
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_clock_pins [sta::sta_to_db_pin $pin] 1
}

set buffer_masters {}
foreach lib_cell [get_lib_cells *] {
  if {[get_property $lib_cell is_buffer]} {
    dict set buffer_masters [get_name $lib_cell] 1
  }
}

set leaves {}
foreach root_name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]] {
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $buffer_masters [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[dict exists $flop_clock_pins $iterm] && $driver ne "NULL"} {
        dict set leaves $root_name [$driver getInst] 1
      }
    }
  }
  if {![dict exists $leaves $root_name]} {
    error "no leaf buffer of the register tree below $root_name"
  }
}

# ---------------------------------------------------------------------------
# Macro clock pins on their own leaf buffers
# ---------------------------------------------------------------------------
# Each pin gets a copy of the nearest register leaf buffer, driven by that
# leaf's own input net, so the macro is clocked at the same level as the
# flops around it. The buffer sits just outside the macro edge that holds
# the pin, beyond the row halo.
set edge_gap [ord::microns_to_dbu 2.5]
set index 0
set macro_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry pin_iterm root_name
  set macro [$pin_iterm getInst]
  set pin_box [$pin_iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set nearest_distance Inf
  foreach leaf [dict keys [dict get $leaves $root_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set parent_net ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set parent_net [$iterm getNet]
    }
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin_iterm connect $net
  dict set macro_buffers $buffer [list [lindex $entry 2] $parent_net]

  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $edge_gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $edge_gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  puts [format "post_cts: %s/%s on %s beside %s (%s), %.1f um away" \
    [$macro getName] [[$pin_iterm getMTerm] getName] [$buffer getName] \
    [$nearest getName] [$master getName] [ord::dbu_to_microns $nearest_distance]]
  incr index
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Macro buffer level
# ---------------------------------------------------------------------------
# A macro buffer drives 25 fF and a longer wire than a register leaf does,
# so at the leaf level the macro is clocked after the flops. Each macro
# buffer later than the flops' mean at the slow corner moves one level up
# the tree, and back again if that leaves it further from the mean.
set flop_sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set flop_means [mean_arrivals core_clk $flop_sinks]
set slow_corner [lindex [lsort -stride 2 -index 1 -real -decreasing $flop_means] 0]
set flop_mean [dict get $flop_means $slow_corner]

proc buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc macro_offsets {macro_buffers corner mean} {
  set pins [lmap {buffer info} $macro_buffers {lindex $info 0}]
  set arrivals [dict get [clock_arrivals core_clk $pins] $corner]
  set offsets {}
  dict for {buffer info} $macro_buffers {
    dict set offsets $buffer [expr {[dict get $arrivals [get_full_name [lindex $info 0]]] - $mean}]
  }
  return $offsets
}

set leaf_offsets [macro_offsets $macro_buffers $slow_corner $flop_mean]
set moved {}
dict for {buffer offset} $leaf_offsets {
  set parent_net [lindex [dict get $macro_buffers $buffer] 1]
  set driver [$parent_net getFirstOutput]
  if {$offset <= 0 || $driver eq "NULL"} {
    continue
  }
  set input [buffer_input $buffer]
  $input disconnect
  $input connect [[buffer_input [$driver getInst]] getNet]
  lappend moved $buffer
}
estimate_parasitics -placement

set upper_offsets [macro_offsets $macro_buffers $slow_corner $flop_mean]
foreach buffer $moved {
  set leaf_offset  [dict get $leaf_offsets $buffer]
  set upper_offset [dict get $upper_offsets $buffer]
  if {abs($upper_offset) < abs($leaf_offset)} {
    set level "one level up"
  } else {
    set level "at the leaf level"
    set input [buffer_input $buffer]
    $input disconnect
    $input connect [lindex [dict get $macro_buffers $buffer] 1]
  }
  puts [format "post_cts: %s %+6.1f ps from the flop mean at the leaf level, %+6.1f ps one level up, kept %s" \
    [$buffer getName] $leaf_offset $upper_offset $level]
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# AXI clock root delay
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] axi_clock_balance.tcl]

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Scan chain order against the built tree
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_reorder.tcl]

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again now. The flow unsets SDC_FILE after synthesis.
set ::clock_tree_built 1
read_sdc $::env(BME_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree report
# ---------------------------------------------------------------------------
report_clock_spread core_clk [concat $flop_sinks [lmap entry $::macro_clock_pins {lindex $entry 2}]]
report_clock_spread axi_clk [all_registers -clock axi_clk -clock_pins]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Setup first, with the flow's cell list. Hold is repaired next with the
# platform's delay cells (HB1xp67 to HB4xp67, LVT) allowed as well: the
# hold repair picks the buffer with the most delay per area, and HB4xp67
# gives 2.6 times the delay of BUFx2 for 1.4 times its area at FF. The
# setup repair above never sees them.
repair_timing_helper -setup

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {![llength $delay_cells]} {
  error "no HB delay cells in the libraries"
}
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
