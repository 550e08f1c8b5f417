# Bogra-BME

Bogra-BME is the CSI-RS beam refinement measurement engine of a 5G mmWave
handset modem, built as one flat ASAP7 hard macro at 1.0 GHz. It takes the
receive lanes of a beam sweep after the FFT (two polarizations for each
antenna panel, 16-bit I/Q), descrambles and coherently combines the
non-zero-power CSI-RS elements, measures the energy of the zero-power ones,
accumulates both per panel, beam and subband in SRAM, and reports each
panel's four best receive beams over AXI4-Lite.

The design is built at three levels from the same RTL, listed below.

| Level | Panels | Core clock | Stream | Macros | Outline | `ID` version |
|---|---|---|---|---|---|---|
| `bogra_bme` | 3 | 1.0 GHz | 192 bits, six lanes | six register files, sequence store | 116.64 x 174.96 um | 0x01 |
| `bogra_bme_p4`, revision 2 | 4 | 1.0 GHz | 256 bits, eight lanes | eight register files, sequence store | 132.48 x 198.72 um | 0x02 |
| `bogra_bme_p4_1g1` | 4 | 1.1 GHz | 256 bits, eight lanes | eight register files, sequence store | 132.48 x 198.72 um | 0x01 |

The tops of the four-panel levels are rtl/bogra_bme.v under their own
names with `PANELS` = 4 (rtl/p4 and rtl/p4_1g1, written by
scripts/gen_p4_top.sh). `bogra_bme_p4` also sets `SATURATION` = 1, which
adds the `SATURATED` bit of `RESULT_SWEEP` (revision 2, interface
specification section 7). `bogra_bme_p4_1g1` is the 1.1 GHz speed grade of
`bogra_bme_p4` without that bit: the same ports, pin places and outline,
its AXI clock at 550 MHz, its own constraints
(constraints/bogra_bme_p4_1g1_func.sdc) and flow settings
(flow/bogra_bme_p4_1g1, on `bogra_bme_p4`'s hooks), and one more stage
after the repair stage (`make vt`, threshold-voltage swaps on the routed
layout). Each level has its own work folder.

![Final layout of run m1, bogra_bme](runs/layout.png)

The picture shows the final layout of `bogra_bme` (run m1) with the
supply grid and the routing hidden (scripts/layout_picture.tcl): each
panel's cells, its two accumulator macros, the sequence store and the
shared logic in grey. The four-panel layouts with the mend are in
runs/bogra_bme_p4/layout.png (run n4) and
runs/bogra_bme_p4_1g1/layout.png (run q4).

## Status

The RTL of every level carries the mend of an abort fault: a descriptor
taken in the cycle in which an `ENABLE` clear or an AXI reset aborted
was classified after the abort, and could open a sweep that the abort had
closed, leave a ranking pending until a core reset, or close into a result
set of the aborted sweep. `desc_ready` now samples `CTRL.ENABLE` as well as
the sequencer's own copy (commit 438514b, runs/abort_mend/record.rst). The
bench's `abort` run scans a `CTRL` write of 0 and an AXI reset edge by edge
against a descriptor handshake (48 cases, doc/verification.rst section
11), and `make proof-sequencer` proves by k-induction that no descriptor
is classified or waits during a clear pass. Both fail on the sequencer
before the mend.

| Level | Layout with the mend | Signed off | Layout without the mend |
|---|---|---|---|
| `bogra_bme` | run m1 | yes, sign-off runs sm1 to sm3 (release 1.4) | release 1.0 (run c2) |
| `bogra_bme_p4`, revision 2 | run n4 | yes, sign-off runs sn4 to sn6 (release 1.6) | release 1.3 (run k4) |
| `bogra_bme_p4_1g1` | run q4 | yes, sign-off runs sq1 to sq4 (release 1.5) | release 1.2 (run h2) |

Every level has a signed-off and released layout with the mend: releases
1.4, 1.5 and 1.6. Runs n4 and q4 built the four-panel levels from fresh
clones with empty build folders at commit e65a6d7, with one detailed
route at a time (a four-panel route takes about 30 GB). The speed grade
(run q4) is signed off at 0.909 ns with setup +9.1 ps and hold +11.1 ps
(sign-off run sq1). `bogra_bme_p4` (run n4) is signed off at 1.0 ns with
setup +17.7 ps and hold +4.8 ps (sign-off run sn4). Its last stage, `make
hold` (flow/bogra_bme_p4/hold.tcl), gives a cell of each path under 10 ps
of hold its slower threshold-voltage twin on the routed layout, with no
wire changed. On n4 it gave two cells their RVT twin: the launching
register of a scan path in panel 1, which the repair stage's routing had
left at -2.8 ps, and an inverter of the register file's done toggle.
At commit 3f0e429, `make signoff` and a `--release` run passed for both
four-panel levels (runs/release.rst, sections 9 and 10), and their own
checks and views passed. runs/abort_mend/record.rst, section 6, holds
the runs. Releases 1.2 and 1.3 still carry the fault.

What is still open or unchecked:

* n4's hold slack, +4.8 ps at FF on one scan path after the SDC's 8 ps
  of hold uncertainty, is the smallest of the levels and under the 6 ps
  of hold loss assumed for flat timing at a chip top (below), which would
  take 1.2 ps of the uncertainty. The hold stage cannot slow that path
  further (its one cell is already RVT); a delay cell on the `SI` net,
  placed and routed as an ECO on the routed database, would.
* `ID` reads the same version with and without the mend at every level,
  so firmware cannot tell a mended layout from a released one by `ID`.
* The memory macros have typical timing views only, so every path that
  touches them is an estimate, and so are the macros' power and IR drop.
* The 6 ps of hold loss in flat timing at a chip top is an assumption
  from the sign-off command's notes on ASAP7 blocks; there is no top to
  measure it on.
* Mutants that survive the bench are argued unobservable at the ports in
  doc/verification.rst. The wrap of `SWEEP_COUNT` after 65,536 sweeps is
  not simulated (about 10 million cycles), and the random runs never
  saturate an accumulator word.
* The figures in doc/integration.rst, where they name run c2, are those of
  release 1.0. The pins of run m1 keep the groups, edges and layers of
  release 1.0, but the pin placer orders the pins within a group by the
  logic, so single pins moved: each release must be used with its own LEF.

Flat timing across a hierarchy does not apply: each level is one flat
block.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone at commit
3f0e429 with an empty HOME: `ci: 16 passed, 0 failed`, in 27 minutes
beside no other run. The later commits change records and documents only.

## Releases

| Release | Commit | Level | Layout | Sign-off runs | Abort mend |
|---|---|---|---|---|---|
| 1.0 | c570a61 | `bogra_bme` | run c2 | so7, so8 | no |
| 1.1 | 32aa076 | `bogra_bme_p4`, revision 1 | run d3 | sp7, sp8 | no |
| 1.2 | 544dcb7 | `bogra_bme_p4_1g1` | run h2 | sg4, sg5 | no |
| 1.3 | 55b5df7 | `bogra_bme_p4`, revision 2 (ECO 1 on run d3) | run k4 | se7, se8 | no |
| 1.4 | de8adca | `bogra_bme` | run m1 | sm1, sm2, sm3 | yes |
| 1.5 | 3f0e429 | `bogra_bme_p4_1g1` | run q4 | sq1 to sq4 | yes |
| 1.6 | 3f0e429 | `bogra_bme_p4`, revision 2 | run n4 | sn4, sn5, sn6 | yes |

runs/release.rst records each release, its sign-off runs and views. A
release is the commit named: its flow stages rebuild its layout, and later
commits change the RTL of every level. ECO 1's patches and scripts stay in
eco/eco1 outside the build and CI, and run at commit 55b5df7.

## Targets and results

The targets are the specification's, from the locked limits of each level.
The figures of every level come from its layout with the abort mend: run
m1 for `bogra_bme` (release 1.4), run n4 for `bogra_bme_p4` revision 2
and run q4 for the speed grade, with their sign-off runs sm1, sn4 and sq1
and their own checks. The speed grade is timed at its own clocks (0.909
and 1.818 ns). runs/runs.rst holds the run table, and runs/ the records.

| Target | Limit | `bogra_bme` (run m1) | `bogra_bme_p4` revision 2 (run n4) | `bogra_bme_p4_1g1` at 0.909 ns (run q4) |
|---|---|---|---|---|
| Setup at SS, 5% OCV | slack at least 0 | +76.4 ps func, +4,767 ps shift (sm1) | +17.7 ps func, +1,834.7 ps shift (sn4) | +9.1 ps func, +1,842.0 ps shift (sq1) |
| Hold at SS, TT and FF | slack at least 0 | +7.9 ps, FF (sm1) | +4.8 ps, FF (sn4) | +11.1 ps, FF (sq1) |
| Core clock insertion, skew at SS | at most 350 ps, 80 ps | 300.9 ps, 40.2 ps (m1, own clock check) | 314.8 ps, 50.7 ps (n4, own clock check) | 314.6 ps, 49.6 ps (q4, own clock check) |
| Throughput | at least 1.99 subcarriers per panel per cycle | 2.0000 (bench workload, sm1) | 2.0000 (bench workload, sn4) | 2.0000 (bench workload, sq1) |
| Result latency | at most 300 cycles | 153 cycles, 153 to 158 by the last burst's end (bench, sm1) | 153 cycles (bench, sn4) | 153 cycles (bench, sq1) |
| Cells | planned 50,000 and 75,000; sign-off's bar 1.5 times that, 75,000 and 112,500 | 54,715 logic cells of 58,399 synthesized (bar 75,000), 63,248 placed (sm1) | 70,054 logic cells of 74,725 synthesized, 81,282 placed (sn4) | 69,935 logic cells of 74,594 synthesized, 77,792 placed (sq1) |
| Outline | at most 20,408 and 26,327 um2, 1.5:1, about 53% at the start | 20,407 um2, 56.0% final (sm1) | 26,326 um2, 52.4% at the start, 55.5% final (n4, sn4) | 26,326 um2, 50.9% at the start, 55.2% final (q4, sq1) |
| Static IR drop | at most 3% per rail | 1.83% VDD, 0.85% VSS (sm1) | 1.05% VDD, 0.82% VSS (sn4) | 0.93% VDD, 0.99% VSS (sq1) |
| SLVT share | at most 25% of cells | 2.63% (m1, own Vt check) | 2.78% (n4, own Vt check) | 3.36% (q4, own Vt check) |
| Routing | M2 to M7 signals, M8 and M9 power | met, 0 violations, 0 opens (sm1) | met, 0 violations, 0 opens (sn4) | met, 0 violations, 0 opens (sq1) |
| DRC, LVS | no error beyond a stock block's | pass (sm1) | pass (sn4) | pass (sq1) |
| Power, workload | reported | 66.7 mW (sm1) | 86.7 mW, macros 68.1 mW (sn4) | 95.3 mW, macros 74.8 mW (sq1) |
| Max slew at SS | at most 320 ps (Liberty) | met, worst 313.7 ps (sm1) | met, worst 296.6 ps (sn4) | met, worst 298.7 ps (sq1) |

The released layouts without the mend (releases 1.1 to 1.3) have their
figures in runs/release.rst and the integration notes.

The Cells row gives the planned size that the locked limits hold. The
sign-off command fails its size check above 1.5 times it, counting logic
cells without buffers and ties.

## Results of the statement of work

* The directed zero-power sweep (bench `+test=zp_directed`) is bit-exact
  against the reference model on the RTL and on the final netlists of
  runs m1, n4 and q4 (the bench and gate-level checks of sign-off runs
  sm1, sn4 and sq1), and was on the layouts of releases 1.1 to 1.3
  (sign-off runs sp7, sg3 and se6).
* The accumulator-loop report lists every loop endpoint at SS with 5% OCV,
  none negative (`make loop-report`): runs/accumulator_loop.txt for
  `bogra_bme` (192 endpoints, worst +365.7 ps, run m1),
  runs/bogra_bme_p4/accumulator_loop.txt for revision 2 of `bogra_bme_p4`
  (256 endpoints, worst +130.1 ps, run n4) and
  runs/bogra_bme_p4_1g1/accumulator_loop.txt for the speed grade (256
  endpoints at 0.909 ns, worst +134.1 ps, run q4).

## Hand-off views

`make views LEVEL=...` writes the views from the final database and the
sign-off run into build/views/LEVEL/: GDS, the final netlist with its scan
chains, SPEF, the LEF abstract, Liberty at SS, TT and FF (one session a
corner, without input driving cells), stand-alone SDC for each mode and
corner, the sign-off reports, and asap7_icg_shift.sed, the edit of the
kit's SEQ Liberty that timing in the shift mode needs (integration notes,
section 1). It then checks the LEF against the GDS, the reset feed-through
arcs in every Liberty, and the SDC's worst slack against the sign-off
run's with the kit's files edited by the delivered script, and fails if
any register clock pin sees no clock edge. doc/integration.rst describes
the views, and runs/release.rst records those of each release.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file; rtl/p4 and rtl/p4_1g1 the generated tops of the four-panel levels |
| eco/ | ECO 1 on `bogra_bme_p4` as it ran at commit 55b5df7: RTL and bench patches, flow settings, scripts, design file and sign-off configuration; outside the build |
| macros/ | Simulation models of the kit's memory macros |
| tb/ | Self-checking top-level testbench, every level |
| model/ | Bit-exact reference model (Python) |
| tests/ | Model self-test, case generator, generated cases, the sequencer's proof (tests/formal) |
| constraints/ | SDC of the `func` and `shift` modes; the speed grade's `func` SDC |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks; flow/bogra_bme_p4 the four-panel level's, flow/bogra_bme_p4_1g1 the speed grade's |
| scripts/ | Own checks, views, reports and the CI script |
| signoff/ | Sign-off configurations, locked limits |
| designs/ | Design descriptions of the four-panel levels |
| doc/ | Specification, interface, integration notes, verification, own checks, design review |
| runs/ | Run table, run records, layout pictures, sign-off record |

