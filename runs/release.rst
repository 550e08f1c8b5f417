.. ===========================================================================
.. release.rst : release records 1.0 to 1.6
.. ===========================================================================

=====================================
Release records 1.0 to 1.6
=====================================

1. Release
==========

Release 1.0 of Bogra-BME is commit c570a61. Its layout is that of run c2,
which ``make signoff`` built from a fresh clone with an empty build folder
at commit 8875e07. The commits after 8875e07 up to c570a61 changed the
testbench, the documents, the sign-off record and the report targets, and
no input of a flow stage, so ``make signoff`` at c570a61 found every stage
up to date. The sign-off runs on that database are listed below.

==========  ==============================================  ================================================
Run         Command                                         Verdict
==========  ==============================================  ================================================
so7         ``make signoff`` at c570a61                     Own checks PASS, then ``SIGNOFF PASS bogra_bme:
                                                            29 passed; not applicable: frozen, antenna,
                                                            rebuilt, levels, faults``
so8         ``signoff run signoff/bogra_bme.toml            ``SIGNOFF PASS``, the release bars met and
            --release`` at c570a61                          nothing open
==========  ==============================================  ================================================

2. Views
========

``make views`` ran whole at c570a61 on the database of run c2 and the
sign-off run so7, and wrote the files below into
``build/views/bogra_bme/`` in 3 min 30 s.

=================================  ===============================================
Files                              Contents
=================================  ===============================================
``bogra_bme.gds``                  Layout
``bogra_bme.v``                    Final netlist with the eight scan chains
``bogra_bme.spef``                 Parasitics, one file for every corner
``bogra_bme.lef``                  Abstract
``bogra_bme_SS.lib``, ``_TT``,     Timing models, one session a corner, without
``_FF``                            input driving cells
``bogra_bme_func_SS.sdc`` and      Stand-alone constraints, two modes at three
five more                          corners, port budgets resolved to numbers
``signoff/``                       Verdict, report.json, timing reports, IR drop
                                   logs and DRC summary of so7
=================================  ===============================================

Its checks printed, among other lines::

    view_check_lef: die LEF 116.640 x 174.960 um at (0.000, 0.000), GDS 116.640 x 174.960 um at (0.000, 0.000)
    view_check_lef: pins LEF 358, GDS 358, only in LEF 0, only in GDS 0
    view_check_lef: pin layers (LEF/GDS) M4 228/228, M5 128/128, M9 2/2
    view_check_lef: pin edges (LEF/GDS) south 128/128, south+north 2/2, west 228/228
    view_check_lef: PASS
    view_check_liberty:   core_rst_n -> desc_ready: combinational, rise 94.6, fall 101.5 at the least load
    view_check_liberty: PASS
    view_check_sdc: func   SS      setup           49.657       49.657       +0.000      ok
    view_check_sdc: func   FF      hold            10.693       10.693       +0.000      ok
    view_check_sdc: shift  SS      setup           1821.113     1821.113     +0.000      ok
    view_check_sdc: PASS (within 1 ps)
    views: PASS, build/views/bogra_bme

The Liberty lines above are for SS. Every model carries all four reset
feed-through arcs (``desc_ready`` and the three AXI ``*ready`` outputs).
The largest difference between the stand-alone SDC and sign-off over both
modes, three corners and the endpoint kinds was 0.05 ps.

3. Results
==========

Both results of the statement of work come from this release. The directed
zero-power sweep passed bit-exact against the model on the RTL and on the
final netlist (the bench and gate-level checks of so7), and
runs/accumulator_loop.txt lists all 192 accumulator-loop endpoints of run
c2 at SS with 5% OCV, the worst at +276.5 ps.

4. Open
=======

Nothing stands in signoff/pending. The memory macros have typical timing
views only, so macro paths and macro power are estimates. Three mutants
survive and are argued unobservable in the verification plan, and the wrap
of ``SWEEP_COUNT`` is not simulated. Standard cells are not fenced into the
panel stripes.

