.. ===========================================================================
.. specification.rst : Bogra-BME design specification
.. ===========================================================================

==============================
Bogra-BME design specification
==============================

Bogra-BME is the CSI-RS beam refinement measurement engine of a 5G mmWave
handset modem. During a receive-beam sweep the base station repeats one
CSI-RS resource while each antenna panel steps through up to 16 receive
beams. For every panel, beam and subband the block accumulates the
signal energy of the non-zero-power (NZP) elements and the interference
energy of the zero-power (ZP) elements. After the last repetition it sums
the subbands of each beam and reports each panel's four best beams. It is
one flat hard macro in ASAP7 at 1.0 GHz, with three panels, about 58,000
cells and seven SRAM macros. A four-panel derivative with nine macros is
described in section 10. What is seen at the ports and registers is given in the
interface specification. This document gives the architecture, the unit
interfaces, the floorplan and the clocking.

1. Sizing
=========

The sizing parameter is ``PANELS``, allowed 3 to 4. The lane count
(2 ``PANELS``), the accumulator macros (2 ``PANELS``) and the stream width
(64 ``PANELS`` bits) follow it. The trial synthesis of the full RTL gave the
counts below (ORFS synthesis at SS with the project's settings, before scan
and repair; runs/trial_synthesis).

=======  ======  ==================  ===========  =======
PANELS   Cells   Cell and macro      Macros       Flops
                 area (um2)
=======  ======  ==================  ===========  =======
4        74,823  12,137              9            11,039
3        57,797  9,407               7            8,472
=======  ======  ==================  ===========  =======

``PANELS`` = 3 comes nearest the planned 50,000 cells and is the value of
the design. It gives six lanes, six accumulator macros plus the sequence
store, and a 192-bit stream. Sixteen squarers of about 1,500 cells each at
4 panels were the main cause of the growth over the plan. Figures below are
for 3 panels unless stated.

2. Data path
============

2.1 Units
---------

The units are listed below in data-flow order.

==========================  ============================  =====  ==============================================
Unit                        Module                        Count  Function
==========================  ============================  =====  ==============================================
Stream input                ``bme_stream_in``             1      Registers the stream at the west edge, frames
                                                                 bursts, counts beats and checks the length
Comb selector               ``bme_comb_select``           1      Classifies each subcarrier NZP, ZP or neither;
                                                                 subband index and group closing
Gold generator              ``bme_gold_gen``              1      Two 31-bit LFSRs, loaded per burst from the
                                                                 sequence store, two steps per NZP element
Descrambler                 ``bme_descramble``            6      I' = aI + bQ, Q' = aQ - bI, 18 bits
Lane combiner               ``bme_lane_combiner``         6      Group sum (24 bits), rounding, 18-bit
                                                                 saturation, holding register, squarer pair
Squarer                     ``bme_squarer``               12     18-bit squarer, three stages
Polarization sum            ``bme_pol_sum``               3      Adds the lanes of a panel and truncates
Accumulator store           ``bme_acc_store``             3      Read-modify-write of 256 words in two macros
Ranker                      ``bme_ranker``                3      Beam sums, four best beams, result registers
Scan sequencer              ``bme_scan_sequencer``        1      Descriptors, sweeps, clear and ranking passes
Sequence store              ``bme_seq_store``             1      128x64 single-port macro, generator and
                                                                 firmware ports
Register file               ``bme_regfile``               1      AXI4-Lite slave, configuration, status,
                                                                 result and sequence store windows
==========================  ============================  =====  ==============================================

Macros, clock gates and synchronizers are used only through the wrappers
``bme_sram_1r1w_128x64`` (on ``fakeregfile_128x64``),
``bme_sram_sp_128x64`` (on ``fakeram7_128x64``) and ``bme_clock_gate`` (on
``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``).

2.2 Front end
-------------

