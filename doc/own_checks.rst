.. ===========================================================================
.. own_checks.rst : checks beside the sign-off command
.. ===========================================================================

==========================
Bogra-BME own checks
==========================

Bogra-BME is signed off flat by the installed ``signoff`` command, which
judges timing, function, layout and the decks. A few targets of the
specification are outside what the command measures: the core clock
insertion delay and skew with the macro clock pins counted, a scan shift
through every chain, a four-state reset simulation, the Vt mix and the
utilization at the start of placement. Short scripts in ``scripts/`` cover
them. Each prints its figures and ends with a PASS or FAIL line, and exits
non-zero on FAIL. A missing file, a report line that cannot be read or a
tool error is a FAIL, never a pass or a skip. None of them repeats a check
of ``signoff``.

The checks serve both levels of the design: ``bogra_bme``, the three-panel
block of release 1.0, and ``bogra_bme_p4``, the four-panel derivative on
its own outline. The level is chosen with ``LEVEL`` on the make command
line and reaches the scripts as ``BME_LEVEL``. Every check that reads a
database or netlist fails when it holds another design than the level.

1. Checks and limits
====================

The checks, the databases they read and their limits are listed below. The
limits are the specification's.

=====================  =====================  =====================  ========================================
Make target            Script                 Reads                  Limit
=====================  =====================  =====================  ========================================
``check-clock``        ``clock_tree.tcl``     ``6_final.odb``,       ``core_clk`` insertion at most 350 ps
                                              ``6_final.spef``       and skew at most 80 ps, at SS, TT and FF
``check-scan``         ``scan_shift_sim.sh``  ``6_final.v``          Eight chains, balanced within one flop,
                                                                     each returning its pattern with each
                                                                     reset held low or high (four cases)
``check-reset``        ``reset_xsim.sh``      ``6_final.v``          No control output unknown after reset
``check-vt``           ``vt_mix.tcl``         ``6_final.odb``        SLVT at most 25% of standard cells
``check-utilization``  ``utilization.tcl``    ``2_floorplan.odb``,   Start of placement within 50 to 56%
                                              ``6_final.odb``        (53% planned), end reported
``check-loop``         ``accumulator_loop.``  ``6_final.odb``,       Every accumulator loop path (stage W to
                       ``tcl``                ``6_final.spef``       stage W) non-negative at SS with OCV
=====================  =====================  =====================  ========================================

``make own-checks`` runs all six, reports every one of them and fails if
any failed. Each target depends on the flow stage whose database it reads,
so it rebuilds what is out of date first. ``make check-floorplan`` holds the
placed design to the floorplan rules of section 9.

The outputs of ``bogra_bme`` stay where release 1.0 has them, and each
other level writes into a folder of its own name, as listed below for
``make ... LEVEL=bogra_bme_p4``.

========================  ==============================  ============================================
Output                    ``bogra_bme``                   ``bogra_bme_p4``
========================  ==============================  ============================================
Flow results              ``build/flow/results/...``      ``build/flow_p4/results/...``
Simulation folders        ``build/checks``                ``build/checks/bogra_bme_p4``
Accumulator loop report   ``runs/accumulator_loop.txt``   ``runs/bogra_bme_p4/accumulator_loop.txt``
Layout picture            ``runs/layout.png``             ``runs/bogra_bme_p4/layout.png``
Hand-off views            ``build/views/bogra_bme``       ``build/views/bogra_bme_p4``
Sign-off run for views    ``build/signoff/bogra_bme``     ``build/signoff/bogra_bme_p4``
========================  ==============================  ============================================

2. Clock tree
=============

``clock_tree.tcl`` reads the database in OpenROAD at three corners (SS, TT
and FF) with the LVT, SLVT and RVT libraries of the kit (each family at
the release that the flow reads) and the typical views of
``fakeregfile_128x64`` and ``fakeram7_128x64``. It sets
``clock_tree_built`` and reads the functional constraints, so the clocks
are propagated and the derates, drivers and port budgets are those that
sign-off reads. Parasitics come from the SPEF that is given, read for
each corner because the kit has one extraction corner, and otherwise from
placement estimates with the platform's layer RC and the clock wires on
M5, as in the flow. With a SPEF, every clock
net must carry parasitics, or the check fails.

