.. ===========================================================================
.. verification.rst : testbench runs and what they leave out
.. ===========================================================================

=============================
Bogra-BME verification plan
=============================

The design is verified by one self-checking top-level testbench, written
from the interface specification, and by a bit-exact reference model in
Python that generates the expected results of the directed cases. The bench
carries its own transaction-level scoreboard, so every run is checked
against it, and the directed cases are also checked against the model's
files in tests/cases.

1. Runs
=======

The twelve runs are listed below with their length in core cycles at three
panels, as printed in the sign-off run ``tb2_p3`` (section 5). Seeds 3 and 4
of the random run share one run, with both resets between them, because the
sign-off tool takes at most twelve runs.

=========================  ========  ================================================================
Run                        Cycles    Checks
=========================  ========  ================================================================
``workload``               102,781   Two back-to-back 16-burst sweeps as fast as accepted; prints
                                     ``FIGURE re_per_panel_cycle`` and ``FIGURE result_latency_cycles``;
                                     ``DONE`` read on both sides of its edge
``zp_directed``            8,165     Every ZP element of a full burst updates one word; interference
                                     saturation
``arithmetic``             80,119    G = 2 and 48, group and field saturation, group sums saturated
                                     at both ends in I and Q on every lane, ties, same-word spacings
                                     of 1 to 4 and mixed
``framing``                15,089    Bursts of 1 to 3 and 3,168, ``tlast`` early and late, beats
                                     without a descriptor, tail after a core reset
``abort``                  35,445    Abort by disable, AXI reset and ``first`` descriptor; disable
                                     with a held descriptor, during ranking and during the last burst;
                                     disable and AXI reset against a descriptor handshake
                                     (section 11)
``resets``                 92,159    Each reset alone and both together at minimum length, in each
                                     cycle of a crossing transfer, first cycle after each reset;
                                     every core-side register read and written in a core reset
``results``                11,369    Reads against a completion, overrun, clear against event,
                                     acknowledge in the completion cycle
``registers``              15,703    Reset values, strobes, store window, back-to-back accesses
``drop_count``             68,937    ``DROP_COUNT`` reads 65,534 and 65,535, holds 65,535 through 300
                                     more dropped beats and a sweep whose late ``tlast`` drops 40, and
                                     counts from zero after ``BEAT_DROPPED`` is cleared
``random``, seed 1         31,155    Random configuration and traffic with errors, aborts and resets
``random``, seed 2         33,275    As seed 1
``random``, seeds 3 and 4  63,693    As seed 1, seed 4 after seed 3
=========================  ========  ================================================================

The twelve runs take 557,890 core cycles and 2.6 s of simulation at three
panels, against a budget of 40 s.

2. Result timing
================

The scoreboard predicts the result timing of every sweep as the interface
specification gives it (section Result timing). It notes the edge of each
ZP element and of each group closing, moves a closing that ZP elements
follow on the next edges, and adds the delay d to edges 152 and 153. The
monitor then times each completion at two ports:

* ``desc_ready`` must stay low until the predicted ``DONE`` edge and be
  high there, while ``CTRL.ENABLE`` has been set since 8 cycles before the
  last beat.
* ``irq`` must be high at the predicted edge when ``DONE`` is enabled and
  ``irq`` was low one edge before. With only ``DONE`` enabled and ``irq``
  low at the last beat, it must also stay low until then.

A difference of one cycle at either port is an error, and so is a
completion that neither port can time. The workload also reads ``STATUS``
with its data registered at the last AXI edge before the predicted
``DONE`` edge (first sweep, ``DONE`` must read 0) and at the first AXI edge
from it (second sweep, ``DONE`` must read 1). Its figure
``result_latency_cycles`` is the edge at which ``irq`` is first sampled high
after a sweep's last beat, less the edge of that beat, for the slower of its
two sweeps, and it must equal the prediction as well.

3. Group-sum saturation
=======================

