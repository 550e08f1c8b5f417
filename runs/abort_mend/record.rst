.. ===========================================================================
.. record.rst : descriptors taken as an abort acts, mend and new layouts
.. ===========================================================================

====================================================
Descriptors taken as an abort acts: mend and layouts
====================================================

1. Cause
========

The sequencer forms an ``ENABLE`` abort from its registered copy of
``CTRL.ENABLE`` (``enable``), in the cycle after that copy falls. Its
``desc_ready`` register was computed from the same copy one cycle earlier,
so in the abort's own cycle it could still be high, and a descriptor
could be taken at the edge that ends it. That descriptor was classified in
the next cycle, when the sequencer had already left the run state. Both
abort terms require the run state, so nothing dropped it: with ``first``
set it opened a sweep, set ``waiting`` and, with ``last``, set the pending
ranking. Its burst was then measured during the clear pass, and the end
of a last burst is acted on only in the run state, so the ranking never
started and the pending ranking held ``desc_ready`` low until a core
reset. With ``first`` alone, a later descriptor with ``first`` clear
closed the sweep that the dropped one had opened and loaded a result set.
Every level had the fault, since the sequencer is shared. An AXI reset
clears ``CTRL.ENABLE`` and so acts the same way.

2. Mend
=======

The ``desc_ready`` register now samples ``CTRL.ENABLE`` itself as well as
``enable`` (rtl/bme_scan_sequencer.v), so it is low in the cycle in which
an ``ENABLE`` clear acts. A descriptor taken in the cycle before is still
in its classification cycle when the abort acts, counts as held, and is
dropped with ``DESC_DROPPED``. The rise of ``desc_ready`` after the clear
pass is unchanged, because it already waited for ``enable``. The path
from the AXI-side ``ctrl_enable`` register to ``ready`` is a full
``core_clk`` cycle, as the path to ``enable`` is.

The other ways into the fault are closed by the same change and proved
on the sequencer alone, with every input free, by k-induction
(``make proof-sequencer``, tests/formal):

- ``desc_ready`` is high only after a cycle with ``CTRL.ENABLE`` set;
- no descriptor is classified, and none waits, while the clear pass runs,
  so no burst can start during one;
- no sweep is open and no ranking is pending while the clear pass runs.

The proof passes on the mended sequencer. On the sequencer before the
mend (commit 98c5e10) it fails at step 10 on the first property, and with
that property left out at step 11 on the second.

3. Tests
========

The bench's ``abort`` run scans an ``ENABLE`` clear by a ``CTRL`` write
(offsets -1 to 6 from the edge that takes its address and data) and by an
AXI reset (offsets -3 to 4 from its first edge) against a descriptor
handshake, with the descriptor in three forms, 48 cases in all
(verification plan, section 11). On the sequencer before the mend it
failed at write offset 4 and reset offset 2 in every form, 26 errors,
among them::

    desc_ready not back 300 cycles after the clear edge      (first and last; STATUS 0x438)
    desc_ready back at cycle 58894, expected 58895           (first alone; STATUS 0x238)
    SWEEP_COUNT went from 8 to 9                             (first alone, after the last descriptor)

With the mend, all twelve runs pass at the three levels (sign-off runs v3
to v5, ``--only design,bench``), and coverage and mutants pass at
``bogra_bme`` and ``bogra_bme_p4`` (v6 and v7).

4. Runs
=======

Each level was started from a fresh clone with an empty build folder at
commit 438514b: run m1 (``bogra_bme``, ``make final NUM_CORES=4``), run
n1 (``bogra_bme_p4``, ``make eco``, 8 threads) and run q1
(``bogra_bme_p4_1g1``, ``make final``, then its repair and
threshold-voltage stages, 8 threads). n1 and q1 were stopped after their
floorplan stage and went on from placement at commit d4b72f3, which fixes
every port of both four-panel levels at release 1.1's place; their
synthesis and floorplan stages were found up to date. n1's placed
database then matched the pins of release 1.1's placement, and q1's
matched n1's (0 of 422 ports differ), with chains of 1,348 to 1,349 and
1,347 to 1,348 flops.

The four-panel detailed routes took about 28 GB each, and run m1's 19.6 GB,
so the three did not fit in 48 GB together. q1's detailed route was held
and then stopped. n1's was held while m1 routed, went on to 90% of its
first pass (22,113 violations), and was held again during m1's sign-off.
With CI and two sign-off runs beside it, the kernel stopped it for lack of
memory at 19:24 (it had been given the higher out-of-memory score), so
both four-panel levels must run their route stage again.