All lanes carry the same subcarrier index in a beat, so one burst framer,
one comb selector and one Gold generator serve every lane, and the lanes
run in lockstep. The stream is registered at the west edge with no logic
ahead of the first flop. Each beat then carries its class (NZP, ZP or
neither), the group-close flag, the subband and beam tags and the two Gold
bits down a control pipeline that runs beside the lane data.

The stream pipeline ahead of the descrambler is at least as deep as the
sequence store read and the generator load. A burst whose first beat comes
in the cycle after its descriptor's handshake is therefore descrambled with
its own state. The store read for the waiting descriptor is issued in the
cycle after its handshake and lands in a preload register, from which the
generator loads at the burst's first beat.

2.3 Lane combiner and squarers
------------------------------

The squarer pair of a lane takes at most one operand per cycle. A ZP
element takes it in its own cycle. A finished group sum waits in a
one-entry holding register, with its subband and beam tag, for the next
cycle without a ZP element. Every group closes on an NZP element, or at the
burst's last beat when it is partial, and every group holds at least one
NZP element, so a cycle without a ZP element always comes between two
closings and one entry is enough. The testbench asserts that the holding
register is never written while full.

The arithmetic widths are listed below.

========================  ===========  ===========================================
Quantity                  Width        Range
========================  ===========  ===========================================
Descrambled element       18 signed    -65,536 to 65,536
Group sum                 24 signed    48 x 65,536 = 3,145,728 at most
Rounded, saturated sum    18 signed    -131,072 to 131,071
Lane signal energy        36 unsigned  2 x 131,072 squared = 2^35 at most
Lane interference energy  32 unsigned  2 x 32,768 squared = 2^31 at most
Signal increment          33 unsigned  (sum of two lanes) >> 4
Interference increment    21 unsigned  (sum of two lanes) >> 12
========================  ===========  ===========================================

3. Accumulator store
====================

3.1 Words and banks
-------------------

Each panel stores 256 words of 64 bits. Bits 35:0 hold the signal field
and bits 63:36 the interference field, both saturating. The word address is
{beam[3:0], subband[3:0]}. Bank 0 holds the even subbands and bank 1 the
odd ones, each at bank address {beam, subband[3:1]}, so the ranking pass
reads two subbands of one beam per cycle.

3.2 Read-modify-write pipeline
------------------------------

The stages are listed below. Updates to the same word on consecutive
cycles are the normal case, so nothing stalls.

======  =====  ==================================================================
Stage   Cycle  Action
======  =====  ==================================================================
A       0      Update registered; read address and read enable driven to the
               bank that address bit 0 selects
R       1      Macro read; 2:1 bank mux; read data registered. Forwarding match
               against the ops in X, W and W2 computed and registered one-hot
X       2      One-hot 4:1 forwarding mux (W, W2, W3, read data), saturating
               add into the selected field, result registered in W
W       3      W drives the write port; the word is written at the end of the
               cycle
W2, W3  4, 5   Results of the two previous writes kept for forwarding
======  =====  ==================================================================

An update reaches its word four cycles after its address issues, within the
limit of five. The read of the op in X was latched at the same edge as the
write of the op three ahead of it, so W3 is forwarded as well and the design
never depends on the macro's read-during-write behaviour. The loop that sets
the clock is W, forwarding mux, 36-bit add, saturation, W. The read path
from the macro ends at a register and never meets the adder in the same
cycle.

Increments are never negative, so saturating addition gives the same word
in any order. A lost or doubled update is the failure that the tests look
for.

3.3 Passes
----------

The store has one read and one write port per bank, shared by the
read-modify-write pipeline, the clear pass and the ranking pass. They never
run in the same cycle. A pass starts only when stages A to W are empty. The
clear pass writes zero to bank addresses 0 to 127 of both banks in 128
cycles. The ranking pass reads bank address ``c`` of both banks in cycle
``c`` (beam ``c`` div 8) and writes zero there two cycles later, so a read
and a write never meet on one address in one cycle.

4. Ranker and sweep control
===========================

