# ===========================================================================
# clock_tree.tcl : core clock insertion delay and skew
# ===========================================================================

source [file join [file dirname [info script]] level.tcl]

set odb_file [expr {[info exists ::env(BME_ODB)] ? $::env(BME_ODB) : "$results/6_final.odb"}]
set sdc_file [expr {[info exists ::env(BME_SDC)] ? $::env(BME_SDC) : $func_sdc}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir  $platform/lib/NLDM

set insertion_limit 350.0
set skew_limit       80.0

set corners {ss SS tt TT ff FF}

# A leaf net of a built tree drives a cluster of sinks. A clock net with
# more loads than this means that no tree has been built.
set leaf_fanout_limit 100

# ---------------------------------------------------------------------------
# Sink arrivals
# ---------------------------------------------------------------------------
# Late arrival of the rising edge at every sink, in ps, by clock and corner:
# {clock {corner {pin_name ps}}}. Every register clock pin (flops, lockup
# latches, macro read clocks) and every macro pin that Liberty marks as a
# clock (the register files' wclk too) is a sink. Clock gates are tree
# nodes, and their flops are sinks.
proc sink_arrivals {sinks} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      set name [get_full_name $pin]
      if {![dict exists $found $clock $corner $name] || $time > [dict get $found $clock $corner $name]} {
        dict set found $clock $corner $name $time
      }
    }
    $paths finish
  }
  return $found
}

proc spread {times} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Output pins that drive the clock networks of the sinks, buffers and
# clock gates included, by their STA names.
proc clock_drivers {sinks} {
  set drivers {}
  set visited {}
  set frontier $sinks
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
        foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
          if {[sta::is_clock $input]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $drivers]
}

# Drivers that the SPEF leaves wholly or partly without parasitics.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  set code [catch {report_parasitic_annotation -report_unannotated} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error "report_parasitic_annotation: $message"
  }
  set found {}
  foreach line [split $text "\n"] {
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {[regexp {^ (\S+)$} $line -> pin]} {
      dict set found $pin 1
    } elseif {![regexp {^  \S+$} $line]} {
      error "unparsed line of report_parasitic_annotation: $line"
    }
  }
  return $found
}

