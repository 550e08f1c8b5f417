.. ===========================================================================
.. record.rst : ECO 1 on bogra_bme_p4, edits, routing and results
.. ===========================================================================

==========================
ECO 1 on ``bogra_bme_p4``
==========================

ECO 1 adds ``RESULT_SWEEP`` bit 16 ``SATURATED`` and ``ID`` version 0x02
to the four-panel block (interface specification, section 7), as an
engineering change on release 1.1's final database (run d3). The frozen
design is rebuilt by make from its unchanged RTL and scripts, and the
ECO stage (``make eco1 LEVEL=bogra_bme_p4_eco1``) edits, places and routes
on its final database. The development runs x1 to x7 worked on run d3's
own database. Run k1 is a fresh clone with an empty build folder that
rebuilt the frozen design and ran the ECO stage with the held-wire
routing; runs k2 and k4 ran the ECO stage again in that clone after the
routing changed. The figures below are those of run k4 unless a row names
another run.

1. Edits
========

The patched RTL (eco/eco1/rtl.patch) is synthesized with the frozen
design's settings, and its netlist is the reference of the equivalence
proof. The database is edited by hand (eco/eco1/edit.tcl), in three
groups listed below.

=======================  =====  =========================================================
Group                    Cells  Content
=======================  =====  =========================================================
Store taps, per panel    4      NAND of the two inverted carry nets, AND with the D net of
                                ``w_valid``, the tap flop on the store's gated clock, and
                                a BUFx6f for the hop to the register file
Sweep and held bits      16     ``sat_abort[1:0]``, ``sat_sweep``, ``sat_held`` and their
                                gates, beside ``RESULT_SWEEP`` in the south strip
Read data 16, 8 and 9    24     Address decode of words 0x000 and 0x008, the start of a
                                read as the frozen read path forms it, and one gate at
                                each bit's D input
=======================  =====  =========================================================

The cells added, by type, are 8 SDFHx1, 10 AND2x2, 7 NAND2x1, 11 INVx1,
5 AND4x1, 4 AND3x1, 4 OR2x2, 4 BUFx6f, 1 AND5x1, 1 AO22x1 and 1 XOR2x1,
56 in all, every one in LVT. Their places are in
runs/bogra_bme_p4_eco1/edits.txt, written by the ECO stage.

The read start is the part that took a second try. Synthesis recoded the
access state machine one-hot (``state[0]`` IDLE, ``state[1]`` STORE_DONE,
``state[2]`` STORE_FREE) and decodes each state from its own bit, so the
codes that no reset reaches behave as several states at once. A start
decoded as ``state == IDLE`` from two bits (run x4) failed ``equiv`` on
read data bits 8, 9 and 16 only (``3 of 10791 registers' next states
differ``). The edit now forms the start from the three bits, the store
completion toggles and the core reset exactly as the frozen read path
does; trace_nets.py checks that form against read data bits 0 and 8 of
the frozen netlist by simulation before the edit is made, and ``equiv``
proves the result.

2. Carry nets
=============

Each store's carry nets were found by tracing back from the saturation
gates ahead of ``w_data`` (eco/eco1/trace_nets.py): for bits 0 to 35 and
36 to 63, the inputs of each D driver are followed back through buffers
and inverters to their root, and the root reaching most of the field's
gates is checked against the carry out of its add by simulating its cone
from the store's registers over 512 random patterns. The four stores were
synthesized alike, so the nets carry the same names in each panel, listed
below.

=======  =====================================  ============  ======================================
Panel    Net                                    Field         Found
=======  =====================================  ============  ======================================
0 to 3   ``g_panel[p].u_acc_store/_1169_``      signal        Inverted carry, an OAI21 driving three
                                                              BUFx12f; reaches 31 of 36 gates
0 to 3   ``g_panel[p].u_acc_store/_0890_``      interference  Inverted carry, an OR2 driving two
                                                              BUFx6f; reaches 22 of 28 gates
