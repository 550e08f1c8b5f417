.. ===========================================================================
.. interface.rst : Bogra-BME ports, registers and observable behaviour
.. ===========================================================================

==================================
Bogra-BME interface specification
==================================

Bogra-BME takes the receive lanes of a CSI-RS beam sweep, two for each
antenna panel, as an AXI4-Stream, with one descriptor per burst, and reports each panel's four
best receive beams through an AXI4-Lite register file. This document gives
everything that is visible at the ports and registers. The design has
``PANELS`` = 3, so six lanes and a 192-bit stream. Lane count, stream width
and result window follow ``PANELS`` as stated.

1. Ports
========

1.1 Port list
-------------

The ports of ``bogra_bme`` are listed below. Directions are seen from the
block.

=====================  ====  ==========  ==========  ==========================================
Port                   Dir   Width       Clock       Function
=====================  ====  ==========  ==========  ==========================================
``core_clk``           in    1                       Core clock, 1.0 GHz
``axi_clk``            in    1                       Register clock, 500 MHz, rising edges on
                                                     rising edges of ``core_clk``
``core_rst_n``         in    1           core_clk    Core reset, active low, synchronous
``axi_rst_n``          in    1           axi_clk     Register reset, active low, synchronous
``re_tvalid``          in    1           core_clk    Stream beat valid
``re_tlast``           in    1           core_clk    Last beat of a burst
``re_tdata``           in    64*PANELS   core_clk    One subcarrier for each lane
``desc_valid``         in    1           core_clk    Descriptor valid
``desc_data``          in    32          core_clk    Descriptor, section 3
``desc_ready``         out   1           core_clk    Descriptor ready
``irq``                out   1           core_clk    Interrupt, active high, level
``s_axil_awvalid``     in    1           axi_clk     Write address valid
``s_axil_awready``     out   1           axi_clk     Write address ready
``s_axil_awaddr``      in    12          axi_clk     Write byte address
``s_axil_wvalid``      in    1           axi_clk     Write data valid
``s_axil_wready``      out   1           axi_clk     Write data ready
``s_axil_wdata``       in    32          axi_clk     Write data
``s_axil_wstrb``       in    4           axi_clk     Write byte strobes
``s_axil_bvalid``      out   1           axi_clk     Write response valid
``s_axil_bready``      in    1           axi_clk     Write response ready
``s_axil_bresp``       out   2           axi_clk     Write response, OKAY (0) or SLVERR (2)
``s_axil_arvalid``     in    1           axi_clk     Read address valid
``s_axil_arready``     out   1           axi_clk     Read address ready
``s_axil_araddr``      in    12          axi_clk     Read byte address
``s_axil_rvalid``      out   1           axi_clk     Read data valid
``s_axil_rready``      in    1           axi_clk     Read data ready
``s_axil_rdata``       out   32          axi_clk     Read data
``s_axil_rresp``       out   2           axi_clk     Read response, OKAY (0) or SLVERR (2)
``scan_en``            in    1                       Scan shift enable, 0 in functional mode
``scan_in``            in    8                       Scan chain inputs
``scan_out``           out   8                       Scan chain outputs
=====================  ====  ==========  ==========  ==========================================

The stream has no ``tready``. Every beat presented with ``re_tvalid`` high
is consumed in its cycle. The AXI4-Lite slave has no ``prot`` signals.
``scan_en`` must be 0 in functional operation, and the scan ports have no
function in that mode.

1.2 Stream lanes
----------------

Lane ``l`` = 2p + pol carries panel ``p`` and polarization ``pol``. It
occupies ``re_tdata[32l+31:32l]``, with I in bits 15:0 and Q in bits 31:16
of the lane, both two's complement. Every lane carries the same subcarrier
index in a beat. The subcarrier index ``k`` of a beat is its position in
its burst, counted from 0.

2. Clocks and resets
====================

2.1 Clocks
----------

