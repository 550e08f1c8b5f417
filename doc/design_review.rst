.. ===========================================================================
.. design_review.rst : review findings of the Bogra-BME plan
.. ===========================================================================

=========================
Bogra-BME design review
=========================

The plan was reviewed before design work by reviewers who had no part in it.
Each finding came with a failing case. The first table lists the findings of
the first round, the second those of a later reading of the plan. Every fix
is in the design specification or the interface specification, and every
finding has a test run of the testbench (``+test=NAME``) or a flow run that
covers it.

1. First round
==============

The findings of the first round are listed below.

=====  ======================================  ========  ==========================================  ==================================
No.    Failing case                            Severity  Fix                                         Covered by
=====  ======================================  ========  ==========================================  ==================================
R1     Next sweep's first descriptor taken     high      ``desc_ready`` low from a ``last``          ``workload``: two back-to-back
       during the ranking pass; both sweeps                handshake until the ranking pass has        sweeps, both against the
       ranked wrongly                                      written its last word                       scoreboard
R2     A reset alone makes a toggle crossing   high      Receiving copy follows the sender while     ``resets``: each reset alone in
       look like a command; an access pending              either reset is asserted; core-side         each cycle of a sequence store
       at core reset is never answered                     accesses during core reset answer SLVERR    write and read
R3     Synchronous reset never reaches flops   high      Every clock gate's enable includes its      ``resets``: minimum-length reset
       behind a closed clock gate                          domain's reset; minimum reset length        from a busy state, then a sweep;
                                                           covers the latch and one edge               four-state reset simulation
R4     Clear pass runs while in-flight         medium    Abort drops both descriptors and their      ``abort``: by disable, AXI reset
       updates still land in the store                     beats, cancels the pipeline, and clears     and ``first`` descriptor, then a
                                                           only with stages A to W empty               full sweep
R5     Result reads mix two sweeps; a done     medium    Result set held until acknowledged;         ``results``: reads interleaved
       event is lost to a clear                            overrun flag; event wins over a clear       with a short sweep; clear against
                                                                                                       event in one cycle
R6     Directed ZP sweep cannot see a lost     medium    Amplitudes below saturation (976 per        ``zp_directed``, ``arithmetic``
       or doubled update                                   update); spacings 1 to 4 and mixed;         (spacings, saturation)
                                                           saturation tested apart
R7     Descrambler defined two ways            medium    One formula, I' = aI + bQ,                  ``arithmetic``: G = 48 at full
                                                           Q' = aQ - bI                                scale saturates; model and RTL
                                                                                                       agree bit-exact
R8     Beams with zero signal never ranked     low       Valid bit per slot; a visited beam fills    ``zp_directed`` (all-ZP sweep
                                                           an empty slot                               reports its beam), ``arithmetic``
                                                                                                       (ties)
R9     Accumulator channel too small           high      Channel about 28 um wide; result            Timing of the loop, run place P3
                                                           registers west of bank 0                    (+301 ps) and run r2 (+306 ps);
                                                                                                       the channel's own density was not
                                                                                                       measured
R10    Hand-built trunk leaves gated           medium    Tree builder from the root, clock wires     Own clock tree check at SS, TT
       branches unbalanced                                 on M5, macro clock pins hung after          and FF, run r2: 288 ps, 51 ps
R11    South strip shorter than the            medium    Sequence store in the southern panel's      Floorplan check in CI
       sequence store                                      stripe; south strip logic only
R12    Squarer count ambiguous                 low       Single squarers, two per lane (12 at        Synthesis cell report by module,
                                                           3 panels)                                   run synth P4 and synth P3
R13    Burst right after its descriptor        medium    Stream pipeline ahead of the                ``framing``: bursts of 1, 2, 3
       uses a stale Gold state                             descrambler at least as deep as the         back to back and a burst in the
                                                           store read and generator load               cycle after its handshake
