# ===========================================================================
# accumulator_loop.tcl : accumulator loop paths at SS with OCV
# ===========================================================================
# Run from the checkout's root: openroad -no_init -exit this file. BME_LEVEL
# names the level, BME_ODB and BME_SPEF the final database and its
# parasitics, BME_SDC the constraints. Reports every panel's loop from
# stage W through the forwarding mux and the saturating add back to W at
# SS, with the func SDC's derates and uncertainty and propagated clocks,
# and fails if any of them has negative slack.

source [file join [file dirname [info script]] level.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set odb_file [expr {[info exists ::env(BME_ODB)] ? $::env(BME_ODB) : "$results/6_final.odb"}]
set spef     [expr {[info exists ::env(BME_SPEF)] ? $::env(BME_SPEF) : "$results/6_final.spef"}]
set sdc_file [expr {[info exists ::env(BME_SDC)] ? $::env(BME_SDC) : $func_sdc}]

if {[catch {
  foreach file [list $odb_file $spef $sdc_file] {
    if {![file readable $file]} {
      error "$file is not readable"
    }
  }
  read_db $odb_file
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    error "$odb_file holds [$block getName], not the level $level ($design)"
  }

  read_corner_libraries SS

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Stage W registers of every panel
  set loop_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *u_acc_store/w_data*]
  if {![llength $loop_flops]} {
    error "no stage W register found"
  }

  # One per bit of the 64-bit bank word, in each panel of 64 stream bits
  set stream_bits 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^re_tdata\[\d+\]$} [$bterm getName]]} {
      incr stream_bits
    }
  }
  set panels [expr {$stream_bits / 64}]
  set by_panel {}
  foreach flop $loop_flops {
    if {![regexp {g_panel\\?\[(\d+)\\?\]} [get_full_name $flop] -> panel]} {
      error "no panel number in [get_full_name $flop]"
    }
    dict incr by_panel $panel
  }
  if {$panels == 0 || [dict size $by_panel] != $panels || [lsort -unique [dict values $by_panel]] ne "64"} {
    error "stage W registers by panel {$by_panel}, expected 64 in each of $panels panels"
  }

  set starts [get_pins -of_objects $loop_flops -filter "direction == input && name == CLK"]
  set ends   [get_pins -of_objects $loop_flops -filter "direction == input && name == D"]
  puts "stage W registers: [llength $loop_flops]"

  report_checks -path_delay max -from $starts -to $ends -group_path_count 3 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -from $starts -to $ends -group_path_count 100000 \
    -endpoint_path_count 1 -format end

  set worst [sta::worst_slack_cmd max]
  set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 100000 -endpoint_path_count 1]
  set failing 0
  set worst_loop 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    set worst_loop [expr {min($worst_loop, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "loop endpoints %d, worst loop slack %.1f ps, negative %d" [llength $paths] $worst_loop $failing]
  if {![llength $paths]} {
    error "no loop path was found"
  }
  if {[llength $paths] != [llength $loop_flops]} {
    error "[llength $paths] loop endpoints for [llength $loop_flops] stage W registers"
  }
  if {$failing} {
    error "$failing loop endpoints have negative slack"
  }

  # ECO 1's taps load one carry net of each add. BME_CARRY_NETS names
  # the edit-point list that gives them.
  if {[info exists ::env(BME_CARRY_NETS)]} {
    puts ""
    puts "carry nets with the saturation taps, at SS:"
    set file [open $::env(BME_CARRY_NETS)]
    set carries 0
    while {[gets $file line] >= 0} {
      if {[lindex $line 0] ne "carry"} {
        continue
      }
      set name [string map {\[ \\[ \] \\]} [lindex $line 4]]
      set net [get_nets -quiet $name]
      if {![llength $net]} {
        error "carry net [lindex $line 4] not found"
      }
      report_net -digits 1 [get_full_name $net]
      incr carries
    }
    close $file
    if {$carries != 2 * $panels} {
      error "$carries carry nets listed for $panels panels"
    }
  }
} message]} {
  puts "accumulator_loop: FAIL ($message)"
  exit 1
}
puts "accumulator_loop: PASS"
exit 0