The sinks are every register clock pin (scan flops and the lockup latch,
including those behind clock gates) and every macro pin that Liberty marks
as a clock (``rclk`` and ``wclk`` of each register file, ``clk`` of the
sequence store). Clock gates are nodes of the tree, not sinks. A
sink that receives no propagated clock fails the check, and so does a
clock net with more than 100 sinks, which means that no tree was built.
The database must hold two register files for each panel of 64 stream
bits and one sequence store (seven macros in ``bogra_bme``, nine in
``bogra_bme_p4``), or the check fails.

The figures are listed below. All are late arrivals of the rising edge,
from the clock port to the sink, in ps.

==================  ==================================================================
Figure              Definition
==================  ==================================================================
Insertion           Minimum, mean and maximum arrival over the sinks of a clock
Skew                Maximum minus minimum arrival over all sinks of ``core_clk``
Without derates     Maximum and skew again, with the derates removed
AXI against core    Mean arrival of ``axi_clk`` against the mean arrival of
                    ``core_clk`` at the register file's sinks (``u_regfile``)
==================  ==================================================================

The judged figures include the late derate of the constraints (5% on cells
and nets). Skew is the spread of those late arrivals, so it is not the
early-late difference that timing analysis uses for a path. The figures of
``axi_clk`` and the difference against the core tree at the register file
are reported and not judged.

Not covered: clock slew and the registers at ports (the sign-off command's
clock check), the scan shift mode, and falling-edge arrivals.

3. Scan shift
=============

``scan_shift_tb.py`` checks that the flat netlist holds the level's
module and traces the chains from ``scan_in[i]``, through ``SI`` and ``QN``
of the ``SDFH`` flops and through buffers, inverters and ``DLL`` lockup
latches, to ``scan_out[i]``. It fails when a chain ends on another port,
branches, loops, leaves a scan flop out, or when the lengths differ by
more than one. It then writes the
testbench, with each chain's length and inversion parity (one inversion
for each flop and inverter).

``scan_shift_sim.sh`` simulates the netlist in Icarus with ``scan_en`` = 1,
both clocks at 100 MHz in phase and every other input low, except the
resets. Every chain is first filled and then shifts a pseudo-random pattern
as long as the longest chain. Each output bit must equal the bit shifted in
one chain length earlier, inverted by the chain's parity. An unknown output
is a mismatch.

The shift is simulated four times from one build, side by side, with
``core_rst_n`` and ``axi_rst_n`` each held asserted (low) or inactive
(high) for the whole run: cases 00, 01, 10 and 11, core reset first. The
check passes only if all four runs pass, and a run that has not ended
after 30 minutes fails. The enable of every functional clock gate (lane
combiners, accumulator stores, rankers and result registers) contains its
domain's reset, so with that reset asserted each gate passes the clock
whatever its ``SE`` pin sees. Only a run with the gate's reset inactive
shows a gate whose ``SE`` has lost ``scan_en``, because the gate then
depends on ``SE`` alone. Equivalence holds ``scan_en`` at 0 and the floorplan rules
read the ``SE`` pins of the flops only, so no other check covers the gates.
Every flop is a scan flop with ``SE`` on ``scan_en``, so at either reset
level no flop takes its functional data during the shift. The register
file (AXI and core sides) and the sequencer have no clock gate, and the
design has no synchronizer.

The cell models are the kit's RVT models, renamed to the LVT and SLVT cells
at run time in the build folder by ``cell_models.sh``, which also writes
the RVT cells under their own names with the same edits (the hold stage
of ``bogra_bme_p4`` places RVT cells). The macros use the
models in ``macros/``. The simulation has no delays except 10 ps on the
outputs of flops and latches, which keeps the flops behind longer clock
branches from taking a neighbour's new data.