The rounded group sum R saturates at 131,071 and -131,072 (interface
specification, section Coherent combining and squaring). Only a group of at
least 32 elements near full scale, all of one sign after descrambling,
leaves that range. The directed case ``group_saturation``
reaches both ends in I and in Q on every lane with a stimulus mode of its
own, which the case generator and the bench share. An NZP element of lane
``l`` in a burst on sequence entry ``e`` carries (a + jb) T j^(l+e), where
a + jb is its Gold symbol and T = 32,767 the target, so it descrambles to
2T j^(l+e). A full group of 48 then sums to 3,145,632 or -3,145,632 in one
part and to 0 in the other. The four bursts use entries 0 to 3 (beams 3,
12, 7 and 0), so every lane takes all four directions. Each burst of 500
elements ends in a partial group of 20, which reduces to 81,918 or -81,917
and stays in range.

The generator refuses to write the case unless the model saw every lane
saturate I and Q at both ends, and unless the model's beam sums equal the
figures below, which are worked out by hand. Beams 0 and 12 tie in every
panel and are reported lower beam first.

=================================  ==================  ================================
Lane pair of a panel               Full group adds     Beam sum (10 full groups and
                                                       the partial group)
=================================  ==================  ================================
Both lanes positive                2,147,450,880       22,313,328,640
One lane each way                  2,147,467,264       22,313,482,240
Both lanes negative                2,147,483,648       22,313,635,841
=================================  ==================  ================================

The arithmetic run compares all words of the result window with the case
file and with the bench's own scoreboard, which rounds and saturates each
group sum as the interface specification states.

4. Accesses during a core reset
===============================

An access to a core-side register that arrives while ``core_rst_n`` is low
must complete with SLVERR and read data 0, and a write must have no effect
(interface specification, sections Resets and Register map). The resets run
holds the core reset while it reads, and then writes with all ones, every
core-side register: ``STATUS``, ``SWEEP_COUNT``, ``DROP_COUNT``,
``RESULT_SWEEP``, the first and last words of the result window and both
words of sequence entry 0. Every answer must be SLVERR. In the same reset
the AXI-side registers, and the unmapped addresses 0x024, 0x0FC, 0x3FC,
0x800 and the first word past the result window, are written and read and
must answer OKAY. After the reset, entry 0 must still read the value
written before it, and a write of the high word of entry 1 must take the
low word that the staging register held before the reset.

5. Results
==========

Every run passes on the RTL at both panel counts. The sign-off runs were
made on the working tree of commit 95e0445 with the bench, model and case
changes of sections 3 and 4 in place but not yet committed, in the folders
``build/signoff/tb2_p3`` (three panels) and ``build/signoff/tb2_p4`` (four
panels). Both pass lock, design, bench, coverage and mutants. The figures
at three panels are listed below, beside those of the runs before the two
new checks (``build/signoff/tb_p3``).

=================================  ==================  ==================  ======================
Figure                             Before              After               Bar
=================================  ==================  ==================  ======================
Core cycles, all runs              554,830             557,890
Sweeps timed at the ports          177 of 177          178 of 178
Lines reached                      98.6% (725 of 735)  98.8% (726 of 735)  90%
Branches reached                   96.6% (338 of 350)  97.7% (342 of 350)  90%
Mutants, all modules               28 of 30, 1 proved  28 of 30, 1 proved  85% (26 of 30)
Mutants, control logic             19 of 20, 1 proved  19 of 20, 1 proved  70% (14 of 20)
=================================  ==================  ==================  ======================

The line and the four branches now reached are the negative limit of the
I group sum and both limits of the Q group sum in the lane combiner. The
unreached lines left are a sequence store access that waits for the
previous one to finish on the core side (register file), the zero-length
branch of the descriptor and the default state of the sequencer, and a
kill in the measure state of the stream input. The mutant draw is the same
as before, and the new checks catch none of its mutants that was not
already caught, so the mutant figures do not change. A mutant that a proof
shows to change no output is replaced by another draw.

Every sweep of every run was timed at the ports, at latencies of 153 to
158 cycles, and none differed from the prediction of section 2. Both
workload sweeps end with no work left in the lanes (153 cycles). Most other
sweeps close a group on their last beat (158 cycles).

The mutant that sets the drain delay after the last burst to 6 cycles in
place of 3 survived before the exact timing check, because the result then
comes three cycles later, still inside the limit of 300. It is now caught
(first failing run ``abort``), since ``desc_ready`` and ``irq`` come three
cycles late on every sweep whose lanes are idle at its end.

