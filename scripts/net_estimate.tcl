# ===========================================================================
# net_estimate.tcl : global-route estimate against extracted net load
# ===========================================================================
# Run from the checkout's root: openroad -no_init -exit this file. BME_GRT_ODB
# is a database after global routing, BME_SPEF the extracted parasitics of
# the routed result of the same netlist, BME_NETS a glob of the nets to
# compare and BME_COUNT how many to list. Prints the estimate at global
# route and the extracted value of each net's load and its driver's slew at
# SS, worst extracted slew first.

source [file join [file dirname [info script]] libraries.tcl]

set odb_file $::env(BME_GRT_ODB)
set spef     $::env(BME_SPEF)
set sdc_file $::env(BME_SDC)
set pattern  $::env(BME_NETS)
set count    [expr {[info exists ::env(BME_COUNT)] ? $::env(BME_COUNT) : 20}]

# Total capacitance and worst load slew of each net, in fF and ps
proc net_figures {nets} {
  set figures {}
  foreach net $nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set slew 0
    foreach pin $loads {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set cap [$net capacitance [sta::cmd_scene] max]
    dict set figures [get_full_name $net] [list [expr {$cap * 1e15}] $slew [llength $loads]]
  }
  return $figures
}

if {[catch {
  foreach file [list $odb_file $spef $sdc_file] {
    if {![file readable $file]} {
      error "$file is not readable"
    }
  }
  read_db $odb_file
  read_corner_libraries SS
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  set nets [get_nets $pattern]
  if {![llength $nets]} {
    error "no net matches $pattern"
  }

  # Estimate from the global route's guides
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  set estimate [net_figures $nets]

  # Extracted load of the routed result
  read_spef $spef
  set extracted [net_figures $nets]

  set rows {}
  dict for {name figures} $extracted {
    lappend rows [list $name {*}[dict get $estimate $name] {*}$figures]
  }
  set rows [lsort -real -decreasing -index 5 $rows]
  puts [format "%-24s %6s %9s %9s %10s %10s" net loads est_fF ext_fF est_slew ext_slew]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row name est_cap est_slew loads ext_cap ext_slew
    puts [format "%-24s %6d %9.1f %9.1f %10.1f %10.1f" $name $loads $est_cap $ext_cap $est_slew $ext_slew]
  }
  set ratio 0
  foreach row $rows {
    set ratio [expr {$ratio + [lindex $row 4] / max([lindex $row 1], 1e-3)}]
  }
  puts [format "nets %d, mean extracted/estimated load %.2f" [llength $rows] [expr {$ratio / [llength $rows]}]]
} message]} {
  puts "net_estimate: FAIL ($message)"
  exit 1
}
exit 0