``axi_clk`` has twice the period of ``core_clk``, and each of its rising
edges coincides with a rising edge of ``core_clk``. The two clocks are
synchronous, and every path between them is timed. In scan shift both
clocks run at 100 MHz in phase.

2.2 Resets
----------

Each reset is active low and synchronous to its own clock. The minimum
assertion lengths are given below. They cover the clock gates' latches,
which must see one edge with their enable forced open, and the clock
crossings, whose receiving side must sample the sender again after the
sender has been reset.

================  ========================  ==========================================
Reset             Minimum length            Clears
================  ========================  ==========================================
``core_rst_n``    4 ``core_clk`` cycles     Stream input, sequencer, data path,
                                            accumulator pipelines, rankers, result
                                            registers, status flags, counters
``axi_rst_n``     2 ``axi_clk`` cycles      Register file: configuration registers,
                                            AXI handshakes, staging register
================  ========================  ==========================================

A core reset alone clears what is listed above and then starts a clear
pass of the accumulator stores (section 4.6). The configuration registers
keep their contents. An AXI access to a core-side register (section 5.2)
that is outstanding when the core reset is asserted, or that arrives while
it is asserted, completes with SLVERR and read data 0, and a write then has
no effect. An access whose response is formed at the first AXI edge of the
core reset may still answer OKAY, in which case it has taken effect.

An AXI reset alone returns the configuration registers to their reset
values. That clears ``CTRL.ENABLE``, so an open sweep is aborted (section
4.5). Core-side state is otherwise kept. A write cut by an AXI reset after
its address and data were taken may or may not take effect, but never in
part.

Neither reset alone creates a command across the clock crossing. While
either reset is asserted, the receiving side of every crossing takes the
sender's state.

``desc_ready`` is low in every cycle in which ``core_rst_n`` is low,
including the first. ``irq`` is low from the first ``core_clk`` edge of a
core reset. ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low in every cycle in which ``axi_rst_n`` is low.
``s_axil_bvalid`` and ``s_axil_rvalid`` are low from the first edge of an
AXI reset until after it ends. A transfer offered in the first cycle after
a reset ends is accepted normally.

After a scan test the state is arbitrary, so both resets must be applied
before functional operation.

3. Descriptors and bursts
=========================

3.1 Descriptor format
---------------------

A descriptor is taken on a cycle with ``desc_valid`` and ``desc_ready``
both high. Its fields are listed below.

=======  =============  ============================================================
Bits     Field          Meaning
=======  =============  ============================================================
6:0      ``seq_index``  Sequence store entry holding the Gold generator state at
                        the burst's first NZP element
7        ``first``      First repetition of a sweep
8        ``last``       Last repetition of a sweep; ranking follows this burst
12:9     ``beam``       Receive beam of this repetition, for every panel
24:13    ``length``     Burst length in subcarriers, 1 to 3,168
31:25    reserved       Written as zero, ignored
=======  =============  ============================================================

A ``length`` of 0 is taken as 1.

3.2 Descriptor acceptance
-------------------------

The block holds one descriptor for the burst in flight and accepts one more
ahead of it. ``desc_ready`` is high only when all of these hold:
``core_rst_n`` is high, ``CTRL.ENABLE`` is set, no clear pass is running,
no descriptor is already waiting, and no ranking is pending (from the
handshake of a descriptor with ``last`` set that closes a sweep, until its
ranking pass has written its last word). A dropped descriptor with ``last``
set leaves no ranking pending. A descriptor handshake while ``desc_ready`` is low
cannot happen, so no descriptor offered during a clear pass, a ranking pass
or a reset is taken.

A sweep opens at an accepted descriptor with ``first`` set and closes at
one with ``last`` set. Both may be set in one descriptor. An accepted
descriptor is handled as listed below.

============================  ===============  ============================================
Descriptor                    Sweep state      Outcome
============================  ===============  ============================================
``first`` = 1                 closed           Opens a sweep; burst measured
``first`` = 0                 open             Burst measured
``first`` = 1                 open             Abort (section 4.5); this descriptor is
                                               dropped too