======================  ======================  ======================  ======================
Figure                  m1, ``bogra_bme``       n1, ``bogra_bme_p4``    q1, 1.1 GHz
======================  ======================  ======================  ======================
Synthesized cells       58,406                  74,734                  74,603
(Yosys)
Setup after the clock   +87.4 ps                +61.4 ps                -4.9 ps
tree
Hold after the clock    +14.5 ps                +13.8 ps                +14.2 ps
tree
Detailed route          2 h 24 min at 4         Stopped at 90% of the   Stopped at the start
                        threads, 19.6 GB,       first pass, 22,113
                        15,674 violations       violations
                        after the first pass,
                        0 at the end
Flow's final report     +70.6 ps setup, +7.9
                        ps hold
======================  ======================  ======================  ======================

5. Sign-off of ``bogra_bme``
============================

Run m1's layout was signed off in its clone. The first sign-off run,
sm1, wrote the figures into runs/signoff.csv (``--record``) and ended
``SIGNOFF PASS bogra_bme: 27 passed``; it ran without the lock folder
beside the clone, so its lock check did not apply. With its rows
committed (commit de8adca) and the lock folder linked beside the clone,
sm2 (``--release``) gave ``SIGNOFF PASS bogra_bme: 29 passed`` with the
release bars, and sm3 (``make signoff``, every stage up to date) passed
the own checks and gave ``SIGNOFF PASS bogra_bme: 29 passed``, its record
check included. ``make views`` on sm1's reports passed its checks.

The figures of sm1 against release 1.0 (run c2, sign-off run so7) are
listed below.

=================================  ==================  ==================
Figure                             c2 (so7)            m1 (sm1)
=================================  ==================  ==================
Setup, func, SS                    +49.7 ps            +76.4 ps
Hold, func, FF                     +10.7 ps            +7.9 ps
Core clock insertion, skew (SS)    284.3 ps, 28.6 ps   300.9 ps, 40.2 ps
Synthesized cells (sign-off)       57,790              58,399
Placed cells                       62,351              63,248
Cell area                          8,524.7 um2         8,592.4 um2
Wire length                        309,066 um          315,525 um
IR drop, VDD and VSS               1.83%, 0.85%        1.83%, 0.85%
Power, workload                    66.6 mW             66.7 mW
=================================  ==================  ==================

Coverage in sm1 reached 98.8% of lines and 97.7% of branches, and the
mutant runs caught 28 of 30 and 19 of 20 in control logic.

The worst setup path of sm1 is ``core_rst_n`` into the register file
(``u_regfile/fw_wdata[39]``), and the worst hold path the register file's
address into the sequence store macro, at FF.

6. Runs of the four-panel levels after n1 and q1
================================================

n1's route stage was run again by hand from its global-routed database
(5_1_grt.odb) at 12 threads: 2 h 33 min, peak 29.9 GB, 36,075 violations
after the first pass and 0 at the end. Its final report (flow SDC) gave
setup -9.4 ps (panel 0's accumulator store select ``x_sel_w`` into the
macro's ``w_data[53]``, total -34.8 ps), hold +8.3 ps and 127 slew
violations. Its repair stage then found 356 pins over the slew margin,
resized 243 cells, added 279 buffers, repaired 1 setup endpoint (523
cells new or resized) and routed all 81,214 nets again (36,715 violations
after the first pass). Its work folder was lost with the machine before
the stage ended, and so was q1's, which had reached global routing (28.7
min, 2.6 GB, 0 overflow, 58 hold buffers). A start of q1's detailed route
beside n1's repair stage was stopped after 36 minutes at 47 GB in all.

Runs n2 (``bogra_bme_p4``) and q2 (``bogra_bme_p4_1g1``) started from
fresh clones with empty build folders at commit 765499a, n2 at 8 threads
to the clock tree and 14 after it, q2 at 7. Both gave the same figures
after the clock tree as n1 and q1 (n2 setup +61.41 ps, hold +13.79 ps; q2
setup -4.93 ps, hold +14.16 ps), so the flow repeats at a fixed thread
count. n2's global route took 22 minutes: 0 overflow, 721,236 um of wire
on 80,879 nets, setup +24.64 ps with no negative endpoint, 48 hold
buffers. q2's took 27.9 minutes: 0 overflow, setup +0.32 ps at 0.909 ns,
58 hold buffers, 2.6 GB. Both work folders were lost with the machine
during n2's detailed route (19.8 GB at 40% of its first pass).