The ranking pass starts in all panels at once, after the last burst of a
sweep has drained from the pipeline. For each beam the ranker adds the
eight pairs of words into a 40-bit signal sum and a 32-bit interference
sum, then compares the beam with the four held slots. Each slot has a valid
bit. A visited beam fills an empty slot whatever its sum, and displaces a
valid entry only with a strictly greater signal sum. Beams that the sweep
did not visit are skipped. The pass takes 128 cycles plus its pipeline.

The four best beams, their sums and the result registers sit west of bank
0. The result set moves to the result registers in one cycle, with the
sweep count, and is held until acknowledged, so a sequence of reads never
mixes two sweeps.

The sequencer holds the descriptor in flight and one waiting descriptor,
the sweep state, the visited-beam mask, and the pass control.
``desc_ready`` is the AND of a register and ``core_rst_n``. The register
samples ``CTRL.ENABLE`` as well as the sequencer's own copy of it, which
the abort reads, so ``desc_ready`` is already low in the cycle in which an
``ENABLE`` clear aborts. A descriptor is therefore classified only in the
run state, and one taken just ahead of the abort is dropped by it.

5. Unit interfaces
==================

The interfaces between the unit groups are fixed below. All signals of the
core domain are on ``core_clk`` with ``core_rst_n``. Pulses last one core
cycle.

5.1 Lane combiner to polarization sum
-------------------------------------

Each lane combiner gives its squarer pair's result. The lanes of a panel
run in lockstep, so ``bme_pol_sum`` takes the control of lane 2p.

==================  =====  ======================================================
Signal              Width  Meaning
==================  =====  ======================================================
``sq_valid``        1      Energy valid this cycle
``sq_kind``         1      0 signal (group sum), 1 interference (ZP element)
``sq_tag``          8      {beam, subband}
``sq_energy``       36     I squared plus Q squared
==================  =====  ======================================================

5.2 Polarization sum to accumulator store
-----------------------------------------

==================  =====  ======================================================
Signal              Width  Meaning
==================  =====  ======================================================
``inc_valid``       1      Increment valid
``inc_kind``        1      0 signal, 1 interference
``inc_addr``        8      {beam, subband}
``inc_value``       33     Signal increment, or interference increment in 20:0
==================  =====  ======================================================

5.3 Sequencer to accumulator stores and rankers
-----------------------------------------------

==================  =====  ====  ===================================================
Signal              Width  Dir   Meaning
==================  =====  ====  ===================================================
``flush``           1      in    Pulse: cancel every valid bit of the lane and
                                 accumulator pipelines and the holding registers
``clear_start``     1      in    Pulse: start a clear pass
``rank_start``      1      in    Pulse: start a ranking pass; the ranker empties
                                 its slots
``visited``         16     in    Beams visited by the sweep, stable during a pass
``busy``            1      out   Store: a valid op in stages A to W or a pass
                                 running, registered
``pass_done``       1      out   Store: pulse after the last write of a pass
``rank_valid``      1      --    Store to ranker: a word pair this cycle
``rank_beam``       4      --    Beam of the pair
``rank_first``      1      --    First pair of the beam (subbands 0 and 1)
``rank_last``       1      --    Last pair of the beam (subbands 14 and 15)
``rank_sig0``       36     --    Signal field, even subband
``rank_sig1``       36     --    Signal field, odd subband
``rank_intf0``      28     --    Interference field, even subband
``rank_intf1``      28     --    Interference field, odd subband
``rank_done``       1      out   Ranker: pulse after the last beam is compared
==================  =====  ====  ===================================================

5.4 Register file to the core
-----------------------------

The register file has an AXI side on ``axi_clk`` and a core side on
``core_clk``. The core side holds the status flags, the counters, the
result handshake and the interrupt.

