.. ===========================================================================
.. closure.rst : runs c1 and c2, closure from a clean checkout
.. ===========================================================================

===================================================
Run record: closure from a clean checkout, c1 and c2
===================================================

Runs c1 and c2 each started from a fresh clone of the repository with an
empty build folder and ran ``make signoff`` at the pinned thread count (8),
from synthesis to GDS, the own checks and the sign-off command, with the
outline goal of the limits (die area at most 20,408 um2) in force. Run c1
ran on commit f999880 and run c2 on commit 8875e07. The reference is run
r2, the earlier signed-off layout, built in a work folder of its own.

1. Reset feed-throughs
======================

Each reset reaches the ready outputs of its domain through one AND gate
(``desc_ready = ready & core_rst_n``, and the three AXI ``*ready`` outputs
with ``axi_rst_n``). In run r2 the gate's reset input hung on the reset's
fan-out tree, behind a hold buffer on the port and five buffer levels sized
for about 2,000 flops, as the sign-off report of run so4 shows::

    0.4203 v input external delay
    0.4241 v core_rst_n (in)
    0.4532 v hold3042/Y (BUFx2_ASAP7_75t_L)
    0.5032 v input420/Y (BUFx4_ASAP7_75t_L)
    0.5481 v load_slew775/Y (BUFx24_ASAP7_75t_L)
    0.6484 v _3970_/Y (BUFx6f_ASAP7_75t_SL)
    0.6970 v _3971_/Y (BUFx2_ASAP7_75t_L)
    0.7441 v _6704_/Y (AND2x2_ASAP7_75t_L)
    0.7854 v output710/Y (BUFx2_ASAP7_75t_L)
    0.7879 v desc_ready (out)
    ...
    0.0024   slack (MET)

The path took 365 ps of the 370 ps that the port budgets leave inside the
block, so any change of the tree moved the block's worst slack (it lost
9 ps from run pd to r2). The placement stage now runs a hook before
detailed placement (``reset_feedthrough.tcl``) that takes each ready gate's
reset input off the tree, feeds it from a BUFx4 of its own at the reset
pin, moves the gate and its output buffer to the output pin, and marks the
branch dont_touch, so that no repair buffers it again or hangs a hold
buffer on the reset port in front of it.

2. Hold repair
==============

The hold buffers of run r2 were sorted by what their chains drive (script
``hold_classes.tcl``, on the repair's own cells, which carry the names
``hold<n>``). The classes are listed below.

==========  ==========  =========  =======================================
Class       r2 buffers  Endpoints  Cause
==========  ==========  =========  =======================================
scan        3,216       2,494      Shift hops between flops on branches
                                   of the tree with different arrivals
other       1,267       766        Register to register, short paths
macro       608         504        Memory macro inputs (hold of 50 ps)
port        558         247        Inputs with no outside minimum delay
axi_core    0           0          The AXI root delay balances the trees
==========  ==========  =========  =======================================

The chains had been stitched by placement alone, before the tree existed,
so neighbours on a chain often sat below a gated and a free branch. Three
fixes followed from the classes:

* After the tree is built, each chain keeps its flops, its ends and its
  lockup latch, and the flops between are put in a new order from a greedy
  walk whose cost is the distance plus 4 um for each ps by which the next
  flop is clocked later (``scan_reorder.tcl``). In run c1 this cut the
  hops clocked more than 2 ps later from 586 to 46 and the chains' length
  from 21.1 mm to 14.8 mm.
* Hold is repaired after setup, with the platform's delay cells (HB1xp67
  to HB4xp67) released for that step only. The repair takes the cell with
  the most delay per area, HB4xp67, with 2.6 times the delay of BUFx2 for
  1.4 times its area.
* The hold margin is set from measured figures (see section 4).

3. Run c1
=========

Run c1 placed, built the trees and routed with no overflow and no router
violation. At the clock tree the repair found 1,270 hold endpoints and
inserted 1,286 buffers (run r2: 3,234 and 5,484). The flow's final timing
read +42.5 ps setup at SS and +6.2 ps hold at FF. Its sign-off run failed
on three causes, all in the new hook.

