# ===========================================================================
# failing_endpoints.tcl : failing endpoints by class and clock pair
# ===========================================================================
# Run from the checkout's root: openroad -no_init -exit this file. BME_ODB
# and BME_SPEF name a routed database and its SS parasitics, BME_SDC the
# functional constraints to time it with, BME_LIST the file that gets every
# failing setup endpoint. A class is the pair of units (the u_ and g_
# instances of the hierarchy, or the port) that a path starts and ends in.
# The summary prints each class's count and worst slack, by clock pair.

source [file join [file dirname [info script]] libraries.tcl]

set odb_file  $::env(BME_ODB)
set spef      $::env(BME_SPEF)
set sdc_file  $::env(BME_SDC)
set list_file $::env(BME_LIST)

# Unit of a pin: the u_ and g_ instances above it, indices dropped
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[\d+\]$} $name {} name
    return "port $name"
  }
  set path [string map {\\ ""} $name]
  set parts {}
  foreach part [lrange [split $path /.] 0 end-2] {
    regsub -all {\[\d+\]} $part {} part
    if {[string match u_* $part] || [string match g_* $part]} {
      lappend parts $part
    }
  }
  if {![llength $parts]} {
    return "top"
  }
  return [join $parts .]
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
  read_spef $spef

  report_tns -digits 1
  report_wns -digits 1

  # Every failing endpoint, worst path of each
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set out [open $list_file w]
  puts $out [format "%-9s %-21s %-44s %-40s %s" slack_ps clocks class endpoint startpoint]
  set rows {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set launch  [get_property [get_property $path startpoint_clock] full_name]
    set capture [get_property [get_property $path endpoint_clock] full_name]
    set class "[unit_of $start] -> [unit_of $end]"
    set slack [get_property $path slack]
    lappend rows [list $slack "$launch>$capture" $class [get_full_name $end] [get_full_name $start]]
  }
  set rows [lsort -real -index 0 $rows]
  foreach row $rows {
    lassign $row slack clocks class end start
    puts $out [format "%-9.1f %-21s %-44s %-40s %s" $slack $clocks $class $end $start]
  }
  close $out

  # Classes by clock pair
  set summary {}
  foreach row $rows {
    lassign $row slack clocks class end start
    set key [list $clocks $class]
    if {![dict exists $summary $key]} {
      dict set summary $key [list 0 $slack $end $start]
    }
    lassign [dict get $summary $key] count worst worst_end worst_start
    dict set summary $key [list [incr count] $worst $worst_end $worst_start]
  }
  puts ""
  puts "failing setup endpoints: [llength $rows]"
  puts [format "%-21s %-44s %6s %9s  %s" clocks class count worst_ps "worst endpoint, startpoint"]
  foreach key [lsort -index 0 [dict keys $summary]] {
    lassign [dict get $summary $key] count worst worst_end worst_start
    puts [format "%-21s %-44s %6d %9.1f  %s, %s" {*}$key $count $worst $worst_end $worst_start]
  }

  set by_pair {}
  foreach row $rows {
    dict incr by_pair [lindex $row 1]
  }
  puts ""
  foreach pair [lsort [dict keys $by_pair]] {
    puts [format "clock pair %-21s %6d endpoints" $pair [dict get $by_pair $pair]]
  }

  # Worst path of each clock pair, failing or not
  puts ""
  foreach launch {core_clk axi_clk} {
    foreach capture {core_clk axi_clk} {
      set worst [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1]
      if {![llength $worst]} {
        puts [format "worst %-21s no path" "$launch>$capture"]
        continue
      }
      set path [lindex $worst 0]
      puts [format "worst %-21s %9.1f ps  %s -> %s" "$launch>$capture" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
} message]} {
  puts "failing_endpoints: FAIL ($message)"
  exit 1
}
puts "failing_endpoints: done, [llength $rows] endpoints listed in $list_file"
exit 0
