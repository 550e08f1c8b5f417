# ===========================================================================
# scan_reorder.tcl : scan chain order by clock arrival, after the tree
# ===========================================================================
# Sourced by post_cts.tcl once the tree is built and its clocks propagated,
# before timing repair. The chains were stitched by placement alone, so
# neighbours on a chain often hang on different branches of the tree (a
# gated branch beside a free one). A shift hop whose capturing flop is
# clocked later than its launching flop misses hold by that skew, and in the
# placed run three quarters of all hold buffers sat on such hops.
#
# Each chain keeps its flops, its ends and its lockup latch. Between two
# fixed elements (the first and last flop of each run of one clock), the
# flops are put in a new order, greedily from the previous one: the next is
# the one with the least cost, where cost is the distance in um plus a
# penalty for each ps by which it is clocked later than the previous flop
# at the fast corner. Hops then mostly go from a later clock to an earlier
# one or stay on one leaf, which holds by itself.

set block [ord::get_db_block]

# um of wire that one ps of late capture clock is worth. The hooks are
# sourced inside a procedure, so what the procedures share is global.
set ::sr_skew_weight 4.0
set hold_corner fast

proc sr_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The element that drives a scan input through buffers only: a flop (by its
# QN), a lockup latch, or a port. The buffers passed are appended to the
# variable named by buffers_var.
proc sr_source {iterm buffers_var} {
  upvar $buffers_var buffers
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    } elseif {[string match DLL* $master]} {
      return [list lockup $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend buffers $inst
      set net [[sr_input $inst] getNet]
    } else {
      error "scan input of [[$iterm getInst] getName] is driven by [$inst getName] ($master)"
    }
  }
  error "scan input of [[$iterm getInst] getName]: no source within 16 levels"
}

proc sr_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ---------------------------------------------------------------------------
# Chains as they are
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set successor {}
set old_buffers {}
set heads {}
foreach flop $flops {
  set buffers {}
  lassign [sr_source [$flop findITerm SI] buffers] kind source
  lappend old_buffers {*}$buffers
  if {$kind eq "flop"} {
    if {[dict exists $successor $source]} {
      error "[$source getName] drives two scan inputs"
    }
    dict set successor $source $flop
  } else {
    lappend heads $flop
  }
}

# Runs of one clock: from a head (after a port or a lockup latch) along the
# successors to the last flop before the next latch or the port.
set runs {}
set placed 0
foreach head $heads {
  set run [list $head]
  set flop $head
  while {[dict exists $successor $flop]} {
    set flop [dict get $successor $flop]
    lappend run $flop
    if {[llength $run] > [llength $flops]} {
      error "scan chain loop at [$flop getName]"
    }
  }
  lappend runs $run
  incr placed [llength $run]
}
if {$placed != [llength $flops]} {
  error "scan runs hold $placed of [llength $flops] scan flops"
}

# ---------------------------------------------------------------------------
# Clock arrivals at the fast corner
# ---------------------------------------------------------------------------
set ::sr_arrival {}
foreach clock {core_clk axi_clk} {
  set pins {}
  set owner {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend pins $pin
      dict set owner [get_full_name $pin] [$inst getName]
    }
  }
  set times [clock_arrivals $clock $pins]
  if {![dict exists $times $hold_corner]} {
    error "no $hold_corner corner arrival for $clock"
  }
  dict for {pin ps} [dict get $times $hold_corner] {
    dict set ::sr_arrival [dict get $owner $pin] $ps
  }
}
foreach flop $flops {
  if {![dict exists $::sr_arrival [$flop getName]]} {
    error "no clock arrival at [$flop getName]/CLK"
  }
  lassign [sr_center $flop] x y
  set ::sr_point($flop) [list [ord::dbu_to_microns [expr {round($x)}]] \
    [ord::dbu_to_microns [expr {round($y)}]] [dict get $::sr_arrival [$flop getName]]]
}

proc sr_cost {from to} {
  lassign $::sr_point($from) x0 y0 t0
  lassign $::sr_point($to) x1 y1 t1
  list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [expr {max(0.0, $t1 - $t0)}]
}

proc sr_measure {runs} {
  set length 0.0
  set late_hops 0
  set late_sum 0.0
  foreach run $runs {
    for {set i 1} {$i < [llength $run]} {incr i} {
      lassign [sr_cost [lindex $run [expr {$i - 1}]] [lindex $run $i]] distance late
      set length [expr {$length + $distance}]
      if {$late > 2.0} {
        incr late_hops
        set late_sum [expr {$late_sum + $late}]
      }
    }
  }
  list $length $late_hops $late_sum
}

lassign [sr_measure $runs] old_length old_late old_late_sum

# ---------------------------------------------------------------------------
# New order
# ---------------------------------------------------------------------------
set new_runs {}
foreach run $runs {
  if {[llength $run] < 4} {
    lappend new_runs $run
    continue
  }
  set first [lindex $run 0]
  set last  [lindex $run end]
  set free  [lrange $run 1 end-1]
  set order [list $first]
  lassign $::sr_point($first) cx cy ct
  set points [lmap flop $free {set ::sr_point($flop)}]
  while {[llength $free]} {
    set best_index -1
    set best_cost Inf
    set index 0
    foreach point $points {
      lassign $point x y t
      set cost [expr {abs($x - $cx) + abs($y - $cy) + $::sr_skew_weight * max(0.0, $t - $ct)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
      incr index
    }
    lappend order [lindex $free $best_index]
    lassign [lindex $points $best_index] cx cy ct
    set free [lreplace $free $best_index $best_index]
    set points [lreplace $points $best_index $best_index]
  }
  lappend order $last
  lappend new_runs $order
}

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------
set rewired 0
foreach run $new_runs {
  for {set i 1} {$i < [llength $run]} {incr i} {
    set from [lindex $run [expr {$i - 1}]]
    set to   [lindex $run $i]
    set qn [$from findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$from getName]"]
      $qn connect $net
    }
    set si [$to findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
      incr rewired
    }
  }
}

# Buffers of the old hops left without a load go, from the loads back.
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach buffer $old_buffers {
    set output ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] == 1
        && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set again 1
    } else {
      lappend kept $buffer
    }
  }
  set old_buffers $kept
}

# QN nets left with no load
foreach flop $flops {
  set net [[$flop findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    error "QN of [$flop getName] drives nothing after reordering"
  }
}

lassign [sr_measure $new_runs] new_length new_late new_late_sum
utl::report [format "Scan reorder: %d runs, %d flops, %d scan inputs moved, %d buffers removed" \
  [llength $runs] [llength $flops] $rewired $removed]
utl::report [format "Scan reorder: hop length %.0f um -> %.0f um; hops clocked >2 ps later at %s: %d (%.0f ps) -> %d (%.0f ps)" \
  $old_length $new_length $hold_corner $old_late $old_late_sum $new_late $new_late_sum]