* The branch net had the name of its buffer. The SPEF readers took its
  nodes (``axi_rst_n_ready_branch:40``) for pins of the buffer and dropped
  204 of them (``parasitics``), and Yosys refused the final netlist
  (``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim``,
  ``power``, ``ir``)::

      ERROR: Cannot add cell `\axi_rst_n_ready_branch' because a signal
      with the same name was already created

  The net is now named ``<reset>_to_ready`` (commit 87d41b0).
* ``global_connect`` leaves dont_touch cells alone, so the four output
  buffers and the two branch buffers kept open supply pins (``grid``, 12
  pins). The hook now joins the supplies before it marks the cells
  (commit 058cca1).
* The record check failed because the figures had moved (setup slack,
  cell area, wire length), as expected.

Hold at sign-off was +4.3 ps (FF, ``scan_in[6]`` to the first flop of
chain 6), 1.9 ps below the flow's +6.2 ps.

4. Hold margin
==============

The margin of the hold repair, on top of the SDC's 8 ps hold uncertainty,
follows from run c1's figures. The last repair (at global route) ended at
+13.0 ps and the flow's final hold at +6.2 ps, so routing took 6.8 ps.
Sign-off read 1.9 ps less than the flow. A block's hold is assumed to read
6 ps worse in flat timing at a chip top than alone (section 7). The sum,
6.8 + 1.9 + 6,
gives a margin of 15 ps (run c1 used 13 ps, from the smaller losses of
runs pd and r2).

5. Run c2
=========

Run c2 ran on commit 8875e07, with all three fixes of run c1 and the
margin of 15 ps. The hold repair at the tree found 1,945 endpoints and
inserted 2,013 buffers, and global route 40 more, with no overflow. Detailed
routing ended with 0 violations after 28 min 46 s. The flow's final timing
read +44.7 ps setup at SS and +10.7 ps hold at FF. The own checks passed,
and the sign-off run of ``make signoff`` (so5) failed only the record check,
because the figures had moved from run r2's::

    FAIL  record       15 of 17 items passed
            fail cell_area_um2: 8524.7, recorded as 8721.3 (within 174)
            fail setup_slack_ns: 0.049657, recorded as 0.002398 (within 0.02)
    SIGNOFF FAIL bogra_bme (not signed off): 28 passed; failed: record

The figures were then recorded on the same database (so6, ``--record``),
runs/signoff.csv was committed, and ``make signoff`` ran again in the same
clone at commit c570a61 (so7), with every stage up to date. Its own
checks passed and its last line was::

    SIGNOFF PASS bogra_bme: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The release run on the same database (so8, ``--release``) passed too.

The main figures of runs r2 and c2 are listed below.

=================================  ==============  ==============  ==============
Figure                             r2 (so4)        c1              c2 (so7)
=================================  ==============  ==============  ==============
Setup slack, func, SS              +2.4 ps         +46.8 ps        +49.7 ps
Setup slack, shift, SS             +1,526 ps       n/a             +1,821 ps
Hold slack, FF (sign-off)          +9.1 ps         +4.3 ps         +10.7 ps
Hold margin of the repair          15 ps           13 ps           15 ps
Hold buffers                       5,649           1,333           2,053
Placed cells                       65,916          61,631          62,351
Cell area                          8,721 um2       8,452 um2       8,525 um2
Wire length                        314,917 um      308,290 um      309,066 um
Utilization, start and final       52.9%, 56.6%    52.9%, n/a      52.9%, 55.6%
core_clk insertion, skew (SS)      288.4, 51.0 ps  284.4, 27.9 ps  284.3, 28.6 ps
``core_rst_n`` to ``desc_ready``   365 ps inside   n/a             132 ps inside
IR drop, VDD                       1.83%           n/a             1.83%
=================================  ==============  ==============  ==============

The hold buffers of run c2 by class are listed below, from its final
database (``make report-hold``). The classes are those of section 2.

==========  ==========  =========  ==========
Class       r2 buffers  c2         Endpoints
==========  ==========  =========  ==========
scan        3,216       1,046      1,097
other       1,267       613        567
port        558         246        246
macro       608         148        195
axi_core    0           0          0
Total       5,649       2,053
==========  ==========  =========  ==========

Of the 2,053 cells, 1,963 are HB4xp67 from the tree's repair and 90 are
BUFx2 from the repair at global route, which keeps the flow's cell list.

6. Worst paths
==============

The five worst setup paths of the ``func`` mode at SS in sign-off run so5
all start at ``core_rst_n`` and end in ``slot[1].entry`` of panel 0's
ranker, at +49.7 to +53.1 ps. The reset enters at the south-west corner
and reaches panel 0 at the north edge, through a BUFx16f that drives 87 ps
of wire across the die and a NAND2x1 of the slot-clear logic that drives
nine loads with a 244 ps slew (161 ps). The next classes, from OpenSTA on
so5's SS parasitics, are listed below.

==========  ============================================================
Slack       Path
==========  ============================================================
+151 ps     ``core_rst_n`` to the register file's firmware write data
+155 ps     Squarer of panel 1, lane 1: input value to partial product
+181 ps     Ranker of panel 0: pair selection to the beam's signal sum
+193 ps     Lane combiner of panel 2, lane 0: ZP flag to the group sum
==========  ============================================================

The feed-through from ``core_rst_n`` to ``desc_ready`` now takes 132 ps
inside the block at SS (+238 ps of slack), against 365 ps in run r2, and
the AXI feed-throughs take 122 to 149 ps (+621 ps). The worst hold path at
FF (+10.7 ps) is a squarer's partial product of panel 1 captured by panel
0's ranker, and the next is ``scan_in[7]`` to the head of chain 7. In the
``shift`` mode the worst setup paths at SS are the reset feed-throughs
(+1,821 ps), whose budgets at 100 MHz are 4 ns outside on each side.

7. Not checked
==============

Hold in flat timing at a chip top was not run, since there is no top. The
margin of section 4 assumes 6 ps for that loss, the upper end of the 4 to
6 ps that the sign-off command's manual gives for ASAP7 blocks (closing
notes). No record of a measurement stands behind it. The placement is not fenced into the panel stripes of the
floorplan.
