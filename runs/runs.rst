.. ===========================================================================
.. runs.rst : table of implementation runs of bogra_bme
.. ===========================================================================

====================
Bogra-BME run table
====================

Every run that decided something is listed below, in order. Setup figures
are at SS with the project's SDC (5% derates, 30 ps uncertainty), ideal
clocks before the clock tree, and placement parasitics before routing.
Hold is at FF. Area is the Liberty area of standard cells and macros.
Overflow is the global router's; DRC is the detailed router's count.

========================  =======  ======  ==========  =========  =========  ========  =====  ===========================
Run                       PANELS   Stage   WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2) and cells
========================  =======  ======  ==========  =========  =========  ========  =====  ===========================
synth P4                  4        synth   n/a         n/a        n/a        n/a       n/a    12,137 / 74,823
synth P3                  3        synth   n/a         n/a        n/a        n/a       n/a    9,407 / 57,797
place P4, reset 400       4        place   -220.8      not read   not read   n/a       n/a    die 134 x 201 um
place P4, reset 150       4        place   -97.6       -97.6      -12.9      n/a       n/a    die 132.48 x 198.72 um
place P3, reset 400       3        place   -85.0       -85.0      not read   n/a       n/a    die 112.32 x 168.48 um
place P3, reset 150       3        place   -20.1       -20.1      not read   n/a       n/a    die 116.64 x 174.96 um,
                                                                                                 61,463 cells placed
pd                        3        cts     +8.3        0          +14.2      n/a       n/a    65,750 cells, 8,709 um2
pd                        3        grt     +3.5        0          +15.0      0         n/a    68,957 with taps, 8,810 um2
pd                        3        final   +11.6       0          +9.3       0         0      65,912 cells, 8,721 um2
so1 (sign-off of pd)      3        final   +11.6       0          +9.8       n/a       0      IR 6.28% VDD, fail
r2 (mesh 10.8 um)         3        final   +2.4        0          +9.1       0         0      65,916 cells, 8,721 um2
so3 (sign-off of r2)      3        final   +2.4        0          +9.1       n/a       0      IR 1.83%, all pass
so4 (sign-off of r2)      3        final   +2.4        0          +9.1       n/a       0      SIGNOFF PASS
c1 (clean checkout)       3        cts     +77.2       0          +12.3      n/a       n/a    1,286 hold buffers (r2: 5,484)
c1                        3        grt     +31.9       0          +13.0      0         n/a    47 more hold buffers
c1                        3        final   +42.5       0          +6.2       0         0      61,631 cells, 8,451 um2
c1 sign-off               3        final   +46.8       0          +4.3       n/a       0      fail: net name, supply pins,
                                                                                                 record