6. Mutants that the ports cannot show
=====================================

Three mutants survive the sign-off draw at three panels (``tb2_p3``), and
the reasoning below finds no input that shows them at the ports. They stay
listed here rather than being removed from the design.

=================================================  =========================================================
Mutant                                             Why no output changes
=================================================  =========================================================
Ranker slot 3 may shift while the slots are        A new pass starts only after the last candidate of the
emptied (``bme_ranker``)                           previous one has left, so no candidate is valid then
Reset of stage A's valid bit removed in the        Stage R and the source register are reset at the same
accumulator store (``bme_acc_store``)              edge, and the clear pass follows every core reset
Group-close flag set by reset or flush             The extra group is empty, rounds to 0 and adds zero
(``bme_lane_combiner``)
=================================================  =========================================================

A second draw at four panels (``--seed 2``) is not part of sign-off. Before
the checks of sections 3 and 4 it left six survivors (``tb_p4_seed2``), and
two of them showed gaps of the bench at both panel counts. With those checks
in place the same draw (``tb2_p4_seed2``) catches 29 of 30 mutants of all
modules and 17 of 20 of the control logic, against 28 of 30 and 16 of 20
before, with none proved. The six are listed below.

=================================================  ===========================  ==================================================
Mutant                                             Result                       Reason
=================================================  ===========================  ==================================================
Bit 0 of the negative Q limit set, so R saturates  Caught (``arithmetic``)      Section 3
at -131,071 (lane 0 of panel 3,
``bme_lane_combiner``)
The counters left out of the core-side decode of   Caught (``resets``)          Section 4
writes (``bme_regfile``)
Clock gate of panel 3's accumulator store held     Survives                     Clock gate only, see below
open (``bme_clock_gate``)
Enable of panel 0's accumulator store gate held    Survives                     Clock gate only, see below
at 1 (``bme_acc_store``)
Input-valid term of the gate of lane 1 of panel 2  Survives                     The term feeds nothing but the gate enable
held at 1 (``bme_lane_combiner``)
Pass end flagged in every cycle by panel 2's       Survives                     See below
store (``bme_acc_store``)
=================================================  ===========================  ==================================================

A gate held open gives its flops extra edges and nothing else. Every
flop behind the lane and store gates either carries a valid bit, which is
only set at an edge where the gate is open anyway, or keeps its value in a
cycle without valid input (the running group sum adds 0, and the group
restart flag changes only on a valid bit). The extra edges load only
registers that nothing reads before they are loaded again at an open edge.
The macros take the ungated clock. Low power is the purpose of these
gates, and the bench does not measure it.

The pass-done flag of a store reaches only its own gate enable and the
sequencer. The sequencer ends a clear or ranking pass when every panel has
flagged its end. All panels start each pass at the same edge and count the
same 128 addresses, so the other panels' flags arrive at the edge that the
mutated one would have given, and the pass ends there as before.

All four surviving mutants pass every run, in which the result timing of
every sweep is checked to the cycle at ``desc_ready`` and ``irq``.

7. Four-panel level
===================

The level ``bogra_bme_p4`` is the same RTL at ``PANELS`` = 4, with eight
lanes, a 256-bit stream, eight accumulator macros and the sequence store.
It runs the twelve runs of section 1 on the same testbench. The bench may
not override the design's parameters, so the level's design file sets two
bench defines: ``BME_DUT`` names the module under test and ``BME_PANELS``
sets the bench's panel count. Without them the bench builds ``bogra_bme``
at three panels. The scoreboard, the stimulus, the result window and the
``ID`` check follow the panel count. The check of accesses during a core
reset reads and writes the last word of the result window, which at four
panels lies in 0x1C0 to 0x1FF, a range that is unmapped at three panels,
and expects OKAY from the first word past the window.

The directed cases are generated by the reference model at four panels and
kept in tests/cases/p4. The directed ZP sweep and the other cases are
compared bit-exact with all 64 words of the result window, and the result
timing of every sweep is checked as section 2 describes.
CI runs this sign-off on every landing, after a check that the generated
top still matches ``bogra_bme`` with ``PANELS`` = 4.