The check was seen to fail on a copy of a netlist in which the ``SE`` pin
of one clock gate was tied low. The copy is made by the command below
(here for the accumulator store gate of panel 0) in a scratch folder, and
the command stops unless it edits exactly one pin.

.. code-block:: sh

   awk -v gate='g_panel[0].u_acc_store/u_clock_gate.u_icg' '
     index($0, "\\" gate " ") {inside = 1}
     inside && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") {edited++}
     inside && /;/ {inside = 0}
     {print}
     END {if (edited != 1) exit 1}' 6_final.v > se_low.v
   BME_CHECK_DIR=build/scratch scripts/scan_shift_sim.sh se_low.v

The results on the final netlist of run m1 (``bogra_bme``, 8,280 flops in
chains of 1,035), with the four runs side by side (426 s),
are listed below. Every clock gate of the design is in the core clock's
domain, so the cases with the core reset inactive (10 and 11) are the ones
that show the copy. A check with one run and the resets low passed that
copy.

============================  ==========  ==========  ==========================  ==========================
Netlist                       00          01          10                          11
============================  ==========  ==========  ==========================  ==========================
Final netlist                 Pass        Pass        Pass                        Pass
Panel 0 accumulator store     Pass        Pass        Fail, chains 6 and 7 with   Fail, chains 6 and 7 with
gate with ``SE`` tied low                             1,035 errors each, from     1,035 errors each, from
                                                      cycle 1,035                 cycle 1,035
============================  ==========  ==========  ==========================  ==========================

Not covered: shift timing (the sign-off command times the ``shift``
mode), capture, and fault coverage.

4. Reset
========

``reset_xsim.sh`` simulates the netlist in Icarus with every flop, latch
and memory word unknown at the start. The testbench instantiates the
level's module, with the stream as wide as the netlist's ``re_tdata``.
``core_clk`` runs at 1 ns and ``axi_clk`` at 2 ns with rising edges
aligned, ``scan_en`` and all data inputs are 0, and each reset is held low
for its minimum length (four core cycles and two AXI cycles, from the
interface specification, section 2.2) and then released. The clock gates' models latch their enable. For 32 core
cycles after the release, sampled twice a cycle, none of the outputs below
may be unknown.

===================  ============
Output               Clock
===================  ============
``desc_ready``       ``core_clk``
``irq``              ``core_clk``
``s_axil_awready``   ``axi_clk``
``s_axil_wready``    ``axi_clk``
``s_axil_arready``   ``axi_clk``
``s_axil_bvalid``    ``axi_clk``
``s_axil_rvalid``    ``axi_clk``
===================  ============

Not covered: data outputs (``s_axil_rdata``, the responses, ``scan_out``),
a reset of one domain alone, a reset in mid-traffic and a random start
state. These are left to the testbench and to the sign-off command's gate
simulation.

5. Vt mix
=========

``vt_mix.tcl`` counts the standard cells of the database by flavour, from
the suffix of the master name (``_L``, ``_SL``). Flops, clock buffers,
clock gates and tie cells are counted. Fill and decap cells (LEF class
CORE SPACER), tap cells (CORE WELLTAP) and the macros are not. The check
fails when the SLVT share of the count is above 25%. The share of cell
area is reported beside it and not judged. ``BME_SLVT_LIMIT`` can set a
lower limit, never a higher one.

6. Utilization
==============

``utilization.tcl`` divides the area of the standard cells, taps and macros
by the core area. Fill and decap cells are left out. The start is measured
on the floorplan database, where the cells are the synthesized netlist
after the scan flops are swapped in, and must lie within 50 to 56%. The
final database is reported against it, as a rise in points. Both outlines
are sized for 53%, and the floorplan databases give 52.88% (``bogra_bme``,
run c2) and 52.50% (``bogra_bme_p4``).

Not covered: local density and routability.