R14    ``desc_ready`` accepts a descriptor     medium    ``desc_ready`` is a register AND            ``resets``: descriptor and AXI
       in the first cycle of reset                         ``core_rst_n``; AXI readies likewise        requests in the first cycle of
                                                                                                       each reset
=====  ======================================  ========  ==========================================  ==================================

2. Second round
===============

The cases of a later reading of the plan are listed below. Each held for the
plan as it stood, and each rule is now in the interface specification.

=====  ======================================  ========  ==========================================  ==================================
No.    Failing case                            Severity  Fix                                         Covered by
=====  ======================================  ========  ==========================================  ==================================
S1     After a core reset in mid-burst, the    high      Any dropped beat makes the stream drop      ``framing``: core reset at beat
       old burst's tail becomes the start of               every beat through the next ``tlast``,      500 of 3,168, new descriptor
       the next accepted burst                             even after a descriptor is accepted         accepted during the old tail
S2     The end of a burst is undefined when    medium    A burst ends at ``tlast`` or at             ``framing``: ``tlast`` early and
       ``tlast`` and ``length`` disagree                   ``length``, whichever comes first; beats    late
                                                           after ``length`` are dropped through
                                                           ``tlast``
S3     A reset of one AXI cycle lets the       medium    Minimum lengths of four core cycles and     ``resets``: both resets at their
       core's toggle copy load the sender's                two AXI cycles, so the receiver samples     minimum length in each cycle of
       old value, creating an acknowledge                  again after the sender is reset             a crossing transfer
S4     An acknowledge in the cycle of a new    medium    The acknowledge frees the held set          ``results``: acknowledge timed
       completion has two readings                         first: the new set is loaded, ``DONE``      onto the completion cycle
                                                           stays set, ``OVERRUN`` stays clear
=====  ======================================  ========  ==========================================  ==================================

3. Four-panel derivative
========================

The derivative ``bogra_bme_p4`` brings the risks below on its larger die.
Each has a run that measured it, and the figures are those of the final
layout unless the row says otherwise.

=====  ======================================  ========  ==========================================  ==================================
No.    Risk                                    Severity  Fix                                         Covered by
=====  ======================================  ========  ==========================================  ==================================
D1     Panels intermix in placement, so read   medium    One stripe per panel, macros at its east    Placement trials t1 to t3 and run
       data and lanes cross other panels                   end; panel fences in global placement,      d1, pictures in the floorplan
                                                           released before legalization                record; floorplan check in CI;
                                                                                                       final picture of run d3
D2     Clocks enter at the south-west corner   high      Tree of bogra_bme (SLVT, M5 estimate,       Own clock check, run d3: 326.0 ps
       of a die 14% taller, so insertion may               macro pins on the register tree), AXI       and 54.0 ps at SS (d1: 324.5 ps
       pass 350 ps                                         tree balanced by a delay chain              and 52.6 ps)