========================  =====  ====  ============================================
Signal                    Width  Dir   Meaning
========================  =====  ====  ============================================
``cfg_enable``            1      out   ``CTRL.ENABLE``, AXI-side level
``cfg_nzp_mask``          12     out   ``COMB.NZP_MASK``
``cfg_zp_mask``           12     out   ``COMB.ZP_MASK``
``cfg_density``           1      out   ``COMB.DENSITY``
``cfg_rb_offset``         1      out   ``COMB.RB_OFFSET``
``cfg_group_size``        6      out   ``GROUP.GROUP_SIZE``, raw
``cfg_subband_width``     12     out   ``GROUP.SUBBAND_WIDTH``, raw
``ev_length_err``         1      in    Pulse: set ``LENGTH_ERR``
``ev_beat_dropped``       1      in    Pulse: one beat dropped
``ev_desc_dropped``       1      in    Pulse: set ``DESC_DROPPED``
``ev_aborted``            1      in    Pulse: set ``ABORTED``
``ev_ranked``             1      in    Pulse: a sweep's ranking finished
``st_clearing``           1      in    Level: ``STATUS.CLEARING``
``st_sweep_open``         1      in    Level: ``STATUS.SWEEP_OPEN``
``st_ranking``            1      in    Level: ``STATUS.RANKING``
``results_load``          1      out   Pulse to every ranker: load the result
                                       registers (same cycle as ``ev_ranked``)
``res_valid``             4P     in    Slot valid bits, panel-major
``res_beam``              16P    in    Slot beams, 4 bits each
``res_sig``               160P   in    Slot signal sums, 40 bits each
``res_intf``              128P   in    Slot interference sums, 32 bits each
``fw_req``                1      out   Pulse: sequence store access
``fw_we``                 1      out   Write (1) or read (0), held with the request
``fw_addr``               7      out   Entry, held with the request
``fw_wdata``              64     out   Write data, held with the request
``fw_done``               1      in    Pulse: access performed
``fw_rdata``              64     in    Read data, valid with ``fw_done``
========================  =====  ====  ============================================

Slot ``s`` of panel ``p`` is at index 4p + s of each vector.

5.5 Sequence store
------------------

``gen_req`` with ``gen_addr`` is a Gold generator read, which always wins
the macro in its cycle. ``gen_rdata`` is registered and valid two cycles
after ``gen_req``. A firmware request is held until a cycle without
``gen_req`` and answered by ``fw_done``.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed below. Both enter at the southwest corner.

=============  ===========  ==========  ===============================
Clock          Port         Functional  Scan shift
=============  ===========  ==========  ===============================
``core_clk``   core_clk     1.0 ns      10 ns
``axi_clk``    axi_clk      2.0 ns      10 ns, in phase with core_clk
=============  ===========  ==========  ===============================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5%
OCV on cells and nets and 10% on the macros, which have typical views only.
The two clocks are timed together as synchronous clocks. Every signal from
the AXI domain to the core domain is a level or a toggle that the core turns
into a pulse, and every signal from the core domain to the AXI domain is a
level or a sticky flag held until the AXI side acknowledges it. No path
between the domains has a multicycle exception.

6.2 Resets
----------

Each domain has its own active-low reset, synchronous to its clock. Every
clock gate's enable includes its domain's reset, so a synchronous reset
reaches the flops behind a closed gate. The receiving copy of every toggle
takes the sender's value while either reset is asserted. The minimum
lengths are four core cycles for ``core_rst_n`` and two AXI cycles for
``axi_rst_n``. They cover a gate's latch and one edge, and one more sample
by the receiving side of each crossing after the sender has been reset.

6.3 Modes
---------

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
both clocks at 100 MHz). Every flip-flop is a scan flip-flop, in eight
chains balanced within one flop and stitched by placement (release 1.3,
made as an engineering change, has chains of 1,348 to 1,352 flops). A chain that
changes clock tree passes a lockup latch. Once the clock tree is built, the
flops within each chain are put in a new order that favours hops towards
an earlier or equal clock arrival, because a hop towards a later one needs
hold buffers. The clock gates are
``bme_clock_gate`` instances with their test enable on ``scan_en``: one for
each lane's pipeline, each panel's accumulator and ranker, and the result
registers.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle whose west edge is 1.5 times its south edge. It
is sized for 53% utilization at the start of placement. The trial placement
at 3 panels held 10,132 um2 of cells (after the scan swap), taps and
macros, so the core needs 19,117 um2. The die grows in steps of 2.16 um (8
rows and 45 M4 tracks) with a 2.16 um margin, and the nearest step gives the
figures below.