``first`` = 0                 closed           Dropped with its burst; ``DESC_DROPPED``
============================  ===============  ============================================

3.3 Burst framing
-----------------

A burst starts at the first beat that arrives while the stream is at a burst
boundary and a descriptor is waiting. The stream is at a boundary after core
reset and after every beat with ``re_tlast`` set. The waiting descriptor
then becomes the burst in flight, and that beat has ``k`` = 0. The first
beat must not arrive before the cycle after the descriptor's handshake. A
beat in the handshake's cycle finds no descriptor waiting, and is dropped
with the rest of its burst.

The measured burst ends at the beat with ``re_tlast`` set or at its
``length``-th beat, whichever comes first. If ``re_tlast`` comes first,
``LENGTH_ERR`` is set. If the ``length``-th beat has no ``re_tlast``,
``LENGTH_ERR`` is set and the following beats are dropped up to and
including the next beat with ``re_tlast``. The next burst can start only
after that beat.

A beat that arrives when no descriptor can take it is dropped: while no
descriptor is waiting, while the stream is not at a boundary, during reset,
a clear pass or a disable. Once any beat of a burst has been dropped, every
beat up to and including the next ``re_tlast`` is dropped too, even if a
descriptor is accepted in the meantime. So the tail of a burst cut by a
core reset or an abort is never measured as the start of the next burst.
Each dropped beat increments ``DROP_COUNT`` and sets ``BEAT_DROPPED``.
Beats during a core reset itself are not counted. Errors never stall the
stream.

Back-to-back full bursts are taken with no idle cycle: the next descriptor
is accepted during the current burst, and its sequence store read and
generator preload happen during that burst.

4. Function
===========

4.1 Comb selection
------------------

Each subcarrier of an accepted burst is classified as NZP, ZP or neither
from ``COMB``. With ``re`` = ``k`` mod 12 and resource block ``rb`` = ``k``
div 12, the resource block is active when ``COMB.DENSITY`` is 0, or when
``COMB.DENSITY`` is 1 and ``rb`` mod 2 equals ``COMB.RB_OFFSET``. In an
active resource block the subcarrier is NZP if ``COMB.NZP_MASK[re]`` is
set, ZP if ``COMB.ZP_MASK[re]`` is set and ``COMB.NZP_MASK[re]`` is clear,
and neither otherwise. In an inactive resource block it is neither.

The subband of subcarrier ``k`` is min(``k`` div ``W``, 15), where ``W`` is
``GROUP.SUBBAND_WIDTH`` (0 is taken as 1).

4.2 Gold sequence and descrambling
----------------------------------

The generator holds the two 31-bit registers of the length-31 Gold sequence
of 3GPP TS 38.211, section 5.2.1. A sequence store entry holds the state at
the burst's first NZP element: bit ``i`` of bits 30:0 is x1(n+i) and bit
``i`` of bits 62:32 is x2(n+i), where c(n) = x1(n) xor x2(n) is the next
output. Bits 31 and 63 are stored but not used. One step advances both
registers by x1(n+31) = x1(n+3) xor x1(n) and x2(n+31) = x2(n+3) xor
x2(n+2) xor x2(n+1) xor x2(n).

The generator is loaded from entry ``seq_index`` of the burst's descriptor
at the burst's first beat, and takes two steps at each NZP element. For the
m-th NZP element of the burst (m from 0), with bits c(2m) and c(2m+1) of the
loaded sequence, a = 1 - 2c(2m) and b = 1 - 2c(2m+1). Each lane's element
(I, Q) becomes I' = aI + bQ and Q' = aQ - bI, the element times the
conjugate of the unscaled QPSK symbol a + jb. I' and Q' lie in -65,536 to
65,536.

4.3 Coherent combining and squaring
-----------------------------------