D3     Reset paths cross the die through       high      ``core_rst_n`` pin in the middle of the     Run d1 at global route: +140.0 ps
       weak gates (bogra_bme's worst class)                west edge; gates in both resets' fan-out    into the slot entries, sizing hook
                                                           over 100 ps of slew at SS made stronger     90 gates; sign-off sp7 (run d3):
                                                                                                       +153.6 ps into the register file
D4     Hold margin taken from another level    medium    Parts measured on this level: routing       Run d1: 7.2 + 0 + 6 = 13.2 ps
                                                           7.2 ps, flow to sign-off 0 ps; the flat-    inside 15 ps; run d3's repair gave
                                                           top 6 ps stated as an assumption            1.6 ps back; sign-off sp7:
                                                                                                       +9.4 ps at FF
D5     Eight 1R1W macros at 2.5 mW and the     medium    Grid of bogra_bme (M8 and M9 mesh at        Sign-off IR check, run d3: 0.93%
       store at 1.2 mW drop the rails                      10.8 um, M5 straps over the macros)         VDD, 0.91% VSS (sp7)
D6     Power of the larger block unknown       low       Reported from the workload's activity       Sign-off power, run d3: 86.7 mW,
                                                                                                       macros 68.1 mW (sp7)
D7     Long ranker-to-register-file nets       medium    Repair stage on the routed database         Run d1: 55 pins over 320 ps (sp1);
       break the slew limit once routed                  (``make eco``): slew and capacitance        d2 with margins in every stage:
                                                         30% inside the limits, all nets routed      32 pins, setup -11.1 ps; e3 at
                                                         again, extraction, SLVT twin for drivers    10%: 3 pins (se3); run d3: 0 pins,
                                                         within 3% of the limit; margins in every    worst 284 ps, setup +6.4 ps
                                                         stage (run d2) did not serve                (sp7)
=====  ======================================  ========  ==========================================  ==================================

4. Speed grade at 1.1 GHz
=========================

The plan of the speed grade ``bogra_bme_p4_1g1`` was read against the
statement of work and the sign-off records of ``bogra_bme_p4`` before any
run. Its four findings are listed below as G1 to G4, each with the run that
covers it.

=====  ======================================  ========  ==========================================  ==================================
No.    Failing case                            Severity  Fix                                         Covered by
=====  ======================================  ========  ==========================================  ==================================
G1     A copy of the ranker's select register  high      The chain is removed in the flow: every     Own check ``select_tree.tcl``: d3
       written in the RTL is merged back by                buffer from synthesis goes before           depth 10 (FAIL), h1 depth 1
       synthesis, which then builds the same               placement, and placement's repair         (PASS); no RTL change, so the
       chain of eight BUFx2                                buffers the select by location              other levels are not rebuilt
G2     An AXI clock of 500 MHz against a       high      The AXI clock is half the core clock,       Speed grade SDC and views at
       1.1 GHz core meets its edges at a                   550 MHz, in the constraints, the            1.818 ns; specification section
       drifting phase                                      specification and the integration notes     11.1, integration notes section 9
G3     Paths over one AXI cycle lose 182 ps,   high      d3's layout timed at 0.909 ns first, and    runs/bogra_bme_p4_1g1/
       and d3's reports show five paths a                  every failing endpoint listed by class      failing_endpoints.txt (run s3):
       group                                               and clock pair                              54 endpoints, none in the AXI
                                                                                                       domain
G4     Setup repair after routing speeds up    medium    The repair stage repairs hold to the 15 ps  h2: hold +15.0 ps before routing,
       short hops and erodes hold                          margin after setup, and times hold at FF    +8.4 ps extracted; unchanged by
                                                           again after its SLVT swaps; the             the 156 SLVT swaps of the vt
                                                           threshold-voltage stage does the same       stage; sign-off sg3: +8.4 ps, FF
=====  ======================================  ========  ==========================================  ==================================

The timing classes of ``bogra_bme_p4`` at 0.909 ns are listed below, each
with its cause, its fix and the run that measured it.

=====  ======================================  ========  ==========================================  ==================================
No.    Class                                   Severity  Fix                                         Covered by
=====  ======================================  ========  ==========================================  ==================================
T1     Ranker ``pair_first`` to ``beam_sig``   high      As G1                                       s3: -84.6 ps over 49 endpoints;
       through a chain of ten repeaters                                                                h2 before repair: -24.9 ps over
                                                                                                       6; final layout +12.9 ps (own
                                                                                                       timing, functional SDC)
T2     Result nets to the register file over   medium    Repair of slew on the extracted load in     d3 and h2: extracted load 1.3 to
       the slew limit once routed, from                    the repair stage; twice the minimum         1.8 times the estimate on the
       coupling within their bus                           spacing (h1) made the router four times     twenty worst; h2: 112 slew
                                                           slower and was dropped                      violations to 0; estimate and
                                                                                                       extraction still disagree
T3     The repair on the routed database       medium    Every net routed again from its guides in   h2: local route stopped on
       routed every net again, since routing               one detailed route, then SLVT twins on      DRT-1231; every net routed again
       only the changed nets stopped on                    paths under 5 ps with no wire changed       in 47 min, setup -38.2 ps, then
       DRT-1231                                            (vt stage)                                  +5.2 ps after the vt stage
T4     Accumulator loop, reset into the        low       None for the loop; the reset into the       Loop report of h2: +101.0 ps over
       register file and the AXI domain                    register file by the repair and vt          256 endpoints; sg3: core_rst_n
                                                           stages                                      to the register file's read data
                                                                                                       +35.9 ps
=====  ======================================  ========  ==========================================  ==================================

5. Functional ECO 1
===================

The plan of ECO 1 (specification section 12, the saturation indication
made on the routed layout of release 1.1) was read against the
requirements, the register file and store RTL, the register rules of the
interface specification, the four-panel closure record and the sign-off
command's notes on ECOs, with no run made for the review. Its five
findings are listed below as E1 to E5, each with the test or run that
covers it.

=====  ======================================  ========  ==========================================  ==================================
No.    Failing case                            Severity  Fix                                         Covered by
=====  ======================================  ========  ==========================================  ==================================
E1     A sticky ``STATUS`` flag is not tied    high      The bit belongs to the held set: a sweep    Bench ``results`` run: a clipped
       to the set it is read with: a clean                 bit set by the taps, cleared at each        sweep followed by a clean one with
       sweep n is discarded when sweep n+1                 completion (loaded or dropped) and two      the first set held, a clipped
       clips while n is handled                            cycles after an abort, copied into          sweep dropped with ``OVERRUN``,
                                                           ``RESULT_SWEEP`` bit 16 with the set.       21 aborts 0 to 20 cycles after
                                                           ``STATUS``, ``IRQ_ENABLE`` and ``irq``      the first saturating update, core
                                                           unchanged                                   reset (verification plan, section
                                                                                                       10)
E2     Routing only the changed nets in place  high      Routing in place with every guide removed   ECO routing log and record: runs x1
       stopped on DRT-1231 in runs e1, e5                (only unrouted nets get guides), new        to x4 (held wires) left 55 markers
       and e6                                            cells under the fewest held M2 wires and    at sign-off; in place, x10 and k4
                                                         their nets routed again, 1.871 um gcells    reached 0 violations in six passes
                                                         and the clock roots' rules at the           with no held net's wires changed;
                                                         layers' spacing for the session             routing and DRC checks pass and
                                                                                                     ``nets_rerouted`` is 145 (se6)
E3     Copying the taps' fan-in cones copies   high      Hand edit: each store's two carry nets      trace_nets.py log (each carry net
       the accumulator loop (about 400 cells               traced back from the saturation gates       checked against its add's carry by
       a panel)                                            ahead of ``w_data``, one NAND, one AND      simulation); ``equiv`` against the
                                                           and the tap flop beside the store           resynthesized RTL; loop report,
                                                                                                       256 endpoints with the carry nets'
                                                                                                       loads
E4     The version and the new bit rewire      medium    Read data bits 16, 8 and 9 edited at the    Cell list (no gate of the result
       the result window's long nets                       read data register's input, the start of    window's mux changed); ``equiv``;
                                                           a read formed as the frozen read path       slew at sign-off
                                                           forms it; the result window's mux left
                                                           as it is
E5     The frozen placement check fails on     medium    ``[frozen]`` keeps placement and            ``frozen`` check of the ECO's
       removed gates, and ``clock_tree`` on                ``clock_tree``; the new flops are listed    sign-off, its except list in the
       added flops                                         under ``except`` with their reason; no      ECO record
                                                           gate is removed, and the fill needs no
                                                           entry
=====  ======================================  ========  ==========================================  ==================================