==================  ==================  ===========
Item                Size (um)           Area (um2)
==================  ==================  ===========
Die                 116.64 x 174.96     20,407
Core                112.32 x 170.64     19,166
==================  ==================  ===========

The floorplan check of the placed design measured 52.9% at the start of
placement and 53.0% after it (run place P3).

7.2 Regions
-----------

The regions follow the data flow, west to east, with one horizontal stripe
of 33.6 um (one accumulator macro) per panel from the north edge, as listed
below.

===================  ====================================  ==============================================
Region               Place                                 Contents
===================  ====================================  ==============================================
Panel stripes        y 72.0 to 172.8, panel 0 at the       Front end of the panel's two lanes in the west
                     north                                 part, the ranker and result registers west of
                                                           bank 0, the panel's macros at the east
Bank 1 column        x 106.11, flush with the east core    Three ``fakeregfile_128x64``, R0, pins facing
                     edge                                  west, abutted north to south
Bank 0 column        x 69.71                               Three ``fakeregfile_128x64``, MY, pins facing
                                                           east, abutted north to south
Accumulator channel  28.04 um between the columns          Read-modify-write pipelines and ranking sums,
                                                           beside their own macros
Sequence store       x 18.36, y 78.0, in panel 2's stripe  ``fakeram7_128x64``, R0, pins facing west
South strip          y 2.16 to 72.0                        Scan sequencer, Gold generator, descriptor
                                                           logic, register file beside the AXI pins
===================  ====================================  ==============================================

The regions place the macros and pins. Standard cells are not fenced, and
the placer puts them by wire length and density. In run c2 most of panel
2's front end lies in the south strip, below its own stripe (see the layout
picture), and every path met timing there.

Every macro pin of both kinds lies on the west edge of its master (M4), so
R0 faces the pins west and MY faces them east. Rows between a macro and an
edge or another macro must be at least 14 um long to take taps, and a hard
blockage covers any shorter gap (none arises in this outline). Macros sit on
the placement grid with a row halo of 2 um across and 1 um up and down.

7.3 Pins
--------

The stream lanes of panel ``p`` (``re_tdata`` bits 64p to 64p+63) are on
the west edge within the panel's stripe. ``re_tvalid``, ``re_tlast`` and
the descriptor ports are on the west edge south of the stripes. The clocks
and resets are at the west end of the south edge, the scan ports in the west
half of the south edge, and the AXI4-Lite ports and ``irq`` in its east
half. Signal pins are on M4 and M5.

7.4 Power grid
--------------

The grid has M1 and M2 rails on the rows, M5 and M6 straps at a 5.4 um
pitch, an M7 pair every 10.8 um joining M6 to M8, and an M8 and M9 mesh at
a 10.8 um pitch with the block's supply pins on M9. The macros' supply rails
run on M4, and M5 straps at a 1.08 um pitch cross them. Signals use M2 to M7
and the power grid alone uses M8 and M9. With the upper mesh at 21.6 um the
VDD drop reached 6.3% over the north-east macros (run so1); at 10.8 um the
worst static drop is 1.83% (12.8 mV) against the limit of 3% (run so7), with
the workload's 66.6 mW, of which the macros take 52.1 mW.

8. Clock trees
==============

Both clocks enter at the west end of the south edge. The ``core_clk`` tree
is built by the tree builder from the root, of SLVT buffers (BUFx4, BUFx8
and BUFx12), with clock wires estimated on M5 and a non-default rule on its
upper levels. The gated and free branches are built together. In LVT the
same tree reached 386 ps of insertion at SS, over the limit of 350 ps.