Each lane sums I' and Q' over a group of ``G`` consecutive NZP elements of
a burst, where ``G`` is ``GROUP.GROUP_SIZE`` limited to 2 to 48 (0 and 1
act as 2, and 49 to 63 as 48). A group
closes on its ``G``-th element, or at the burst's last measured beat when
it holds at least one element but fewer than ``G``. Groups never span
bursts. The group's subband is the subband of its last element, and its
beam is the burst's beam.

Each closed sum S is reduced to R = floor((S + 8) / 16), dropping 4 LSBs
and rounding half up, then saturated to -131,072 to 131,071. The lane's
signal energy is R_I squared plus R_Q squared. The lane's interference
energy for a ZP element is I squared plus Q squared of the raw element.

4.4 Polarization sum and accumulation
-------------------------------------

The two lanes of panel ``p`` are summed. The signal increment is the sum of
the two signal energies shifted right by 4, and the interference increment
is the sum of the two interference energies shifted right by 12, both
truncating. Each increment is added to word {``beam``, ``subband``} of the
panel's accumulator store, whose signal field (36 bits) and interference
field (28 bits) each saturate at their maximum. The words start at zero
for every sweep.

4.5 Abort
---------

An abort is caused by clearing ``CTRL.ENABLE`` (also by an AXI reset)
while a sweep is open or a descriptor is held (waiting, whether to be
measured or dropped, or in flight with a measured burst), or by an accepted
descriptor with ``first`` set while a sweep is open. The descriptor in
flight and the one waiting are dropped, and their remaining beats are
dropped through the next ``re_tlast`` (section 3.3). Measurement still in
the pipeline is discarded, the sweep is closed, ``ABORTED`` is set, and a
clear pass starts. No result set is produced.

``desc_ready`` is low in the core cycle in which an ``ENABLE`` clear acts
and after it, so a descriptor offered around the clear is either taken
before it, and then dropped by the abort with ``DESC_DROPPED``, or not
taken. An ``ENABLE`` clear aborts the burst in flight when the response of
its ``CTRL`` write is registered before the edge that takes the burst's
last beat. Registered at that edge or later, the burst has ended.

4.6 Clear pass
--------------

A clear pass writes zero to every word of every accumulator store. It
starts after each core reset and after each abort, and writes its 128
words before ``desc_ready`` is next sampled high, at the ``core_clk`` edge
listed below. Until that edge ``desc_ready`` stays low and
``STATUS.CLEARING`` stays set.

==========================================  ================================================  ======
Cause                                       Edges counted from                                Edge
==========================================  ================================================  ======
Core reset                                  The last edge that samples ``core_rst_n`` low     141st
Abort by a descriptor with ``first`` set    Its handshake                                     142nd
Abort by a ``CTRL`` write that clears       The edge that registers the write's response,     143rd
``ENABLE``                                  with ``ENABLE`` set again by then
==========================================  ================================================  ======

4.7 Ranking and results
-----------------------

After the burst of a descriptor with ``last`` set has ended and its
measurement has drained, every panel runs a ranking pass. For each beam
visited by the sweep (the beam of any measured burst), the signal fields of
its 16 words are summed into a 40-bit signal sum and the interference fields
into a 32-bit interference sum. The panel keeps the four beams with the
largest signal sums, in slots 0 (largest) to 3. A beam displaces a held
beam only with a strictly greater signal sum, and beams are visited in
index order, so equal sums are reported lower beam first. A sweep that
visited fewer than four beams leaves the remaining slots invalid, with
beam and sums 0. A beam with zero signal is still reported. The pass also
writes zero to every word, so the stores start the next sweep at zero.