The figures at four panels are listed below, for the run before the checks
of sections 3 and 4 (``build/signoff/tb_p4``, made on the working tree of
commit 01f103b) and for the run with them (``build/signoff/tb2_p4``,
section 5).

=================================  ==================  ==================  ================
Figure                             Before              After               Bar
=================================  ==================  ==================  ================
Runs passed                        12 of 12            12 of 12
Core cycles, all runs              565,078             568,234
Simulation time                    3.4 s               4.6 s               40 s
Sweeps timed at the ports          175 of 175          176 of 176
``bench_re_per_panel_cycle``       2.0000              2.0000              at least 1.99
``bench_result_latency_cycles``    153                 153                 at most 300
Lines reached                      98.6% (725 of 735)  98.8% (726 of 735)  90%
Branches reached                   96.6% (338 of 350)  97.7% (342 of 350)  90%
Mutants, all modules               29 of 30, 1 proved  29 of 30, 1 proved  85% (26 of 30)
Mutants, control logic             20 of 20, 1 proved  20 of 20, 1 proved  70% (14 of 20)
=================================  ==================  ==================  ================

Every sweep was timed at 153 to 158 cycles. The lines and branches left
unreached are the same ones as at three panels. The generated top is a
source file of its own, so the mutant draw differs from that of three
panels. Two draws fall in it (the flush and ranking-done registers of the
panels) and both are caught. One mutant survives. It sets the group-close
flag of lane 1 of panel 1 at reset or flush (``bme_lane_combiner``), the
same mutant as the last one of section 6, and the reasoning given there
holds at four panels. All twelve runs were also simulated with it in place,
and ``desc_ready`` and ``irq`` changed at the same edges as without it. It
stays listed as a survivor.

8. The speed grade
==================

The level ``bogra_bme_p4_1g1`` is the RTL of ``bogra_bme_p4`` under another
module name, so CI runs its lock and design checks and leaves the bench,
coverage and mutant runs to those of ``bogra_bme_p4``; its own runs come
with its sign-off. In sign-off run sg3 (run h2, clocks of 0.91 and 1.82 ns
in the bench) all twelve bench runs passed, on the RTL and, from four
initial states each, on the synthesized and the final netlist; the
directed ZP sweep is among them. Lines reached 98.8% (726 of 735),
branches 97.7% (342 of 350), and 29 of 30 mutants were caught, all 20 of
control logic, and one more was proved equivalent. The survivor is the one of
section 7, the group-close flag of lane 1 of panel 1.

9. Not tested
=============

The wrap of ``SWEEP_COUNT`` after 65,536 sweeps is not tested, and neither
is ``RESULT_SWEEP`` there, which takes its value. The shortest sweep (one
descriptor with ``first`` and ``last`` set and a one-beat burst with no
element, offered again as soon as ``desc_ready`` returns) takes 153 core
cycles, so the wrap needs about 10.0 million cycles. At the workload's
120,000 cycles per second in the bench run of 2026-12-25 that is about
85 s, over twice the time budget of all runs together, and the gate-level
and mutant checks repeat every run.

The holding register's bound is an assertion inside the lane combiner,
checked in every run.

10. Saturation bit
==================

Revision 2 of ``bogra_bme_p4`` shows ``SATURATED`` in ``RESULT_SWEEP`` bit
16 and reads ``ID`` version 0x02 (interface specification, section
Revision 2 of bogra_bme_p4). The level's design file sets the bench define
``BME_SATURATION``, which turns on the checks below. At ``bogra_bme`` and
``bogra_bme_p4_1g1`` the bench expects version 0x01 and checks bit 16 of
every ``RESULT_SWEEP`` read at 0, also after the sweeps that saturate. The
reference model computes the bit when it is built as revision 2, which
exists only at four panels. Revision 1 stays the default, so the case
files are generated as before. The model's self-test covers a clipped and
a clean sweep, a sweep dropped with ``OVERRUN`` on either side, an abort,
a core reset and the boundary figures below.

The define changes the bench as listed below.

====================  ================================================================
Part                  Change
====================  ================================================================
``ID`` checks         Version 0x02.
Scoreboard            A sweep bit is set by every update whose sum exceeds its field's
                      maximum, and cleared at each completion, abort and core reset. A
                      loaded set takes it with bits 15:0, and every read of
                      ``RESULT_SWEEP`` in every run compares both with the held set.
