# ===========================================================================
# hold_classes.tcl : hold repair buffers by endpoint class
# ===========================================================================
# Sorts every cell that hold repair inserted (instances hold<n>, with or
# without a module path) by what its chain drives and where it starts:
#
#   macro     an input pin of a memory macro (data, address, enables)
#   scan      a scan input (SI) of a scan flop: a shift path
#   axi_core  an axi_clk register driving a core_clk register
#   core_axi  a core_clk register driving an axi_clk register
#   port      a chain that starts at an input port
#   other     any other register-to-register path
#
# A chain that drives pins of several classes counts once, in the first
# class of the list above that it reaches. The report also gives the
# endpoints of each class, the masters used and the delay cells among them.
# Environment: BME_LEVEL (level), BME_ODB (database), BME_SDC (constraints,
# for the clocks).

source [file join [file dirname [info script]] level.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set odb_file [expr {[info exists ::env(BME_ODB)] ? $::env(BME_ODB) : "$results/6_final.odb"}]
set sdc_file [expr {[info exists ::env(BME_SDC)] ? $::env(BME_SDC) : $func_sdc}]

set classes {macro scan axi_core core_axi port other}

if {[catch {
  foreach file [list $odb_file $sdc_file] {
    if {![file readable $file]} {
      error "$file is not readable"
    }
  }
  read_db $odb_file
  if {[[ord::get_db_block] getName] ne $level} {
    error "$odb_file holds [[ord::get_db_block] getName], not the level $level"
  }
  read_corner_libraries FF
  read_sdc $sdc_file

  set block [ord::get_db_block]

  # Register domains by instance
  set domain {}
  foreach clock {core_clk axi_clk} {
    set registers [all_registers -clock $clock -edge_triggered -cells]
    if {![llength $registers]} {
      error "no register is clocked by $clock"
    }
    foreach cell $registers {
      dict set domain [get_full_name $cell] $clock
    }
  }

  # Cells inserted inside a module carry its path (u_regfile/hold123).
  proc is_hold {inst} {
    regexp {(^|/)hold[0-9]+$} [$inst getName]
  }
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }
  proc input_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  set buffers {}
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    error "no hold buffer (hold<n>) in $odb_file"
  }

  # Chain heads: hold buffers whose input is not driven by another one.
  set count  [dict create]
  set ends   [dict create]
  set masters [dict create]
  foreach class $classes {
    dict set count $class 0
    dict set ends $class {}
  }
  set seen 0
  foreach head $buffers {
    set net [input_net $head]
    if {$net eq "NULL"} {
      error "hold buffer [$head getName] has no input net"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
      continue
    }

    # Start of the chain
    set start_clock ""
    set from_port 0
    if {$driver eq "NULL"} {
      set from_port [expr {[llength [$net getBTerms]] > 0}]
      if {!$from_port} {
        error "net [$net getName] before [$head getName] has no driver"
      }
    } else {
      set name [[$driver getInst] getName]
      if {[dict exists $domain $name]} {
        set start_clock [dict get $domain $name]
      }
    }

    # Every buffer of the chain and every pin that it drives
    set chain {}
    set sinks {}
    set todo [list $head]
    while {[llength $todo]} {
      set inst [lindex $todo 0]
      set todo [lrange $todo 1 end]
      lappend chain $inst
      set out [output_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_hold [$iterm getInst]]} {
          lappend todo [$iterm getInst]
        } else {
          lappend sinks $iterm
        }
      }
      foreach bterm [$out getBTerms] {
        lappend sinks $bterm
      }
    }

    set found {}
    foreach sink $sinks {
      if {[string match *dbBTerm* $sink]} {
        lappend found other
        continue
      }
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend found macro
      } elseif {$pin eq "SI"} {
        lappend found scan
      } elseif {$from_port} {
        lappend found port
      } else {
        set end_clock [expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : ""}]
        if {$start_clock eq "axi_clk" && $end_clock eq "core_clk"} {
          lappend found axi_core
        } elseif {$start_clock eq "core_clk" && $end_clock eq "axi_clk"} {
          lappend found core_axi
        } else {
          lappend found other
        }
      }
    }
    set class other
    foreach candidate $classes {
      if {$candidate in $found} {
        set class $candidate
        break
      }
    }
    dict incr count $class [llength $chain]
    incr seen [llength $chain]
    foreach sink $sinks {
      if {![string match *dbBTerm* $sink]} {
        dict lappend ends $class "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      }
    }
    foreach inst $chain {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  if {$seen != [llength $buffers]} {
    error "chains hold $seen of [llength $buffers] hold buffers"
  }

  set total [llength $buffers]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
    }
  }
  puts [format "hold_classes: %s" $odb_file]
  puts [format "hold_classes: %d hold buffers, %.1f%% of %d standard cells" \
    $total [expr {100.0 * $total / $cells}] $cells]
  puts [format "hold_classes: %-9s %8s %6s %10s" class buffers share endpoints]
  foreach class $classes {
    set n [dict get $count $class]
    puts [format "hold_classes: %-9s %8d %5.1f%% %10d" $class $n \
      [expr {100.0 * $n / $total}] [llength [lsort -unique [dict get $ends $class]]]]
  }
  foreach {master n} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "hold_classes: master %-22s %6d" $master $n]
  }
} message]} {
  puts "hold_classes: ERROR $message"
  puts "hold_classes: FAIL"
  exit 1
}
puts "hold_classes: done"
