# ===========================================================================
# view_lef.tcl : abstract LEF of a level
# ===========================================================================

read_db $::env(BME_ODB)

# Each routing layer with a shape in the block is blocked over the whole
# core, so the chip's router leaves it alone.
write_abstract_lef -bloat_occupied_layers $::env(BME_LEF)
