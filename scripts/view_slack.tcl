# ===========================================================================
# view_slack.tcl : worst slack of the hand-off views in OpenSTA
# ===========================================================================

source [file join [file dirname [info script]] level.tcl]

set mode   $::env(BME_MODE)
set corner $::env(BME_CORNER)

foreach file $::env(BME_LIBS) {
  read_liberty $file
}
read_verilog $::env(BME_NETLIST)
link_design $design
read_sdc $::env(BME_SDC)
read_spef $::env(BME_SPEF)

# Timer settings that are no SDC command, as in sign-off
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A driver without parasitics is judged by its loads: one that drives no
# pin (a clock tree's dummy load, an unread input port) has no wire to
# extract, and one that drives a pin is a fault. So is a driver whose
# network misses one of its load pins (partially annotated). The views
# check fails on either kind.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated ""
set partial ""
set section ""
set loaded {}
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    # An input port drives the top net of its own name.
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      lappend loaded "$name (not found)"
      continue
    }
    if {$net ne ""} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction != output"] \
                        [get_ports -quiet -of_objects $net -filter "direction != input"]]
      if {[llength $loads] > 0} {
        lappend loaded $name
      }
    }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    lappend missing $name
  } elseif {[string trim $line] ne "" && $section ne "" && ![regexp {^ \S+$} $line]} {
    puts "view_slack: FAIL: cannot read the line '$line' of report_parasitic_annotation"
    exit 1
  }
}
if {$unannotated eq "" || $partial eq ""} {
  puts "view_slack: FAIL: cannot read report_parasitic_annotation"
  exit 1
}

# ---------------------------------------------------------------------------
# Registers without a clock
# ---------------------------------------------------------------------------
# A register whose clock pin sees no rising or no falling edge has no check,
# so no slack shows it.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Worst slack
# ---------------------------------------------------------------------------
# Register and output ends apart, as sign-off reports them. A group's
# worst register end comes after its output ends at most, and there are
# fewer than 200 of those.
proc worst {side ends} {
  if {$ends eq "output"} {
    set paths [sta::find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    if {([$path pin] ne "NULL" && [[$path pin] is_top_level_port]) != ($ends eq "output")} continue
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

set setup  [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold   [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

puts "view_slack: $mode $corner unannotated $unannotated loaded [llength $loaded] [lrange $loaded 0 2]"
puts "view_slack: $mode $corner partial $partial missing [llength $missing] [lrange [lsort $missing] 0 2]"
puts "view_slack: $mode $corner unclocked [llength $unclocked] [lrange [lsort $unclocked] 0 2]"
puts "view_slack: $mode $corner setup $setup hold $hold\
  register_setup [worst max register] output_setup [worst max output]\
  register_hold [worst min register] output_hold [worst min output]"
