.. ===========================================================================
.. closure.rst : runs d1 and d2 of bogra_bme_p4
.. ===========================================================================

===================================================
Run record: closure of bogra_bme_p4, runs d1 and d2
===================================================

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
puts three pins over the limit, so the 10% margin was not enough. No
repaired layout has been signed off, and signoff/pending lists the slew
failure and the record. Run se3 ran only the parasitics, electrical, slack
and corners checks, on e3's work folder (``-D results=``).

4. Clock trees
==============

Both clocks enter at the south-west corner, as in bogra_bme, on a die 14%
taller. The tree builder, the macro clock pins hung on the register tree
and the ``axi_clk`` delay chain are those of bogra_bme. At the clock tree
stage the estimate read 351.7 ps of insertion at SS, over the 350 ps limit,
but with extracted parasitics run d1 measured 324.5 ps and 52.6 ps of skew
at SS (own clock check), against 284.3 ps and 28.6 ps in bogra_bme. The
latest sink at SS is a flop of panel 3's ranker, and at TT and FF one of
panel 0's polarization sum. The ``axi_clk`` chain took 11 stages, and its
mean arrival at the register file came 37.0 ps after ``core_clk``'s at SS.

5. Reset
========

The reset class, bogra_bme's slowest at +49.7 ps, is no longer near the
top. In run d1 at global route the worst path from ``core_rst_n`` into a
ranker's slot entries had +140.0 ps, through the slot-clear NAND2 that the
sizing hook had made a NAND2x2 (slew 125 ps). ``desc_ready`` had +267 ps,
and the worst reset path at sign-off, into the register file's read data,
+156.7 ps. The floorplan record gives the cause and the fix.

6. Hold
=======

The hold margin of the repair stays at 15 ps over the SDC's 8 ps. Run d1
gives this level's own parts. The last hold repair, at global route, ended
at +15.0 ps and the routed layout at +7.8 ps, so routing took 7.2 ps.
Sign-off read the same +7.8 ps as the flow, so that part is 0. With the
6 ps that bogra_bme assumes for flat timing at a chip top (not measured,
as there is no top), the parts add up to 13.2 ps, inside the margin.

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

7. Worst paths of run d1
========================

The five worst setup paths at SS and the worst hold paths at FF of
sign-off run sp1 are listed below, in ps. The setup paths are one class,
the ``pair_first`` fan-out of the rankers of panels 2 and 3, a chain of
eight BUFx2 of fan-out ten built by synthesis.

=======  =====  ==========================================  =====================================
Slack    Check  Startpoint                                  Endpoint
=======  =====  ==========================================  =====================================
+1.4     setup  ``g_panel[2].u_ranker/pair_first``          ``g_panel[2].u_ranker/beam_sig[38]``
+2.3     setup  ``g_panel[2].u_ranker/pair_first``          ``g_panel[2].u_ranker/beam_sig[32]``
+5.8     setup  ``g_panel[2].u_ranker/pair_first``          ``g_panel[2].u_ranker/beam_intf[8]``
+11.6    setup  ``g_panel[3].u_ranker/pair_first``          ``g_panel[3].u_ranker/beam_sig[32]``
+12.4    setup  ``g_panel[2].u_ranker/pair_first``          ``g_panel[2].u_ranker/beam_sig[6]``
+7.8     hold   ``g_panel[0].u_pol_sum.inc_value[7]``       ``g_panel[0].u_acc_store/a_value[7]``
+10.0    hold   ``g_panel[0].u_pol_sum.inc_addr[1]``        ``g_panel[0].u_acc_store/a_addr[1]``
+10.5    hold   ``scan_in[7]``                              ``g_panel[0].g_lane[0].u_lane/``
                                                            ``u_square_i/value[17]``
+11.5    hold   ``g_panel[0].u_pol_sum.inc_addr[5]``        ``g_panel[0].u_acc_store/a_addr[5]``
=======  =====  ==========================================  =====================================

8. Other figures of run d1
==========================

The sign-off run sp1 measured the figures below.

==================================  ========================================
Figure                              Value
==================================  ========================================
Cells                               74,814 after synthesis, 81,376 placed
Cell area, utilization              11,130 um2, 52.5% at the start, 55.6%
                                    final
Static IR drop                      0.93% (6.5 mV) VDD, 0.91% (6.4 mV) VSS
Power, workload                     86.7 mW, of which 68.1 mW in the macros
                                    (79%), 1.3 mW leakage
SLVT share                          2.48% (own Vt check)
Accumulator loop                    256 endpoints, worst +174.4 ps
Routing, DRC, LVS                   0 router violations, pass, pass
==================================  ========================================

9. Not checked
==============

Hold in flat timing at a chip top was not run, since there is no top. The
macros have typical timing views only, so every path that touches them,
their power and the IR drop are estimates. Run d2 was not signed off; its
figures come from the flow's final report.

The derivative's floorplan hook repeats the keep-out code of bogra_bme's,
and its pin hook the port lookup, because release 1.0's hooks are kept
byte for byte so that their stage digests hold. The ranker's
``pair_first`` fan-out, a chain of eight BUFx2 of fan-out ten from
synthesis, is the derivative's setup-critical class. Repair margins in
every stage made it worse (run d2), and it has not been restructured.
