# ===========================================================================
# view_liberty.tcl : timing model of bogra_bme at one corner
# ===========================================================================

set corner $::env(BME_CORNER)

foreach file $::env(BME_LIBS) {
  read_liberty $file
}
read_db $::env(BME_ODB)
read_sdc $::env(BME_SDC)
read_spef $::env(BME_SPEF)

# Insertion delay of the macro's own trees goes into the arcs. The
# chip's source latency does not.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bogra_bme_$corner -cell_name bogra_bme $::env(BME_LIBERTY)