Results are ready 153 to 158 core cycles after the sweep's last measured
beat, within the specification's limit of 300, at the edges given in
section 4.8. ``DONE`` is set, ``RESULT_SWEEP`` takes the sweep's number and
``SWEEP_COUNT`` counts the sweep one edge before the result window of
every panel holds the new set, so a read issued after a ``STATUS`` read
with ``DONE`` set always sees the new set. The set is then held, whatever later sweeps do, until
firmware writes 1 to ``STATUS.DONE``. A sweep that finishes while a set is
held is dropped, ``SWEEP_COUNT`` still counts it, and ``OVERRUN`` is set.
If the write of 1 to ``STATUS.DONE`` takes effect in the same core cycle
in which a sweep finishes, the held set is freed first: the new set is
loaded, ``DONE`` stays set, and ``OVERRUN`` is not set.

4.8 Result timing
-----------------

The result timing is fixed by the pipeline. It is counted in rising edges
of ``core_clk`` from edge 0, the edge at which the sweep's last measured
beat is taken (``re_tvalid`` high with the beat that ends the sweep's last
burst, by ``re_tlast`` or by ``length``). An output is listed at the first
edge at which it is sampled high, so an output driven by edge n is listed
at n + 1. The events of a sweep that has no ZP element in its last four
edges and closes no group in its last five are listed below.

==========================  =====  ==================================================
Event                       Edge   Condition
==========================  =====  ==================================================
``DONE`` set                152    The result registers are free; otherwise
                                   ``OVERRUN`` is set at the same edge
``desc_ready`` high         152    ``CTRL.ENABLE`` set
``irq`` high                153    ``DONE`` enabled in ``IRQ_ENABLE`` and ``irq`` low
                                   before
Result window holds the     153    As for ``DONE``
new set
==========================  =====  ==================================================

A ``STATUS`` read returns ``DONE`` = 1 when its read data is registered at
the ``DONE`` edge or later. A read whose data is registered at the ``DONE``
edge sees the new ``DONE``, ``RESULT_SWEEP`` and ``SWEEP_COUNT``, but the
old result window. With the register file idle, the read data is
registered at the first AXI edge after the address handshake.
``desc_ready`` is low from the handshake of the sweep's last descriptor
until its edge.

Work still in the lanes at edge 0 delays all four events by the same
d = max(0, z + 4, s + 5) cycles. Here z is the edge at which the sweep's
last ZP element is taken, and s the edge at which the beat that closes its
last group is taken, both counted from edge 0 and so zero or negative. A
group sum whose closing beat is followed on the next edges by ZP elements
waits for the squarers, and its closing then counts at the edge of the last
of those ZP elements. So d is at most 5. The usual endings of a sweep are
listed below.

=================================================  ========================  =====
Ending of the sweep's last burst                   ``DONE``, ``desc_ready``  irq
=================================================  ========================  =====
A group closes on the last beat                    157                       158
A ZP element on the last beat, no group closing    156                       157
in the last five edges
Neither within the last five edges                 152                       153
=================================================  ========================  =====

Note that a partial group always closes on the last beat of its burst, so
a last burst that holds NZP elements mostly ends with d = 5. The timing
does not depend on the beams visited, the number and lengths of the
bursts, ``GROUP.SUBBAND_WIDTH``, a held result set or register accesses,
and the panels rank in parallel.

5. Register file
================

5.1 Access rules
----------------

Registers are 32 bits wide at 4-byte aligned addresses. The low two address
bits are ignored. The register file performs one access at a time. When a
complete write (address and data) and a read are both waiting in the same
cycle, the write is performed first. Reads of unmapped addresses return 0
and writes to them are ignored, both with OKAY. Reserved bits read 0, and
writes to them are ignored. Writes to read-only registers are ignored with
OKAY, and core-side ones answer SLVERR during a core reset. Write strobes apply to
``CTRL``, ``IRQ_ENABLE``, ``COMB`` and ``GROUP`` byte by byte. Writes to
``STATUS`` and to the sequence store window use the whole word.

5.2 Register map
----------------

The registers are listed below. Core-side registers are held in the core
clock domain, and an access to them answers SLVERR during a core reset.

