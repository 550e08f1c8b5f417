# ===========================================================================
# finish.tcl : ECO 1 database from the spliced DEF
# ===========================================================================
# Reads the spliced DEF into a fresh database, checks placement, routing
# and antennas, puts the fill back and writes 6_1_fill for the final
# report and GDS.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set out $::env(RESULTS_DIR)
read_def $out/6_eco1_spliced.def
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $out/6_frozen.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

check_placement

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The platform has no diode cell. A violation on a rerouted net fails the
# stage here, before fill, so that the routing step can be changed.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antenna.rpt]
utl::report "ECO 1: $violations antenna violations after routing"
if {$violations > 0} {
  utl::error FLW 9411 "ECO 1: $violations nets break the antenna rule"
}

# ---------------------------------------------------------------------------
# Fill and hand-over
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $out/6_1_fill.odb
file copy -force $out/6_frozen.sdc $out/6_1_fill.sdc