=======  =====================================  ============  ======================================

The qualifier is the D net of ``w_valid`` (``g_panel[p].u_acc_store/_0667_``),
checked the same way to equal ``core_rst_n`` and ``x_valid`` and not
``flush``. The nets ``ev_aborted``, ``ev_ranked`` and ``results_load`` were
checked against their registers and the RTL's load condition.

3. Routing
==========

The changed nets are the nets that gained or lost a pin: new nets, the
carry and qualifier nets, the clock leaf, scan enable and chain nets of
the new flip-flops, the register outputs and reset nets that feed the new
gates, and the old D nets of read data bits 8, 9 and 16. Every other wire
was to stay. Routing only the changed nets in place had stopped on
DRT-1231 in runs e1, e5 and e6. The attempts of this ECO are listed below;
x1 to x7 worked on run d3's own database, and x8 on run k1's edited
database.

=====  ====================================================  ==========================================
Run    Change                                                Result
=====  ====================================================  ==========================================
x1     Held wires: a scratch session from the edited DEF,    38 violations left in the stubborn
       every other net as special wiring; new cells at the   iterations, stopped: held M2 wires over
       mean of their pins, legalized with every other cell   45 of the 48 new cells (144 nets over
       locked                                                them), so their pins had no access
x2     New cells in the free site under the fewest held      81 violations left, stopped; 97 markers
       M2 wires (24 shapes left), and the nets of those      were on the long tap nets, routed through
       wires routed too                                      full M2 and M3 tracks beside the stores,
                                                             since the global router counts no special
                                                             wiring as demand
x3     Every net routed globally before the hold, so the     3 violations after 8 iterations, all
       changed nets' guides share tracks with the others     beside panel 3's carry net
x4     Second round: the three held nets in those            0 violations after 14 iterations, 133
       violations routed with the changed nets               nets; the sign-off routing check then
                                                             found 59 corner-spacing and end-of-line
                                                             markers against held wires, and the DRC
                                                             deck 11 corner-to-corner ones (run k1
                                                             with this method: 55 and 15, sign-off
                                                             run se2)
x5     Detailed routing on the spliced database, to          Stopped: with the frozen guides still in
       mend those markers                                    the database it routed every net again
                                                             (track assignment of 364,817 wires)
x6     In place, with every net's guides removed so that     1,048 violations after the first
       only the changed nets get guides                      iteration, stopped for time
x7     As x6, 8 threads, 1.871 um gcells                     507 after the first pass and 206 after
                                                             the second, 140 of them between the
                                                             clock roots' frozen wires and the supply
                                                             rails under the roots' non-default rule;
                                                             stopped
x8     As x7, with the held nets' non-default rules off      0 violations after six passes (401, 26,
       for the session, on run k1's edited database (the     20, 6, 6, 0), 10 minutes of detailed
       25 nets over new cells routed again)                  routing; no held net's shapes changed
k2     x8's script as the ECO stage (commit 987e23f) in      As x8; sign-off (se4, se5): routing and
       run k1's clone                                        DRC clean, nothing left under their
                                                             pending rows, but ``nets_rerouted`` 196
                                                             of at most 180: the 51 clock roots came
                                                             back without their rule marks
