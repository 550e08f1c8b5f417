# ===========================================================================
# config.mk : OpenROAD flow settings of bogra_bme_p4
# ===========================================================================
# The four-panel level takes every setting of bogra_bme (flow/config.mk)
# and changes only what follows. Paths count from the checkout's root.
# The sections carry the same names as there, so that the Makefile hands
# each stage the settings that it reads.

include flow/config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The top is rtl/bogra_bme.v at PANELS = 4 under its own name, written by
# scripts/gen_p4_top.sh; the units are those of bogra_bme.
export DESIGN_NAME            = bogra_bme_p4
export DESIGN_NICKNAME        = bogra_bme_p4
export VERILOG_FILES          = $(sort $(wildcard rtl/bme_*.v)) rtl/p4/bogra_bme_p4.v

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline of the four-panel placement trial: 132.48 x 198.72 um (1.5:1,
# west edge long), sized like bogra_bme's for about 53% at the start of
# placement, with the same 2.16 um margin.
export DIE_AREA               = 0 0 132.48 198.72
export CORE_AREA              = 2.16 2.16 130.32 196.56

# Each panel's stripe, from the north edge of the core (flow/bogra_bme_p4/
# floorplan.tcl); the shared logic takes the strip south of the four.
export BME_PANEL_STRIPE       = 45.36
export MACRO_PLACEMENT_TCL    = flow/bogra_bme_p4/floorplan.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL   = flow/bogra_bme_p4/io_placement.tcl