Runs n3 and q3 started again from fresh clones with empty build folders
at commit 8270cbc, whose flow inputs are those of 765499a, at the same
thread counts, on a machine about three times as fast. n3 reached the
clock tree in 18 minutes with the same figures as n1 and n2 (setup +61.41
ps, hold +13.79 ps). Its route stage at 14 threads took 1 h: global route
6 min 47 s (721,236 um, 0 overflow, 48 hold buffers), detailed route 52
min at a peak of 30.5 GB, 36,075 violations after the first pass, as in
n1, and 0 after the seventh (581,053 um of wire, 925,348 vias). Its final
report (flow SDC) was n1's: setup -9.38 ps, total -34.75 ps, hold +8.26
ps, 127 slew violations. Its repair stage (1 h 6 min) found 356 pins over
the slew margin, resized 243 cells, added 279 buffers on 181 nets and
gave 1 setup endpoint its SLVT twin; it routed 81,214 nets again (36,715
violations after the first pass, 0 at the end). Extracted, with the flow
SDC, setup was +17.66 ps, with 0 slew violations after one more SLVT swap
(``g_panel[1].u_ranker``), and the worst hold over both corners -2.81 ps,
which the sign-off run with the functional SDC was to judge. Its sign-off
run sn1 (``--record``, 6 jobs) had passed lock, placement, size,
structure, grid, design, crossings and lvs when the machine stopped.

q3 reached the clock tree with q1's figures (setup -4.93 ps, hold +14.16
ps) and its global route in 9 min 38 s at 7 threads (638,348 um, 58 hold
buffers, 2.6 GB). Its first detailed route started beside n3's repair
stage, whose detailed route was then running too: the kernel stopped it
for memory after 21 minutes (27.7 GB, second pass), and with it the
script that was to start n3's sign-off. Its second start, alone, had
passed the first pass (29,635 violations) when the machine stopped, and
both work folders were lost.

Runs n4 and q4 started again from fresh clones with empty build folders
at commit e65a6d7, whose flow inputs are those of 765499a, at the same
thread counts. Each detailed route waited for a lock that only one route
held at a time. n4 repeated n3 figure for figure: clock tree +61.41 ps
setup, +13.79 ps hold; detailed route 1 h 12 min, 30.8 GB, 36,075
violations after the first pass and 0 at the end, 925,348 vias; final
report -9.38 ps, 127 slew violations; repair stage (1 h 23 min) to +17.66
ps setup, 0 slew violations and -2.81 ps hold, extracted. q4's detailed
route took 51 min (29.3 GB, 0 violations at the end), its final report
-21.14 ps setup at 0.909 ns with 61 slew violations, and its repair and
threshold-voltage stages ended at +8.53 ps setup and +11.08 ps hold (89
cells to SLVT).

Sign-off run sq1 of q4 (``--record``, 6 jobs) gave ``SIGNOFF PASS
bogra_bme_p4_1g1: 28 passed`` (setup +9.1 ps, hold +11.1 ps, 74,594
synthesized cells, 95.3 mW), and ``make own-checks`` passed on q4. Its
``--release`` run and ``make views`` have not run.

Sign-off run sn2 of n4 (``--record``) gave ``SIGNOFF FAIL bogra_bme_p4: 27
passed; failed: slack``: one endpoint of 22,300 misses hold by 2.806 ps
at FF in the func and shift modes, the scan path from ``QN`` of
``g_panel[1].u_ranker/pair_sig[25]`` straight into ``SI`` of
``g_panel[1].u_acc_store/rank_odd_data[35]``, whose clock arrives 29 ps
later through the accumulator store's clock gate. The repair stage's own
extracted report had shown the same -2.81 ps; its final report, +9.57 ps,
had not. Its figures are not in runs/signoff.csv. The stage ``make hold``
(flow/bogra_bme_p4/hold.tcl), added for it, gives a cell of each short
path its slower threshold-voltage twin; on n4 it found no twin of the
launching register, since the flow loads no RVT library, and stopped with
an error (FLW-9342). A first start of that stage ran the repair stage
again, because an empty line of the new settings section fell into the
repair stage's digest; it was stopped while loading, the section was
moved, and the repair stage's stamp was written again with ``make eco
ORFS=true`` over its unchanged results. n4's own checks and views have
not run.

