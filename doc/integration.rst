.. ===========================================================================
.. integration.rst : integration notes for the Bogra-BME hard macro
.. ===========================================================================

==============================
Bogra-BME integration notes
==============================

Bogra-BME is delivered as one flat ASAP7 hard macro, ``bogra_bme``, placed
after the FFT in the FR2 receive path. It holds three panels, each with two
lanes and two ``fakeregfile_128x64`` accumulator banks, and one
``fakeram7_128x64`` sequence store, so seven memory macros in all. These
notes give what chip integration needs beyond the interface specification.
Every figure names the run that gave it. Run c2 is the layout of release
1.0, built by ``make signoff`` from a clean checkout, and so7 is its
sign-off run. Run m1 is the layout of release 1.4, with the abort mend
(interface specification, section 4.5), and its figures are in the
release record. Its pins keep the groups, edges and layers of section 5,
but the pin placer orders the pins within a group by the logic, so single
pins moved, and each release must be used with its own LEF.

1. Views
========

``make views`` writes the hand-off views from the final database and the
sign-off run into ``build/views/bogra_bme/``, as listed below, and checks
them.

=============================  ===================================================
File                           Contents
=============================  ===================================================
``bogra_bme.gds``              Layout, standard cells streamed in. The memory
                               macros are the kit's abstract views.
``bogra_bme.lef``              Abstract with the signal pins on M4 (west edge) and
                               M5 (south edge) and the supply pins on M9
``bogra_bme_SS.lib``           Timing model at SS, 0.63 V, 100 C
``bogra_bme_TT.lib``           Timing model at TT, 0.7 V, 25 C
``bogra_bme_FF.lib``           Timing model at FF, 0.77 V, 0 C
``bogra_bme.v``                Final netlist with the scan chains
``bogra_bme.spef``             Extracted parasitics. The kit has one set of
                               extraction rules, so the one file serves every corner.
``bogra_bme_<mode>_<c>.sdc``   Stand-alone constraints of the ``func`` and
                               ``shift`` modes at SS, TT and FF
``asap7_icg_shift.sed``        Edit of the kit's SEQ Liberty for timing in the
                               ``shift`` mode
``signoff/``                   Verdict, report.json, timing reports, IR drop and
                               DRC summaries of the sign-off run
=============================  ===================================================

Each timing model is written in a session of its own, from an SDC without
``set_driving_cell``, so that no input driver's delay is counted into its
arcs. The stand-alone SDC gives every port budget as a plain number. The
block's own constraints measure each budget from the mean clock arrival at
the registers, and in the hand-off SDC that arrival is resolved on the final
layout and added in, one file for each corner. OpenSTA with the netlist,
the SPEF, these files and the edited SEQ Liberty below gives the sign-off
run's worst slack within 1 ps (``make views`` checks it, with the kit's
files edited by the delivered script). The LEF is checked against the GDS
for size, pin names, pin layers and pin edges.

Timing in the ``shift`` mode needs an edit of the kit's SEQ Liberty files.
The kit's clock gate cells (``ICG*``) carry the condition
``when : "(ENA) + (!ENA * SE)"`` on their ``CLK`` to ``GCLK`` fall arc. With
``scan_en`` held high, as the ``shift`` constraints hold it, OpenSTA then
passes no rising edge through a clock gate. Every register behind a gate
is left untimed, and neither a path report nor ``check_setup`` shows it.
The sed script ``asap7_icg_shift.sed`` deletes that condition, one line for
each of the ten clock gate cells of a file. It must be applied to every SEQ
file that the chip's timing reads, in each flavour and corner, for example:

.. code-block:: sh

   sed -f asap7_icg_shift.sed asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib > asap7sc7p5t_SEQ_LVT_SS_shift.lib

The sign-off command makes the same change in its own copy of the files,
and the ``func`` mode times the same with either file. On run m1 the kit's
unedited files left 6,787 of the 8,288 register clock pins without a
rising edge in the ``shift`` mode, while every worst slack still equalled
sign-off's within 0.035 ps, so the omission does not show in the slack.

The memory macros have typical timing views only. Every timing figure that
depends on them is an estimate.

2. Clocks
=========

``core_clk`` and ``axi_clk`` both enter at the west end of the south edge.
``axi_clk`` must be ``core_clk`` divided by two in the modem's clock
controller, with its rising edges on rising edges of ``core_clk``. The
macro times every path between the two domains as a synchronous path and
has no synchronizer, so unrelated or drifting clocks on these pins are not
supported.