if {[catch {

  # -------------------------------------------------------------------------
  # Database and libraries
  # -------------------------------------------------------------------------
  foreach file [list $odb_file $sdc_file] {
    if {![file readable $file]} {
      error "$file is not readable"
    }
  }
  read_db $odb_file
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    error "$odb_file holds [$block getName], not the level $level ($design)"
  }

  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    # The releases that the flow's platform reads: the kit also holds a
    # later SIMPLE RVT FF library, which the flow does not use.
    foreach vt {LVT SLVT RVT} {
      foreach family {AO INVBUF OA SEQ SIMPLE} release {211120 220122 211120 220123 211120} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${release}.lib*]
        if {[llength $files] != 1} {
          error "expected one $family $vt $tag library in $lib_dir, found [llength $files]"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach macro {fakeregfile_128x64 fakeram7_128x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }

  # -------------------------------------------------------------------------
  # Constraints and parasitics
  # -------------------------------------------------------------------------
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # The kit has one extraction corner, so one SPEF serves every corner.
  set spef [expr {[info exists ::env(BME_SPEF)] ? $::env(BME_SPEF) : ""}]
  if {$spef eq ""} {
    # The tree is routed on M4 and above, so clock wires are estimated on M5
    # as in the flow, not at the platform's 51 ohm/um.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated from placement (platform layer RC, clock wires on M5)"
  } else {
    if {![file readable $spef]} {
      error "$spef is not readable"
    }
    foreach corner [dict keys $corners] {
      read_spef -corner $corner $spef
    }
    puts "parasitics: $spef at [join [dict keys $corners] {, }]"
  }

  # -------------------------------------------------------------------------
  # Sinks
  # -------------------------------------------------------------------------
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  # Each register file has rclk and wclk, the sequence store has clk. Every
  # panel of 64 stream bits has two register files, and there is one store.
  set macro_sinks 0
  set macros [get_cells -quiet -filter "ref_name =~ fake*"]
  set stream_bits [llength [get_ports -quiet {re_tdata[*]}]]
  if {![llength $macros] || [llength $macros] != 2 * $stream_bits / 64 + 1} {
    error "$odb_file holds [llength $macros] macros for $stream_bits stream bits"
  }
  foreach inst $macros {
    set expected [expr {[get_property $inst ref_name] eq "fakeregfile_128x64" ? 2 : 1}]
    set found 0
    foreach pin [get_pins -of_objects $inst] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        dict set sinks [get_full_name $pin] $pin
        incr found
      }
    }
    if {$found != $expected} {
      error "[get_full_name $inst] has $found clock pins, expected $expected"
    }
    incr macro_sinks $found
  }

  set widest 0
  dict for {name pin} $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "sink $name is not connected"
    }
    set widest [expr {max($widest, [llength [[$iterm getNet] getITerms]] - 1)}]
  }
  if {$widest > $leaf_fanout_limit} {
    error "a clock net drives $widest sinks, so the database has no built tree"
  }

  set drivers [clock_drivers [dict values $sinks]]
  if {$spef ne ""} {
    set bare [unannotated_drivers]
    set missing {}
    foreach driver $drivers {
      if {[dict exists $bare $driver]} {
        lappend missing $driver
      }
    }
    if {[llength $missing]} {
      error "[llength $missing] clock nets lack parasitics in the SPEF: [lrange $missing 0 4]"
    }
  }

  # -------------------------------------------------------------------------
  # Arrivals, with and without derates
  # -------------------------------------------------------------------------
  set derated [sink_arrivals [dict values $sinks]]
  unset_timing_derate
  set plain [sink_arrivals [dict values $sinks]]

  set reached {}
  dict for {clock by_corner} $derated {
    dict for {corner times} $by_corner {
      foreach name [dict keys $times] {
        dict set reached $corner $name 1
      }
    }
  }
  foreach corner [dict keys $corners] {
    set missing {}
    foreach name [dict keys $sinks] {
      if {![dict exists $reached $corner $name]} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      error "[llength $missing] sinks get no propagated clock at $corner: [lrange $missing 0 4]"
    }
  }
  foreach clock {core_clk axi_clk} {
    foreach corner [dict keys $corners] {
      if {![dict exists $derated $clock $corner] || ![dict exists $plain $clock $corner]} {
        error "$clock reaches no sink at $corner"
      }
    }
  }

} message]} {
  puts "clock_tree: FAIL ($message)"
  exit 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "database $odb_file"
puts "sinks    [dict size $sinks] ($macro_sinks clock pins of [llength $macros] macros), widest clock net $widest sinks, [llength $drivers] clock nets"
set ratio [expr {[lindex [spread [dict values [dict get $derated core_clk ss]]] 3] /
                 [lindex [spread [dict values [dict get $plain core_clk ss]]] 3]}]
puts "arrivals late, rising edge, propagated, from the clock port"
puts [format "derates  the SDC's, included: the latest arrival at SS is %.3f times that without derates (no-der)" $ratio]
puts ""
puts [format "%-9s %-6s %6s %8s %8s %8s %8s %12s %12s" clock corner sinks min mean max skew "max no-der" "skew no-der"]

set failures {}
foreach clock {core_clk axi_clk} {
  foreach corner [dict keys $corners] {
    lassign [spread [dict values [dict get $derated $clock $corner]]] count low mean high skew
    lassign [spread [dict values [dict get $plain $clock $corner]]] - - - plain_high plain_skew
    puts [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %12.1f %12.1f" \
      $clock $corner $count $low $mean $high $skew $plain_high $plain_skew]
    if {$clock ne "core_clk"} {
      continue
    }
    if {$high > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps > %.0f" $corner $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps > %.0f" $corner $skew $skew_limit]
    }
  }
}

# Earliest and latest core_clk sinks
puts ""
foreach corner [dict keys $corners] {
  set ordered [lsort -real -stride 2 -index 1 [dict get $derated core_clk $corner]]
  puts [format "%-6s earliest %-48s %7.1f ps   latest %-48s %7.1f ps" $corner \
    [lindex $ordered 0] [lindex $ordered 1] [lindex $ordered end-1] [lindex $ordered end]]
}

# AXI root delay against the core tree at the register file
puts ""
puts [format "%-6s %18s %18s %12s" corner "axi_clk mean" "core_clk regfile" "difference"]
foreach corner [dict keys $corners] {
  set regfile {}
  dict for {name time} [dict get $derated core_clk $corner] {
    if {[regexp {^u_regfile[./]} $name]} {
      lappend regfile $time
    }
  }
  if {![llength $regfile]} {
    puts "clock_tree: FAIL (no core_clk sink in u_regfile at $corner)"
    exit 1
  }
  set axi_mean  [lindex [spread [dict values [dict get $derated axi_clk $corner]]] 2]
  set core_mean [lindex [spread $regfile] 2]
  puts [format "%-6s %15.1f ps %15.1f ps %+9.1f ps" $corner $axi_mean $core_mean [expr {$axi_mean - $core_mean}]]
}

puts ""
if {[llength $failures]} {
  puts "clock_tree: FAIL ([join $failures {, }])"
  exit 1
}
puts "clock_tree: PASS (core_clk insertion at most $insertion_limit ps and skew at most $skew_limit ps at SS, TT and FF)"
exit 0
