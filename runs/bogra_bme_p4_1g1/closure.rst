.. ===========================================================================
.. closure.rst : closure of the speed grade bogra_bme_p4_1g1
.. ===========================================================================

===========================================================
Run record: closure of bogra_bme_p4_1g1 at 1.1 GHz
===========================================================

The speed grade's layout is that of run h2: run h1's fresh clone and
work folder, with synthesis to the clock tree from h1 and the route stage
run again without the spacing rule of section 4. Each timing class of
``bogra_bme_p4`` at 0.909 ns was traced to its cause on run d3's layout
first, and fixed there or in the flow.

===========  ================================================================
Run          What it decided
===========  ================================================================
s3           d3's final database and sign-off parasitics timed at 0.909 ns:
             the list of failing endpoints (section 1)
g1           First flow run of the level, to global route: the select tree
             and the spacing rule work, and the pin placer moved 373 of the
             422 ports (section 3). Stopped after global route
g2           g1 with the pins fixed, from placement. Stopped in placement
             once h1 started from a fresh clone with the same inputs
e5           Repair stage on d3's layout at 0.909 ns: setup and hold
             repaired, routing stopped on DRT-1231 (section 5)
e6           e5's database with ``pin_access`` before routing: the same
             DRT-1231
e7           e5 with the nets over changed cells routed again: no error in
             the first half of the router's first pass, then stopped to keep
             memory for h1, so it decided nothing
h1           ``make final LEVEL=bogra_bme_p4_1g1`` from a fresh clone at
             commit 4f8030b; its route stage ran again at 4f9e6f1 with the
             spacing rule after global routing, and stopped in the third
             pass of detailed routing when its session ended (section 4)
h2           ``make signoff LEVEL=bogra_bme_p4_1g1`` in h1's clone at
             commit eccfcc2, without the spacing rule: synthesis to clock
             tree up to date, route, final and repair stage. The repair
             stage was stopped in its second routing try and again in its
             stalled full route (commit cfda666), ran to its end at
             5819053, and the threshold-voltage stage followed at 29e5e66
             (section 5); then the own checks and sign-off
===========  ================================================================

1. Failing endpoints at 0.909 ns
================================

Run s3 timed run d3's final database with the SS parasitics of its sign-off
run sp7 and the speed grade's constraints, at SS with propagated clocks
(``scripts/failing_endpoints.tcl``). Only 54 endpoints fail, all in
``core_clk``, in three classes::

    tns max -2075.0
    wns max -84.6
    core_clk>core_clk  g_panel.u_ranker -> g_panel.u_ranker     49  -84.6
    core_clk>core_clk  ...u_lane.u_square_q -> ...u_square_q     4  -10.3
    core_clk>core_clk  u_sequencer -> u_sequencer                1   -1.0

The worst path of each clock pair is listed below. No path that ends in
the AXI domain or starts there fails.

=====================  ===========  ==================================================
Clock pair             Worst slack  Path
=====================  ===========  ==================================================
core_clk to core_clk   -84.6 ps     ranker ``pair_first`` to ``beam_sig[6]``
core_clk to axi_clk    +57.4 ps     ``core_rst_n`` to the register file's read data
axi_clk to core_clk    +183.0 ps    register file to ``scan_out[7]``
axi_clk to axi_clk     +463.1 ps    ``axi_rst_n`` to ``s_axil_arready``
=====================  ===========  ==================================================

The accumulator loop on the same layout at 0.909 ns kept +89.9 ps over its
256 endpoints. The whole list is runs/bogra_bme_p4_1g1/failing_endpoints.txt.

2. Ranker select
================

The class of 49 endpoints starts at each ranker's ``pair_first``, which
selects 272 bits of the compare-and-swap muxes. In run d3 its inverted
output fed a chain of eight BUFx2, each driving ten mux selects and the
next buffer, so the last loads saw ten buffer delays::

    g_panel[0].u_ranker/_3561_/Y (BUFx2)   fanout 10   16.5 fF   66.9 ps
    ...
    g_panel[0].u_ranker/_3893_/Y (BUFx2)   fanout 10   25.2 fF   95.3 ps
    slack -84.6 ps at 0.909 ns (+6.4 ps at 1.0 GHz)

