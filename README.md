# Bogra-BME

Bogra-BME is the CSI-RS beam refinement measurement engine of a 5G mmWave
handset modem, built as one flat ASAP7 hard macro at 1.0 GHz. It takes the
receive lanes of a beam sweep after the FFT (two polarizations for each
antenna panel, 16-bit I/Q), descrambles and coherently combines the
non-zero-power CSI-RS elements, measures the energy of the zero-power ones,
accumulates both per panel, beam and subband in SRAM, and reports each
panel's four best receive beams over AXI4-Lite.

The design is built at three levels from the same RTL, listed below.

| Level | Panels | Core clock | Stream | Macros | Outline | Release |
|---|---|---|---|---|---|---|
| `bogra_bme` | 3 | 1.0 GHz | 192 bits, six lanes | six register files, sequence store | 116.64 x 174.96 um | 1.0 |
| `bogra_bme_p4` | 4 | 1.0 GHz | 256 bits, eight lanes | eight register files, sequence store | 132.48 x 198.72 um | 1.1 |
| `bogra_bme_p4_1g1` | 4 | 1.1 GHz | 256 bits, eight lanes | eight register files, sequence store | 132.48 x 198.72 um | 1.2 |
| `bogra_bme_p4`, revision 2 (ECO 1, sign-off name `bogra_bme_p4_eco1`) | 4 | 1.0 GHz | 256 bits, eight lanes | eight register files, sequence store | 132.48 x 198.72 um | 1.3 |

`bogra_bme_p4` is the top of `bogra_bme` at `PANELS` = 4 under its own
name (rtl/p4/bogra_bme_p4.v, written by scripts/gen_p4_top.sh), with its
own floorplan, flow settings (flow/bogra_bme_p4) and work folder. Both
levels keep the same port names, clocks, modes and port budgets.