The clock pins of the seven macros are taken off the clock net before the
tree is built, so the tree builder does not give them a tree of their own.
After the tree, each macro clock pin gets its own buffer, a copy of the
nearest leaf buffer of the register tree on that leaf's input. A buffer
whose macro would be clocked later than the registers' mean arrival is moved
one level up when that brings it closer.

The ``axi_clk`` tree is small and near the corner. A chain of BUFx2 cells at
its root delays it, and its length is chosen from the measured arrivals so
that its mean arrival at the register file matches that of ``core_clk``
there. Without it, every path from the AXI side into the core missed hold by
up to 243 ps in a trial.

The results on the final layout of run c2, with extracted parasitics and
the SDC's derates, are listed below (the project's own clock check).
Insertion counts from the clock port to every sink, the macro clock pins
included.

==============================  ===========  ===========  ============
Figure                          SS           FF           Limit (SS)
==============================  ===========  ===========  ============
``core_clk`` insertion, max     284.3 ps     186.0 ps     350 ps
``core_clk`` insertion, mean    269.1 ps     170.7 ps
``core_clk`` skew               28.6 ps      23.7 ps      80 ps
``axi_clk`` mean arrival        276.5 ps     159.0 ps
AXI minus core at regfile       +12.4 ps     -11.8 ps
==============================  ===========  ===========  ============

9. Budgets
==========

The main budgets are listed below with the figures measured so far.

================================  ==============================================  ==================================
Item                              Budget                                          Measured (run)
================================  ==============================================  ==================================
Accumulator loop                  W to W in 1,000 ps less 30 ps uncertainty and   +276.5 ps slack (c2)
                                  5% derate
Macro read                        218 ps plus 10% derate, bank mux and setup,     +634 ps slack (place P3)
                                  ending at a register
Stream input                      400 ps outside, first flop at the pin           met (so7)
Reset input                       150 ps (core), 300 ps (AXI) outside             +49.7 ps to panel 0's ranker (so7)
Reset to ready outputs            370 ps (core), 770 ps (AXI) inside              132 ps, 122 to 149 ps (c2)
Hold margin                       15 ps in repair, over 8 ps uncertainty          +10.7 ps at FF (so7)
Clock insertion and skew          350 ps and 80 ps at SS                          284 ps and 29 ps (c2)
Vt mix                            SLVT at most 25% of cells                       2.65% (c2)
Static IR drop                    3% per rail                                     1.83% (so7)
Throughput                        two subcarriers per panel per cycle             2.0000 (bench workload)
Result latency                    at most 300 cycles                              153 to 158 cycles (bench)
================================  ==============================================  ==================================

10. Four-panel derivative
=========================

The level ``bogra_bme_p4`` is the design at ``PANELS`` = 4: eight lanes, a
256-bit stream, eight accumulator macros and the sequence store. Its top
is the same RTL under its own module name, and its ports, registers,
clocks, modes and port budgets are those of the three-panel level, with
the panel count 4 in the ``ID`` register. The interface specification
applies unchanged.

10.1 Outline and regions
------------------------

The outline is 132.48 x 198.72 um (26,326 um2), west edge long, sized for
53% at the start of placement. The core is 128.142 x 194.4 um (2,373
sites across). The floorplan check measured 52.5% at the start (run d1).
The regions are listed below, panel 0 at the north.

===================  ==========================================  ==============================================
Region               Place                                       Contents
===================  ==========================================  ==============================================
Panel stripes        45.36 um each, y 15.12 to 196.56            The panel's stream pins on the west edge, its
                                                                 front end, ranker and accumulator pair
Accumulator pair     Centred in the stripe, bank 1 at x 121.93   Two ``fakeregfile_128x64``, bank 0 MY and bank
                     (flush east), bank 0 at x 85.54             1 R0, pins facing the 28.04 um channel
South strip          y 2.16 to 15.12                             Register file beside the AXI pins
Sequence store       x 20.14, y 95.04, on the border of panels   ``fakeram7_128x64``, R0, pins facing west
                     1 and 2
