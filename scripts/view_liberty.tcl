# ===========================================================================
# view_liberty.tcl : timing model of a level at one corner
# ===========================================================================

source [file join [file dirname [info script]] level.tcl]

set corner $::env(BME_CORNER)

foreach file $::env(BME_LIBS) {
  read_liberty $file
}
read_db $::env(BME_ODB)
if {[[ord::get_db_block] getName] ne $design} {
  error "$::env(BME_ODB) holds [[ord::get_db_block] getName], not the level $level"
}
read_sdc $::env(BME_SDC)
read_spef $::env(BME_SPEF)

# Insertion delay of the macro's own trees goes into the arcs. The
# chip's source latency does not.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(BME_LIBERTY)