## Tools

The project needs the machine's `signoff` command (its sign-off), and
OpenROAD-flow-scripts with OpenROAD, Yosys, SymbiYosys with Z3,
Verilator, Icarus Verilog, KLayout (with its Python module) and Python 3.

## Commands

The test command, which CI runs, is:

    make ci

It runs the model self-test, the case-file check, the generated-top check
and the sequencer's proof, then the three levels side by side: the
sign-off tool's lock, design, bench, coverage and mutant checks of
`bogra_bme` and `bogra_bme_p4`, its lock, design and bench checks of
`bogra_bme_p4_1g1`, and the flow through placement of each level. The
floorplan checks and the sign-off tool's early runs on the three placed
databases follow; the speed grade's floorplan check also compares its
ports with `bogra_bme_p4`'s placement. It ends with a line `ci: N passed,
N failed`.

`make signoff LEVEL=...` rebuilds a level from a clean checkout, runs the
own checks and then the sign-off command. The flow stages are `make
synth`, `floorplan`, `place`, `cts`, `route` and `final`, then `eco` for
the four-panel levels (a repair on the routed database that routes every
net again, about an hour and 28 GB), then `hold` for `bogra_bme_p4`
(threshold-voltage swaps for hold, RVT included, 8 to 12 minutes on n4) and
`vt` for the speed grade, each with `LEVEL=`. Each reruns when the content of its inputs changes. Run m1
of `bogra_bme` took 3 h 25 min to GDS at `NUM_CORES=4`, 2 h 24 min of it in
detailed routing. A detailed route of a four-panel level takes about 28 GB,
so two of them do not fit in 48 GB together. `make views`, `make picture`,
`make loop-report` and `make report-hold` work on the final database, and
`make proof-sequencer` runs the sequencer's proof.