c2 (clean checkout)       3        cts     +79.2       0          +14.5      n/a       n/a    2,013 hold buffers
c2                        3        grt     +34.1       0          +15.0      0         n/a    40 more hold buffers
c2                        3        final   +44.7       0          +10.7      0         0      62,351 cells, 8,525 um2
so5 (sign-off of c2)      3        final   +49.7       0          +10.7      n/a       0      fail: record only
so6 (record of c2)        3        final   +49.7       0          +10.7      n/a       0      SIGNOFF PASS, record written
so7 (sign-off of c2)      3        final   +49.7       0          +10.7      n/a       0      SIGNOFF PASS, 29 checks
so8 (release, c2)         3        final   +49.7       0          +10.7      n/a       0      SIGNOFF PASS, release bars
t1 (bogra_bme_p4)         4        place   +145.5      0          -13.2      n/a       n/a    no fences, panels mixed
t2 (bogra_bme_p4)         4        place   -52.1       -251.9     -11.0      n/a       n/a    panel fences
t3 (bogra_bme_p4)         4        place   +91.7       0          -4.4       n/a       n/a    register file fenced too
d1 (bogra_bme_p4, clean)  4        place   +93.0       0          -4.4       n/a       n/a    90 reset gates upsized
d1                        4        cts     +1.1        0          +14.3      n/a       n/a    2,631 hold buffers
d1                        4        grt     +3.0        0          +15.0      0         n/a    80 more hold buffers
d1                        4        final   +1.4        0          +7.8       0         0      81,376 cells, 11,130 um2
sp1 (sign-off of d1)      4        final   +1.4        0          +7.8       n/a       0      fail: 55 slew pins, record
so9 (sign-off of c2)      3        final   +49.7       0          +10.7      n/a       0      SIGNOFF PASS, at 1e903b7
d2 (bogra_bme_p4, clean)  4        cts     +90.0       0          +11.9      n/a       n/a    2,502 hold buffers
d2                        4        grt     +24.1       0          not read   0         n/a    70 more hold buffers
d2                        4        final   -11.1       -26.5      +4.3       0         0      32 slew pins, not signed off
e1 (repair of d1)         4        eco     n/a         n/a        n/a        n/a       n/a    stopped, DRT-1231
e2 (repair of d1)         4        eco     n/a         n/a        n/a        n/a       n/a    stopped, DRT-1231
se3 (timing of e3)        4        eco     +10.7       0          +8.3       n/a       0      3 slew pins, worst 358 ps
e4 (repair of d1)         4        eco     n/a         n/a        n/a        n/a       n/a    stopped: memory, beside d3
d3 (bogra_bme_p4, clean)  4        final   +1.4        0          +7.8       0         0      netlist identical to d1's
d3, first repair          4        eco     +6.4        0          +9.4       n/a       0      0 slew pins, patches lost
sp4 (record, first rep.)  4        eco     +6.4        0          +9.4       n/a       n/a    fail: routing, DRC, LVS
d3, second repair         4        eco     +6.4        0          +9.4       n/a       0      81,645 cells, 11,158 um2
sp5 (sign-off of d3)      4        eco     +6.4        0          +9.4       n/a       0      SIGNOFF PASS, sp6's row
sp6 (record of d3)        4        eco     +6.4        0          +9.4       n/a       0      SIGNOFF PASS, record written
sp7 (sign-off of d3)      4        eco     +6.4        0          +9.4       n/a       0      SIGNOFF PASS, 29 checks
sp8 (release, d3)         4        eco     +6.4        0          +9.4       n/a       0      SIGNOFF PASS, release bars
s3 (d3 at 0.909 ns)       4        eco     -84.6       -2075.0    n/a        n/a       n/a    54 failing endpoints
sg1 (1g1, bench)          4        synth   n/a         n/a        n/a        n/a       n/a    lock, design, bench pass
g1 (bogra_bme_p4_1g1)     4        grt     -3.1        -12.2      n/a        0         n/a    373 of 422 pins moved
g2 (g1, pins fixed)       4        place   n/a         n/a        n/a        n/a       n/a    stopped, h1 took over
e5 (repair of d3, 0.909)  4        eco     +10.5       0          +15.0      n/a       n/a    stopped, DRT-1231
e6 (e5, pin_access)       4        eco     n/a         n/a        n/a        n/a       n/a    stopped, DRT-1231
e7 (e5, nets over cells)  4        eco     n/a         n/a        n/a        n/a       n/a    stopped: memory, beside h1
h1 (1g1, clean)           4        cts     -15.3       -64.8      +14.1      n/a       n/a    2,667 hold buffers
h1, first route           4        grt     -1.7        -2.3       n/a        0         n/a    stopped in detailed route
h1, second route          4        grt     -1.9        -2.6       +15.0      0         n/a    80 more hold buffers
h1, second route          4        route   n/a         n/a        n/a        n/a       8,211  stopped in the third pass
h2 (h1, no spacing rule)  4        final   -24.9       -246.8     +3.7       0         0      48 failing endpoints
h2, first repair          4        eco     +11.6       0          +15.0      n/a       n/a    stopped, DRT-1231 (estimate)
h2, second repair         4        eco     n/a         n/a        n/a        n/a       n/a    stopped, stalled at 15,293
h2, third repair          4        eco     -38.2       -1,144.8   +8.4       n/a       0      every net routed again
h2, vt stage              4        vt      +5.2        0          +8.4       n/a       0      156 cells to SLVT
sg2 (sign-off of h2)      4        vt      +5.2        0          +8.4       n/a       0      SIGNOFF PASS, 29 checks
sg3 (record of h2)        4        vt      +5.2        0          +8.4       n/a       0      SIGNOFF PASS, record written
sg4 (sign-off of h2)      4        vt      +5.2        0          +8.4       n/a       0      SIGNOFF PASS, 29 checks
sg5 (release, h2)         4        vt      +5.2        0          +8.4       n/a       0      SIGNOFF PASS, release bars
x1 (ECO 1 on d3)          4        eco1    n/a         n/a        n/a        n/a       38     held wires, stopped
x2 (ECO 1 on d3)          4        eco1    n/a         n/a        n/a        n/a       81     site by held M2, stopped
x3 (ECO 1 on d3)          4        eco1    n/a         n/a        n/a        n/a       3      global route first, round 1
x4 (ECO 1 on d3)          4        eco1    +7.9        0          +9.2       n/a       0      round 2, 133 nets
xs1 (sign-off of x4)      4        eco1    +7.9        0          +9.2       n/a       0      FAIL: equiv, routing, drc
x5, x6 (ECO 1 on d3)      4        eco1    n/a         n/a        n/a        n/a       1,048  repair and in-place, stopped
k1 (d3 rebuilt, clean)    4        eco     +6.4        0          +9.4       n/a       0      stage digests equal d3's
k1, ECO stage             4        eco1    -9.1        -9.1       +9.2       n/a       0      56 cells, 148 nets routed
se2 (sign-off of k1)      4        eco1    +1.6        0          +9.2       n/a       0      SIGNOFF OPEN, routing and DRC
se1 (make signoff, k1)    4        eco1    +1.6        0          +9.2       n/a       0      own PASS, SIGNOFF OPEN, 28
x7 (ECO 1 on d3)          4        eco1    n/a         n/a        n/a        n/a       206    in place, 1.871 um, stopped
x8 (ECO 1 on k1's edit)   4        eco1    n/a         n/a        n/a        n/a       0      in place, held rules off
k2, ECO stage (k1 clone)  4        eco1    -8.4        -8.4       n/a        n/a       0      x8 as the stage, 145 nets
se4 (record of k2)        4        eco1    +2.0        0          +9.2       n/a       0      FAIL: goals (196 nets)
se5 (make signoff, k2)    4        eco1    +2.0        0          +9.2       n/a       0      own PASS, FAIL: goals
x9, x10 (on k1's edit)    4        eco1    n/a         n/a        n/a        n/a       0      rules kept, roots put back
k4, ECO stage (k1 clone)  4        eco1    -8.3        -8.3       n/a        n/a       0      x10 as the stage, 145 nets
se6 (record of k4)        4        eco1    +2.1        0          +9.2       n/a       0      SIGNOFF PASS, record written
se7 (make signoff, k4)    4        eco1    +2.1        0          +9.2       n/a       0      own PASS, SIGNOFF PASS, 30
se8 (release, k4)         4        eco1    +2.1        0          +9.2       n/a       0      SIGNOFF PASS, release bars
m1 (bogra_bme, clean)     3        cts     +87.4       0          +14.5      n/a       n/a    abort mend, 4 threads
m1                        3        grt     n/a         n/a        n/a        0         n/a    63,248 cells
m1                        3        final   +70.6       0          +7.9       0         0      8,592 um2 of cells
sm1 (record of m1)        3        final   +76.4       0          +7.9       n/a       0      SIGNOFF PASS, record written
sm2 (release, m1)         3        final   +76.4       0          +7.9       n/a       0      SIGNOFF PASS, release bars
sm3 (make signoff, m1)    3        final   +76.4       0          +7.9       n/a       0      own PASS, SIGNOFF PASS, 29
n1 (bogra_bme_p4, clean)  4        cts     +61.4       0          +13.8      n/a       n/a    release 1.1's pins
n1                        4        route   n/a         n/a        n/a        0         n/a    stopped: memory, 90% of pass 1
q1 (1g1, clean)           4        cts     -4.9        -7.7       +14.2      n/a       n/a    stopped: memory, before routing
n1, route by hand         4        route   n/a         n/a        n/a        0         0      from 5_1_grt, 12 threads
n1                        4        final   -9.4        -34.8      +8.3       n/a       0      flow SDC, 127 slew misses
n1                        4        eco     n/a         n/a        n/a        n/a       n/a    lost with the machine
q1                        4        grt     n/a         n/a        n/a        0         n/a    58 hold buffers, lost
n2 (bogra_bme_p4, clean)  4        cts     +61.4       0          +13.8      n/a       n/a    same as n1
n2                        4        grt     +24.6       0          n/a        0         n/a    lost in detailed route
q2 (1g1, clean)           4        cts     -4.9        not read   +14.2      n/a       n/a    same as q1
q2                        4        grt     +0.3        0          n/a        0         n/a    lost before detailed route
n3 (bogra_bme_p4, clean)  4        cts     +61.4       0          +13.8      n/a       n/a    same as n1, 18 min
n3                        4        route   n/a         n/a        n/a        0         0      52 min DRT, 30.5 GB
n3                        4        final   -9.4        -34.8      +8.3       n/a       0      flow SDC, 127 slew misses
n3                        4        eco     +17.7       0          -2.8       n/a       0      flow SDC, extracted; lost
sn1 (record of n3)        4        eco     n/a         n/a        n/a        n/a       n/a    cut off by the machine's stop
q3 (1g1, clean)           4        cts     -4.9        -7.7       +14.2      n/a       n/a    same as q1
q3                        4        grt     n/a         n/a        n/a        0         n/a    9.6 min at 7 threads, 2.6 GB
q3                        4        route   n/a         n/a        n/a        n/a       n/a    stopped: memory; restart lost
n4 (bogra_bme_p4, clean)  4        cts     +61.4       0          +13.8      n/a       n/a    same as n3
n4                        4        route   n/a         n/a        n/a        0         0      1 h 12 min DRT, 30.8 GB
n4                        4        final   -9.4        -34.8      +8.3       n/a       0      flow SDC, 127 slew misses
n4                        4        eco     +17.7       0          -2.8       n/a       0      flow SDC, extracted
sn2 (record of n4)        4        eco     +17.7       0          -2.8       n/a       0      SIGNOFF FAIL: slack (hold)
n4, hold stage            4        hold    +17.7       0          -2.8       n/a       0      no twin found, FLW-9342
q4 (1g1, clean)           4        cts     -4.9        -7.7       +14.2      n/a       n/a    same as q3
q4                        4        final   -21.1       -603.3     n/a        n/a       0      61 slew misses
q4                        4        vt      +8.5        0          +11.1      n/a       0      89 cells to SLVT
sq1 (record of q4)        4        vt      +9.1        0          +11.1      n/a       0      SIGNOFF PASS 28, own PASS
n4, hold stage (RVT)      4        hold    +17.7       0          +4.8       n/a       0      1 register to RVT
sn3 (record of n4)        4        hold    +17.7       0          +4.8       n/a       0      SIGNOFF PASS 28, own PASS
sq2 (release, q4)         4        vt      +9.1        0          +11.1      n/a       0      SIGNOFF PASS 29, release bars
n4, hold at 10 ps         4        hold    +17.7       0          +4.8       n/a       0      2 cells to RVT
sn4 (record of n4)        4        hold    +17.7       0          +4.8       n/a       0      SIGNOFF PASS 28, own PASS
sn5 (make signoff, n4)    4        hold    +17.7       0          +4.8       n/a       0      own PASS, SIGNOFF PASS, 29
sn6 (release, n4)         4        hold    +17.7       0          +4.8       n/a       0      SIGNOFF PASS, release bars
sq3 (make signoff, q4)    4        vt      +9.1        0          +11.1      n/a       0      own PASS, SIGNOFF PASS, 29
sq4 (release, q4)         4        vt      +9.1        0          +11.1      n/a       0      SIGNOFF PASS, release bars
========================  =======  ======  ==========  =========  =========  ========  =====  ===========================

The records of these runs are trial_synthesis.rst, placement.rst,
route_pd.rst, route_r2.rst, signoff.rst and closure.rst, and for
``bogra_bme_p4`` (runs t1 to t3, d1 and d2) floorplan.rst and closure.rst
in runs/bogra_bme_p4 (also e1 to e4 and d3). Runs c1 and c2
ran ``make signoff`` from a fresh clone with an empty build folder, and
runs d1 to d3 ``make final LEVEL=bogra_bme_p4`` (d3 then ``make signoff
LEVEL=bogra_bme_p4`` in the same clone, with its repair stage); two
further clones were stopped during placement, once c1's sign-off had shown
a fault in the new placement hook and once to raise the hold margin, and
decided nothing.

Runs s3 to h2 are those of the 1.1 GHz speed grade ``bogra_bme_p4_1g1``,
recorded in runs/bogra_bme_p4_1g1/closure.rst. Its figures are at 0.909 ns
(s3 times run d3's layout with the speed grade's constraints). Run h1
started from a fresh clone with an empty build folder at commit 4f8030b;
its route stage ran again at commit 4f9e6f1 with the spacing rule of the
result nets moved after global routing. Run h2 is h1's clone and work
folder at commit eccfcc2, without the rule, from the route stage on; its
repair stage ran to its end at 5819053 and its threshold-voltage stage at
29e5e66. The first repair row is the stage's own estimate before routing;
the third's figures are from the functional constraints on its extraction
(scripts/failing_endpoints.tcl).

Release 1.0 is commit c570a61, with the layout of run c2 and sign-off runs
so7 and so8 (release.rst). Release 1.1 is commit 32aa076, which adds the
four-panel level with the layout of run d3 and sign-off runs sp7 and sp8.
Release 1.2 is commit 544dcb7, which adds the speed grade with the layout
of run h2 and sign-off runs sg4 and sg5. Releases 1.5 and 1.6 are commit
3f0e429, with the layouts of runs q4 and n4 and the abort mend: sign-off
runs sq3 and sn5 are ``make signoff`` there, and sq4 and sn6 its
``--release`` runs.

Runs x1 to x10, k1, k2, k4 and se1 to se8 (but se3, the timing run of
repair e3) are those of ECO 1 on ``bogra_bme_p4``, recorded in
runs/bogra_bme_p4_eco1/record.rst. x1 to x7 worked on run d3's own
database and x8 to x10 on run k1's edited one; their DRC column is the
detailed router's count. Run k1 is a fresh clone with an empty build
folder that rebuilt the frozen design (stage digests equal to d3's) and
ran the ECO stage at commit eded250; runs k2 and k4 ran the ECO stage
again in that clone at commits 987e23f and 55b5df7, the frozen stages up
to date. The ECO stage rows are the flow's final report with the flow
SDC, whose port budgets count from one register's clock pin (10.3 ps
later than the functional SDC's mean arrival on run k4), and the sign-off
rows are the sign-off command's with the functional SDC.

Runs m1, n1 and q1 are the new layouts of the three levels with the abort
mend, each from a fresh clone with an empty build folder at commit
438514b; n1 and q1 went on from placement at commit d4b72f3, which fixes
the four-panel levels' ports at release 1.1's places. m1 ran at
``NUM_CORES=4``, the other two at 8. Sign-off runs sm1 to sm3 are those of
m1, and v1 to v7 the function-only sign-off runs of the bench's abort scan
(runs/abort_mend/record.rst).
Runs n2 and q2 started again from fresh clones with empty build
folders at commit 765499a, n2 at 8 threads to the clock tree and 14 after
it, q2 at 7; their work folders were lost with the machine, as were n1's
and q1's (section 6 of that record). Runs n3 and q3 started in the same
way at commit 8270cbc and were lost too, n3 in its sign-off run sn1 and
q3 in its detailed route. Runs n4 and q4 started in the same way at
commit e65a6d7; n4's hold stage ran at e5ac5ac and ab66086, and again,
with the RVT flavour loaded, at 8a36a33, and with a target of 10 ps at
1ac8294. Sign-off runs sn3 and sn4 are n4's records at 8a36a33 and
1ac8294, and sq2 q4's release run at 8180b94; runs/release.rst lists the
release runs of both layouts.