The insertion delays of run c2, from the clock port to the register and
macro clock pins with extracted parasitics, are listed below. The chip's
clock tree must balance each root to its mean insertion, and the two roots
to each other within the hold margin of section 4.

================================  ===========  ===========
Figure (run c2)                   SS           FF
================================  ===========  ===========
``core_clk`` insertion, min       255.7 ps     162.3 ps
``core_clk`` insertion, mean      269.1 ps     170.7 ps
``core_clk`` insertion, max       284.3 ps     186.0 ps
``axi_clk`` insertion, mean       276.5 ps     159.0 ps
================================  ===========  ===========

The AXI tree is delayed at its root by a chain of buffers, so that its mean
arrival at the register file matches that of ``core_clk`` there.

3. Resets and feed-throughs
===========================

Both resets are synchronous and active low. ``core_rst_n`` must be driven
from ``core_clk`` and held for at least four ``core_clk`` cycles, and
``axi_rst_n`` from ``axi_clk`` for at least two ``axi_clk`` cycles. After a
scan test both resets must be applied before functional operation.

Each reset also reaches the ready outputs of its domain through one AND
gate, so these are combinational paths through the macro. Each has a
branch of its own from the reset pin to the gate, which sits at the output
pin. The budgets that each path leaves outside the macro, and its delay
inside, are listed below (the timing models carry the same arcs).

===================================  ===========  ===========  =============  ==============
Path                                 Before (in)  After (out)  Inside budget  Inside (c2)
===================================  ===========  ===========  =============  ==============
``core_rst_n`` to ``desc_ready``     150 ps       450 ps       370 ps         132 ps
``axi_rst_n`` to ``s_axil_*ready``   300 ps       900 ps       770 ps         122 to 149 ps
===================================  ===========  ===========  =============  ==============

The inside budget is the clock period less both outside budgets and the
30 ps of setup uncertainty. The outside budgets count from the mean clock
arrival at the registers. The inside delays are at SS with sign-off's
parasitics of run c2, from the input pin to the output pin, and leave
+238 ps (core) and +621 ps (AXI) of slack. The timing models give the same
arcs without the input driver, at their least load: 95 to 102 ps for
``desc_ready`` and 85 to 118 ps for the AXI outputs at SS, and 54 to 56 ps
and 49 to 63 ps at FF.

4. Hold margin
==============

The SDC holds 8 ps of hold uncertainty on every clock, and the hold repair
inside the macro works to a further 15 ps. That margin covers the loss from
the repair to the routed layout (6.8 ps in run c1) and the difference between
the flow's timer and sign-off (1.9 ps), both measured, and 6 ps by which a
block's hold is assumed to read worse in flat timing at a chip top. The last
part is not measured, since there is no top. It is the upper end of the 4 to
6 ps that the sign-off command's manual gives for ASAP7 blocks (closing
notes), and the integrator should check hold at the top in flat timing. The
worst hold slack at FF in run c2 is +10.7 ps at sign-off (run so7).

5. Pins
=======

The pins are on two edges, as listed below from the final layout of run c2
(script ``pin_map.tcl``). Within a group the pin placer orders the pins by
the logic that they reach. Spans run along the edge, from the south-west
corner.

========================  =====  ==========  ======  ==================
Ports                      Pins  Edge        Layer   Span (um)
========================  =====  ==========  ======  ==================
re_tdata[0:63]               64  west        M4      139.26 to 145.31
re_tdata[64:127]             64  west        M4      105.66 to 123.52
re_tdata[128:191]            64  west        M4      72.06 to 105.56
desc_data[31:0]              32  west        M4      68.60 to 71.96
desc_valid, desc_ready        2  west        M4      70.81 to 71.87
re_tvalid, re_tlast           2  west        M4      69.47 to 71.00
core_clk, axi_clk             2  south       M5      2.36 to 7.74
core_rst_n, axi_rst_n         2  south       M5      7.84 to 7.93
scan_in[7:0]                  8  south       M5      10.04 to 58.24
scan_out[7:0]                 8  south       M5      12.54 to 58.04
scan_en                       1  south       M5      46.43 to 46.43
s_axil_*                    106  south       M5      58.33 to 68.51
irq                           1  south       M5      68.12 to 68.12
VDD, VSS                      2  M9 straps   M9      whole die
========================  =====  ==========  ======  ==================

