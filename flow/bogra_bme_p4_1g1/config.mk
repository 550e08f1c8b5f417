# ===========================================================================
# config.mk : OpenROAD flow settings of bogra_bme_p4_1g1
# ===========================================================================
# The 1.1 GHz speed grade takes every setting of bogra_bme_p4 (its
# floorplan, pin placement and hooks) and changes only what follows.

include flow/bogra_bme_p4/config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The top is rtl/bogra_bme.v at PANELS = 4 under the level's name, written
# by scripts/gen_p4_top.sh. Clocks of 0.909 and 1.818 ns.
export DESIGN_NAME            = bogra_bme_p4_1g1
export DESIGN_NICKNAME        = bogra_bme_p4_1g1
export VERILOG_FILES          = $(sort $(wildcard rtl/bme_*.v)) rtl/p4_1g1/bogra_bme_p4_1g1.v
export SDC_FILE               = flow/bogra_bme_p4_1g1/flow.sdc
export BME_FLOW_SDC           = flow/bogra_bme_p4_1g1/flow.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = 909

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# ABC buffers high-fanout nets as chains: in run d3 the ranker's pair_first
# drove eight BUFx2 in series, each with ten loads (-84.6 ps at 0.909 ns on
# d3's layout). Every buffer from synthesis is removed before placement,
# so that repair_design buffers such nets as trees, by location.
export REMOVE_ABC_BUFFERS     = 1

# ---------------------------------------------------------------------------
# Engineering change
# ---------------------------------------------------------------------------
# The routed database is repaired for slew, setup and then hold
# (flow/bogra_bme_p4_1g1/eco.tcl), with the margins of bogra_bme_p4 and
# the hold margin of the flow. New and resized cells keep BME_ECO_PADDING
# free sites on each side, so that the router finds access to the pins
# beside them.
#
# Routing only the nets of changed cells and those over them (788 cells
# and 5,440 nets in run h2) stopped after 10 minutes on two pins without
# access point (DRT-1231), the SE pin of a lane's flop and the D pin of a
# ranker's flop. Routed again in the same session, first the nets around
# one pin (14 minutes to the next stop) and then every net, the router
# stalled at 15,293 violations. With BME_ECO_ROUTE_ALL = 1 every net is
# routed again from its guides in one detailed route, as bogra_bme_p4's
# stage does.
#
# The result nets from the rankers to the register file carry up to 1.8
# times the global route's load once extracted (coupling within the bus,
# run d3). Twice the minimum spacing on the 702 longest of them, given
# after global routing (run h1), made the router's first pass take 60
# minutes against 14 and left forty times d3's spacing violations on M5,
# so they get no rule: this stage times them with extracted parasitics.
export BME_ECO_PADDING        = 1
export BME_ECO_ROUTE_ALL      = 1
# ---------------------------------------------------------------------------
# Threshold voltage
# ---------------------------------------------------------------------------
# Routing every net again changes the extracted load of most nets: in run
# h2 setup went from +11.6 ps on the old wires to -38.2 ps once extracted
# (the accumulator store's write-data select and core_rst_n into the
# register file). The last stage (flow/bogra_bme_p4_1g1/vt.tcl) gives the
# LVT and RVT combinational cells on each path under BME_VT_SETUP_MARGIN
# ps their SLVT twin, in up to BME_VT_ROUNDS rounds, with no wire changed.
export BME_VT_SETUP_MARGIN    = 5
export BME_VT_ROUNDS          = 10