The chain is already in the floorplan database of ``bogra_bme_p4``, so
synthesis built it: ABC's ``buffer`` step in the flow's speed script
buffers a high-fanout net as a chain. No repair rebuilt it. The
floorplan's timing repair ran before wires existed and found the path
met; ``repair_design`` saw each BUFx2 within the slew, capacitance and
fanout limits (slews of 95 to 166 ps against 320); ``repair_timing`` only
works on endpoints that fail, and at 1.0 GHz the path met by 6.4 ps.

The speed grade removes every buffer from synthesis before placement
(``REMOVE_ABC_BUFFERS``, 4,604 buffers), so that placement's
``repair_design`` buffers the select by location. No RTL changed, so no
register was duplicated and the other two levels are untouched.
``scripts/select_tree.tcl`` counts the repeaters in series from each
``pair_first`` to its loads and fails over four. As an own check of the
level (``make check-select``) it reads the netlist that placement starts
from, the synthesized one with its buffers removed.

==========================  ========  ==========  ======  ====================
Database                    Loads     Repeaters   Depth   Result
==========================  ========  ==========  ======  ====================
d3, floorplan               272       31          10      FAIL
d3, final                   273       31 to 32    10      FAIL
g1, floorplan               272       1           1       PASS
g1, placed                  273       6           2 to 4  PASS
h1, global route            273       6 to 7      4 to 5  FAIL (panel 2)
==========================  ========  ==========  ======  ====================