Case files            ``RESULT_SWEEP`` bits 15:0 are compared with the file and bit 16
                      with the scoreboard.
Stimulus              A lane mask, at every level. Lanes outside it carry zero.
``results`` run       The directed cases below, after the existing ones.
====================  ================================================================

The boundary sweeps use the matched stimulus, whose NZP elements
descramble to (2A, 0) and whose ZP elements are (A, A) on every lane. Word
{1, 0} of every panel takes 32 groups of 32 at A = 32,760 (2,146,435,200
each) and 9 groups of 2 at A = 21,842 (3,727,815 each), which is exactly
2^36 - 1. Word {2, 0} takes 254 ZP elements at A = 32,724 (1,045,761 each)
and 3 at A = 30,982 (937,387 each), exactly 2^28 - 1. Both words then take
four updates of 0 at A = 2. A variant adds 1 to one field of one panel (a
group of 2 at A = 10, or one ZP element at A = 32) while the other panels
add 0. The other cases put every element of a burst on one word as a ZP
element. A clipped element (I = Q = -32,768 on every lane) adds 2^20, so
that beat 255 is the first saturating update, and a quiet one (I = Q =
256) adds 64.

The directed cases are listed below with their length in core cycles.
Each of them reads ``RESULT_SWEEP`` and compares bit 16 with the value
given, beside the scoreboard's compare.

===================================  ========  ===================================================
Case                                 Cycles    Checks
===================================  ========  ===================================================
Boundary sweeps, first at exactly    20,904    Bit 16 reads 0 in the first sweep and 1 in each
the maximum, then each field of                of the eight others. In every sweep, slots 0 and
each panel over it by 1                        1 of every panel read 2^36 - 1 and 2^28 - 1.
Clean sweep dropped with a clipped   2,166     Bit 16 reads 1 during the clean sweep, after its
set held                                       ``OVERRUN`` and after ``DONE`` is acknowledged.
                                               The next clean set reads 0.
Clipped sweep dropped with a clean   1,508     Bit 16 reads 0 during the clipped sweep, at
set held                                       least 145 beats after it saturated, and after
                                               its ``OVERRUN``. The next clean set reads 0.
Abort by ``CTRL.ENABLE``             1,878     The clipped sweep is aborted at least 345 beats
                                               after it saturated. The next clean set reads 0.
Abort by a descriptor, 21 times      19,656    The descriptor is taken 0 to 20 cycles after
                                               beat 255. Each next clean set reads 0.
Core reset                           2,170     A clipped set is held and a clipped sweep is
                                               past saturation. ``RESULT_SWEEP`` reads 0 after
                                               the reset, and the next clean set reads 0.
===================================  ========  ===================================================

Every run passes at ``bogra_bme_p4`` (sign-off run v4), and the coverage
and mutant figures are those of section 11. The bench gives 13 saturated
sweeps: ``intf_saturation`` (``zp_directed`` run), ``g48_saturation``
(``arithmetic`` run) and eleven of the directed cases.

To show that the checks can fail, they were run at commit 55b5df7, where
they were a patch of the bench, on revision 1's RTL and on copies of
revision 2's RTL, each with one fault, as listed below. The faulty copies
are not kept.

=====================================  ====================  =========================================
RTL                                    Runs that fail        First failing check
=====================================  ====================  =========================================
Revision 1's RTL                       ``zp_directed``,      ``ID`` reads 0x424D0104. ``RESULT_SWEEP``
                                       ``arithmetic``,       reads 0x00000001 after ``intf_saturation``
                                       ``resets``,           where 0x00010001 is expected, and every
                                       ``results``,          directed case that saturates reads bit
                                       ``registers``         16 as 0.
Sweep bit not cleared by an abort      ``results``           The clean set after the abort by
                                                             ``CTRL.ENABLE`` reads 0x0001001C, and so
                                                             do those after aborts 10 to 20 cycles
                                                             after beat 255.
Sweep bit cleared at the abort,        ``results``           As above.
before the flush reaches the stores
Store tap set by a sum equal to the    ``results``           The boundary sweep at exactly the
maximum                                                      maximum reads 0x0001000E.
Store tap not qualified by the flush   None
=====================================  ====================  =========================================

