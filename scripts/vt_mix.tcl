# ===========================================================================
# vt_mix.tcl : share of SLVT standard cells
# ===========================================================================

source [file join [file dirname [info script]] level.tcl]

set odb_file [expr {[info exists ::env(BME_ODB)] ? $::env(BME_ODB) : "$results/6_final.odb"}]

# The specification's 25% can be tightened here, never loosened.
set ceiling 25
set limit   [expr {[info exists ::env(BME_SLVT_LIMIT)] ? $::env(BME_SLVT_LIMIT) : $ceiling}]

# ---------------------------------------------------------------------------
# Cell census
# ---------------------------------------------------------------------------
# Every standard cell counts, flops, clock buffers, clock gates and tie
# cells included. Fill, decap (LEF class CORE SPACER) and tap cells (CORE
# WELLTAP) are left out, and so are the macros.
if {[catch {
  if {![string is double -strict $limit] || $limit < 0 || $limit > $ceiling} {
    error "limit '$limit' is not a percentage from 0 to $ceiling"
  }
  if {![file readable $odb_file]} {
    error "$odb_file is not readable"
  }
  read_db $odb_file
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    error "$odb_file holds [$block getName], not the level $level ($design)"
  }

  set counted 0
  set excluded 0
  set macros 0
  set unknown {}
  set census [dict create L 0 SL 0 R 0 SRAM 0]
  set areas  [dict create L 0.0 SL 0.0 R 0.0 SRAM 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr excluded
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr census $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * double([$master getHeight])}]
    incr counted
  }
  if {[llength $unknown]} {
    error "cells of no ASAP7 flavour: [lrange [lsort -unique $unknown] 0 4]"
  }
  if {$counted == 0} {
    error "$odb_file holds no standard cells"
  }
} message]} {
  puts "vt_mix: FAIL ($message)"
  exit 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set total_area 0.0
dict for {flavour area} $areas {
  set total_area [expr {$total_area + $area}]
}
puts "database $odb_file"
puts [format "%-10s %8s %9s %9s" flavour cells share "of area"]
foreach flavour {L SL R SRAM} name {LVT SLVT RVT SRAM} {
  set cells [dict get $census $flavour]
  puts [format "%-10s %8d %8.2f%% %8.2f%%" $name $cells [expr {100.0 * $cells / $counted}] \
    [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts [format "%-10s %8d" counted $counted]
puts [format "%-10s %8d  fill, decap and tap cells, not counted" excluded $excluded]
puts [format "%-10s %8d  not counted" macros $macros]

set share [expr {100.0 * [dict get $census SL] / $counted}]
if {$share > $limit} {
  puts [format "vt_mix: FAIL (SLVT %.2f %% of cells, above %s %%)" $share $limit]
  exit 1
}
puts [format "vt_mix: PASS (SLVT %.2f %% of cells, at most %s %%)" $share $limit]
exit 0
