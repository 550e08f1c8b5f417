# ===========================================================================
# view_sdc.tcl : constraints of one mode and corner from the timer
# ===========================================================================

set mode   $::env(BME_MODE)
set corner $::env(BME_CORNER)
set raw    $::env(BME_RAW)

foreach file $::env(BME_LIBS) {
  read_liberty $file
}
read_db $::env(BME_ODB)
read_spef $::env(BME_SPEF)

# ---------------------------------------------------------------------------
# Committed constraints
# ---------------------------------------------------------------------------
# The budgets follow the built tree, as in sign-off: clocks are propagated
# and the SDC is read from the checkout's root.
set ::clock_tree_built 1
set here [pwd]
cd $::env(BME_ROOT)
source $::env(BME_MODE_SDC)
cd $here

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# A later set_load reaches the timer only once the SPEF is read again.
read_spef $::env(BME_SPEF)

write_sdc -no_timestamp -digits 6 $raw.sdc

# ---------------------------------------------------------------------------
# Reference pin arrivals
# ---------------------------------------------------------------------------
# An input or output delay with -reference_pin counts from the rising clock
# arrival at that pin, late for -max and early for -min.
set stream [open $raw.sdc]
set text [read $stream]
close $stream

set table [open $raw.arrival w]
puts $table "# corner $corner, mode $mode, times in ps"
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[info exists seen($name)]} continue
  set seen($name) 1
  set pin [get_pins $name]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $table [format "%s\t%.4f\t%.4f" $name $early $late]
  puts [format "view_sdc: %s %s reference %s early %.2f ps, late %.2f ps" $mode $corner $name $early $late]
}
close $table

puts [format "view_sdc: %s %s worst setup %.2f ps, hold %.2f ps" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
