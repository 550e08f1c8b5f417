# ===========================================================================
# hold.tcl : threshold-voltage repair of hold on the routed bogra_bme_p4
# ===========================================================================
# The repair stage routes every net again, which moves the extracted delay
# of short paths as well: in run n4 a scan path inside panel 1 (QN of a
# ranker register straight into the SI pin of an accumulator store
# register, whose clock comes 29 ps later) went from +8.3 ps before the
# stage to -2.8 ps at FF after it, as the stage's own extracted report and
# the sign-off run both showed. This stage reads the repair stage's final
# database and its extraction and, for each endpoint under
# BME_HOLD_TARGET ps of hold at either corner, gives one cell of its worst
# hold path its slower threshold-voltage twin (SLVT to LVT, LVT to RVT),
# nearest the endpoint first. The twin has the same footprint and pins,
# so no cell moves and no wire changes. A swap that brings setup under
# BME_HOLD_SETUP_FLOOR ps (or under the setup before the stage, if that
# is lower) is taken back. The stage fails if hold is still negative
# after BME_HOLD_ROUNDS rounds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_pre_hold.odb 6_pre_eco.sdc
# The Makefile gives this stage the RVT flavour as well (its Liberty at
# both corners comes with the load): the cells of each flavour's LEF that
# the database does not hold yet are read into it, so that a swap can find
# its twin, and the final database carries them to the report and GDS.
foreach lef $::env(ADDITIONAL_LEFS) {
  set lib_name [file rootname [file tail $lef]]
  if {[string match asap7sc7p5t_28_*_1x_* $lib_name] && [[ord::get_db] findLib $lib_name] eq "NULL"} {
    read_lef -library $lef
  }
}
if {[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] eq "NULL"} {
  utl::error FLW 9344 "HOLD: the RVT cells are not loaded (ASAP7_USE_VT is $::env(ASAP7_USE_VT))"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_pre_hold.spef
}

proc hold_paths {} {
  return [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$::env(BME_HOLD_TARGET) * 1e-12}]]]
}

# Worst slack over the worst path of every path group. After a swap on a
# database whose pin slacks had been read, sta::worst_slack_cmd max gave
# -603 ps on run n4 where every group's worst path stayed at +17.66 ps (an
# out-of-date incremental figure), so the stage reads the paths themselves.
proc worst_slack {min_max} {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 9345 "HOLD: no $min_max path is timed"
  }
  return [sta::time_ui_sta $worst]
}

proc hold_report {when} {
  utl::report [format "HOLD %-7s setup %.2f ps, hold %.2f ps, %d endpoints under %s ps of hold" \
    $when [expr {[worst_slack max] * 1e12}] [expr {[worst_slack min] * 1e12}] \
    [llength [hold_paths]] $::env(BME_HOLD_TARGET)]
}

# The next slower twin of a master, or "" if it has none
proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    return $twin
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return $twin
  }
  return ""
}

hold_report before
set setup_before [worst_slack max]
set floor [expr {min($setup_before, $::env(BME_HOLD_SETUP_FLOOR) * 1e-12)}]

set db [ord::get_db]
set swaps [open $::env(RESULTS_DIR)/6_hold_swap.txt w]
set swapped 0
for {set round 1} {$round <= $::env(BME_HOLD_ROUNDS)} {incr round} {
  # A swap rebuilds the timing graph, which leaves earlier path objects
  # dangling (reading one crashed the timer on run n4), so a round keeps
  # the endpoints' names and finds each endpoint's path again before it
  # acts, and keeps the path's cells as database instances.
  set endpoints [lmap path [hold_paths] {get_full_name [get_property $path endpoint]}]
  if {![llength $endpoints]} {
    break
  }
  set round_swaps 0
  foreach endpoint $endpoints {
    set path [find_timing_paths -path_delay min -to [get_pins $endpoint]]
    if {[get_property $path slack] >= $::env(BME_HOLD_TARGET)} {
      continue
    }
    # Driving cells of the data path, nearest the endpoint first
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set drivers [linsert $drivers 0 [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    }
    unset path
    set done 0
    foreach inst $drivers {
      set name [$inst getName]
      if {[string match clkbuf* $name] || [string match clkload* $name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        continue
      }
      set twin [slower_twin $master]
      if {$twin eq ""} {
        continue
      }
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} {
        continue
      }
      set slack_before [get_property [get_pins $endpoint] slack_min]
      $inst swapMaster $twin_master
      set slack_after [get_property [get_pins $endpoint] slack_min]
      if {[worst_slack max] < $floor || $slack_after <= $slack_before} {
        $inst swapMaster [$db findMaster $master]
        utl::report "HOLD: $name $master -> $twin taken back (setup or no gain)"
        continue
      }
      puts $swaps [list $name $master $twin]
      utl::report [format "HOLD: %s %s -> %s, %s hold %.2f -> %.2f ps" $name $master $twin \
        $endpoint $slack_before $slack_after]
      incr swapped
      incr round_swaps
      set done 1
      break
    }
    if {!$done} {
      utl::warn FLW 9341 "HOLD: no cell of the path to $endpoint can be slowed"
    }
  }
  hold_report "round $round"
  if {!$round_swaps} {
    break
  }
}
close $swaps
utl::report "HOLD: $swapped cells given their slower twin in all"
hold_report after

if {[worst_slack min] < 0} {
  utl::error FLW 9342 [format "HOLD: hold is still %.2f ps" [expr {[worst_slack min] * 1e12}]]
}
if {[worst_slack max] < $floor} {
  utl::error FLW 9343 "HOLD: the swaps bring setup under the floor"
}

orfs_write_db $::env(RESULTS_DIR)/6_hold.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