==========  ==================  ======  =========  ===================================================
Offset      Name                Access  Side       Contents
==========  ==================  ======  =========  ===================================================
0x000       ``ID``              RO      AXI        31:16 0x424D, 15:8 version 0x01, 7:0 ``PANELS``
0x004       ``CTRL``            RW      AXI        0 ``ENABLE``
0x008       ``STATUS``          mixed   core       Flags, section 5.3
0x00C       ``IRQ_ENABLE``      RW      AXI        5:0 enable of each ``STATUS`` flag
0x010       ``COMB``            RW      AXI        11:0 ``NZP_MASK``, 23:12 ``ZP_MASK``,
                                                   24 ``DENSITY``, 25 ``RB_OFFSET``
0x014       ``GROUP``           RW      AXI        5:0 ``GROUP_SIZE``, 27:16 ``SUBBAND_WIDTH``
0x018       ``SWEEP_COUNT``     RO      core       15:0 sweeps ranked since core reset, wrapping
0x01C       ``DROP_COUNT``      RO      core       15:0 dropped beats, saturating at 0xFFFF
0x020       ``RESULT_SWEEP``    RO      core       15:0 ``SWEEP_COUNT`` value of the held set,
                                                   counting its own sweep (1 for the first
                                                   sweep after a core reset)
0x100       result window       RO      core       Section 5.4
0x400       sequence store      RW      core       Section 5.5
==========  ==================  ======  =========  ===================================================

Reset values are 0, except ``ID``. ``COMB``, ``GROUP`` and the sweep's
beam come into effect at the first beat of each burst, which holds its own
copy. A change made while a burst is in flight acts from the next burst.

5.3 STATUS
----------

The flags are sticky and are cleared by writing 1. Each flag is set by its
event and cleared by core reset. When a write of 1 meets a new event of
the same flag in the same core cycle, the event wins and the flag stays
set. ``irq`` is high, one core cycle after the condition, while any flag
is set whose bit in ``IRQ_ENABLE`` is set. A ``STATUS`` write clears its
flags at the second ``core_clk`` edge after the edge that registers its
response, and ``irq`` falls one cycle later. A read issued after the
response sees the write.

=====  ================  ====  =======================================================
Bit    Name              Type  Set by
=====  ================  ====  =======================================================
0      ``DONE``          W1C   A result set was loaded. Writing 1 frees the result
                               registers (acknowledge)
1      ``OVERRUN``       W1C   A sweep finished while a set was held; its results
                               were dropped
2      ``LENGTH_ERR``    W1C   A measured burst's ``re_tlast`` disagreed with its
                               ``length``. The burst of a dropped descriptor does
                               not set it, and its beats count in ``DROP_COUNT``
3      ``BEAT_DROPPED``  W1C   A beat was dropped. Writing 1 also clears
                               ``DROP_COUNT``, unless a beat is dropped in the same
                               cycle, which then counts as 1
4      ``DESC_DROPPED``  W1C   A descriptor was dropped: by an abort, or because it
                               had ``first`` clear while no sweep was open
5      ``ABORTED``       W1C   An open sweep, or a held descriptor, was aborted
8      ``CLEARING``      RO    A clear pass is running
9      ``SWEEP_OPEN``    RO    A sweep is open
10     ``RANKING``       RO    A ranking is pending or running
=====  ================  ====  =======================================================

``CLEARING``, ``SWEEP_OPEN`` and ``RANKING`` change within 3 core cycles of
their events. Their exact edges are free.

5.4 Result window
-----------------

The window holds, for panel ``p`` and slot ``s``, four words at 0x100 +
0x40 ``p`` + 0x10 ``s``. Slot 0 is the best beam. The words keep their
values until the next set is loaded, and read 0 after a core reset. At
three panels, 0x1C0 to 0x1FC are unmapped. 0x200 to 0x3FC are unmapped at
every level.

=======  ======================================================
Offset   Contents
=======  ======================================================
+0x0     3:0 beam, 31 valid
+0x4     Signal sum, bits 31:0
+0x8     Signal sum, bits 39:32 in 7:0
+0xC     Interference sum, bits 31:0
=======  ======================================================

