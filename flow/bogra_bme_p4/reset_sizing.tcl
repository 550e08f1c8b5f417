# ===========================================================================
# reset_sizing.tcl : stronger gates in the reset fan-out
# ===========================================================================
# Both resets are synchronous, so each reaches thousands of flops through
# the gates that synthesis built for reset and clear terms, with buffer
# trees of fan-out ten. Those gates meet the library's 320 ps slew limit,
# so repair_design leaves them, and repair_timing only takes paths that
# fail. The reset paths were still the slowest class of bogra_bme (a
# NAND2x1 driving nine slot-clear loads of a ranker at 244 ps). Here every
# gate between a reset port and the flops whose output slew at SS exceeds
# BME_RESET_SLEW ps takes the next drive strength of its own function,
# before legalization.

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set slew_limit $::env(BME_RESET_SLEW)

# ---------------------------------------------------------------------------
# Reset fan-out
# ---------------------------------------------------------------------------
# Gates from each reset port up to the first flop, latch, clock gate or
# macro. Cells marked dont_touch (the reset feed-through branches) stay.
set cone {}
foreach port $::env(BME_RESET_PORTS) {
  set nets [list [get_nets $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {[dict exists $cone $name] || [regexp {^(SDF|DFF|DLL|DHL|ICG|fake)} [get_property $cell ref_name]]} {
          continue
        }
        dict set cone $name $cell
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set nets $next
  }
}

# ---------------------------------------------------------------------------
# Sizing
# ---------------------------------------------------------------------------
# The platform keeps the x1p* and xp* sizes out, so the next size is the
# smallest allowed drive above the present one.
proc next_drive {master} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> function drive suffix flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach candidate [get_lib_cells -quiet */${function}x*_ASAP7_75t_${flavour}] {
    set name [get_name $candidate]
    if {![regexp "^${function}x(\\d+)${suffix}_ASAP7_75t_${flavour}\$" $name -> other]} {
      continue
    }
    if {$other > $drive && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

set resized 0
set kept 0
dict for {name cell} $cone {
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    continue
  }
  set worst 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {max($worst, [get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
  }
  if {$worst <= $slew_limit} {
    continue
  }
  set master [get_property $cell ref_name]
  set stronger [next_drive $master]
  if {$stronger eq ""} {
    incr kept
    utl::report [format "Reset sizing: %s (%s, %.0f ps) has no stronger size" $name $master $worst]
    continue
  }
  replace_cell $cell $stronger
  incr resized
}
utl::report [format "Reset sizing: %d gates in the reset fan-out, %d made stronger, %d at their largest size" \
  [dict size $cone] $resized $kept]