7. Accumulator loop
===================

``accumulator_loop.tcl`` reports, at SS with the functional SDC's derates
and uncertainty, propagated clocks and the final SPEF, every path from a
stage W register of an accumulator store back to a stage W register, and
fails if any has negative slack. Each panel has 64 stage W registers, one
for each bit of the bank word, so the check expects 192 endpoints in
``bogra_bme`` and 256 in ``bogra_bme_p4``. It fails when a panel of the
stream has no stage W registers or another number of them, and when a
register ends no loop path. Its report on run c2, with every endpoint,
is kept in runs/accumulator_loop.txt (``make loop-report``, worst +276.5 ps
of 192 endpoints). It was seen to fail on a missing database, on the same
layout with the core clock tightened to 600 ps (171 of 192 endpoints
negative, worst -94.0 ps), and on a copy of that database with one stage W
register of panel 1 renamed (63 registers in panel 1).

8. Hand-off views
=================

``make views`` ends with three checks of the views that it writes. Each was
seen to fail on a bad copy of its input, made in a scratch folder. The
views of ``bogra_bme_p4`` are the same set under the level's name
(``bogra_bme_p4.lef``, ``bogra_bme_p4_SS.lib``, ``bogra_bme_p4_func_SS.sdc``),
with the same checks, and are built from its own sign-off run.

==========================  ==========================================  ==========================================
Script                      Checks                                      Seen to fail on
==========================  ==========================================  ==========================================
``view_check_lef.py``       LEF against GDS: die size, pin names, pin   A pin moved to the east edge, and a pin
                            layers, pin edges and pin shapes            renamed
``view_check_liberty.py``   Every timing model carries the reset        A model with one ``related_pin`` changed
                            feed-through arcs, combinational
``view_check_sdc.py``       The stand-alone SDC gives the sign-off      An output budget moved by 5 ps, and the
                            run's worst slack within 1 ps, per mode,    kit's own SEQ Liberty
                            corner and endpoint kind, and every         (``VIEW_SEQ_LIBERTY=kit``); a SPEF with
                            register clock pin sees both clock edges;   one loaded net left out, and one with a
                            every driver without parasitics drives no   load pin cut from a net
                            pin, and no net's parasitics miss a load
                            pin
==========================  ==========================================  ==========================================

The SEQ Liberty that every view script reads is the kit's file edited by
``asap7_icg_shift.sed``, which the views deliver (integration notes,
section 1). The make rule runs ``sed -f`` with the delivered copy in the
views folder, as the integrator will, on the kit's file into the views'
scratch folder, and fails unless the edit removes exactly one line for each
clock gate cell in the file. ``view_slack.tcl`` counts the register clock
pins that no rising or no falling clock edge reaches, and
``view_check_sdc.py`` fails on any such pin in any mode and corner. Such a
register has no check at all, so its absence from the slack would
otherwise go unseen. ``make views VIEW_SEQ_LIBERTY=kit`` gives the slack
check the kit's unedited SEQ files, to see the check fail.

