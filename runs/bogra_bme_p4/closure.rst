.. ===========================================================================
.. closure.rst : runs d1 to d3 of bogra_bme_p4
.. ===========================================================================

==================================================
Run record: closure of bogra_bme_p4, runs d1 to d3
==================================================

Runs d1 and d2 each started from a fresh clone of the repository with an
empty build folder and built the four-panel level with
``make final LEVEL=bogra_bme_p4`` at the pinned thread count (8), from
synthesis to GDS. Run d1 ran on commit 11a9ad1 and took 87 minutes to GDS.
The own checks and the sign-off command then ran in the same clone with
``make signoff LEVEL=bogra_bme_p4`` at commit 1e903b7, whose flow inputs
were unchanged, so every stage was up to date (sign-off run sp1). Run d2
ran on commit 921ca33 and took 84 minutes to GDS. A first clone of d1, at
commit edb50d6, was stopped during placement once the floorplan check had
found the core's east edge set off the site grid, and decided nothing.
Run d3, the signed-off one, is described in section 4.

1. Run d1
=========

Run d1 passed its own checks and every timing check of sign-off with
little to spare: setup +1.4 ps at SS and hold +7.8 ps at FF. It failed on
slew. The flow's final report and sign-off agreed::

    fail slew/func/SS: 55 pins over; worst u_regfile/_6483_/A1 0.3698 ns (at most 0.32),
      u_regfile/_6309_/A2 0.3659 ns (at most 0.32)

Every one of the 55 pins lies on a net from a ranker to the register file,
which the floorplan puts in the south strip beside its AXI pins. A result
bit of panel 1 travels about 100 um south. The global router's estimate
after the clock tree found ten such nets over the limit, and repair
buffered them. Routed, the nets ran on M2 and M3 with more resistance than
the estimate, and 55 inputs ended between 322 and 370 ps. Sign-off also
failed the record check, because runs/signoff.csv had no row for the
level yet.

2. Run d2
=========

Run d2 is run d1 with slew and capacitance repair 25% inside the library's
limits in every stage (``SLEW_MARGIN``, ``CAP_MARGIN``) and setup repair to
10 ps above zero (``SETUP_SLACK_MARGIN``). At global route it had no slew
violation against the margined limits and +24.1 ps of setup. Routed, it
was worse than d1 on both counts (flow's final report, extracted
parasitics):

==============================  ==================  ==================
Figure                          d1                  d2
==============================  ==================  ==================
Setup slack, SS                 +1.4 ps             -11.1 ps
Setup TNS, SS                   0                   -26.5 ps
Hold slack, FF                  +7.8 ps             +4.3 ps
Pins over the slew limit        55                  32
Worst slew                      370 ps              370 ps
Cells, with taps                85,258              85,161
Hold buffers                    2,711               2,572
``core_clk`` insertion, SS      324.5 ps            324.5 ps
``core_clk`` skew, SS           52.6 ps             53.5 ps
==============================  ==================  ==================

The margin did not reach the nets that break the limit, because their
estimated slew lay well under 256 ps, and the extra buffering moved the
ranker's worst path (``pair_first`` to ``beam_sig``, a chain of BUFx2 of
fan-out ten from synthesis) from +1.4 to -11.1 ps. The setting was taken
back, and the last violations go to a repair on the routed database.

3. Repair on the routed database
================================

The stage ``make eco LEVEL=bogra_bme_p4`` (``flow/bogra_bme_p4/eco.tcl``)
reads the final layout with its extracted parasitics, repairs slew and
capacitance 10% inside the limits and setup to +10 ps, legalizes only the
new and resized cells with every other cell locked, removes the wires of
the nets whose pins changed, routes them again, puts back the fill, and
writes the final report, SPEF, netlist and GDS again. Signing off depends
on it for this level.

Removing run d2's settings from the flow settings left a blank line in
their place, which the stage digests count, so the clone of run d1 began
to build placement to GDS again at commit 43c233a. That rebuild was stopped
during detailed routing, since the machine's memory could not hold it and
the repair together. The repair was run instead on a copy of run d1's
final layout in a work folder of its own, with the script of the stage, as
the runs below.

