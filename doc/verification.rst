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

The twelve runs are listed below with their length in core cycles, as
printed in the bench run of 2026-12-25. Seeds 3 and 4 of the random run
share one run, with both resets between them, because the sign-off tool
takes at most twelve runs.

=========================  ========  ================================================================
Run                        Cycles    Checks
=========================  ========  ================================================================
``workload``               102,781   Two back-to-back 16-burst sweeps as fast as accepted; prints
                                     ``FIGURE re_per_panel_cycle`` and ``FIGURE result_latency_cycles``;
                                     ``DONE`` read on both sides of its edge
``zp_directed``            8,165     Every ZP element of a full burst updates one word; interference
                                     saturation
``arithmetic``             77,235    G = 2 and 48, group and field saturation, ties, same-word
                                     spacings of 1 to 4 and mixed
``framing``                15,089    Bursts of 1 to 3 and 3,168, ``tlast`` early and late, beats
                                     without a descriptor, tail after a core reset
``abort``                  35,445    Abort by disable, AXI reset and ``first`` descriptor; disable
                                     with a held descriptor, during ranking and during the last burst
``resets``                 91,983    Each reset alone and both together at minimum length, in each
                                     cycle of a crossing transfer, first cycle after each reset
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

The twelve runs take 554,830 core cycles and 3.5 s of simulation in the
bench run of 2026-12-25, against a budget of 40 s.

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

In the bench run of 2026-12-25 every one of the 177 completions of the
twelve runs was timed, at latencies of 153 to 158 cycles, and none differed
from the prediction. Both workload sweeps end with no work left in the
lanes (153 cycles). Most other sweeps close a group on their last beat (158
cycles).

3. Results
==========

Every run passes on the RTL in the bench run of 2026-12-25. Its coverage
check finds 98.6% of the RTL's lines (725 of 735) and 96.6% of its branches
(338 of 350) reached. The mutant figures of the mutant run of 2026-12-25
are listed below. A mutant that a proof shows to change no output is
replaced by another draw.

==============  ================  ===============  ======================
Sample          Caught            Bar              Proved and replaced
==============  ================  ===============  ======================
All modules     28 of 30 (93.3%)  85% (26 of 30)   1
Control logic   19 of 20 (95.0%)  70% (14 of 20)   1
==============  ================  ===============  ======================

The mutant that sets the drain delay after the last burst to 6 cycles in
place of 3 survived before the exact timing check, because the result then
comes three cycles later, still inside the limit of 300. It is now caught
(first failing run ``abort``), since ``desc_ready`` and ``irq`` come three
cycles late on every sweep whose lanes are idle at its end.

4. Mutants that the ports cannot show
=====================================

Three mutants survive in the mutant run of 2026-12-25, and the reasoning
below finds no input that shows them at the ports. They stay listed here
rather than being removed from the design.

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

5. Four-panel level
===================

The level ``bogra_bme_p4`` is the same RTL at ``PANELS`` = 4, with eight
lanes, a 256-bit stream, eight accumulator macros and the sequence store.
It runs the twelve runs of section 1 on the same testbench. The bench may
not override the design's parameters, so the level's design file sets two
bench defines: ``BME_DUT`` names the module under test and ``BME_PANELS``
sets the bench's panel count. Without them the bench builds ``bogra_bme``
at three panels. The scoreboard, the stimulus, the result window and the
``ID`` check follow the panel count. The check of accesses during a core
reset reads the last word of the result window, which at four panels lies
in 0x1C0 to 0x1FF, a range that is unmapped at three panels.

The directed cases are generated by the reference model at four panels and
kept in tests/cases/p4. The directed ZP sweep and the other cases are
compared bit-exact with all 64 words of the result window, and the result
timing of every sweep is checked as section 2 describes.
CI runs this sign-off on every landing, after a check that the generated
top still matches ``bogra_bme`` with ``PANELS`` = 4.

The figures of the sign-off run at four panels (``--out
build/signoff/tb_p4``, on 2026-12-25) are listed below. The run was made on
the working tree of commit 01f103b, with the bench, model and case changes
of this section in place but not yet committed.

=================================  ==================================  ================
Figure                             Four panels                         Bar
=================================  ==================================  ================
Runs passed                        12 of 12
Core cycles, all runs              565,078
Simulation time                    3.4 s                               40 s
Sweeps timed at the ports          175 of 175, at 153 to 158 cycles
``bench_re_per_panel_cycle``       2.0000                              at least 1.99
``bench_result_latency_cycles``    153                                 at most 300
Lines reached                      98.6% (725 of 735)                  90%
Branches reached                   96.6% (338 of 350)                  90%
Mutants, all modules               29 of 30 (96.7%), 1 proved          85% (26 of 30)
Mutants, control logic             20 of 20 (100%), 1 proved           70% (14 of 20)
=================================  ==================================  ================

The lines and branches left unreached are the same ones as at three
panels. The generated top is a source file of its own, so the mutant draw
differs from that of three panels. Two draws fall in it (the flush and
ranking-done registers of the panels) and both are caught. One mutant
survives. It sets the group-close flag of lane 1 of panel 1 at reset or
flush (``bme_lane_combiner``), the same mutant as the last one of section 4,
and the reasoning given there holds at four panels. All twelve runs were
also simulated with it in place, and ``desc_ready`` and ``irq`` changed at
the same edges as without it. It stays listed as a survivor.

6. Not tested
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