6. Test
=======

Every flip-flop is a scan flip-flop. The eight chains run from
``scan_in[i]`` to ``scan_out[i]`` and are balanced within one flop in
every layout that the flow builds. Release 1.3, the engineering change of
revision 2 of ``bogra_bme_p4``, has chains of 1,348 to 1,352 flops. The
shift mode runs both clocks at 100 MHz in phase with ``scan_en`` high. The
scan flops hold the inverse of their scan input, so the data seen at a
chain's output is inverted once per flop. Clock gates are transparent while
``scan_en`` is high. The order of the flops within each chain is set after
the clock tree is built, so it follows the layout and not the RTL.

Shift is supported with each reset held asserted (low) or inactive (high)
for the whole shift, with the functional inputs low. The scan shift check
simulates all four combinations of the two resets on the final netlist.

7. Power
========

The supply pins ``VDD`` and ``VSS`` are M9 straps over the whole macro. The
static IR drop budget of the macro is 3% of the supply on each rail. In run
c2 the worst drop is 1.83% (12.8 mV) on VDD and 0.85% on VSS (run so7),
so the macro uses 61% of that budget on VDD, with the workload's 66.6 mW
(52.1 mW of it in the macros, an estimate from their Liberty power and the
specification's figures). The supply was taken as ideal at every M9 pin
shape. Any drop in the chip's own grid comes on top.

8. Four-panel derivative
========================

The derivative ``bogra_bme_p4`` is to be delivered the same way,
with ``make views LEVEL=bogra_bme_p4`` writing the same set of files into
``build/views/bogra_bme_p4/``. Its ports differ only in the width of
``re_tdata`` (256 bits), its clocks, resets, test mode, port budgets and
feed-through arcs are those of sections 2 to 6, and it holds eight
``fakeregfile_128x64`` banks and the sequence store. The figures below
are those of release 1.1, revision 1 without the abort mend, signed off on
run d3 (sign-off runs sp7 and sp8). The level's layout with the abort mend
is release 1.6 (run n4, revision 2, section 10), whose figures are in its
release record; its pins are those listed below.

==================================  ==================  ==================
Figure (run d3)                     SS                  FF
==================================  ==================  ==================
``core_clk`` insertion, min         272.0 ps            174.7 ps
``core_clk`` insertion, mean        295.9 ps            187.9 ps
``core_clk`` insertion, max         326.0 ps            216.0 ps
``axi_clk`` insertion, mean         324.4 ps            186.4 ps
Worst hold slack                    +19.3 ps            +9.4 ps
==================================  ==================  ==================

``core_rst_n`` enters on the west edge, in the band of the framing and
descriptor pins on the border of panels 1 and 2, and not at the south-west
corner. The stream pins of panel p lie on the west edge in its stripe,
panel 0 at the north. The pins are listed below from the final layout
of run d3 (script ``pin_map.tcl``); the script prints the same table on
run n4's final layout.

========================  =====  ==========  ======  ==================
Ports                      Pins  Edge        Layer   Span (um)
========================  =====  ==========  ======  ==================
re_tdata[0:63]               64  west        M4      151.26 to 196.19
re_tdata[64:127]             64  west        M4      119.87 to 151.16
core_rst_n                    1  west        M4      113.82 to 113.82
desc_data[31:0]              32  west        M4      97.88 to 113.72
re_tvalid, re_tlast           2  west        M4      100.38 to 100.48
desc_valid, desc_ready        2  west        M4      100.19 to 100.28
re_tdata[128:191]            64  west        M4      75.52 to 97.79
re_tdata[192:255]            64  west        M4      33.08 to 60.44
core_clk, axi_clk             2  south       M5      3.32 to 7.84
axi_rst_n                     1  south       M5      7.93 to 7.93
scan_in[7:0]                  8  south       M5      8.03 to 66.11
scan_out[7:0]                 8  south       M5      12.25 to 66.20
scan_en                       1  south       M5      65.63 to 65.63
s_axil_*                    106  south       M5      66.30 to 118.14
irq                           1  south       M5      75.13 to 75.13
VDD, VSS                      2  M9 straps   M9      whole die
========================  =====  ==========  ======  ==================

The hold margin is the same 15 ps. On this level routing took 7.2 ps of
it and sign-off read the same hold as the flow (run d1); the repair on the
routed database gave 1.6 ps back (run d3, +9.4 ps at FF in sign-off run
sp7). With the assumed 6 ps for flat timing at a chip top, 3.4 ps of the
margin is left. On run n4, the layout of revision 2 with the abort mend,
one scan path inside panel 1 ends at +4.8 ps at FF (sign-off run sn4),
after the level's hold stage gave its launching register the RVT twin:
the assumed 6 ps would take it 1.2 ps into the 8 ps uncertainty, so a top
that uses this layout should time that path flat. The static IR drop is 0.93% (6.5 mV) on VDD and
0.91% on VSS (run sp7) with the workload's 86.7 mW, 68.1 mW of
it in the macros.

9. Speed grade at 1.1 GHz
=========================

The speed grade ``bogra_bme_p4_1g1`` is ``bogra_bme_p4`` closed at
1.1 GHz, delivered the same way with ``make views LEVEL=bogra_bme_p4_1g1``
into ``build/views/bogra_bme_p4_1g1/``. Every view carries the cell name
``bogra_bme_p4_1g1``, so the two grades can never be mixed up in a
library. Its ports, pin places, outline, registers, test mode, port
budgets and feed-through arcs are those of section 8, and its results
come on the same cycles, so it can replace ``bogra_bme_p4`` at the top
with no other change than its clocks, listed below.

=============  ======================  =======================================
Clock          Period                  Requirement on the clock controller
=============  ======================  =======================================
``core_clk``   0.909 ns (1.1 GHz)      as for ``bogra_bme_p4``
``axi_clk``    1.818 ns (550 MHz)      ``core_clk`` divided by two, rising
                                       edges on rising edges of ``core_clk``
=============  ======================  =======================================

The statement of work puts the AXI4-Lite clock at 500 MHz. Against a
1.1 GHz core that clock would meet the core's edges at a drifting phase,
and the macro has no synchronizer between the domains, so the speed grade
needs its AXI clock at exactly half the core clock.

The outside delays stay at their values in ps, so the reset feed-throughs
keep less inside, as listed below.

===================================  ===========  ===========  =============
Path                                 Before (in)  After (out)  Inside budget
===================================  ===========  ===========  =============
``core_rst_n`` to ``desc_ready``     150 ps       450 ps       279 ps
``axi_rst_n`` to ``s_axil_*ready``   300 ps       900 ps       588 ps
===================================  ===========  ===========  =============

10. Revision 2 of ``bogra_bme_p4``
==================================

Revision 2 of ``bogra_bme_p4`` replaces revision 1 (release 1.1) at the
top: it is the same cell, ``bogra_bme_p4``, with the same ports, pin places
and outline. Release 1.3 made it as an engineering change (ECO 1) on
release 1.1's layout, which kept the placement and clock tree too, and
delivered its views with ``make views LEVEL=bogra_bme_p4_eco1`` at commit
55b5df7, where that level was still built. Later layouts of revision 2 are
built by the flow from the RTL with ``SATURATION`` = 1, with every port at
release 1.1's place. Release 1.6 (run n4) is one of them, signed off, with
the abort mend (interface specification, section 4.5); it is the revision 2
layout to integrate.
The two revisions must not be mixed in one library, since their views
carry one cell name. Firmware tells them apart by ``ID``: version 0x01 is
revision 1, 0x02 revision 2, whose ``RESULT_SWEEP`` bit 16 is
``SATURATED`` (interface specification, section 7).

The views of release 1.3 differ from release 1.1's as listed below.

==========  =====================================================================
View        Difference from release 1.1
==========  =====================================================================
LEF         None: the views check compares it with the LEF written from the
            frozen design's final database, byte for byte
GDS         56 new cells and the wiring of the changed nets
Netlist     56 new cells (8 scan flip-flops on existing clock leaves and chains)
SPEF        The changed nets and their neighbours' coupling
Liberty     The same pins and arcs; delays from the new extraction
SDC         The same constraints; the port budgets resolved on the new layout
==========  =====================================================================

``make views LEVEL=bogra_bme_p4_eco1`` on run k4 at commit 55b5df7, from
the sign-off run of ``make signoff`` (se7), passed its checks: the LEF against the GDS
(422 pins on M4, M5 and M9, no XOR area), the four reset feed-through
arcs in every Liberty, the stand-alone SDC within 0.044 ps of sign-off
over both modes and three corners (36 comparisons), and the LEF equal to
the one written from the frozen design's final database. That last check
was seen to fail on a copy of the LEF with one pin shape moved by 36 nm.
