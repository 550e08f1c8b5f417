.. ===========================================================================
.. floorplan.rst : floorplan of the speed grade bogra_bme_p4_1g1
.. ===========================================================================

=====================================================
Run record: floorplan of bogra_bme_p4_1g1
=====================================================

The speed grade uses the floorplan of ``bogra_bme_p4`` unchanged: the same
outline, core, panel stripes, macro places and orientations, keep-outs,
power grid and panel fences (runs/bogra_bme_p4/floorplan.rst). Its flow
settings include those of ``bogra_bme_p4`` and its hooks are that level's
files, so there is one copy of the floorplan code for both.

Two things differ. Every buffer from synthesis is removed before
placement, so the design starts smaller, and every port is fixed at the
place that it has in ``bogra_bme_p4`` before the pin placer runs
(closure record, section 3). The floorplan check of the placed design
(``make check-floorplan LEVEL=bogra_bme_p4_1g1``, on a clean clone at
commit 4f9e6f1 with ``bogra_bme_p4`` placed beside it) gave::

    PASS  utilization    51.0% at the start of placement (12710 of 24911 um2), band 50 to 56%
    PASS  bank_columns   bank 1 at x 121.932 (east edge 130.292, core 130.302), bank 0 at x 85.536,
                         channel 28.04 um (27 to 29)
    PASS  sequence_store R0 at 20.142 95.040, 17.98 um from the west core edge, centre 105.840,
                         border of panels 1 and 2 at 105.840
    PASS  pin_sides      0 of 420 signal pins off their edge or region
    PASS  pin_map        0 of 422 ports differ from bogra_bme_p4
    PASS  scan_chains    8 of 8 chains stitched, flops per chain {1348 1348 1348 1348 1348 1348 1348 1347}
                         (balanced within one), 10783 of 10783 flops
    check_floorplan: all checks passed

The utilization at the start is 51.0% against 52.5% for ``bogra_bme_p4``,
because the 4,604 buffers from synthesis are gone. Placement's
``repair_design`` then added 1,953 cells where slew, capacitance and
fanout needed them (74,860 to 76,813 instances, run h1). The pin map check failed on run g1, whose pins the pin placer
had put by its own placement (373 of 422 ports elsewhere).
