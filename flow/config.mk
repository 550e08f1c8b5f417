# ===========================================================================
# config.mk : OpenROAD flow settings of bogra_bme
# ===========================================================================
# Paths count from the checkout's root, where the flow runs.

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM               = asap7
export DESIGN_NAME            = bogra_bme
export DESIGN_NICKNAME        = bogra_bme

export VERILOG_FILES         ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE               = flow/bogra_bme_flow.sdc

# SDC_FILE is unset after synthesis, so the hooks find the SDC here.
export BME_FLOW_SDC           = flow/bogra_bme_flow.sdc

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY        = fake.*

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Synthesis maps at SS. Repair sees SS for setup and FF for hold, with the
# macros' typical views in both.
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT is the base flavour (flops and clock buffers). SLVT is for repair,
# and stays out of synthesis by DONT_USE_CELLS from the Makefile, because
# the platform file overwrites that list.
export ASAP7_USE_VT           = LVT SLVT

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# The stock adder map (FAx1, HAxp5) is slow at this size. ABC maps the
# arithmetic for delay at the 1 GHz target instead.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Sized for 53% at the start of placement from the trial run at 3 panels:
# cells after the scan swap, taps and macros 10,132 um2 in all, so 19,117
# um2 of core. Die 1.5:1 (west edge long) in steps of 2.16 um (8 rows, 45
# M4 tracks) with a 2.16 um margin: 19,166 um2 of core (52.9%). The core's
# east edge falls on a site, within one site of the bank 1 macros, so no
# row is left beside them.
export DIE_AREA               = 0 0 116.64 174.96
export CORE_AREA              = 2.16 2.16 114.48 172.8

export MACRO_PLACEMENT_TCL    = flow/floorplan.tcl
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 1
export POST_FLOORPLAN_TCL     = flow/scan_insert.tcl
export PDN_TCL                = flow/pdn.tcl

# Hold margin in ps on top of the SDC's 8 ps hold uncertainty. Run c1
# measured two parts: the last hold repair (at global route) ended 6.8 ps
# above the flow's final hold (+13.0 to +6.2 ps), and sign-off read 1.9 ps
# less than the flow (+4.3 ps). The third is an assumption, as there is no
# top to measure it on: 6 ps for hold that reads worse in flat timing at a
# chip top than in the block alone, the upper end of the 4 to 6 ps that the
# sign-off command's manual gives for ASAP7 blocks (closing notes). 6.8 +
# 1.9 + 6 rounds up to 15.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62

# The timing-driven passes of the global placer run repair_design on a
# half-spread placement, and the first pass had not ended after 20 minutes
# (the same repair takes 22 s on the placed design). Timing is repaired
# after placement instead.
export GPL_TIMING_DRIVEN      = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL   = flow/io_placement.tcl
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks
export PRE_DETAIL_PLACE_TCL   = flow/reset_feedthrough.tcl
export POST_DETAIL_PLACE_TCL  = flow/post_detail_place.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Port budgets follow the built tree: the tree step leaves repair to the
# hook, which reads the SDC again first.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/pre_cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl

# CTS_ARGS replaces the CTS_* settings. The tree is built of SLVT buffers:
# in LVT, insertion at SS came to 386 ps, over the specification's 350.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr half \
                                -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Signals stay on M2 to M7. M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ---------------------------------------------------------------------------
# Final
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = flow/final_rc.tcl
export POST_FINAL_REPORT_TCL  = flow/final_timing.tcl