x9     The rules kept on the nets, their spacing the         0 violations after six passes (401, 30,
       layers' own for the session                           12, 6, 6, 0); the 51 roots' shapes
                                                             unchanged, but their via paths' TAPER
                                                             marks differ from the frozen DEF
x10    As x9, each root's frozen wire kept in a copy and     0 violations (as x9); the DEF's NETS
       put back when its shapes are unchanged                differ from run d3's in the 145 routed
                                                             nets only (89 changed, 56 new)
k4     x10's script as the ECO stage (commit 55b5df7) in     As x10; sign-off (se6, se7): SIGNOFF
       run k1's clone                                        PASS, ``nets_rerouted`` 145
=====  ====================================================  ==========================================

Why x6 did not converge: the detailed router reads the held nets' wires
back from the database as routed, and its checker then reads false
markers on them with the frozen design's 0.57 um gcells. ``drt::check_drc``
over a 20 x 30 um window of run d3's final database read 15 markers
(minimum width, end-of-line keep-out and spacing on single nets) with
the 0.57 um gcells and one with 1.871 um gcells; run d3 has none at
sign-off. The router would have routed every net in a marker again. In
x1 to x4 the held nets were special wiring, and the router reported no
violation where the sign-off check, reading every net as routed, found
corner-spacing and end-of-line markers between routed and held wires;
why the router passed them there was not traced.

The ECO stage (eco/eco1/route.tcl) routes as x10. It removes every
guide, so that the global router routes only the nets without wires (145)
and the held nets keep none; the detailed router's first three passes
then route only those nets, and later passes move a held net only when a
violation involves it. For the session, the gcells are 1.871 um
(``BME_ECO_GCELL``) and the clock roots' non-default rules have the
layers' own spacing; both are put back before the database is written,
and so are the roots' frozen wires where the router left their shapes.
The held nets' wires are compared shape by shape before and after, and
the stage lists those that changed (none). A violation or an antenna
fails the stage.

The stage of run k4 (run k1's clone at commit 55b5df7) logged the lines
below (6_eco1_edit.log, 6_eco1_route.log).

::

    ECO 1: new cells placed, 29 held M2 shapes of 25 nets over them
    ECO 1: 56 cells added, 145 nets to route
    ECO 1 routing: 794920 guides of the frozen routing removed
    [INFO GRT-0014] Routed nets: 145
    ECO 1 routing: gcells of 1871 database units in this session
    ECO 1 routing: 23 non-default rules at the layers' spacing in this session (230 layer rules)
    [INFO DRT-0199]   Number of violations = 401.   (then 30, 12, 6, 6, 0)
    ECO 1 routing: frozen wires put back on 51 held nets with a non-default rule
    ECO 1 routing: 145 changed nets routed, 0 held nets' wires changed by the router, 0 violations
    ECO 1: 0 antenna violations after routing

The nets routed are the 120 changed nets and the 25 held nets whose M2
wires pass over a new cell. The detailed route took 11 minutes and 14.2
GB at 8 threads, beside the CI run; the edit took 2 minutes and the
routing step 20, from 05:35 to 05:56.

4. Accumulator loop
===================

runs/bogra_bme_p4_eco1/accumulator_loop.txt lists all 256 stage W
endpoints of run k4 at SS with OCV: the worst is +160.1 ps (panel 3's
``w_data[23]``) and none is negative (run d3: +180.9 ps; run k1: +171.5
ps). It also lists the carry nets with their loads. Each carries one more
load, the tap's NAND2, and its total capacitance rose as listed below
(minimum to maximum of the Liberty pin values, fF).

=================================  ========  ===============  ===============  ===============
Net                                Loads     Run d3           Run k1           Run k4
=================================  ========  ===============  ===============  ===============
``g_panel[0].u_acc_store/_1169_``  4 to 5    8.7 to 10.7      11.4 to 13.6     10.6 to 12.9
``g_panel[0].u_acc_store/_0890_``  4 to 5    6.7 to 7.9       7.7 to 9.3       7.2 to 8.8
``g_panel[1].u_acc_store/_1169_``  4 to 5    7.7 to 9.7       10.1 to 12.3     10.1 to 12.4
``g_panel[1].u_acc_store/_0890_``  4 to 5    5.9 to 7.1       6.5 to 8.1       6.4 to 8.0
``g_panel[2].u_acc_store/_1169_``  4 to 5    8.6 to 10.6      9.8 to 12.1      9.7 to 11.9
``g_panel[2].u_acc_store/_0890_``  4 to 5    8.4 to 9.5       9.6 to 11.2      8.7 to 10.3
``g_panel[3].u_acc_store/_1169_``  4 to 5    9.9 to 11.9      11.8 to 14.1     13.2 to 15.5
``g_panel[3].u_acc_store/_0890_``  4 to 5    6.5 to 7.7       7.2 to 8.8       7.4 to 9.0
=================================  ========  ===============  ===============  ===============

The carry nets were routed again, with the tap's pin, so part of each rise
is wire (panel 0's signal carry went from 2.9 to 4.2 fF of wire in run
k4). Panel 3's signal carry gained the most in run k4, and the worst
loop endpoint is in that store, 20.8 ps below run d3's worst.

5. Picture
==========

runs/bogra_bme_p4_eco1/layout.png is the final layout of run k4 with the
56 new cells marked in red (``make picture LEVEL=bogra_bme_p4_eco1``):
three or four beside each store, and the rest in the south strip beside
the register file.

6. Sign-off and figures
=======================

Run k1 is a fresh clone with an empty build folder. ``make signoff
LEVEL=bogra_bme_p4_eco1`` rebuilt the frozen design (commit 9a21d5a onward;
its stage digests equal run d3's stamps, listed below), and ran the ECO
stage at commit eded250 with the held-wire routing. Its sign-off runs
(se1, and se2 with ``--record``) gave ``SIGNOFF OPEN``, with routing and
DRC open: 55 markers in the routing check and 15 corner-to-corner errors
in the kit's deck, between rerouted and held wires.

Runs k2 and k4 are ``make signoff LEVEL=bogra_bme_p4_eco1`` again in run
k1's clone after pulling the new routing (commits 987e23f and 55b5df7):
make found every frozen stage up to date (the stamps below), so only the
ECO stage ran. Run k2's sign-off (se4 with ``--record``, se5 from make)
passed routing and DRC, which then failed only on their pending rows
(``nothing fails under the pending row``), and failed the goal
``nets_rerouted`` (196 of at most 180, see section 3). On run k4:

- se7, the sign-off step of ``make signoff``: own checks PASS (clock
  tree, scan shift through all eight chains of 1,348 to 1,352 flops,
  reset, Vt, utilization, accumulator loop), then ``SIGNOFF PASS
  bogra_bme_p4_eco1: 30 passed; not applicable: antenna, rebuilt,
  levels, faults``;
- se6, ``signoff run signoff/bogra_bme_p4_eco1.toml --record`` beside it:
  ``SIGNOFF PASS bogra_bme_p4_eco1: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record``, its 15 figures written into
  runs/signoff.csv;
- se8, ``signoff run signoff/bogra_bme_p4_eco1.toml --release``:
  ``SIGNOFF PASS bogra_bme_p4_eco1: 30 passed`` with the release bars
  (release record, section 7).

The kit's deck ran on 56 of the die's 280 windows, the sign-off
command's own draw, the same windows that held run k1's 15 errors.

=========  ================  ====================
Stage      Stamp of run d3   Stamp of runs k1, k4
=========  ================  ====================
synth      2ac608c0217c8e7b  2ac608c0217c8e7b
floorplan  d3f14b975224197a  d3f14b975224197a
place      ded433e5202cbb4a  ded433e5202cbb4a
cts        95fbc0c249e88690  95fbc0c249e88690
route      d4cad471151dadff  d4cad471151dadff
final      819b876069673b76  819b876069673b76
eco        530f09cd7414a63e  530f09cd7414a63e
=========  ================  ====================

The rebuilt final netlist and DEF are byte-identical to run d3's.
``[frozen]`` kept ports, placement, clock tree, pins, pin order and
outline, with the eight new flops (``*sat_tap*``, ``*sat_abort*``,
``*sat_sweep*``, ``*sat_held*``) excepted because they join the clock
tree's leaf nets. Its figures on run k4: 56 cells added, none moved,
removed or resized, 145 nets rerouted (goals: at most 65 and 180). The
figures of run d3 (sign-off run sp7), of run k1 (se2) and of run k4 (se6,
equal in se7, and se7's own checks) are listed below.

================================  =================  =================  =================
Figure                            Run d3 (sp7)       Run k1 (se2)       Run k4 (se6)
================================  =================  =================  =================
Setup, func, SS                   +6.4 ps            +1.6 ps            +2.1 ps
Setup, func, FF                   +319.0 ps          +319.0 ps          +319.0 ps
Setup, shift, SS                  +1,845.1 ps        +1,848.6 ps        +1,848.6 ps
Setup, shift, FF                  +1,902.9 ps        +1,905.1 ps        +1,905.1 ps
Hold, func, SS                    +19.3 ps           +19.1 ps           +19.2 ps
Hold, func, FF                    +9.4 ps            +9.2 ps            +9.2 ps
Hold, shift, SS                   +19.3 ps           +19.1 ps           +19.2 ps
Hold, shift, FF                   +9.4 ps            +9.2 ps            +9.2 ps
core_clk insertion max, skew, SS  326.0, 54.0 ps     326.5, 54.5 ps     326.1, 54.1 ps
Clock skew (sign-off)             49.3 ps            49.7 ps            49.3 ps
Max slew                          met                met                met
IR drop, VDD and VSS              0.93%, 0.91%       0.93% (worst)      0.93%, 0.91%
Power, workload                   86.7 mW            86.8 mW            86.8 mW
Macro power                       68.1 mW            68.1 mW            68.1 mW
SLVT                              2.74%              2.74%              2.74%
Placed cells                      81,645             81,701             81,701
Registers                         11,039             11,047             11,047
Wire length                       559,030 um         560,350 um         560,278 um
Cells added, nets rerouted        n/a                56, 148            56, 145
Routing check, DRC deck           pass               55 and 15 markers  pass
Stage run time                    about 3 h (flow)   35 min (ECO)       29 min (ECO)
================================  =================  =================  =================

The worst setup path is new: ``core_rst_n`` into read data bit 16
through the read start's reset term, +2.1 ps in run k4; the ranker's
select class of run d3 follows at +7.8 ps
(runs/bogra_bme_p4_eco1/worst_paths.txt, from se6). Hold is unchanged
within 0.2 ps.

The flow's own final report of run k4 reads -8.3 ps on that path, where
sign-off reads +2.1 ps. The flow SDC written by the frozen design's flow
takes the port budgets from one register's clock pin
(``g_panel[2].u_ranker/result[3][25]``, 306.5 ps at SS), while the
functional SDC takes them from the mean arrival over the registers
(296.2 ps on run k4's tree); the 10.3 ps between the two is the whole
difference. Run d3's flow report and sign-off agreed (+6.4 ps) because
their worst path was a register-to-register one.

7. Open
=======

- The check of the read start in trace_nets.py draws its patterns in an
  order that follows Python's string hashing, so its log's count of reads
  differs between runs (310 in run k1, 273 in run k4); the check and the
  edit are the same. The list of blocked nets in edits.txt comes in a
  different order in each run too (the same 25 nets), since edit.tcl
  sorts the net objects' handles, not their names. Either fix changes an
  input of the ECO stage, and was left for the next change.
- eco/eco1/route.tcl's header says that routing in place on the frozen
  grid left 507 violations after the first pass in run x7; that was run
  x6, with 1,048 (x7 ran on the 1.871 um grid). The comment is left as it
  is so that the ECO stage's inputs stay those of run k4, and is to be
  corrected with the next change to the script.
- The random runs never saturate; the tap's
  qualification by flush cannot be seen at the ports, since the delayed
  clear also covers it (verification plan, section 10).
- Run k4 is run k1's clone, where the frozen design was rebuilt from an
  empty build folder; the ECO stage at commit 55b5df7 was not run in a
  second fresh clone. A fresh clone started for it (run k3) lost its
  frozen detailed route to the kernel when memory ran out beside run
  k2, and its second try was stopped for time.