Control band         West edge, 8 um each side of that border    ``re_tvalid``, ``re_tlast``, descriptor ports,
                                                                 ``desc_ready``, ``core_rst_n``
===================  ==========================================  ==============================================

During both global placements each panel's cells are fenced into their
stripe and the register file into the south strip, with a 2.7 um band on
each stripe border and an 8 um column on the west edge left free for the
stream input registers and the sequencer. The fences are removed before
legalization, so repair and clock buffers are placed freely. The clocks,
``axi_rst_n``, scan and AXI pins stay on the south edge as in section 7.3.
The power grid is that of section 7.4. Every port is fixed at the place
that release 1.1's pin placement gave it in these regions, before the pin
placer runs, so that every later layout of the four-panel levels has the
same LEF pins.

10.2 Flow differences
---------------------

The derivative's flow sizes every gate in both resets' fan-out whose slew
at SS exceeds 100 ps up to the next drive strength before legalization,
and ends with a repair of slew, capacitance and setup on the routed
database (``make eco``). The clock trees, scan insertion and reorder, reset
feed-throughs and the 15 ps hold margin are those of the three-panel
level.

10.3 Budgets
------------

The measured figures of the derivative are listed below (run d3, after the
repair on the routed database, and its sign-off run sp7).

================================  ==============================================  ==================================
Item                              Budget                                          Measured (run)
================================  ==============================================  ==================================
Accumulator loop                  W to W in 1,000 ps less 30 ps uncertainty and   +180.9 ps over 256 endpoints (d3)
                                  5% derate
Reset input                       150 ps (core), 300 ps (AXI) outside             +153.6 ps into the register file (sp7)
Hold margin                       15 ps in repair, over 8 ps uncertainty          +9.4 ps at FF (sp7)
Clock insertion and skew          350 ps and 80 ps at SS                          326.0 ps and 54.0 ps (d3)
Vt mix                            SLVT at most 25% of cells                       2.74% (d3)
Static IR drop                    3% per rail                                     0.93% (sp7)
================================  ==============================================  ==================================

11. Speed grade at 1.1 GHz
==========================

The level ``bogra_bme_p4_1g1`` is ``bogra_bme_p4`` closed at 1.1 GHz. It
is the same block cycle for cycle, with the same ports, pin places,
outline, registers, result timing (153 to 158 cycles) and ``ID`` value,
so it can take ``bogra_bme_p4``'s place at the top. Its top is the same
RTL at ``PANELS`` = 4 under the module name ``bogra_bme_p4_1g1``, so that
no view of the two grades shares a cell name. The interface specification
applies unchanged.

11.1 Clocks
-----------

The clocks of the speed grade are listed below. ``axi_clk`` stays at half
the core clock with aligned rising edges, because the block has no
synchronizer between the domains, so the AXI4-Lite clock runs at 550 MHz
and not at 500 MHz.

=============  ===========  ======================  ===============================
Clock          Port         Functional              Scan shift
=============  ===========  ======================  ===============================
``core_clk``   core_clk     0.909 ns (1.1 GHz)      10 ns
``axi_clk``    axi_clk      1.818 ns (550 MHz)      10 ns, in phase with core_clk
=============  ===========  ======================  ===============================

Uncertainty, derates, modes, resets and their minimum lengths are those of
section 6. The outside delays of every port stay at their values in ps,
so they take a larger share of the period.

11.2 Inside budgets
-------------------

The budgets inside the macro follow from the period less the outside
delays and the 30 ps of setup uncertainty, as listed below.

===================================  ===========  ===========  =============
Path                                 Before (in)  After (out)  Inside budget
===================================  ===========  ===========  =============
``core_rst_n`` to ``desc_ready``     150 ps       450 ps       279 ps
``axi_rst_n`` to ``s_axil_*ready``   300 ps       900 ps       588 ps
Stream to its first register         400 ps                    479 ps
Descriptor to its first register     450 ps                    429 ps
Outputs ``desc_ready``, ``irq``                   450 ps       429 ps
AXI4-Lite inputs and outputs         900 ps       900 ps       888 ps
===================================  ===========  ===========  =============