With the abort's clear removed, the aborts up to 9 cycles after beat 255
still pass. The first saturating update has not reached its store's adder
by then and is discarded, so the scan covers the abort on both sides of
that add.

Some parts of ``SATURATED`` are not tested. No random run gave a saturated
sweep, so there bit 16 was checked at 0 only. The abort scan uses ZP
updates and aborts by descriptor. Signal updates at an abort and an abort
by AXI reset are not scanned, and an abort by ``CTRL.ENABLE`` is tried
once, long after saturation. An acknowledge in the completion cycle of a
clipped sweep is not directed, because the acknowledge scan of the
``results`` run uses clean sweeps. The delay from an update to the sweep
bit, at most 4 core cycles, cannot be seen at the ports, since the bit is
only read with a loaded set. The qualification of each store's tap by the
flush is not shown at the ports either, because the copy without it passed
every run.

11. Abort against a descriptor handshake
========================================

An ``ENABLE`` clear, by a ``CTRL`` write or an AXI reset, must not let a
descriptor slip past the abort that it causes. ``desc_ready`` is low in the
core cycle in which the clear acts, so a descriptor offered around it is
either taken before it, and then dropped by the abort with
``DESC_DROPPED``, or not taken (interface specification, sections
Descriptor acceptance and Abort).

The ``abort`` run ends with a scan of these cases. In each case D1
(``first``, beam 1, 30 beats) opens a sweep, and while its burst runs,
``ENABLE`` is cleared at the clear edge. That is the AXI edge that takes
the address and data of a ``CTRL`` write of 0, or the first edge of an AXI
reset of two cycles. D2 (beam 2, 20 beats) is offered at the clear edge
plus an offset, for that edge only, and is withdrawn if it is not taken
there. Its burst follows D1's either way. ``ENABLE`` is set again during
the clear pass, 40 cycles after the clear edge (after an AXI reset,
together with ``COMB`` = 0xFFF and ``GROUP`` = 0x0FFF0002). The offsets of
the two kinds of clear are listed below. A write clears ``ENABLE`` two core
edges after its handshake and an AXI reset at its first edge, so the reset
is scanned two edges lower.

=================  ========  ==================================================
Clear              Offsets   D2 taken with the mended sequencer
=================  ========  ==================================================
``CTRL`` write     -1 to 6   At -1 to 3
AXI reset          -3 to 4   At -3 to 1
=================  ========  ==================================================

Each offset is run with the three forms of D2 listed below, 48 cases in
all.

======================  ======================================================================
D2                      Steps after the clear pass
======================  ======================================================================
``first``, ``last``     None
``first`` alone         D3 (``last`` alone, beam 3, 20 beats) is sent. It must be taken and
                        dropped, so ``DESC_DROPPED`` is set again, and 300 cycles after its
                        burst ``DONE``, ``SWEEP_OPEN`` and ``RANKING`` are clear.
Neither bit             Its burst comes 330 cycles after D1's last beat, so ``desc_ready``
                        must return while that burst is still due. After the burst,
                        ``BEAT_DROPPED`` is set and ``DONE``, ``SWEEP_OPEN`` and ``RANKING``
                        are clear.
======================  ======================================================================

Every case also checks the following:

* ``desc_ready`` is low from 5 to 120 cycles after the clear edge. It is
  next sampled high at the edge that the interface specification gives in
  section Clear pass, the 142nd after D2's handshake where D2 has ``first``
  set and was taken, and otherwise the 143rd after the edge that registers
  the response of the ``CTRL`` write. That section gives no edge for an
  abort by AXI reset, so there ``desc_ready`` must be back within 300
  cycles of the clear edge.
* ``STATUS`` then reads ``ABORTED``, ``DESC_DROPPED`` and
  ``BEAT_DROPPED`` set and ``DONE``, ``CLEARING``, ``SWEEP_OPEN`` and
  ``RANKING`` clear, and ``DROP_COUNT`` agrees with the scoreboard.
* ``SWEEP_COUNT`` at the end of the case equals its value before D1.
* A sweep of one burst (``first`` and ``last``, 24 beats) then completes,
  and its result window, flags and result timing are compared with the
  scoreboard.

