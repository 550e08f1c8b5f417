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
# placement, with the same 2.16 um margin. The core is 2,373 sites wide,
# so its east edge falls at 130.302 um.
export DIE_AREA               = 0 0 132.48 198.72
export CORE_AREA              = 2.16 2.16 130.302 196.56

# Each panel's stripe, from the north edge of the core (flow/bogra_bme_p4/
# floorplan.tcl); the shared logic takes the strip south of the four.
export BME_PANEL_STRIPE       = 45.36
export MACRO_PLACEMENT_TCL    = flow/bogra_bme_p4/floorplan.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Every port is fixed where release 1.1 placed it (flow/bogra_bme_p4/
# pins.tcl), so that later layouts keep its LEF pins.
export PRE_IO_PLACEMENT_TCL   = flow/bogra_bme_p4/pins.tcl

# Panel fences for the two global placements (flow/bogra_bme_p4/
# panel_regions.tcl), dropped before legalization. Sizes in um: the band
# left free along each stripe border and the column along the west edge.
# The flow drops the MACRO_ROWS_HALO settings at this stage, so the fences
# get the row halo under their own name.
export BME_FENCE_GAP          = 2.7
export BME_FENCE_WEST         = 8
export BME_MACRO_HALO         = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/bogra_bme_p4/panel_regions.tcl
export POST_GLOBAL_PLACE_TCL  = flow/bogra_bme_p4/panel_regions_release.tcl

# Reset feed-throughs as in bogra_bme, then gates in both resets' fan-out
# whose slew at SS exceeds BME_RESET_SLEW ps take the next drive strength
# (flow/bogra_bme_p4/reset_sizing.tcl).
export BME_RESET_PORTS        = core_rst_n axi_rst_n
export BME_RESET_SLEW         = 100
export PRE_DETAIL_PLACE_TCL   = flow/bogra_bme_p4/pre_detail_place.tcl

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# Routing every net again in the repair stage moves short paths too: in
# run n4 one scan path went from +8.3 ps to -2.8 ps of hold at FF. The
# last stage of this level (flow/bogra_bme_p4/hold.tcl) gives a cell on
# each path under BME_HOLD_TARGET ps of hold its slower threshold-voltage
# twin, in up to BME_HOLD_ROUNDS rounds, with no wire changed, and takes
# back any swap that brings setup under BME_HOLD_SETUP_FLOOR ps. The
# target of 10 ps covers the 6 ps by which hold is assumed to read worse
# in flat timing at a chip top (integration notes, section 4) with 4 ps
# to spare; with 3 ps, run n4 ended at +4.8 ps.
export BME_HOLD_TARGET        = 10
export BME_HOLD_ROUNDS        = 5
export BME_HOLD_SETUP_FLOOR   = 10

# ---------------------------------------------------------------------------
# Engineering change
# ---------------------------------------------------------------------------
# Run d1 met timing but left 55 pins over the 320 ps slew limit on the
# routed nets from the rankers to the register file, and run d2, with
# repair 25% inside the limits in every stage, still left 32 and lost
# 12 ps of setup. The routed database is repaired instead
# (flow/bogra_bme_p4/eco.tcl): slew and capacitance to BME_ECO_MARGIN
# percent inside the limits, and setup to BME_ECO_SETUP_MARGIN ps, since
# run d1 met setup by 1.4 ps.
# At a margin of 10% (run e3) 3 pins stayed over the limit: routing every
# net again grew the wire of some unrepaired nets, res_intf[241] from
# 17.0 to 26.5 fF (slew 230 -> 358 ps at SS). A margin of 30% reaches
# nets from 224 ps. After routing, the repair extracts the result (as the
# final report does) and gives the driver of each pin still over
# (100 - BME_ECO_SWAP_MARGIN)% of the limit its SLVT twin, which has the
# same footprint, so that no wire changes.
export BME_ECO_MARGIN         = 30
export BME_ECO_SETUP_MARGIN   = 10
export BME_ECO_SWAP_MARGIN    = 3

# Routing again: the router stopped on a pin that it could not reach
# through the old wires (DRT-1231), next to a new cell, with the nets of
# the cells within 3 um of the changed ones routed again, and farther
# away on the next try. Every net is now routed again from the kept
# guides (BME_ECO_REACH, in um, covers the die).
export BME_ECO_REACH          = 1000