=====  ===================================  ================================================
Run    Nets routed again                    Result
=====  ===================================  ================================================
e1     225, those of the 132 new and        The router stopped after 6 minutes (DRT-1231,
       resized cells                        no access point for an SI pin of a ranker flop
                                            beside a new cell)
e2     14,075, those of every cell within   The router stopped in its second pass after
       3 um of a changed cell               30 minutes (DRT-1231 on an SE pin of panel 0's
                                            ranker)
e3     81,427, every net, from the kept     Routed with no violation in 59 minutes. Sign-off
       guides                               extraction (run se3, timing checks only): setup
                                            +10.7 ps, hold +8.3 ps, 3 pins over the slew
                                            limit (worst 358 ps, was 370 ps on 55 pins)
=====  ===================================  ================================================

Before routing, all three runs found the same repair: 89 nets over the
margined slew limit, fixed with 109 buffers and 22 resized cells, and one
cell of a setup path swapped to SLVT. The repair's own timer read no slew
violation after e3, but sign-off's extraction of the rerouted nets still
put three pins over the limit (run se3, which ran only the parasitics,
electrical, slack and corners checks, on e3's work folder with
``-D results=``).

The cause was found on e3's layout: routing every net again moved some
nets that the repair had not touched. ``res_intf[241]``, from an INVx1 of
panel 1's ranker to the register file 99 um south, had 17.0 fF of wire
and 230 ps of slew in d1, under the 288 ps that the 10% margin aimed at,
and 26.5 fF and 358 ps after e3. Two changes followed.

* The margin is 30%, which reaches every net from 224 ps.
* After routing, the stage extracts the layout as the final report does
  and gives the driver of each pin within 3% of the limit its SLVT twin.
  The twin has the same footprint and pins, so no cell moves and no wire
  changes. On e3's layout this swapped four INVx1 and left no pin over
  the limit, at unchanged setup and hold.

Run e4 tried the new stage on another copy of d1's layout, beside run d3's
detailed routing. Each router took about 28 GB, more than the machine's
48 GB holds for two, and e4 was stopped by the kernel (it had been given
the higher out-of-memory score); it decided nothing.

4. Run d3
=========

Run d3 started from a fresh clone with an empty build folder at commit
fe36654 and built the level with ``make final LEVEL=bogra_bme_p4`` at 8
threads, from synthesis to GDS, in 92 minutes. Its final netlist is
byte-identical to run d1's, and its final report read the same setup
(+1.36 ps) and the same 55 slew pins. ``make signoff LEVEL=bogra_bme_p4``
then ran in the same clone; every stage up to ``final`` was up to date, and
the repair stage ran.

The first repair (commit 920b4a2) found 320 slew violations against the
30% margin and fixed them with 269 buffers on 167 nets and 180 resized
cells, and one setup endpoint with an SLVT swap: 450 cells new or
resized. It routed all 81,587 nets again with no violation. Extracted,
it had no pin over the slew limit, setup +6.4 ps and hold +9.4 ps, and one
INVx1 within 3% of the limit got its SLVT twin. Sign-off (run sp4, with
``--record``) passed timing, its electrical check failed only on the
pending row that no longer had a failure under it, and it failed routing,
DRC and LVS:
19,220 M2 minimum-area markers, 16,815 V1 enclosure markers in the deck,
and 14 database shapes missing from the GDS. The sign-off command's note
named the cause: ``extract_parasitics`` drops the router's patches from
the wires in memory, and the stage had written the database after
extracting. The make run's own sign-off (sp3) was stopped once sp4 had
shown this.