`bogra_bme_p4_1g1` is the 1.1 GHz speed grade of `bogra_bme_p4`: the same
block cycle for cycle, with the same ports, pin places and outline, so
that it can take `bogra_bme_p4`'s place at the top. Its AXI4-Lite clock
is half the core clock, 550 MHz. Its top is generated under its own name
(rtl/p4_1g1), and it has its own constraints
(constraints/bogra_bme_p4_1g1_func.sdc), flow settings
(flow/bogra_bme_p4_1g1, on `bogra_bme_p4`'s hooks) and work folder, and
one more stage after the repair stage (`make vt`, threshold-voltage swaps
on the routed layout). Its layout is in runs/bogra_bme_p4_1g1/layout.png.

Revision 2 of `bogra_bme_p4` is ECO 1, made on release 1.1's routed
layout: `RESULT_SWEEP` bit 16 `SATURATED` tells firmware that the held
result set's sweep clipped an accumulator word, and `ID` reads version
0x02. It is the same cell, `bogra_bme_p4`, with the same pins, outline,
placement and clock tree. The frozen design's RTL, bench and scripts are
unchanged; the ECO's RTL and bench changes are patches in eco/eco1, which
make applies to a copy, and its scripts edit, place and route on the
frozen design's final database (`make eco1 LEVEL=bogra_bme_p4_eco1`). Its
sign-off configuration is signoff/bogra_bme_p4_eco1.toml, its record
runs/bogra_bme_p4_eco1/record.rst, and its layout with the 56 new cells
marked runs/bogra_bme_p4_eco1/layout.png.

Every signed-off layout carries its `ID` version: `bogra_bme` (run c2),
`bogra_bme_p4` revision 1 (run d3) and `bogra_bme_p4_1g1` (run h2) read
0x01, and `bogra_bme_p4` revision 2 (ECO 1, run k4) reads 0x02.

![Final layout of run d3, bogra_bme_p4](runs/bogra_bme_p4/layout.png)

The picture shows the final layout of `bogra_bme_p4` (run d3) with the
supply grid and the routing hidden (scripts/layout_picture.tcl):
each panel's cells in its own stripe, its two accumulator macros at the
stripe's east end, the sequence store on the border of panels 1 and 2, and
the shared logic in grey. The layout of `bogra_bme` (run c2) is in
runs/layout.png.

## Releases

Release 1.0 is commit c570a61, the level `bogra_bme`. Its layout is that of
run c2, and the sign-off command passed on it both in `make signoff` (run
so7, SIGNOFF PASS, 29 checks passed) and with its release bars (`signoff
run signoff/bogra_bme.toml --release`, run so8, SIGNOFF PASS, nothing open).
The release record is runs/release.rst.

Release 1.1 is commit 32aa076. It adds the level `bogra_bme_p4`, the
block at four panels with eight lanes on a 256-bit stream and nine SRAM
macros, on its own outline, with its own floorplan, flow settings, repair
stage on the routed database and work folder. Its layout is that of run d3,
built from a fresh clone with an empty build folder. The sign-off command
passed on it in `make signoff LEVEL=bogra_bme_p4` (run sp7, SIGNOFF PASS,
29 checks passed) and with its release bars (`signoff run
signoff/bogra_bme_p4.toml --release`, run sp8, SIGNOFF PASS, nothing
open). Release 1.0 is unchanged: `make signoff` still finds every stage of
`bogra_bme` up to date and passes (run so9, at commit 1e903b7), and no
input of its flow stages changed since. The release record of both is
runs/release.rst.

Release 1.2 is commit 544dcb7. It adds the speed grade
`bogra_bme_p4_1g1`: `bogra_bme_p4` closed at 1.1 GHz with its AXI clock
at 550 MHz, the same ports, pin places and outline, under its own cell
name, with a last flow stage that swaps threshold voltages on the routed
layout. Its layout is that of run h2 (run h1's fresh clone with an empty
build folder, routed again without the result nets' spacing rule). The
sign-off command passed on it in `make signoff LEVEL=bogra_bme_p4_1g1`
(runs sg2 and sg4, SIGNOFF PASS, 29 checks passed) and with its release
bars (`signoff run signoff/bogra_bme_p4_1g1.toml --release`, run sg5,
SIGNOFF PASS, nothing open), and `make views LEVEL=bogra_bme_p4_1g1`
passed its checks. Releases 1.0 and 1.1 are unchanged (their stage
digests equal the stamps of runs c2 and d3). runs/release.rst section 6
records it.

Release 1.3 is ECO 1, revision 2 of `bogra_bme_p4` (the `SATURATED`
bit of `RESULT_SWEEP` and `ID` version 0x02), from the layout of run k4
and sign-off runs se6, se7 and se8 (runs/release.rst section 7). Its
sources are those of commit 55b5df7, at which run k4 ran the ECO stage;
later commits change records and documents only.

## Targets and results

The targets are the specification's, from the locked limits of each level.
The figures of `bogra_bme` come from run c2 and its sign-off runs so7 and
so8, those of `bogra_bme_p4` from run d3 and its sign-off runs sp7 and
sp8. The speed grade is timed at its own clocks (0.909 and 1.818 ns); its
figures come from run h2 (run h1's fresh clone, routed again without the
result nets' spacing rule) and its sign-off runs sg2 (`make signoff`) and
sg3 (`--record`). runs/ holds the run table and the
records (runs/closure.rst for `bogra_bme`, runs/bogra_bme_p4/ for the
derivative, runs/bogra_bme_p4_1g1/ for the speed grade).

| Target | Limit | `bogra_bme` (run) | `bogra_bme_p4` (run) | `bogra_bme_p4_1g1` at 0.909 ns (run) |
|---|---|---|---|---|
| Setup at SS, 5% OCV | slack at least 0 | +49.7 ps func, +1,821 ps shift (so7) | +6.4 ps func, +1,845.1 ps shift (sp7) | +5.2 ps func, +1,847.6 ps shift (sg3) |
| Hold at SS, TT and FF | slack at least 0 | +10.7 ps, FF (so7) | +9.4 ps, FF (sp7) | +8.4 ps, FF (sg3) |
| Core clock insertion, skew at SS | at most 350 ps, 80 ps | 284.3 ps, 28.6 ps (c2, own clock check) | 326.0 ps, 54.0 ps (d3, own clock check) | 321.1 ps, 57.7 ps (h2, own clock check) |
| Throughput | at least 1.99 subcarriers per panel per cycle | 2.0000 (bench workload) | 2.0000 (bench workload) | 2.0000 (bench workload, sg3) |
| Result latency | at most 300 cycles | 153 cycles, 153 to 158 by the last burst's end (bench) | 153 cycles, 153 to 158 (bench) | 153 cycles (bench, sg3) |
| Cells | ceiling 100,000 and 150,000 | 57,790 after synthesis, 62,351 placed (so7) | 74,814 after synthesis, 81,645 placed (sp7) | 74,823 after synthesis, 78,621 standard cells final (h2) |
| Outline | at most 20,408 and 26,327 um2, 1.5:1, about 53% at the start | 20,407 um2, 52.9% at the start, 55.6% final (c2) | 26,326 um2, 52.5% at the start, 55.7% final (d3) | 26,326 um2, 51.0% at the start, 55.5% final (h2) |
| Static IR drop | at most 3% per rail | 1.83% VDD, 0.85% VSS (so7) | 0.93% VDD, 0.91% VSS (sp7) | 0.93% VDD, 0.99% VSS (sg3) |
| SLVT share | at most 25% of cells | 2.65% (c2, own Vt check) | 2.74% (d3, own Vt check) | 3.40% (h2, own Vt check) |
| Routing | M2 to M7 signals, M8 and M9 power | met, 0 router violations (so7) | met, 0 router violations (sp7) | met, 0 router violations (sg3) |
| DRC, LVS | no error beyond a stock block's | pass (so7) | pass (sp7) | pass (sg3) |
| Power, workload | reported | 66.6 mW, macros 52.1 mW (so7) | 86.7 mW, macros 68.1 mW (sp7) | 95.3 mW, macros 74.8 mW (sg3) |
| Max slew at SS | at most 320 ps (Liberty) | met (so7) | met, worst 284 ps (sp7; run d1 had 55 pins over) | met, worst 289 ps (sg3) |
| Hold buffers | none set | 2,053, 3.3% of cells (c2) | 2,711, 3.3% of cells (d3) | 2,962, 3.8% of cells (h2) |

## Results of the statement of work

* The directed zero-power sweep (bench `+test=zp_directed`) is bit-exact
  against the reference model on the RTL and on the final netlist at both
  levels: run c2 in sign-off so7 (commit c570a61) and so9 (commit 1e903b7),
  and run d3 in sign-off sp7 (the sign-off command's bench and gate-level
  checks, commit 32aa076).
* The accumulator-loop report lists every loop endpoint at SS with 5% OCV,
  none negative: runs/accumulator_loop.txt for `bogra_bme` (192 endpoints,
  worst +276.5 ps, run c2, `make loop-report`) and
  runs/bogra_bme_p4/accumulator_loop.txt for `bogra_bme_p4` (256 endpoints
  of eight macros, worst +180.9 ps, run d3).
* For the speed grade `bogra_bme_p4_1g1`, the directed sweep is bit-exact
  on the RTL and on the final netlist of run h2 (bench and gate-level
  checks of sign-off runs sg2 and sg3), and
  runs/bogra_bme_p4_1g1/accumulator_loop.txt lists all 256 loop endpoints
  of h2 at SS with 5% OCV at 0.909 ns, the worst at +101.0 ps, none
  negative (`make loop-report LEVEL=bogra_bme_p4_1g1`).

## Status

ECO 1 (revision 2 of `bogra_bme_p4`) is signed off on the layout of run
k4. Run k1 rebuilt the frozen design from a fresh clone with an empty
build folder (stage digests equal to run d3's); in that clone, run k4
ran the ECO stage at commit 55b5df7 (`make signoff
LEVEL=bogra_bme_p4_eco1`, every frozen stage up to date). Its own checks
passed, and its sign-off step (se7) gave `SIGNOFF PASS bogra_bme_p4_eco1:
30 passed`; `signoff run signoff/bogra_bme_p4_eco1.toml --record` beside
it (se6) gave `SIGNOFF PASS`, 29 passed, and wrote its figures into
runs/signoff.csv; `--release` (se8) gave `SIGNOFF PASS`, 30 passed, with its release
bars. `make views
LEVEL=bogra_bme_p4_eco1` passed its checks, and its LEF equals release
1.1's. The changed nets are routed in place with every other wire held
(runs x1 to x10 and k1 to k4 in runs/bogra_bme_p4_eco1/record.rst): 145
nets rerouted, no held net's wires changed, routing and DRC clean.
Figures of se6: setup +2.1 ps func SS (`core_rst_n` into read data bit
16), hold +9.2 ps FF, 56 cells added, IR 0.93%, 86.8 mW, accumulator
loop +160.1 ps over 256 endpoints
(runs/bogra_bme_p4_eco1/accumulator_loop.txt), throughput 2.0000 and
latency 153 on the patched bench. The ECO stage in a second fresh clone
was not run (record, section 7).

All three levels pass the sign-off command and are released (1.0, 1.1
and 1.2). The speed grade `bogra_bme_p4_1g1` passed it
on the layout of run h2: `make signoff LEVEL=bogra_bme_p4_1g1` (run sg2:
own checks PASS, then the sign-off command) and `signoff run
signoff/bogra_bme_p4_1g1.toml --record` beside it (run sg3: `SIGNOFF PASS
bogra_bme_p4_1g1: 28 passed`, figures written into runs/signoff.csv).
runs/bogra_bme_p4_1g1/closure.rst records the runs, the classes and what
is still open, and runs/bogra_bme_p4_1g1/worst_paths.txt the worst setup
and hold paths of sg3.

* Run d3's layout timed at 0.909 ns failed on 54 endpoints, all within
  `core_clk`: 49 from each ranker's `pair_first` (worst -84.6 ps), 4 in a
  squarer and 1 in the sequencer; no path to or from the AXI domain failed
  (runs/bogra_bme_p4_1g1/failing_endpoints.txt, run s3).
* The ranker's select class came from a chain of ten repeaters that
  synthesis built and no repair rebuilt. The speed grade removes the
  synthesis buffers before placement, so the select is buffered by
  location (at most four repeaters in series, own check `make
  check-select`). No RTL changed. In h2 the class had -24.9 ps over 6
  endpoints before the repair stage, and +12.9 ps on the final layout (own
  timing with the functional constraints).
* The result nets to the register file carry 1.3 to 1.7 times the
  estimated load once routed, from coupling within their bus. Twice the
  minimum spacing on them made the detailed router four times slower (run
  h1) and was dropped; the repair stage mends their slew on the extracted
  load. The estimate and the extraction still disagree.
* The repair stage on the routed database repairs slew, setup and then
  hold before routing. Routing only the changed nets stopped on DRT-1231
  in h2, so it routes every net again (47 minutes); that took setup from
  +11.6 to -38.2 ps once extracted. The last stage, `make vt`, then gave
  156 cells on the failing paths their SLVT twin, with no wire changed,
  and timed hold at FF again: setup +5.2 ps, hold +8.4 ps.

Run h1 started from a fresh clone with an empty build folder at commit
4f8030b and ran synthesis to global routing; run h2 is the same clone and
work folder without the spacing rule, from the route stage on (commits
eccfcc2 to 29e5e66). The worst setup paths of the final layout are the
accumulator store's write-data select (+5.2 ps); `core_rst_n` into the
register file keeps +35.9 ps against the AXI clock.

The CI script, with the speed grade's checks and the three levels side
by side, passed on a clean clone at commit 544dcb7 with an empty HOME
(`ci: 15 passed, 0 failed`, 33 minutes at low priority beside sign-off
runs sg4 and sg5).

The released levels were not rebuilt: no input of their flow stages
changed (their stage digests equal the stamps of runs c2 and d3). The
shared files that changed are the Makefile (the new level, the repair
scripts by level, the pin reference of the floorplan check, the speed
grade's threshold-voltage stage), the own-check scripts (the new level and
its constraints by name), the views make file (constraints by level), the
generated-top script (a second top, the first byte-identical) and the CI
script.

`bogra_bme_p4` took three full runs from a fresh clone. Run d1 passed the own checks and every timing, DRC, LVS and IR
check, and failed slew: 55 pins over 320 ps on the routed nets from the
rankers to the register file. Run d2, with repair margins in every stage,
left 32 and missed setup by 11.1 ps. The last violations now go to a
repair stage on the routed database (`make eco LEVEL=bogra_bme_p4`, the
last stage of this level). It repairs slew and capacitance 30% inside the
limits and setup to +10 ps, routes every net again from the kept guides
(keeping the old wires stopped the router twice, DRT-1231), writes the
database, extracts it and gives the driver of each pin within 3% of the
slew limit its SLVT twin. Run d3 (`make final LEVEL=bogra_bme_p4` at commit
fe36654, then `make signoff LEVEL=bogra_bme_p4` in the same clone) built
the same netlist as d1. Its first repair lost the router's patches by
writing the database after extraction and failed routing, DRC and LVS
(run sp4). The second, at commit 78a5f55, passed: sign-off run sp6
(`--record`) wrote the level's row, sp5 (the sign-off of that `make
signoff`) passed with it, and with the row committed sp7 (`make signoff
LEVEL=bogra_bme_p4`, every stage up to date) and sp8 (`--release`) passed.
runs/bogra_bme_p4/closure.rst records the runs, and
runs/bogra_bme_p4/floorplan.rst the floorplan and placement trials.

`bogra_bme` was not rebuilt. No input of its flow stages changed (the stage
digests of the Makefile are equal for every stage), and a fresh clone at
commit 1e903b7 with run c2's build folder found every stage up to date,
passed the own checks and ended with `SIGNOFF PASS bogra_bme: 29 passed`
(run so9). The shared files that changed for the derivative are the
Makefile (levels), the own-check scripts (level by name, outputs of
`bogra_bme` byte-identical), the testbench and model (bench defines and two
new checks, both levels), and comments of flow/config.mk. Since so9 the
Makefile (the derivative's repair stage), scripts/picture.mk (the picture
of a level with a repair stage) and the new scripts/path_excerpt.py
changed; none is an input of a `bogra_bme` flow stage, and the stage
digests at release 1.1 equal run c2's stamps.

The memory macros have typical timing views only, so every path that
touches them is an estimate, and so is the power and IR drop of the
macros. The 6 ps of hold loss in flat timing at a chip top, inside the
15 ps hold margin of both levels, is an assumption taken from the sign-off
command's notes on ASAP7 blocks; there is no top to measure it on. In
`bogra_bme` the standard cells are not fenced, and most of panel 2's front
end lies in the south strip (runs/layout.png); the derivative fences each
panel into its stripe during global placement. Three mutants survive the
bench at three panels and one at four; each is argued unobservable at the
ports in doc/verification.rst. The wrap of `SWEEP_COUNT` after 65,536
sweeps is not simulated (about 10 million cycles).

Flat timing across a hierarchy does not apply: each level is one flat
block.

RTL freeze: the RTL was frozen at commit a45e1d4, which set `PANELS` to 3.
The derivative's top is generated from it unchanged.

## Hand-off views

`make views` (and `make views LEVEL=bogra_bme_p4` or
`LEVEL=bogra_bme_p4_1g1`) writes the views from the
final database and the sign-off run into build/views/LEVEL/: GDS, the final
netlist with its scan chains, SPEF, the LEF abstract, Liberty at SS, TT and
FF (one session a corner, without input driving cells), stand-alone SDC
for each mode and corner, and the sign-off reports. It then checks the LEF
against the GDS, the reset feed-through arcs in every Liberty, and the
SDC's worst slack against the sign-off run's. doc/integration.rst
describes them, and runs/release.rst records release 1.0's views, the
views of release 1.1 (run d3, sign-off run sp7) and those of the speed
grade (run h2, sign-off run sg2).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; rtl/p4 and rtl/p4_1g1 the generated tops of the four-panel levels |
| eco/ | ECO 1 on `bogra_bme_p4`: RTL and bench patches, its flow settings and scripts |
| macros/ | Simulation models of the kit's memory macros |
| tb/ | Self-checking top-level testbench, every level |
| model/ | Bit-exact reference model (Python) |
| tests/ | Model self-test, case generator, generated cases (tests/cases, tests/cases/p4) |
| constraints/ | SDC of the `func` and `shift` modes; the speed grade's `func` SDC |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks; flow/bogra_bme_p4 the derivative's, flow/bogra_bme_p4_1g1 the speed grade's |
| scripts/ | Own checks, views, reports and the CI script |
| signoff/ | Sign-off configurations, locked limits |
| designs/ | Design descriptions of the four-panel levels |
| doc/ | Specification, interface, integration notes, verification, design review |
| runs/ | Run table, run records, layout pictures, sign-off record |

## Tools

The project needs the machine's `signoff` command (its sign-off), and
OpenROAD-flow-scripts with OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout (with its Python module) and Python 3.

## Commands

`make signoff` rebuilds `bogra_bme` from a clean checkout (synthesis to
GDS, about an hour at 8 threads), runs the own checks and then the
sign-off command. `make signoff LEVEL=bogra_bme_p4` does the same for the
derivative (about 90 minutes to GDS at 8 threads, then the repair stage,
`make eco LEVEL=bogra_bme_p4`, about 65 minutes and 28 GB), and `make
signoff LEVEL=bogra_bme_p4_1g1` for the speed grade (in run h2 about an
hour for global and detailed routing, then the repair stage, about an hour
and 29 GB since it routes every net again, and the threshold-voltage stage,
`make vt LEVEL=bogra_bme_p4_1g1`, seven minutes). `make signoff
LEVEL=bogra_bme_p4_eco1` rebuilds the frozen `bogra_bme_p4` (its stages
are found up to date when their inputs are unchanged), synthesizes the
patched RTL and runs the ECO stage, `make eco1 LEVEL=bogra_bme_p4_eco1`,
on the frozen final database.
The test command, which
CI runs, is:

    make ci

It runs the model self-test, the case-file check and the generated-top
check, then the three levels side by side: the sign-off tool's lock,
design, bench, coverage and mutant checks of `bogra_bme` and
`bogra_bme_p4`, the lock and design checks of `bogra_bme_p4_1g1`, and the
flow through placement of each level. Beside them, ECO 1's patches are
applied to a copy of the frozen RTL and bench (`make eco1-sources
LEVEL=bogra_bme_p4_eco1`), and the sign-off tool's lock, design and bench
checks run on the ECO's configuration. The floorplan checks and the
sign-off tool's early runs on the three placed databases follow; the
speed grade's floorplan check also compares its ports with
`bogra_bme_p4`'s placement. It ends with a line `ci: N passed, N failed`.

The speed grade shares its function checks with `bogra_bme_p4`: its top
is the same generated RTL under another module name (checked by the
generated-top check), so the bench, coverage and mutant runs of
`bogra_bme_p4` cover it in CI, and its own bench run is part of its
sign-off (`make signoff LEVEL=bogra_bme_p4_1g1`). `bogra_bme` runs them at
three panels.

Stages of the flow are `make synth`, `make floorplan`, `make place`,
`make cts`, `make route` and `make final`, each with `LEVEL=`. Each reruns
when the content of its inputs changes. `make views`, `make picture`,
`make loop-report` and `make report-hold` work on the final database
(`PICTURE_STAGE=3_place` draws the placed one).
