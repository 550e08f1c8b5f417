# ===========================================================================
# utilization.tcl : core utilization at the start and end
# ===========================================================================

source [file join [file dirname [info script]] level.tcl]

set odb_file   [expr {[info exists ::env(BME_ODB)] ? $::env(BME_ODB) : "$results/2_floorplan.odb"}]
set start_file [expr {[info exists ::env(BME_START_ODB)] ? $::env(BME_START_ODB) : ""}]

set start_low  50.0
set start_high 56.0

# Standard cells, taps and macros over the core. Fill and decap cells are
# spacers in the ASAP7 LEF and are left out.
proc utilization {block} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set core  [$block getCoreArea]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $scale / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $scale / $scale}]
  if {$core_area <= 0.0 || $count == 0} {
    error "[$block getName] has no core area or no placed cells"
  }
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area $count]
}

proc load_block {file} {
  if {![file readable $file]} {
    error "$file is not readable"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$file holds no block"
  }
  if {[[$chip getBlock] getName] ne $::design} {
    error "$file holds [[$chip getBlock] getName], not the level $::level ($::design)"
  }
  return [$chip getBlock]
}

proc report {label file figures} {
  lassign $figures percent cells macros core count
  puts [format "%-6s %s" $label $file]
  puts [format "       cells and taps %10.1f um2  (%d instances)" $cells $count]
  puts [format "       macros         %10.1f um2" $macros]
  puts [format "       core           %10.1f um2" $core]
  puts [format "       utilization    %10.2f %%" $percent]
}

# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------
if {[catch {
  if {$start_file eq ""} {
    set start_file $odb_file
    set end_file ""
  } else {
    set end_file $odb_file
  }

  set start [utilization [load_block $start_file]]
  report start $start_file $start
  set start_percent [lindex $start 0]

  if {$end_file ne ""} {
    set end [utilization [load_block $end_file]]
    report end $end_file $end
    puts [format "end against start: %+.2f points (%.2f %% to %.2f %%)" \
      [expr {[lindex $end 0] - $start_percent}] $start_percent [lindex $end 0]]
  }
} message]} {
  puts "utilization: FAIL ($message)"
  exit 1
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$start_percent < $start_low || $start_percent > $start_high} {
  puts [format "utilization: FAIL (start %.2f %% outside %.0f to %.0f %%)" $start_percent $start_low $start_high]
  exit 1
}
puts [format "utilization: PASS (start %.2f %% within %.0f to %.0f %%)" $start_percent $start_low $start_high]
exit 0