5. Release 1.1: the four-panel derivative
=========================================

Release 1.1 is commit 32aa076. It adds the level ``bogra_bme_p4``: the block
at ``PANELS`` = 4, with eight lanes on a 256-bit ``re_tdata``, eight
accumulator register files and the sequence store, on its own outline of
132.48 x 198.72 um, with its own floorplan, flow settings, repair stage on
the routed database and work folder. Its layout is that of run d3
(runs/bogra_bme_p4/closure.rst): ``make final LEVEL=bogra_bme_p4`` from a
fresh clone with an empty build folder at commit fe36654, then ``make
signoff LEVEL=bogra_bme_p4`` in the same clone, whose repair stage ran at
commit 78a5f55. The commits after 78a5f55 up to 32aa076 changed the
documents, the pending list and the sign-off record, and no input of a
flow stage, so ``make signoff LEVEL=bogra_bme_p4`` at 32aa076 found every
stage up to date.

==========  ==============================================  ================================================
Run         Command                                         Verdict
==========  ==============================================  ================================================
sp5         ``make signoff LEVEL=bogra_bme_p4``,            Own checks PASS, then ``SIGNOFF PASS
            started at 78a5f55, sign-off at 1e5b0ae         bogra_bme_p4: 29 passed``; its record check
                                                            read the row that sp6 had written meanwhile
sp6         ``signoff run signoff/bogra_bme_p4.toml         ``SIGNOFF PASS``, 28 passed, record written
            --record`` at 1e5b0ae, beside sp5               into runs/signoff.csv
sp7         ``make signoff LEVEL=bogra_bme_p4`` at 32aa076  Own checks PASS, then ``SIGNOFF PASS bogra_bme_p4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
sp8         ``signoff run signoff/bogra_bme_p4.toml         ``SIGNOFF PASS``, the release bars met and
            --release`` at 32aa076, in a second clone       nothing open
            linked to d3's work folder
==========  ==============================================  ================================================

``make views LEVEL=bogra_bme_p4`` ran whole on run d3 and sign-off run sp7,
and wrote the same set of files as for release 1.0 into
``build/views/bogra_bme_p4/``. Its checks::

    view_check_lef: pins LEF 422, GDS 422, only in LEF 0, only in GDS 0
    view_check_lef: pin layers (LEF/GDS) M4 293/293, M5 127/127, M9 2/2
    view_check_lef: PASS
    view_check_liberty: build/views/bogra_bme_p4/bogra_bme_p4_SS.lib: cell bogra_bme_p4, 422 pins, time unit 1ps
    view_check_liberty:   core_rst_n -> desc_ready: combinational, rise 68.5, fall 75.7 at the least load
    view_check_liberty:   axi_rst_n -> s_axil_awready: combinational, rise 88.0, fall 94.7 at the least load
    view_check_liberty:   axi_rst_n -> s_axil_wready: combinational, rise 87.8, fall 94.6 at the least load
    view_check_liberty:   axi_rst_n -> s_axil_arready: combinational, rise 88.0, fall 94.8 at the least load
    view_check_liberty: PASS
    view_check_sdc: mode   corner  slack           sign-off ps  hand-off ps  difference
    view_check_sdc: func   SS      setup           6.366        6.366        +0.000      ok
    view_check_sdc: func   FF      hold            9.398        9.398        +0.000      ok
    view_check_sdc: shift  SS      setup           1845.118     1845.117     -0.001      ok
    view_check_sdc: PASS (within 1 ps)
    views: PASS, build/views/bogra_bme_p4

The lines above are an excerpt of the log (LEF, the Liberty at SS, and four
of the 36 SDC comparisons). Every Liberty carries the four reset
feed-through arcs, and the largest difference between the stand-alone SDC
and sign-off over both modes, three corners and the endpoint kinds was
0.048 ps.