5.5 Sequence store window
-------------------------

Entry ``i`` (0 to 127) occupies 0x400 + 8 ``i`` (low word, bits 31:0) and
0x404 + 8 ``i`` (high word, bits 63:32). A write to a low word goes to a
staging register. A write to a high word writes the entry with the high
word and the staging register. A read of either word reads the entry and
returns the half addressed. The response of a sequence store access is sent
after the store has been read or written.

The Gold generator's reads have priority at the store. A firmware access
waits for a cycle without a generator read, with its response held until
it is done. A generator read in the same cycle as a pending firmware write
to the same entry gets the entry as it was before the write. Entries should
be written while no sweep uses them.

6. Timing at the ports
======================

The port budgets count from the mean clock arrival at the registers, as
listed below.

===================================  ===========  ===============
Ports                                Clock        Budget outside
===================================  ===========  ===============
``re_tvalid``, ``re_tlast``,         core_clk     400 ps input
``re_tdata``
``desc_valid``, ``desc_data``        core_clk     450 ps input
``desc_ready``, ``irq``              core_clk     450 ps output
``s_axil_*``                         axi_clk      900 ps input and
                                                  output
``core_rst_n``                       core_clk     150 ps input
``axi_rst_n``                        axi_clk      300 ps input
``scan_in``, ``scan_out``            core_clk     500 ps input and
                                                  output
===================================  ===========  ===============

Each reset must come from a register of the reset controller placed at the
pin, because it reaches every flop of its domain in the same cycle and also
gates the ready outputs. In the shift mode every port has 4 ns outside at
100 MHz. Every input is driven by a BUFx4 (LVT) and every output carries
5 fF.

7. Revision 2 of ``bogra_bme_p4``
=================================

Revision 2 of the four-panel level ``bogra_bme_p4`` reports whether the
sweep of the held result set saturated its accumulator words. Everything
else in this document applies unchanged: ports, pin places, clocks,
``STATUS``, ``IRQ_ENABLE``, ``irq`` and the result timing. The levels
``bogra_bme`` and ``bogra_bme_p4_1g1``, and revision 1 of ``bogra_bme_p4``
(release 1.1), read version 0x01. The registers that differ are listed
below.

==========  ==================  ======  =========  ===================================================
Offset      Name                Access  Side       Contents
==========  ==================  ======  =========  ===================================================
0x000       ``ID``              RO      AXI        31:16 0x424D, 15:8 version 0x02, 7:0 ``PANELS``
0x020       ``RESULT_SWEEP``    RO      core       15:0 as in section 5.2,
                                                   16 ``SATURATED`` of the held set
==========  ==================  ======  =========  ===================================================

An accumulation update saturates when the sum of a word's field and its
increment exceeds the field's maximum (2^36 - 1 for the signal field,
2^28 - 1 for the interference field), so that the word takes the maximum
(section 4.4). A sum equal to the maximum does not saturate, and neither
does an increment of 0 added to a word at its maximum. ``SATURATED`` is 1
when at least one update of the held set's sweep saturated, in any field
of any word of any panel.

``SATURATED`` belongs to the held set in the same way as bits 15:0. It is
loaded with the set (section 4.7) and keeps its value until the next set
is loaded. A sweep whose set is dropped with ``OVERRUN`` leaves it
unchanged, and its own saturation is forgotten. An aborted sweep
(section 4.5) produces no set, and its saturation, including that of
updates still in the pipeline at the abort, is forgotten too, so the next
sweep starts clear. ``SATURATED`` reads 0 after a core reset and until the
first set is loaded. A write of 1 to ``STATUS.DONE`` does not change it.

An update's saturation reaches the block's sweep state at most 4 core
cycles after the update, which is long before its ranking completes.
Firmware therefore reads ``RESULT_SWEEP`` with the result window after
``DONE``, and takes the set as clipped when bit 16 is 1.