The second repair (commit 78a5f55; the clone took commit 1e5b0ae, which
removes the pending list, while it ran, since sp4's electrical check had
failed only on its pending row) writes the routed database before
extracting. The swaps that the extraction finds go to a list, and
``flow/bogra_bme_p4/eco_swap.tcl`` makes them in the written database; it
stops with an error on a cell whose master is not the one listed (tried
once by running it twice on one database). The repair is otherwise the
same, and it repeated the first one's repair, routing and extraction
figures above exactly. The swap list named the same INVx1 of panel 1's
ranker, and the swap step made it in the written database. The final
report read setup +6.37 ps, no slew violation and no router violation.
Run sp6 (``signoff run signoff/bogra_bme_p4.toml --record``) started as
soon as the stage had ended, beside sp5, the sign-off of ``make signoff``.
sp6 passed (28 checks) and wrote the level's row into the clone's
runs/signoff.csv; sp5's record check came later, read that row, and sp5
passed too (own checks PASS, 29 checks). With the row committed, ``make signoff
LEVEL=bogra_bme_p4`` in the same clone found every stage up to date and
passed (run sp7), and ``signoff run signoff/bogra_bme_p4.toml --release``
passed with nothing open (run sp8, in a second clone at the same commit
whose work folder is a link to d3's, so that its output folder stayed
apart from sp5's, which was still running).

=================================  ==================  ==================
Figure                             d1 (sp1)            d3 (sp7)
=================================  ==================  ==================
Setup slack, SS, func              +1.4 ps             +6.4 ps
Hold slack, FF                     +7.8 ps             +9.4 ps
Pins over the slew limit           55                  0
Worst slew, SS                     370 ps              284 ps
Standard cells placed              81,376              81,645
Cell area                          11,130 um2          11,158 um2
Wire length                        not read            559,030 um
=================================  ==================  ==================

5. Clock trees
==============

Both clocks enter at the south-west corner, as in bogra_bme, on a die 14%
taller. The tree builder, the macro clock pins hung on the register tree
and the ``axi_clk`` delay chain are those of bogra_bme. At the clock tree
stage the estimate read 351.7 ps of insertion at SS, over the 350 ps limit,
but with extracted parasitics run d1 measured 324.5 ps and 52.6 ps of skew
at SS (own clock check), against 284.3 ps and 28.6 ps in bogra_bme. Run
d3's repair routed the clock nets again from their guides, and the own
clock check read 326.0 ps and 54.0 ps at SS (216.0 ps and 41.2 ps at FF).
The
latest sink at SS is a flop of panel 3's ranker, and at TT and FF one of
panel 0's polarization sum. The ``axi_clk`` chain took 11 stages, and its
mean arrival at the register file came 37.0 ps after ``core_clk``'s at SS.

6. Reset
========

The reset class, bogra_bme's slowest at +49.7 ps, is no longer near the
top. In run d1 at global route the worst path from ``core_rst_n`` into a
ranker's slot entries had +140.0 ps, through the slot-clear NAND2 that the
sizing hook had made a NAND2x2 (slew 125 ps). ``desc_ready`` had +267 ps,
and the worst reset path at sign-off, into the register file's read data,
+156.7 ps (sp1) and +153.6 ps in run d3 (sp7). The floorplan record gives
the cause and the fix.

7. Hold
=======

The hold margin of the repair stays at 15 ps over the SDC's 8 ps. Run d1
gives this level's own parts. The last hold repair, at global route, ended
at +15.0 ps and the routed layout at +7.8 ps, so routing took 7.2 ps.
Sign-off read the same +7.8 ps as the flow, so that part is 0. With the
6 ps that bogra_bme assumes for flat timing at a chip top (not measured,
as there is no top), the parts add up to 13.2 ps, inside the margin. Run
d3 is d1 up to the repair stage, whose routing of every net gave 1.6 ps
back: its sign-off read +9.4 ps at FF, the same as the repair's own
extraction, so the parts add up to 11.6 ps. The repair adds no hold
buffer; run d3 ends with the 2,711 of d1 (3.3% of 81,645 cells).

The hold buffers are listed below by the class of their endpoint
(``scripts/hold_classes.tcl``).

==========  ======================  ======================  ==============
Class       d1, clock tree          d1, final               d2, final
==========  ======================  ======================  ==============
scan        1,234                   1,270                   not split
other       896                     937                     not split
port        342                     345                     not split
macro       159                     159                     not split
total       2,631 (3.2% of cells)   2,711 (3.3%)            2,572 (3.2%)
==========  ======================  ======================  ==============

Scan hops are the largest class, as in bogra_bme. The scan reorder after
the tree cut the hops clocked more than 2 ps later at FF from 1,379 to 59
and the chain length from 30.4 to 18.7 mm.

8. Worst paths of run d3
========================

The five worst setup paths at SS and the worst hold paths at FF of
sign-off run sp7 are listed below, in ps, from
runs/bogra_bme_p4/worst_paths.txt (``scripts/path_excerpt.py`` on sp7's
path reports, which list the five worst paths of each clock's group; the
script fails on a missing report or a path without a slack line, and did
so on a truncated report). The
setup paths are one class, the ``pair_first`` fan-out of the rankers of
panels 0 and 2, a chain of eight BUFx2 of fan-out ten built by synthesis;
the ``axi_clk`` group's worst is the reset into the register file.

=====  =====  ========================================================  ====================================================
Slack  Check  Startpoint                                                Endpoint
=====  =====  ========================================================  ====================================================
+6.4   setup  ``g_panel[0].u_ranker/pair_first``                        ``g_panel[0].u_ranker/beam_sig[6]``
+8.5   setup  ``g_panel[0].u_ranker/pair_first``                        ``g_panel[0].u_ranker/beam_sig[21]``
+12.6  setup  ``g_panel[2].u_ranker/pair_first``                        ``g_panel[2].u_ranker/beam_sig[38]``
+13.0  setup  ``g_panel[2].u_ranker/pair_first``                        ``g_panel[2].u_ranker/beam_sig[32]``
+13.7  setup  ``g_panel[0].u_ranker/pair_first``                        ``g_panel[0].u_ranker/beam_sig[12]``
+9.4   hold   ``g_panel[0].u_pol_sum.inc_value[7]``                     ``g_panel[0].u_acc_store/a_value[7]``
+10.2  hold   ``g_panel[3].u_pol_sum.inc_value[6]``                     ``g_panel[3].u_acc_store/a_value[6]``
+10.7  hold   ``g_panel[0].u_pol_sum.inc_addr[1]``                      ``g_panel[0].u_acc_store/a_addr[1]``
+10.9  hold   ``scan_in[7]``                                            ``g_panel[0].g_lane[0].u_lane/u_square_i/value[17]``
+10.9  hold   ``g_panel[3].g_lane[1].u_lane/u_square_i/product_hl[1]``  ``g_panel[3].g_lane[0].u_lane/hold_i[17]``
=====  =====  ========================================================  ====================================================

9. Other figures of run d3
==========================

The sign-off run sp7 and the own checks of ``make signoff`` measured the
figures below.

==================================  ========================================
Figure                              Value
==================================  ========================================
Cells                               74,814 after synthesis, 81,645 placed
Cell area, utilization              11,158 um2, 52.5% at the start, 55.7%
                                    final
Static IR drop                      0.93% (6.5 mV) VDD, 0.91% VSS
Power, workload                     86.7 mW, of which 68.1 mW in the
                                    macros, 1.3 mW leakage
SLVT share                          2.74% (own Vt check)
Accumulator loop                    256 endpoints, worst +180.9 ps
Routing, DRC, LVS                   0 router violations, pass, pass
==================================  ========================================

10. Not checked
===============

Hold in flat timing at a chip top was not run, since there is no top. The
macros have typical timing views only, so every path that touches them,
their power and the IR drop are estimates. Run d2 was not signed off; its
figures come from the flow's final report. Runs e1 to e4 were repairs on
copies of d1's layout, and only e3 was measured by sign-off (timing
checks, run se3).

The derivative's floorplan hook repeats the keep-out code of bogra_bme's,
and its pin hook the port lookup, because release 1.0's hooks are kept
byte for byte so that their stage digests hold. The ranker's
``pair_first`` fan-out, a chain of eight BUFx2 of fan-out ten from
synthesis, is the derivative's setup-critical class. Repair margins in
every stage made it worse (run d2), and it has not been restructured.

The repair stage routes every net again: about 60 minutes and 28 GB at 8
threads, so no second detailed route fits beside it on this machine (run
e4). Its 3% swap margin rests on the flow's extraction reading the same
slew as sign-off's, which held on e3 (358 ps in both) and on d3.