Both results of the statement of work are delivered for this level too:
the directed zero-power sweep passed bit-exact against the model on the
RTL and on the final netlist (the bench and gate-level checks of sp7), and
runs/bogra_bme_p4/accumulator_loop.txt lists all 256 accumulator-loop
endpoints of run d3 at SS with 5% OCV, the worst at +180.9 ps.

Release 1.0 stays as released. The stage digests of ``bogra_bme`` are
unchanged (checked against run c2's stamps at the working tree of the
release), and sign-off run so9 (``make signoff`` in a fresh clone at
commit 1e903b7 with run c2's build folder, every stage up to date) passed
the own checks and ended with ``SIGNOFF PASS bogra_bme: 29 passed``. The
files shared by both levels that changed after so9 are the Makefile (the
derivative's repair stage), scripts/picture.mk (the picture of a level
with a repair stage) and the new scripts/path_excerpt.py; none is an input
of a ``bogra_bme`` flow stage. The README lists the shared files that
changed before so9.

6. Release 1.2: the speed grade at 1.1 GHz
==========================================

Release 1.2 is commit 544dcb7. It adds the level ``bogra_bme_p4_1g1``: ``bogra_bme_p4`` closed at
0.909 ns with its AXI clock at 1.818 ns, with the same ports, pin places
and outline, under its own cell name. Its layout is that of run h2
(runs/bogra_bme_p4_1g1/closure.rst): run h1's fresh clone with an empty
build folder, synthesis to clock tree at commit 4f8030b, the route stage
again at eccfcc2 without the spacing rule of the result nets, the repair
stage at 5819053 and the threshold-voltage stage at 29e5e66.

==========  ==============================================  ================================================
Run         Command                                         Verdict
==========  ==============================================  ================================================
sg2         ``make signoff LEVEL=bogra_bme_p4_1g1`` at      Own checks PASS, then ``SIGNOFF PASS
            29e5e66                                         bogra_bme_p4_1g1: 29 passed; not applicable:
                                                            frozen, antenna, rebuilt, levels, faults``; its
                                                            record check read the row that sg3 had written
sg3         ``signoff run signoff/bogra_bme_p4_1g1.toml     ``SIGNOFF PASS``, 28 passed, record written
            --record`` at 29e5e66, beside sg2               into runs/signoff.csv
sg4         ``make signoff LEVEL=bogra_bme_p4_1g1`` at      Every stage up to date, own checks PASS, then
            544dcb7                                         ``SIGNOFF PASS bogra_bme_p4_1g1: 29 passed``
sg5         ``signoff run signoff/bogra_bme_p4_1g1.toml     ``SIGNOFF PASS``, the release bars met and
            --release`` at 544dcb7, beside sg4              nothing open
==========  ==============================================  ================================================

``make views LEVEL=bogra_bme_p4_1g1`` on run h2 and sign-off run sg2 wrote
the same set of files as for the other levels into
``build/views/bogra_bme_p4_1g1/``. Its first run failed its SDC check,
which compared the 1.0 GHz functional constraints with those that sign-off
had read; the check now takes each level's own (commit d2ea01e). Its
checks::

    view_check_lef: pins LEF 422, GDS 422, only in LEF 0, only in GDS 0
    view_check_lef: pin layers (LEF/GDS) M4 293/293, M5 127/127, M9 2/2
    view_check_lef: PASS
    view_check_liberty: build/views/bogra_bme_p4_1g1/bogra_bme_p4_1g1_SS.lib: cell bogra_bme_p4_1g1, 422 pins, time unit 1ps
    view_check_liberty:   core_rst_n -> desc_ready: combinational, rise 69.2, fall 76.5 at the least load
    view_check_liberty:   axi_rst_n -> s_axil_arready: combinational, rise 92.5, fall 99.5 at the least load
    view_check_liberty: PASS
    view_check_sdc: mode   corner  slack           sign-off ps  hand-off ps  difference
    view_check_sdc: func   SS      setup           5.189        5.189        +0.000      ok
    view_check_sdc: func   FF      hold            8.419        8.419        +0.000      ok
    view_check_sdc: shift  SS      setup           1847.617     1847.616     -0.001      ok
    view_check_sdc: PASS (within 1 ps)
    views: PASS, build/views/bogra_bme_p4_1g1

The lines above are an excerpt of the second run's log. Every Liberty
carries the four reset feed-through arcs, and the largest difference
between the stand-alone SDC and sign-off over both modes, three corners
and the endpoint kinds (36 comparisons) was 0.044 ps.

Both results of the statement of work are delivered at 1.1 GHz: the
directed zero-power sweep passed bit-exact against the model on the RTL
and on the final netlist (the bench and gate-level checks of sg2 and sg3),
and runs/bogra_bme_p4_1g1/accumulator_loop.txt lists all 256
accumulator-loop endpoints of run h2 at SS with 5% OCV at 0.909 ns, the
worst at +101.0 ps.

Releases 1.0 and 1.1 stay as released: no input of a flow stage of
``bogra_bme`` or ``bogra_bme_p4`` changed (their stage digests equal the
stamps of runs c2 and d3). The shared files that changed are the Makefile,
the own-check scripts, scripts/views.mk, scripts/gen_p4_top.sh and the CI
script; none is a flow-stage input of those levels.

7. Release 1.3: ECO 1 on ``bogra_bme_p4``
=========================================

Release 1.3 is revision 2 of ``bogra_bme_p4``, ECO 1 (the ``SATURATED``
bit and ``ID`` version 0x02), made on release 1.1's final database. Its
layout is that of run k4: ``make signoff LEVEL=bogra_bme_p4_eco1`` at
commit 55b5df7 in the clone of run k1, which had rebuilt the frozen design
from an empty build folder with stage digests equal to run d3's; make
found every frozen stage up to date and ran the ECO stage only
(runs/bogra_bme_p4_eco1/record.rst).

==========  ==============================================  ================================================
Run         Command                                         Verdict
==========  ==============================================  ================================================
se7         ``make signoff LEVEL=bogra_bme_p4_eco1`` in     Own checks PASS, then ``SIGNOFF PASS
            run k1's clone (run k4)                         bogra_bme_p4_eco1: 30 passed``
se6         ``signoff run signoff/bogra_bme_p4_eco1.toml    ``SIGNOFF PASS``, 29 passed, record written
            --record``, beside se7                          into runs/signoff.csv
se8         ``signoff run signoff/bogra_bme_p4_eco1.toml    ``SIGNOFF PASS bogra_bme_p4_eco1: 30
            --release``                                     passed``, release bars
==========  ==============================================  ================================================

Earlier layouts of the ECO were not signed off: run k1's held-wire
routing left routing and DRC open (se1, se2), and run k2's in-place
routing rewrote the clock roots' rule marks, so that ``nets_rerouted``
was 196 of at most 180 (se4, se5).

``make views LEVEL=bogra_bme_p4_eco1`` passed its checks on run k4
(integration notes, section 10): its LEF equals the one written from
release 1.1's final database byte for byte, and the stand-alone SDC gave
sign-off's slack within 0.044 ps over 36 comparisons.

Both results of the statement of work hold on the ECO's layout: the
directed zero-power sweep passed bit-exact against the model on the
patched RTL and on the final netlist (the bench and gate-level checks of
se6 and se7), and runs/bogra_bme_p4_eco1/accumulator_loop.txt lists all
256 accumulator-loop endpoints of run k4 at SS with 5% OCV, the worst at
+160.1 ps.

Releases 1.0, 1.1 and 1.2 are unchanged: no input of their flow stages
changed, and run k1 rebuilt release 1.1's database with run d3's stage
digests and a byte-identical netlist and DEF. The shared files that
changed for ECO 1 since commit 9a21d5a are the Makefile (the ECO level and
its targets, and the loop report's carry nets), scripts/level.tcl, the
own checks (accumulator_loop.tcl, clock_tree.tcl, reset_xsim.sh,
scan_shift_sim.sh, scan_shift_tb.py, utilization.tcl, vt_mix.tcl), the
views (views.mk, view_liberty.tcl, view_slack.tcl), the picture
(layout_picture.tcl, picture.mk), scripts/ci.sh and tests/test_model.py.
None of them is a flow-stage input of ``bogra_bme``, ``bogra_bme_p4`` or
``bogra_bme_p4_1g1``: a stage digest covers the stage's scripts, design
files and configuration sections, and these files run only after a
level's layout or on the model, so the digests of runs c2, d3 and h2
stand.

8. Release 1.4: ``bogra_bme`` with the abort mend
=================================================

Release 1.4 is commit de8adca. It gives ``bogra_bme`` the mend of the
abort fault (interface specification, section 4.5: ``desc_ready`` is low
in the cycle in which an ``ENABLE`` clear acts, so a descriptor taken
before it is dropped by the abort), on the new layout of run m1
(runs/abort_mend/record.rst). Run m1 built the level from a fresh clone
with an empty build folder at commit 438514b. The commits after it up to
de8adca changed no input of a ``bogra_bme`` flow stage, and ``make
signoff`` at de8adca found every stage up to date.

==========  ==============================================  ================================================
Run         Command                                         Verdict
==========  ==============================================  ================================================
sm1         ``signoff run signoff/bogra_bme.toml            ``SIGNOFF PASS bogra_bme: 27 passed``, record
            --record`` at e64cb49                           written into runs/signoff.csv; lock not
                                                            compared, since the clone had no lock folder
                                                            beside it
sm2         ``signoff run signoff/bogra_bme.toml            ``SIGNOFF PASS bogra_bme: 29 passed; not
            --release`` at de8adca                          applicable: frozen, antenna, rebuilt, levels,
                                                            faults``, the release bars met and nothing open
sm3         ``make signoff`` at de8adca                     Every stage up to date, own checks PASS, then
                                                            ``SIGNOFF PASS bogra_bme: 29 passed``, its
                                                            record check against sm1's rows
==========  ==============================================  ================================================

``make views SIGNOFF_RUN=build/signoff/sm1`` ran whole on run m1 with
the reports of sign-off run sm1, in 9 minutes, and wrote the files of
release 1.0 and ``asap7_icg_shift.sed`` into ``build/views/bogra_bme/``.
Its checks, among other lines::

    view_check_lef: pins LEF 358, GDS 358, only in LEF 0, only in GDS 0
    view_check_lef: pin layers (LEF/GDS) M4 228/228, M5 128/128, M9 2/2
    view_check_lef: PASS
    view_check_liberty:   core_rst_n -> desc_ready: combinational, rise 84.8, fall 91.6 at the least load
    view_check_liberty: PASS
    view_check_sdc: func   SS      setup           76.379       76.379       +0.000      ok
    view_check_sdc: func   FF      hold            7.940        7.940        +0.000      ok
    view_check_sdc: shift  SS      setup           1808.266     1808.265     -0.001      ok
    view_check_sdc: PASS (within 1 ps)
    views: PASS, build/views/bogra_bme

The Liberty line is that of SS. All 36 comparisons of the stand-alone SDC
with sign-off agreed within 1 ps, with the kit's SEQ Liberty edited by the
delivered script, and every register clock pin saw both clock edges. The
slack script also reports 824 drivers without parasitics in every mode
and corner, which the views check at this commit did not judge. None of
them drives a pin (own checks, section 8).

Both results of the statement of work hold on this layout: the directed
zero-power sweep passed bit-exact against the model on the RTL and on the
final netlist (the bench and gate-level checks of sm1 and sm3), and
runs/accumulator_loop.txt lists all 192 accumulator-loop endpoints of run
m1 at SS with 5% OCV, the worst at +365.7 ps.

At this release the layouts of ``bogra_bme_p4`` (revision 2) and
``bogra_bme_p4_1g1`` with the mend were not finished (runs n1 and q1);
releases 1.5 and 1.6 (sections 9 and 10) give them the mend. Releases 1.0
to 1.3 are rebuilt from their own commits; at later commits the RTL of
every level has changed.

9. Release 1.5: ``bogra_bme_p4_1g1`` with the abort mend
========================================================

Release 1.5 is commit 3f0e429. It gives the speed grade the abort mend on
the layout of run q4 (runs/abort_mend/record.rst, section 6), which its
flow built from a fresh clone with an empty build folder at commit
e65a6d7. The commits after it up to 3f0e429 changed no input of a
``bogra_bme_p4_1g1`` flow stage: ``make signoff`` at 3f0e429 found every
stage up to date, as did ``make views``, ``make loop-report`` and ``make
picture`` at 8180b94.

==========  ==============================================  ================================================
Run         Command                                         Verdict
==========  ==============================================  ================================================
sq1         ``signoff run signoff/bogra_bme_p4_1g1.toml     ``SIGNOFF PASS bogra_bme_p4_1g1: 28 passed``,
            --record``                                      record written into runs/signoff.csv
sq2         ``signoff run signoff/bogra_bme_p4_1g1.toml     ``SIGNOFF PASS bogra_bme_p4_1g1: 29 passed``,
            --release`` at 8180b94                          the release bars met and nothing open
sq3         ``make signoff LEVEL=bogra_bme_p4_1g1`` at      Every stage up to date, own checks PASS, then
            3f0e429                                         ``SIGNOFF PASS bogra_bme_p4_1g1: 29 passed``,
                                                            its record check against sq1's rows
sq4         ``signoff run signoff/bogra_bme_p4_1g1.toml     ``SIGNOFF PASS bogra_bme_p4_1g1: 29 passed``,
            --release`` at 3f0e429, beside sq3              the release bars met and nothing open
==========  ==============================================  ================================================

``make views LEVEL=bogra_bme_p4_1g1 SIGNOFF_RUN=build/signoff/sq1`` ran
whole on run q4 at 8180b94 in 7 minutes and wrote the files of release
1.2 into ``build/views/bogra_bme_p4_1g1/``. Its checks, among other
lines::

    view_check_lef: pins LEF 422, GDS 422, only in LEF 0, only in GDS 0
    view_check_lef: pin layers (LEF/GDS) M4 293/293, M5 127/127, M9 2/2
    view_check_lef: PASS
    view_check_liberty:   core_rst_n -> desc_ready: combinational, rise 67.7, fall 75.0 at the least load
    view_check_liberty: PASS
    view_check_sdc: func   SS      setup           9.143        9.143        +0.000      ok
    view_check_sdc: func   FF      hold            11.080       11.079       -0.001      ok
    view_check_sdc: shift  SS      setup           1842.042     1842.043     +0.001      ok
    view_check_sdc: PASS (within 1 ps)
    views: PASS, build/views/bogra_bme_p4_1g1

The Liberty line is that of SS. All 36 comparisons of the stand-alone SDC
with sign-off agreed within 1 ps (the largest difference 0.043 ps).

Both results of the statement of work hold on this layout at 1.1 GHz: the
directed zero-power sweep passed bit-exact against the model on the RTL
and on the final netlist (the bench and gate-level checks of sq1), and
runs/bogra_bme_p4_1g1/accumulator_loop.txt lists all 256
accumulator-loop endpoints of run q4 at SS with 5% OCV at 0.909 ns, the
worst at +134.1 ps. That file and runs/bogra_bme_p4_1g1/layout.png held
run h2's at release 1.2, and hold them at its commit.

10. Release 1.6: ``bogra_bme_p4`` revision 2 with the abort mend
================================================================

Release 1.6 is commit 3f0e429 as well. It gives revision 2 of
``bogra_bme_p4`` (with ECO 1's ``SATURATED`` bit and ``ID`` version 0x02
in its RTL) the abort mend, on the layout of run n4, which its flow built
from a fresh clone with an empty build folder at commit e65a6d7 up to the
repair stage; its last stage, ``hold``, ran at 1ac8294
(runs/abort_mend/record.rst, section 6). The commits after 1ac8294 up to
3f0e429 changed no input of a ``bogra_bme_p4`` flow stage, and ``make
signoff`` at 3f0e429 found every stage up to date.

==========  ==============================================  ================================================
Run         Command                                         Verdict
==========  ==============================================  ================================================
sn4         ``signoff run signoff/bogra_bme_p4.toml         ``SIGNOFF PASS bogra_bme_p4: 28 passed``, record
            --record`` at 1ac8294                           written into runs/signoff.csv
sn5         ``make signoff LEVEL=bogra_bme_p4`` at          Every stage up to date, own checks PASS, then
            3f0e429                                         ``SIGNOFF PASS bogra_bme_p4: 29 passed``, its
                                                            record check against sn4's rows
sn6         ``signoff run signoff/bogra_bme_p4.toml         ``SIGNOFF PASS bogra_bme_p4: 29 passed``, the
            --release`` at 3f0e429, beside sn5              release bars met and nothing open
==========  ==============================================  ================================================

``make views SIGNOFF_RUN=build/signoff/sn4`` ran whole on run n4 at
1ac8294 in 6 minutes and wrote the same set of files as release 1.1 into
``build/views/bogra_bme_p4/``; the timing models read the RVT Liberty as
well, for the two RVT cells. Its checks, among other lines::

    view_check_lef: pins LEF 422, GDS 422, only in LEF 0, only in GDS 0
    view_check_lef: pin layers (LEF/GDS) M4 293/293, M5 127/127, M9 2/2
    view_check_lef: PASS
    view_check_liberty:   core_rst_n -> desc_ready: combinational, rise 68.4, fall 75.6 at the least load
    view_check_liberty: PASS
    view_check_sdc: func   SS      setup           17.656       17.656       +0.000      ok
    view_check_sdc: func   FF      hold            4.835        4.835        +0.000      ok
    view_check_sdc: shift  SS      setup           1834.731     1834.731     +0.000      ok
    view_check_sdc: PASS (within 1 ps)
    views: PASS, build/views/bogra_bme_p4

Both results of the statement of work hold on this layout: the directed
zero-power sweep passed bit-exact against the model on the RTL and on the
final netlist (the bench and gate-level checks of sn4), and
runs/bogra_bme_p4/accumulator_loop.txt lists all 256 accumulator-loop
endpoints of run n4 at SS with 5% OCV, the worst at +130.1 ps. That file
and runs/bogra_bme_p4/layout.png held run d3's at release 1.1.

Hold at FF is +4.8 ps on one scan path, the smallest margin of any
release: under the 6 ps by which hold is assumed to read worse in flat
timing at a chip top (integration notes, section 4), though inside the
SDC's 8 ps of hold uncertainty. The hold stage cannot slow that path
further; a delay cell on its ``SI`` net by a routed ECO would.

Releases 1.0 to 1.4 are unchanged and are rebuilt from their own commits.
From release 1.4 (de8adca) to 3f0e429, ``git diff`` shows changes to the
Makefile (the hold stage and ``bogra_bme_p4``'s last stage), to
``bogra_bme_p4``'s flow settings and hold script, to the own-check and
view scripts, and to the records; no file that a ``bogra_bme`` flow stage
reads (RTL, constraints, flow/config.mk and its hooks) changed. Run m1's
stamps are not on this machine, so the digests were not compared.