A case that fails is followed by a core reset, so that the next case starts
from a known state. Whether D2 is taken is left to the design, and the run
prints how many offsets took it. Each kind of clear must give both
outcomes, or the run fails.

The scoreboard takes a handshake up to 16 cycles after ``ENABLE`` is
cleared as one that the engine made before it saw the clear. That
descriptor is dropped by the abort, which sets ``DESC_DROPPED`` and
``ABORTED``. Where the clear found no sweep open and nothing held, the
descriptor itself is what the clear aborts. The clear pass of that abort
does not count against the handshake, and a handshake with ``ENABLE``
clear later than 16 cycles is an error as before.

To show that the scan can fail, the bench was run on a copy of the RTL with
the sequencer of commit 98c5e10, which kept ``desc_ready`` high in the
cycle in which the clear acts, and every other file as it is now, built
with Verilator as the sign-off tool builds it, with the bench defines of
``bogra_bme`` and of ``bogra_bme_p4``. At both levels only the ``abort``
run fails, at one offset of each kind of clear, the first offset that the
mended sequencer no longer takes. The failing checks are listed below, and
they are the same at both levels.

======================  ==================  ===================================================
D2                      Offsets that fail   Failing checks
======================  ==================  ===================================================
``first``, ``last``     4 (write),          ``desc_ready`` not back 300 cycles after the clear
                        2 (AXI reset)       edge. ``STATUS`` 0x438 (``RANKING`` set).
                                            ``DROP_COUNT`` 14 (write) or 16 (AXI reset)
                                            against 22 to 37, because D2's burst was measured.
``first`` alone         4 (write),          ``desc_ready`` back one edge before the 142nd after
                        2 (AXI reset)       D2's handshake. ``STATUS`` 0x238 (``SWEEP_OPEN``
                                            set) and ``DROP_COUNT`` as above. After D3,
                                            ``STATUS`` 0x001 (a result set loaded,
                                            ``DESC_DROPPED`` clear) and ``SWEEP_COUNT`` one
                                            higher.
Neither bit             4 (write),          ``desc_ready`` not back 300 cycles after the clear
                        2 (AXI reset)       edge
======================  ==================  ===================================================

With the mended sequencer all twelve runs pass at the three levels. The
figures are listed below, against the bench before the scan (sign-off runs
v1 and v2, the latter without the saturation checks of section 10) and
with it (v3, v4 and v5). Simulation times are the sign-off tool's, on a
shared machine.

=================================  ==================  ==================  ================
Figure                             Before              After               Bar
=================================  ==================  ==================  ================
``abort`` run, three panels        35,445 cycles,      90,883 cycles,
                                   0.48 s              0.96 s
``abort`` run, four panels         36,117 cycles,      96,163 cycles,
                                   0.78 s              1.45 s
All runs, ``bogra_bme``            7.4 s               7.1 s               40 s
All runs, ``bogra_bme_p4``         8.4 s               10.2 s              40 s
All runs, ``bogra_bme_p4_1g1``                         9.9 s               40 s
=================================  ==================  ==================  ================

Coverage and mutants were run with the scan in place (sign-off runs v6
and v7), with the figures below.

=================================  ========================  ========================  ================
Figure                             ``bogra_bme``             ``bogra_bme_p4``          Bar
=================================  ========================  ========================  ================
Lines reached                      98.8% (731 of 740)        98.8% (744 of 753)        90%
Branches reached                   97.7% (344 of 352)        97.8% (350 of 358)        90%
Mutants, all modules               28 of 30, 1 proved        29 of 30, 1 proved        85% (26 of 30)
Mutants, control logic             19 of 20, 1 proved        20 of 20, 1 proved        70% (14 of 20)
=================================  ========================  ========================  ================

The lines and branches left unreached are those of section 5. The
survivors are the three of section 6 at three panels and the one of
section 7 at four panels, and the reasoning given there still holds. No
mutant of either draw was first caught by the scan.

The scan does not cover a descriptor offered for more than one cycle
around the clear, a clear while the sweep's last burst runs, or ``ENABLE``
left clear past the end of the clear pass. The edge at which
``desc_ready`` returns after an abort by AXI reset is checked only within
its window, because the interface specification does not give it.