``repair_design`` does not build a balanced tree either. Along the select
net it puts BUFx24 buffers (``load_slew`` and ``wire``), each of which
drives 40 to 50 selects and the next buffer. The chain is short and
strong: at global route in h1 the class kept +5.6, +35.9, +1.6 and
+64.5 ps in panels 0 to 3 at 0.909 ns, against -84.6 ps on d3's layout
(estimated from h1's global route, at SS). A balanced select tree was not
built; it would need buffering of its own after placement.

3. Pins
=======

The pin placer orders each region's pins by the placed logic, so run g1
put 373 of its 422 ports (supply pins included) at other places than
``bogra_bme_p4``, although the regions were the same. The floorplan check
compares the level's ports with ``bogra_bme_p4``'s placed database and
failed::

    FAIL  pin_map  373 of 422 ports differ from bogra_bme_p4 {core_clk ({3.792 0.0 3.816 0.084} M5 5,
          there {3.312 0.0 3.336 0.084} M5 5)} ...

Every port is now fixed before the pin placer runs, at the place that it
has in ``bogra_bme_p4``: flow/bogra_bme_p4_1g1/pins.tcl holds the
``place_pin`` commands of that level's pin placement and is written from
it by scripts/gen_pin_placement.sh. The pin placer then places none. On
g1's placement this put every pin where run d3 has it.

4. Result nets to the register file
===================================

In run d1, 55 pins on nets from the rankers to the register file ended
between 322 and 370 ps after routing. Run d3's global route and final
extraction (before its repair stage) show why, for the nets named
``res_sig``, ``res_intf``, ``res_beam`` and ``res_valid``
(``scripts/net_estimate.tcl``, runs/bogra_bme_p4_1g1/result_nets_d3.txt).
The routes follow their guides: ``res_intf[169]`` has 96.3 um on M7 in its
guides and 95.5 um routed, ``res_sig[277]`` 107.2 and 106.2 um on M5. Over
all 1,232 nets the extracted load is 1.04 times the estimate, but on the
twenty worst it is 1.3 to 1.8 times::

    net              est_fF  ext_fF  est_slew  ext_slew
    res_sig[238]       20.2    26.7     263.6     369.8
    res_intf[169]      17.3    27.6     220.3     365.9
    res_sig[307]       16.4    27.7     209.6     365.3

The wire is neither longer nor on another layer than estimated, so the
excess is capacitance that the estimate leaves out: the coupling between
neighbours in a bus of about 700 parallel wires over 100 um. (The record of
run d1 put the cause in M2 and M3 wiring; d3's routes show otherwise.)

The speed grade gives each result net longer than 40 um from a ranker
into the register file twice the minimum spacing on M4 to M7, after global
routing and before the detailed router (flow/bogra_bme_p4_1g1/
pre_detail_route.tcl). The first version gave the rule before global
routing and on M2 and M3 as well (702 nets in run h1's first route). The
global router then moved the nets down to M3, and the detailed router's
first pass took 50 minutes against 14 in d3, with about 40,000 violations
at 80% of it. That route was stopped. Guide area of the ``res_*`` nets by
layer, in um2 (route.guide):

============  ========  ========  ========  ========  ========
Run           M3        M4        M5        M6        M7
============  ========  ========  ========  ========  ========
d3            9,212     1,271     18,426    551       7,470
h1, first     27,436    685       6,362     99        507
============  ========  ========  ========  ========  ========

The second version (commit 4f9e6f1, run h1's second route) gave the rule
after global routing, on M4 to M7 only, to the same 702 nets. The guides
stayed on the upper layers, but the guides were sized for the default
spacing: the detailed router's first pass took 60 minutes (d3: 14) and
its second 93 (d3: 15), and the violations after the first pass lay on
the layers that the rule covers (``5_2_route`` logs, by layer)::

    first pass          M2      M3      M4      M5      M6      M7
    Metal Spacing  d3  855   1,694     369      74      14       1
                   h1  964   1,808   1,276   3,008     444     400
    Short          d3 3,182    933     524      89      52       4
                   h1 3,284  1,048     656     914     112      89

On M2 and M3, where no net has the rule and the netlist without
synthesis buffers would show, h1 is within 13% of d3; on M5 it has forty
times d3's spacing violations. The rule, not the netlist, cost the time.
The session that ran h1 ended during the third pass (8,211 violations at
30% of it), before the layout was routed.

The rule is therefore gone from the flow (commit eccfcc2), and the speed
grade routes the result nets as d3 did. Their extra load is left to the
repair stage of section 5, which times them on the extracted parasitics
of the routed layout. The estimate before routing still leaves out the
coupling within the bus; run h2 measures how far, in the table below.

5. Repair on the routed database
================================

The speed grade's repair stage (flow/bogra_bme_p4_1g1/eco.tcl, ``make eco
LEVEL=bogra_bme_p4_1g1``) repairs slew and capacitance 30% inside the
limits, setup to +10 ps, and then hold to the flow's 15 ps margin, all
before it routes. After routing it writes the database, extracts it,
gives the driver of each pin within 3% of the slew limit its SLVT twin,
and times hold again with the swaps made; a swap that brings hold under
the margin stops the stage. Only the nets of new and resized cells are
routed again, and routing every net again is left as the last resort.

Trial e5 ran the stage on run d3's layout at 0.909 ns (d3's pre-repair
database and SPEF, its SDC with the speed grade's periods):

===============================  ======================================
Step                             Result
===============================  ======================================
Before                           55 slew violations, setup -89.6 ps,
                                 hold +7.8 ps
Slew repair                      320 margined violations: 269 buffers,
                                 180 cells resized
Setup repair                     66 endpoints, 28 cells resized (24 to
                                 another Vt), setup +10.5 ps
Hold repair                      99 endpoints, 119 hold buffers, hold
                                 +15.0 ps
To route again                   590 cells, 1,059 nets
===============================  ======================================

The setup repair mended the select chain of section 2 by Vt swaps alone,
but the router stopped in its first pass::

    [ERROR DRT-1231] Pin g_panel\[1\].u_ranker/slot\[1\].entry\[34\]$_DFF_P_/SI
      does not have access point

This is the pin on which run e1 of ``bogra_bme_p4`` stopped. The flop, its
four nets and its neighbours within 2 um were all unchanged; the nearest
changed cell lay 1.35 um away in a row eight rows lower. Running
``pin_access`` before the router (trial e6) gave the same error at the
same point. The router's pin access covers only the cells on the nets
that it is given, but a new cell's pins lie under the M2 and M3 wires of
nets that pass over it, and the router rips those up to reach the new
pins. Such a net's far pins then have no access point. The stage now
routes those nets again from the start as well: it walks every net's
wires and takes each net with an M2 or M3 segment over a new or resized
cell (18 s for 80,000 nets). In trial e7 this added 3,071 nets to the
1,059. e7 was stopped halfway through the router's first pass, with no
error by then (e5's came between 60% and 70% of it), since it had reached
27 GB beside run h1's detailed route and two such routes do not fit in
48 GB together. Whether the change removes the error is therefore not
yet shown; h1's own repair stage is its first full run. If a pin
still has no access point, the stage routes the nets of its cell and of
the cells within 2 um again, up to three times, and then every net.

Run h2 ran the stage on its own routed layout. The repair itself went as
in e5 (``6_eco`` log)::

    ECO before    slew violations 112, capacitance violations 0, setup -24.92 ps, hold 3.65 ps
    ECO setup     slew violations 0, capacitance violations 0, setup 11.57 ps, hold -7.48 ps
    ECO hold      slew violations 0, capacitance violations 0, setup 11.57 ps, hold 15.00 ps

The slew repair found 350 margined violations and resized 183 cells and
inserted 352 buffers on 212 nets; the setup repair mended 39 endpoints by
resizing 39 cells (29 of them to another Vt) and one buffer; the hold
repair inserted 215 hold buffers on 177 endpoints. With 788 cells new or
resized, the stage routed 5,440 nets again, 3,951 of them only because
their M2 or M3 wires passed over a changed cell. The router stopped in its
first pass again, after 10 minutes, on two pins of unchanged flops::

    [ERROR DRT-1231] Pin g_panel\[2\].g_lane\[0\].u_lane/sum_q\[3\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_panel\[1\].u_ranker/result\[1\]\[25\]$_DFF_P_/D does not have access point

So routing the nets over new cells again did not remove the error: the
cause found in e5 is not the whole cause. The stage then routed the 217
nets around the second pin again in the same session; that try reached
the same point 14 minutes later and was stopped. With no retries (commit
cfda666), the stage destroyed every wire after the first stop and called
the router again in the same session. That route did not converge: 47,303
violations after the first pass, then 21,073, 19,880, 15,621 and 15,293,
the last pass taking under two minutes, mostly shorts on M2 to M5. It was
stopped. The router keeps its own copy of the design between calls in one
session, so a second call most likely starts from the first call's state
rather than from the database; this was not examined further.

Since commit 5819053 the stage routes every net again from its guides in
its only detailed route (``BME_ECO_ROUTE_ALL`` = 1), as ``bogra_bme_p4``'s
stage has done since run d3, and a stop of the router ends the stage.
Routing only the changed nets, without DRT-1231, stays open.

The third start of h2's repair stage, at commit 5819053, repaired the
same 788 cells and routed all 78,555 nets again in 47 minutes (peak 28.8
GB): 32,186 violations after the first pass, then 5,956, 4,763, 504, 176,
38, 20, 20 and 0. Routing every net again changed the extracted load of
most nets, and setup fell back below zero::

    ECO routed    slew violations 0, capacitance violations 0, setup 11.57 ps, hold 15.00 ps
    ECO extracted slew violations 0, capacitance violations 0, setup -38.20 ps, hold 8.42 ps
    ECO: 0 drivers within 3% of the 320 ps slew limit, 0 given their SLVT twin

The failing endpoints on that layout (``scripts/failing_endpoints.tcl``
with the functional constraints, 53 endpoints, TNS -1,144.8 ps) fall in
three classes: ``core_rst_n`` into the register file (29 in ``core_clk``,
worst -37.5 ps, and 15 ending in ``axi_clk``, worst -18.5 ps), the
accumulator store's write-data select ``x_sel_w*`` to ``w_data`` (8,
-38.2 ps) and one ranker path (-24.6 ps). A sign-off run on that layout
(stopped once the next stage was written) failed setup alone among the
checks that had finished: placement, size, structure, grid, design,
parasitics, electrical, corners, LVS, equivalence and crossings passed.

A further repair that moves cells would need another detailed route, with
the same effect. The speed grade's last stage therefore changes no wire:
flow/bogra_bme_p4_1g1/vt.tcl (``make vt LEVEL=bogra_bme_p4_1g1``) reads a
copy of the repair stage's final database and extraction, gives every LVT
or RVT combinational cell on a path under 5 ps its SLVT twin (same
footprint and pins), rounds until no path is under the margin, and times
hold at FF again; a swap that brings hold under the margin stops the
stage. On h2 (commit 29e5e66)::

    VT before  setup -38.20 ps, hold 8.42 ps, 55 setup endpoints under the margin
    VT round 1: 156 cells given their SLVT twin
    VT after   setup 5.19 ps, hold 8.42 ps, 0 setup endpoints under the margin

``repair_timing -setup -sequence vt_swap`` would have made the same kind
of change, but stopped with a segmentation fault on this database in a
stand-alone session, so the stage walks the paths itself.

The first start of the new stage found its settings section in the flow
settings followed by an empty line that the repair stage's digest reads,
so it began the repair stage again; it was stopped after 30 seconds, while
reading libraries, before it wrote any file. The repair stage's results
on disk are those of the run at 5819053. Its stamp, which the stage
deletes when it starts, was written again with the digest of its inputs,
computed with the stage's own command once the empty line was gone
(commit ec119ad), and found equal to the digest of the inputs at 5819053.

6. Runs h1 and h2
=================

Run h1 started from a fresh clone with an empty build folder at commit
4f8030b (``make final LEVEL=bogra_bme_p4_1g1``, 8 threads). Its route
stage ran again at commit 4f9e6f1, with the spacing rule moved after
global routing, and its session ended in the third pass of detailed
routing (section 4). Run h2 is h1's clone and work folder at commit
eccfcc2, without the spacing rule: ``make signoff LEVEL=bogra_bme_p4_1g1``
found synthesis to clock tree up to date and ran the route stage again
from the clock tree's database. Figures at 0.909 ns, from the flow's
reports:

==============================  ==============================================
Figure                          h1 and h2
==============================  ==============================================
Cells after synthesis           74,823, 4,604 of them buffers removed before
                                placement
Start of placement              51.0% of the core
After placement repair          76,813 instances
Clock tree, after repair        setup -15.3 ps, TNS -64.8 ps, hold +14.1 ps,
                                2,667 hold buffers
Global route, after repair      setup -1.9 ps, TNS -2.6 ps, hold +15.0 ps,
                                80 more hold buffers, no overflow (the same
                                in h1 and h2)
Detailed route, h1 (rule)       passes of 60 and 93 minutes, 44,525 and
                                8,953 violations, stopped in the third
Detailed route, h2 (no rule)    54 minutes, 32,043 violations after the
                                first pass and 6,166 after the second (d3:
                                32,295 and 6,658), 0 after the ninth
Final, before repair            setup -24.9 ps, TNS -246.8 ps (flow's
                                report); 112 slew violations; hold +3.7 ps
Repair stage                    788 cells new or resized, every net routed
                                again (47 minutes), setup -38.2 ps and hold
                                +8.4 ps once extracted
Threshold-voltage stage         156 cells to SLVT, setup +5.2 ps, hold
                                +8.4 ps
==============================  ==============================================

h2's final layout before the repair stage fails on 48 endpoints with the
functional constraints (runs/bogra_bme_p4_1g1/failing_endpoints_h2.txt,
TNS -444.0 ps), against d3's 54 at 0.909 ns::

    core_clk>core_clk  g_panel.u_ranker -> g_panel.u_ranker            6  -24.9
    core_clk>core_clk  g_panel.u_acc_store -> g_panel.u_acc_store     13  -20.1
    core_clk>core_clk  port core_rst_n -> u_regfile                   23  -16.8
    core_clk>core_clk  ...u_lane.u_square_q -> ...u_square_q           1  -11.7
    core_clk>core_clk  port core_rst_n -> g_panel.u_ranker             5   -3.1

The ranker class went from 49 endpoints and -84.6 ps to 6 and -24.9 ps
with the synthesis buffers removed (section 2). The accumulator store's
write-data select and the reset into the register file are new classes:
neither failed on d3's layout at 0.909 ns (run s3), and on h2's they miss
by up to 20.1 and 16.8 ps. Their cause in h2's placement was not traced.
The repair stage and the threshold-voltage stage closed them (section 5).

The result nets to the register file carry the same excess load as in d3
(runs/bogra_bme_p4_1g1/result_nets_h2.txt): the twenty worst have 1.3 to
1.7 times the estimated load once extracted (``res_intf[156]``: 16.1 fF
estimated, 27.4 fF extracted, slew 204.9 against 362.4 ps), 1.02 times
over all 1,232. The estimate before routing still leaves out the coupling
within the bus, so it and the extraction do not agree; the repair stage
mends the slew on the extracted load (112 slew violations before, none
after).

The hold buffers at global route, by the class of their endpoint
(``make report-hold LEVEL=bogra_bme_p4_1g1 HOLD_ODB=5_1_grt.odb``)::

    hold_classes: 2747 hold buffers, 3.5% of 78053 standard cells
    hold_classes: class      buffers  share  endpoints
    hold_classes: macro          189   6.9%        287
    hold_classes: scan          1324  48.2%       1354
    hold_classes: port           346  12.6%        343
    hold_classes: other          888  32.3%        760

7. Sign-off of h2
=================

``make signoff LEVEL=bogra_bme_p4_1g1`` in h2's clone at commit 29e5e66
(run sg2) found every stage up to date, passed the own checks and ended
with ``SIGNOFF PASS bogra_bme_p4_1g1: 29 passed``; ``signoff run
signoff/bogra_bme_p4_1g1.toml --record`` beside it (run sg3) passed 28
checks and wrote the level's figures into runs/signoff.csv, which sg2's
record check then read. With that row committed (commit 544dcb7), ``make
signoff LEVEL=bogra_bme_p4_1g1`` found every stage up to date and passed
again (run sg4, 29 checks), and ``--release`` passed with nothing open (run
sg5). Figures of sg3 and the own checks:

==============================  ==============================================
Figure                          h2
==============================  ==============================================
Setup, func, SS                 +5.2 ps, the accumulator store's
                                ``x_sel_w3`` to ``w_data[5]``
Setup, shift, SS                +1,847.6 ps (output), +4,784.8 ps
Hold, func, FF                  +8.4 ps, a ranker ``pair_sig`` to the
                                store's scan input
Core clock at SS                insertion 263.5 to 321.1 ps, skew 57.7 ps;
                                ``axi_clk`` 322.7 to 328.8 ps (own check)
Max slew, SS                    289 ps (limit 320)
Static IR drop                  0.93% VDD, 0.99% VSS
Power, workload at TT           95.3 mW, macros 74.8 mW
SLVT share                      3.40% of cells (own check)
Hold buffers                    2,962, 3.8% of 78,621 standard cells:
                                scan 1,402, other 1,022, port 346, macro 192
Utilization                     51.0% at the start, 55.5% final
Accumulator loop                +101.0 ps over 256 endpoints
Routing, DRC, LVS               0 violations, pass, pass
==============================  ==============================================

The five worst setup paths at SS and the worst hold paths at FF of each
path group are in runs/bogra_bme_p4_1g1/worst_paths.txt
(``scripts/path_excerpt.py`` on sg3's path reports). The reset into the
register file keeps +35.9 ps against the AXI clock (``core_rst_n`` to
``s_axil_rdata[3]``). The worst paths that start in the AXI domain keep
+215.4 ps into ``core_clk`` (the register file's ``cfg_subband_width`` to
the combiner's select) and +465.6 ps within ``axi_clk`` (``axi_rst_n`` to
``s_axil_arready``), by the failing-endpoint script on the final layout;
sign-off's worst over both clocks is the +5.2 ps above.

The speed grade's own failing-endpoint script, timing the final layout
with the functional constraints at SS, reads three ``core_rst_n`` paths
into the register file at up to -2.2 ps, and the worst core-to-AXI path at
+17.0 ps where sg3 reads +35.9 ps; on paths between registers it agrees
with sign-off. The script's view of input ports differs from the sign-off
command's by up to 19 ps; why was not traced, and the sign-off figures
above are the level's.

8. Still open
=============

- The repair stage routes every net again (47 minutes and 28.8 GB in h2).
  Routing only the nets of changed cells and the nets over them still
  stops on DRT-1231 at pins of unchanged flops, so the cause found in
  trial e5 is not the whole cause (section 5).
- The estimate before routing and the extraction of the result nets do not
  agree: 1.3 to 1.7 times the estimated load on the twenty worst nets in
  h2, as in d3. The spacing rule, in two versions, made the detailed
  router four times slower and was dropped; buffering the nets by length
  was not tried. Their slew is mended on the extracted load by the repair
  stage instead (section 6).
- The accumulator store's write-data select and ``core_rst_n`` into the
  register file fail in h2's layout before the repair stage, and not in
  d3's; why was not traced (section 6).
- The own failing-endpoint script reads input-port paths up to 19 ps
  worse than the sign-off command (section 7); the cause was not traced.
- ``repair_design`` buffers the select net as a short chain of BUFx24,
  not as a balanced tree (section 2).
- ``repair_timing -sequence vt_swap`` stopped with a segmentation fault on
  h2's database, so the threshold-voltage stage walks the failing paths
  itself (section 5).
- The speed grade's functional SDC repeats the budgets of the 1.0 GHz
  one with its own clocks. Making the period a variable of one shared file
  would change a stage input of both released levels, so it waits for
  their next rebuild.
- The speed grade's repair stage repeats the extraction and SLVT-swap
  steps of ``bogra_bme_p4``'s. One shared script would change a stage
  input of release 1.1, so that also waits for its next rebuild.
