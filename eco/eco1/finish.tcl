# ===========================================================================
# finish.tcl : ECO 1 wiring into the edited database
# ===========================================================================
# The edited database keeps every held wire and the netlist's hierarchy,
# which a DEF does not carry: read back from DEF, the flat names lost
# 2,002 lines of their extraction in the final report. So the routed nets'
# wiring, taken from the scratch session's DEF by splice.py, is written
# into the edited database as the DEF reader would, point by point. The
# antennas are checked, the fill is put back, and 6_1_fill is written for
# the final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_edited.odb 6_frozen.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set out   $::env(RESULTS_DIR)

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------
set encoder [odb::dbWireEncoder]
set routes [open $out/eco1_routes.txt]
set spliced 0
while {[gets $routes line] >= 0} {
  set tokens [regexp -all -inline {\S+} $line]
  set name [lindex $tokens 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 9431 "ECO 1: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $encoder begin [odb::dbWire_create $net]

  # Statements: layer, then points ( x y [ext] ) with * for the last
  # coordinate, a via name or RECT ( dx1 dy1 dx2 dy2 ); NEW starts a path.
  set x 0
  set y 0
  set index 1
  set count [llength $tokens]
  set expect_layer 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set expect_layer 1
      incr index
      continue
    }
    if {$expect_layer} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        utl::error FLW 9432 "ECO 1: net $name: no layer $token"
      }
      $encoder newPath $layer ROUTED
      set expect_layer 0
      incr index
      continue
    }
    if {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
      $encoder addRect $dx1 $dy1 $dx2 $dy2
      incr index 7
      continue
    }
    if {$token eq "("} {
      set close [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
      set index [expr {$close + 1}]
      continue
    }
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
    } else {
      set via [$block findVia $token]
      if {$via eq "NULL"} {
        utl::error FLW 9433 "ECO 1: net $name: no via $token"
      }
      $encoder addVia $via
    }
    incr index
  }
  $encoder end
  incr spliced
}
close $routes
utl::report "ECO 1: wiring of $spliced nets written into the edited database"

# ---------------------------------------------------------------------------
# Checks, fill and hand-over
# ---------------------------------------------------------------------------
# The platform has no diode cell, so a violation fails the stage here,
# before fill, for the routing step to be changed.
check_placement
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antenna.rpt]
utl::report "ECO 1: $violations antenna violations after routing"
if {$violations > 0} {
  utl::error FLW 9434 "ECO 1: $violations nets break the antenna rule"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $out/6_1_fill.odb
file copy -force $out/6_frozen.sdc $out/6_1_fill.sdc
