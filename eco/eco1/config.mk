# ===========================================================================
# config.mk : flow settings of ECO 1 on bogra_bme_p4
# ===========================================================================
# Every setting is the frozen design's. Synthesis reads the patched copy
# of the RTL, and the ECO script's settings follow.

include flow/bogra_bme_p4/config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export VERILOG_FILES          = $(sort $(wildcard build/eco1/src/rtl/bme_*.v)) build/eco1/src/rtl/p4/bogra_bme_p4.v

# ---------------------------------------------------------------------------
# Engineering change
# ---------------------------------------------------------------------------
# ECO 1 places its cells in free sites within BME_ECO_REACH_X and
# BME_ECO_REACH_Y um of the mean of their pins, preferring sites under
# fewer held M2 wires: each such wire counts as BME_ECO_M2_WEIGHT um of
# distance, since the router cannot move it to reach the new cell's pins.
export BME_ECO_REACH_X        = 8
export BME_ECO_REACH_Y        = 4
export BME_ECO_M2_WEIGHT      = 3

# Held M2 wires over a new cell can leave its pins without access. With
# BME_ECO_STRIP_BLOCKED = 1 their nets are routed again with the changed
# nets, and every other wire is still held.
export BME_ECO_STRIP_BLOCKED  = 1

# The changed nets are routed in the edited database, with every other
# net's wires read as routed (eco/eco1/route.tcl). In that session the
# gcells are BME_ECO_GCELL um: with the frozen 0.57 um gcells, the
# router's checker reads false markers on wires that it reads back from a
# database, and would route their nets again.
export BME_ECO_GCELL          = 1.871

# The routers' results follow their thread count, so the ECO's routing
# runs at a fixed count, whatever the flow's NUM_CORES.
export BME_ECO_THREADS        = 8