``view_slack.tcl`` also reads OpenSTA's list of drivers without parasitics
and of drivers whose parasitics miss a load pin (partially annotated).
A driver without parasitics passes only if its net has no load pin: the
outputs of the clock tree's dummy loads and input ports that no logic
reads have no wire to extract. ``view_check_sdc.py`` fails on any other
driver without parasitics and on any partially annotated one. In
``make views`` on run m1 at commit 2d80d2e (with sm3's reports) there were
824 drivers without parasitics in each mode and corner, none with a load
(the outputs of 813 dummy loads, ``desc_data[31:25]`` and bits 1 to 0 of
``s_axil_awaddr`` and ``s_axil_araddr``), and no partially annotated
driver; the views passed. With the net
``fw_wdata[55]`` left out of a copy of the SPEF, the check failed on its
driver; with the pin of one of its loads cut from that net's parasitics,
it failed on that pin.

On run m1 (``bogra_bme``) the check passed with the edited files, every
figure within 0.035 ps of sign-off and every register clock pin reached by
both edges. With ``VIEW_SEQ_LIBERTY=kit`` it failed, because in the shift
mode 6,787 of the 8,288 register clock pins (flops, the lockup latch and
the macros) saw no rising edge, at each corner. Every worst slack still
agreed with sign-off within 0.035 ps, since the worst shift paths of that
layout do not end behind a clock gate, so the comparison of worst slacks
alone passed with the kit's files. The sign-off run for this trial ran the
slack check only, so ``make views`` was run without copying the sign-off
reports (``view-signoff``).

9. Floorplan rules
==================

``check_floorplan.tcl`` (``make check-floorplan``) holds the placed
database and the level's flow settings to the floorplan and scan targets.
The rules shared by both levels are listed below.

====================  ==========================================================================
Rule                  Requirement
====================  ==========================================================================
Routing layers        ``MIN_ROUTING_LAYER`` M2 and ``MAX_ROUTING_LAYER`` M7
Utilization           50 to 56% at the start of placement (floorplan database)
Outline               West edge 1.5 times the south edge, database outline equal to
                      ``DIE_AREA`` and ``CORE_AREA`` within 1.5 nm
Banks                 Bank 1 in R0 with its east edge within one site of the core's,
                      bank 0 in MY with 27 to 29 um of channel, panel 0 at the north
Sequence store        R0, 14 to 20 um from the west core edge
Grid                  Every macro on the site grid across and the M4 track grid up
Keep-outs             No cell in a macro's row halo or a hard blockage, no open row
                      under 14 um
Pins                  Stream lanes of panel p on the west edge in its stripe, clocks at
                      the west end of the south edge (first 8 um), scan in the south
                      edge's west half, AXI4-Lite and ``irq`` in its east half, signal
                      pins on M7 at most, supply pins on M9 only
Supply                Every supply pin of every instance on a net of its kind
Scan                  Only scan flops, SE from ``scan_en``, eight chains holding every
                      scan flop and balanced within one flop
====================  ==========================================================================

The rules that differ between the levels are listed below.

====================  ====================================  ====================================
Rule                  ``bogra_bme``                         ``bogra_bme_p4``
====================  ====================================  ====================================
Panels                Three or four                         Four
Stripe height         33.6 um (one macro)                   ``BME_PANEL_STRIPE`` (45.36 um)
Bank pairs            Abutted from the north core edge      Centred in the stripe within one
                                                            M4 track, both banks at one height
Sequence store        In the stripe south of the panels     Centred on the border of panels 1
                                                            and 2 within one M4 track
Framing, descriptor   West edge, south of the stripes       West edge, within 8 um of the
                                                            border of panels 1 and 2
``core_rst_n``        South edge, first 8 um                With the descriptor pins
Stream pins           In the stripe                         In the stripe, outside that band
====================  ====================================  ====================================

The settings are read from ``BME_CONFIG``, with the settings of
``bogra_bme`` included first as make reads them. Each chain is followed
from ``scan_in[i]`` through every branch of each net, as in the scan shift
check, so that a functional inverter on a flop's ``QN`` does not end it.

On the placements of ``bogra_bme_p4`` (without and with the panel fences)
every rule held except the outline. ``CORE_AREA`` gives the core's east
edge at 130.32 um, and the database has it at 130.302 um, because the core
width of 128.16 um is no whole number of sites (0.054 um) and the flow cuts
it to one. The check was seen to fail on a copy of the first placement with
the bank 0 macro of panel 2 moved 5 um south, the sequence store mirrored
(MX) and ``re_tdata[200]`` moved into the descriptor band, on a copy of the
second with the scan input of one register file flop cut, and on either
level's database with the other level's rules.

10. Layout picture
==================

``layout_picture.tcl`` (``make picture``) draws the placement of any
database from placement on, with the cells and macros coloured by panel
(up to four), the shared logic grey, the macros named by panel and bank
and the pins on the edges. ``PICTURE_STAGE`` picks the database
(``6_final`` unless set, ``3_place`` to judge the floorplan before
routing). The scale is fixed at 3.96 pixels per um, which gives
``bogra_bme`` 553 by 760 pixels. The GUI leaves out unhighlighted cells
drawn under about one pixel high, and at a smaller scale the shared logic
of ``bogra_bme_p4`` was missing from the picture.

11. Sequencer proof
===================

``make proof-sequencer`` proves four properties of ``bme_scan_sequencer``
alone by k-induction (SymbiYosys, smtbmc with Z3, depth 12), with every
input free after a first cycle of reset. The properties are in
tests/formal/sequencer_props.sv and are listed below. The target copies the
sequencer's RTL beside them, or the file that ``SEQUENCER_RTL`` names, and
passes only on a completed proof. A failed, undecided or crashed run fails.
CI runs it.

=============================================  ==============================================
Property                                       Why it matters
=============================================  ==============================================
``desc_ready`` high only after a cycle with    A descriptor cannot be taken in the cycle in
``CTRL.ENABLE`` set                            which an ``ENABLE`` clear aborts
No descriptor classified while the clear       No descriptor opens a sweep or a ranking after
pass runs                                      an abort
No descriptor waiting while the clear pass     No burst starts during a clear pass
runs
No sweep open and no ranking pending while     The block leaves every clear pass able to run
the clear pass runs                            the next sweep
=============================================  ==============================================

The proof passes in about a second. On the sequencer of commit 98c5e10
(``make proof-sequencer SEQUENCER_RTL=...`` with that file) it fails at
step 10 on the first property, and with that property left out at step 11
on the second.

12. Running a script alone
==========================

Every script runs from the checkout's root. The Tcl scripts run in
``openroad -no_init -exit`` and the shell scripts directly. Their inputs
are the environment variables below. The defaults are those of the level
in ``BME_LEVEL``, the base variant under ``build/flow`` for ``bogra_bme``
and under ``build/flow_p4`` for ``bogra_bme_p4``.

=====================================  =====================  ==============================================
Variable                               Script                 Meaning
=====================================  =====================  ==============================================
``BME_LEVEL``                          Tcl and shell checks   ``bogra_bme`` (default) or ``bogra_bme_p4``.
                                                              Any other name fails.
``BME_CONFIG``                         ``check_floorplan.``   Flow settings (default ``flow/config.mk`` or
                                       ``tcl``                ``flow/bogra_bme_p4/config.mk``)
``BME_ODB``                            Tcl scripts            Database (default ``6_final.odb``, and
                                                              ``2_floorplan.odb`` for ``utilization.tcl``)
``BME_START_ODB``                      ``utilization.tcl``    Floorplan database, with ``BME_ODB`` the end
``BME_SPEF``                           ``clock_tree.tcl``     SPEF, read for every corner
``BME_SDC``                            ``clock_tree.tcl``     Constraints (default the functional mode's)
``BME_SLVT_LIMIT``                     ``vt_mix.tcl``         A limit below 25%
``BME_NETLIST``                        shell scripts          Netlist, also the first argument (default
                                                              ``6_final.v``)
``BME_CHECK_DIR``                      shell scripts          Build folder (default ``build/checks``)
``BME_PICTURE``                        ``layout_picture.``    Picture file (default the level's, section 1)
                                       ``tcl``
``BME_CORE_RESET_CYCLES``              ``reset_xsim.sh``      Core reset length, to test the check itself
``BME_AXI_RESET_CYCLES``               ``reset_xsim.sh``      AXI reset length, to test the check itself
=====================================  =====================  ==============================================

The scan shift runs its two simulations side by side on two threads and
took six to seven and a half minutes at 8,280 flops on a shared machine,
as long as the single simulation before it took there. The reset
simulation takes about 15 seconds, the clock check one to one and a half
minutes, and the Vt and utilization checks a few seconds each.