11.3 Flow differences
---------------------

The speed grade uses the floorplan, pin places, power grid, clock tree,
scan and reset hooks of ``bogra_bme_p4``, with these differences:

- Every buffer from synthesis is removed before placement, and
  ``repair_design`` buffers high-fanout nets as trees by location.
- The result nets from the rankers to the register file keep the
  default spacing. Twice the minimum spacing on them made the detailed
  router four times slower (run h1), so their slew is repaired on the
  extracted load instead.
- The repair stage on the routed database repairs slew, setup and then
  hold to the 15 ps margin, and routes every net again in one detailed
  route, since routing only the changed nets stopped on DRT-1231. A last
  stage (``make vt``) then gives the cells of paths that fail once
  extracted their SLVT twin, with no wire changed, and times hold at FF
  again.
- The macros' power for IR analysis is 2.75 mW for each accumulator macro
  and 1.32 mW for the sequence store, the figures at 1.0 GHz scaled with
  the clock, since the macros' power is dynamic.

12. Saturation bit of revision 2
================================

Revision 2 of ``bogra_bme_p4`` adds the ``SATURATED`` bit of
``RESULT_SWEEP`` and ``ID`` version 0x02 (interface specification, section
7). The top parameter ``SATURATION`` selects it: ``bogra_bme_p4`` sets it to
1, and ``bogra_bme`` and ``bogra_bme_p4_1g1`` leave it at 0, where the
register file holds no saturation state and reads bit 16 as 0.

12.1 Function
-------------

Each accumulator store registers a tap beside the store, off the
accumulator loop. The tap is the carry out of either saturating add of
stage X, qualified as ``w_valid`` is (``x_valid`` and not ``flush``), so an
update that an abort discards sets nothing. The register file ORs the four
taps into a sweep bit and copies it into the held bit when a result set is
loaded. The registers are listed below. Every one is in ``core_clk`` and
is reset by the core reset.

===============================  ======================  ============================================
Register                         Clock                   Next value
===============================  ======================  ============================================
``sat_tap``, one per store       The store's gated       ``x_valid`` and not ``flush``, and the carry
                                 clock                   out of the signal or interference add
``sat_abort[1:0]``               ``core_clk``            ``ev_aborted``, delayed by one and two cycles
``sat_sweep``                    ``core_clk``            0 on ``ev_ranked`` or ``sat_abort[1]``,
                                                         else itself or any tap
``sat_flag``                     ``core_clk``            ``sat_sweep`` when the set is loaded
===============================  ======================  ============================================

An update in stage X at cycle c sets its store's tap at c + 1 and the sweep
bit at c + 2. The ranking completes at least 153 cycles after the sweep's
last element, so every tap of a sweep has reached the sweep bit when its
set is loaded, whether it is loaded or dropped with ``OVERRUN``, and the
next sweep's updates cannot start before the bit is cleared. The flush
reaches the stores one cycle after ``ev_aborted``, so updates in stage X at
the abort's cycle and the next one are kept and can set the sweep bit two
cycles after ``ev_aborted``. The clear after an abort therefore waits for
``sat_abort[1]``, and the next sweep starts clear. That clear also covers
the update that the flush discards, so the tap's qualification by the
flush cannot be seen at the ports, and is kept so that the tap follows
``w_valid`` exactly.

The tap is on the store's gated clock. The gate stays open in the cycle
after any update in stage X, because ``busy`` includes ``x_valid``, so the
tap is high for exactly one cycle for each update that saturates and
never holds a stale 1 while the gate is closed.

12.2 Release 1.3
----------------

Release 1.3 made revision 2 as an engineering change (ECO 1) on release
1.1's routed layout, with patches of the RTL and testbench and scripts
that edit, place and route the routed database. They are kept in eco/eco1
and run at commit 55b5df7. Later layouts of ``bogra_bme_p4`` are built by
the flow from the RTL with ``SATURATION`` = 1, so the ECO is outside the
build.