The hold stage found no twin because the flow loads LVT and SLVT only,
and the twin of an LVT register is RVT. From commit 8a36a33 the Makefile
gives that stage, its final report and its GDS the flavours LVT, SLVT and
RVT (``ASAP7_USE_VT``, part of the stage's digest), and hold.tcl reads the
RVT LEF into the database before it swaps. A trial on n4's database
(outside the flow) had shown two things first: the RVT twin of the
launching register ``g_panel[1].u_ranker/pair_sig[25]`` takes the path
from -2.81 to +4.83 ps at FF, with the register's worst setup path at
+369.6 ps; and after a swap on a database whose pin slacks had been read,
``sta::worst_slack_cmd max`` gave -603 ps while every path group's worst
path stayed at +17.66 ps. The stage therefore reads the worst slack from
each path group's worst path. At 8a36a33 the stage ran on n4 in 12
minutes, the final report and GDS included: one register to RVT, setup
+17.66 ps and hold +4.83 ps over both corners (extracted, flow SDC), no
endpoint under 3 ps of hold, no cell moved and no wire changed.

Sign-off run sn3 of n4 (``--record``, 8 jobs, 34 minutes) gave ``SIGNOFF
PASS bogra_bme_p4: 28 passed``: setup +17.7 ps func at 1.0 ns, hold +4.8
ps at FF, 74,725 synthesized cells, 86.7 mW, 581,649 um of wire. The
first ``make own-checks`` on n4
failed its clock check, which reads every flavour's Liberty and now found
two SIMPLE RVT FF libraries in the kit (releases 211120 and 250407); the
own scripts now read each family at the release that the flow reads
(commit 2ddc034); run again there, they passed.

n4's +4.8 ps lies under the 6 ps by which hold is assumed to read worse in
flat timing at a chip top (integration notes, section 4), so the stage's
target became 10 ps, with setup kept at 10 ps or more (commit f3be591).
Its first run at that target stopped in the timer (an assertion, signal
6) when it read a path found before its first swap, which had rebuilt the
timing graph; from commit 1ac8294 the stage finds each endpoint's path
again before it acts. At 1ac8294 it gave two cells their RVT twin: an
inverter between the register file's done toggle and its ``axi_clk``
sampling register (+9.57 to +16.01 ps) and the ranker register as before
(-2.81 to +4.83 ps). It then warned (FLW-9341) that no cell of the scan
path could be slowed further, since its only cell is that register, and
ended at setup +17.66 ps and hold +4.83 ps, one endpoint under 10 ps. A
delay cell on that ``SI`` net, placed and routed as an ECO on the routed
database, would take it higher; that has not been done.

Sign-off run sn4 of n4 at 1ac8294 (``--record``, 8 jobs, 25 minutes) gave
``SIGNOFF PASS bogra_bme_p4: 28 passed``, with the figures of sn3: setup
+17.7 ps func at 1.0 ns, hold +4.8 ps at FF, 74,725 synthesized cells,
86.7 mW. Its rows replace sn3's in runs/signoff.csv. ``make own-checks``
passed beside it (clock insertion 314.8 ps and skew 50.7 ps at SS, SLVT
2.78%), and after it ``make views SIGNOFF_RUN=build/signoff/sn4`` passed
its checks, ``make loop-report`` wrote runs/bogra_bme_p4/accumulator_loop.txt
(256 endpoints, worst +130.1 ps) and ``make picture`` its layout picture.

Sign-off run sq2 of q4 (``--release`` at 8180b94, 6 jobs) gave ``SIGNOFF
PASS bogra_bme_p4_1g1: 29 passed``, the release bars met and nothing open.
``make views LEVEL=bogra_bme_p4_1g1 SIGNOFF_RUN=build/signoff/sq1``
passed its checks on q4, ``make loop-report`` wrote
runs/bogra_bme_p4_1g1/accumulator_loop.txt (256 endpoints at 0.909 ns,
worst +134.1 ps) and ``make picture`` its layout picture.

At commit 3f0e429, ``make signoff`` found every stage up to date in both
clones, passed the own checks and ended with ``SIGNOFF PASS``, 29 passed,
for ``bogra_bme_p4`` (run sn5) and ``bogra_bme_p4_1g1`` (run sq3); the
``--release`` runs beside them, sn6 and sq4, passed with the release bars
met and nothing open. Both layouts are releases 1.6 and 1.5
(runs/release.rst, sections 9 and 10).
