.. ===========================================================================
.. own_checks.rst : checks of bogra_bme beside the sign-off command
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
                                                                     each returning its pattern
``check-reset``        ``reset_xsim.sh``      ``6_final.v``          No control output unknown after reset
``check-vt``           ``vt_mix.tcl``         ``6_final.odb``        SLVT at most 25% of standard cells
``check-utilization``  ``utilization.tcl``    ``2_floorplan.odb``,   Start of placement within 50 to 56%
                                              ``6_final.odb``        (53% planned), end reported
``check-loop``         ``accumulator_loop.``  ``6_final.odb``,       Every accumulator loop path (stage W to
                       ``tcl``                ``6_final.spef``       stage W) non-negative at SS with OCV
=====================  =====================  =====================  ========================================

``make own-checks`` runs all six, reports every one of them and fails if
any failed. Each target depends on the flow stage whose database it reads,
so it rebuilds what is out of date first.

2. Clock tree
=============

``clock_tree.tcl`` reads the database in OpenROAD at three corners (SS, TT
and FF) with the LVT and SLVT libraries of the kit and the typical views of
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

``scan_shift_tb.py`` traces the chains in the flat netlist from
``scan_in[i]``, through ``SI`` and ``QN`` of the ``SDFH`` flops and through
buffers, inverters and ``DLL`` lockup latches, to ``scan_out[i]``. It fails
when a chain ends on another port, branches, loops, leaves a scan flop
out, or when the lengths differ by more than one. It then writes the
testbench, with each chain's length and inversion parity (one inversion
for each flop and inverter).

``scan_shift_sim.sh`` simulates the netlist in Icarus with ``scan_en`` = 1
and both clocks at 100 MHz in phase. Every chain is first filled and then
shifts a pseudo-random pattern as long as the longest chain. Each output
bit must equal the bit shifted in one chain length earlier, inverted by
the chain's parity. An unknown output is a mismatch.

The cell models are the kit's RVT models, renamed to the LVT and SLVT cells
at run time in the build folder by ``cell_models.sh``. The macros use the
models in ``macros/``. The simulation has no delays except 10 ps on the
outputs of flops and latches, which keeps the flops behind longer clock
branches from taking a neighbour's new data.

Not covered: shift timing (the sign-off command times the ``shift`` mode),
capture, and fault coverage.

4. Reset
========

``reset_xsim.sh`` simulates the netlist in Icarus with every flop, latch
and memory word unknown at the start. ``core_clk`` runs at 1 ns and
``axi_clk`` at 2 ns with rising edges aligned, ``scan_en`` and all data
inputs are 0, and each reset is held low for its minimum length (four core
cycles and two AXI cycles, from the interface specification, section 2.2)
and then released. The clock gates' models latch their enable. For 32 core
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
final database is reported against it, as a rise in points.

Not covered: local density and routability.

7. Accumulator loop
===================

``accumulator_loop.tcl`` reports, at SS with the functional SDC's derates
and uncertainty, propagated clocks and the final SPEF, every path from a
stage W register of an accumulator store back to a stage W register, and
fails if any has negative slack. Its report on run c2, with every
endpoint, is kept in runs/accumulator_loop.txt (``make loop-report``, worst
+276.5 ps of 192 endpoints). It was seen
to fail on a missing database, and on the same layout with the core
clock tightened to 600 ps (171 of 192 endpoints negative, worst -94.0 ps).

8. Hand-off views
=================

``make views`` ends with three checks of the views that it writes. Each was
seen to fail on a bad copy of its input, made in a scratch folder.

==========================  ==========================================  ==========================================
Script                      Checks                                      Seen to fail on
==========================  ==========================================  ==========================================
``view_check_lef.py``       LEF against GDS: die size, pin names, pin   A pin moved to the east edge, and a pin
                            layers, pin edges and pin shapes            renamed
``view_check_liberty.py``   Every timing model carries the reset        A model with one ``related_pin`` changed
                            feed-through arcs, combinational
``view_check_sdc.py``       The stand-alone SDC gives the sign-off      An output budget moved by 5 ps
                            run's worst slack within 1 ps, per mode,
                            corner and endpoint kind
==========================  ==========================================  ==========================================

9. Running a script alone
=========================

Every script runs from the checkout's root. The Tcl scripts run in
``openroad -no_init -exit`` and the shell scripts directly. Their inputs
are the environment variables below, with the base variant under
``build/flow`` as default.

=====================================  =====================  ==============================================
Variable                               Script                 Meaning
=====================================  =====================  ==============================================
``BME_ODB``                            Tcl scripts            Database (default ``6_final.odb``, and
                                                              ``2_floorplan.odb`` for ``utilization.tcl``)
``BME_START_ODB``                      ``utilization.tcl``    Floorplan database, with ``BME_ODB`` the end
``BME_SPEF``                           ``clock_tree.tcl``     SPEF, read for every corner
``BME_SDC``                            ``clock_tree.tcl``     Constraints (default the functional mode's)
``BME_SLVT_LIMIT``                     ``vt_mix.tcl``         A limit below 25%
``BME_NETLIST``                        shell scripts          Netlist, also the first argument (default
                                                              ``6_final.v``)
``BME_CHECK_DIR``                      shell scripts          Build folder (default ``build/checks``)
``BME_CORE_RESET_CYCLES``              ``reset_xsim.sh``      Core reset length, to test the check itself
``BME_AXI_RESET_CYCLES``               ``reset_xsim.sh``      AXI reset length, to test the check itself
=====================================  =====================  ==============================================

The scan shift takes about six minutes of Icarus at 8,300 flops (nine at
10,800), the reset simulation about 20 seconds, the clock check one to one
and a half minutes, and the Vt and utilization checks a few seconds each.
