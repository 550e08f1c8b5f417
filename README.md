# Bogra-BME

Bogra-BME is the CSI-RS beam refinement measurement engine of a 5G mmWave
handset modem, built as one flat ASAP7 hard macro at 1.0 GHz. It takes the
receive lanes of a beam sweep after the FFT (two polarizations for each of
three antenna panels, 16-bit I/Q), descrambles and coherently combines the
non-zero-power CSI-RS elements, measures the energy of the zero-power ones,
accumulates both per panel, beam and subband in SRAM, and reports each
panel's four best receive beams over AXI4-Lite.

![Final layout of run c2](runs/layout.png)

The picture shows the final layout of run c2 with the supply grid and the
routing hidden (`make picture`): the six accumulator macros in two columns
named by panel (P) and bank (B), the sequence store, the standard cells
coloured by panel and the pins on the west and south edges.

## Release

Release 1.0 is commit c570a61. Its layout is that of run c2, and the
sign-off command passed on it both in `make signoff` (run so7, SIGNOFF PASS,
29 checks passed) and with its release bars (`signoff run
signoff/bogra_bme.toml --release`, run so8, SIGNOFF PASS, nothing open).
The release record is runs/release.rst.

## Targets and results

The targets are the specification's. The figures come from run c2, the
layout that `make signoff` built from a clean checkout at commit 8875e07,
and from its sign-off runs (so7 with `make signoff`, so8 with `--release`).
runs/ holds the run table and the records (runs/closure.rst for this
closure). Bench figures are those of the testbench in the same runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV | slack at least 0 | +49.7 ps (func), +1,821 ps (shift) | so7 |
| Hold at SS, TT and FF | slack at least 0 | +10.7 ps (worst, FF) | so7 |
| Core clock insertion, skew at SS | at most 350 ps, 80 ps | 284.3 ps, 28.6 ps (macro pins included) | c2, own clock check |
| Throughput | at least 1.99 subcarriers per panel per cycle | 2.0000 | bench `+test=workload` |
| Result latency | at most 300 cycles | 153 cycles (workload), 153 to 158 by the last burst's end | bench, every sweep |
| Cells | about 50,000 planned, 100,000 ceiling | 57,790 after synthesis, 62,351 placed | so7 |
| Outline | 1.5:1, west edge long, about 53% at the start | 116.64 x 174.96 um (20,407 um2), 52.9% at the start, 55.6% final | c2, own utilization check |
| Static IR drop | at most 3% per rail | 1.83% (12.8 mV, VDD), 0.85% (VSS) | so7 |
| SLVT share | at most 25% of cells | 2.65% | c2, own Vt check |
| Routing | M2 to M7 signals, M8 and M9 power | met, 0 router violations | so7 |
| DRC, LVS | no error beyond a stock block's | pass | so7 |
| Hold buffers | none set | 2,053 (3.3% of cells; run r2 had 5,649) | c2, `make report-hold` |

## Results of the statement of work

* The directed zero-power sweep (bench `+test=zp_directed`) is bit-exact
  against the reference model on the RTL and on the final netlist of run c2
  (the sign-off command's bench and gate-level checks, run so7), at commit
  c570a61.
* The accumulator-loop report, runs/accumulator_loop.txt, lists every one
  of the 192 loop endpoints of run c2 at SS with 5% OCV; the worst slack is
  +276.5 ps and none is negative (`make loop-report`, commit c570a61).

## Status

The design is signed off. `make signoff` from a clean checkout rebuilt
synthesis to GDS (run c2, about 55 minutes at 8 threads), passed the own
checks (clock tree, scan shift through all eight chains of 1,035 flops,
four-state reset simulation, Vt mix, utilization, accumulator loop) and
ended with `SIGNOFF PASS bogra_bme: 29 passed` (run so7). Nothing stands in
signoff/pending. `make views` ran whole on the same database and passed its
LEF, Liberty and SDC checks (runs/release.rst).

The memory macros have typical timing views only, so every path that
touches them is an estimate, and so is the power and IR drop of the
macros. The placer does not fence standard cells into the panel stripes of
the floorplan, and most of panel 2's front end lies in the south strip
(see the picture). Three mutants survive the bench and are argued
unobservable at the ports in doc/verification.rst. The wrap of
`SWEEP_COUNT` after 65,536 sweeps is not simulated (about 10 million
cycles).

Flat timing across a hierarchy does not apply: the block is one flat level.

RTL freeze: the RTL was frozen at commit a45e1d4, which set `PANELS` to 3.

## Hand-off views

`make views` writes the views from the final database and the sign-off
run into build/views/bogra_bme/: GDS, the final netlist with its scan
chains, SPEF, the LEF abstract, Liberty at SS, TT and FF (one session a
corner, without input driving cells), stand-alone SDC for each mode and
corner, and the sign-off reports. It then checks the LEF against the GDS,
the reset feed-through arcs in every Liberty, and the SDC's worst slack
against the sign-off run's. doc/integration.rst describes them.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| macros/ | Simulation models of the kit's memory macros |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact reference model (Python) |
| tests/ | Model self-test, case generator, generated cases (tests/cases) |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| scripts/ | Own checks, views, reports and the CI script |
| signoff/ | Sign-off configuration, locked limits |
| doc/ | Specification, interface, integration notes, verification, design review |
| runs/ | Run table, run records, layout picture, sign-off record |

## Tools

The project needs the machine's `signoff` command (its sign-off), and
OpenROAD-flow-scripts with OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout (with its Python module) and Python 3.

## Commands

`make signoff` rebuilds the layout from a clean checkout (synthesis to GDS,
about an hour at 8 threads), runs the own checks and then the sign-off
command. The test command, which CI runs, is:

    make ci

It runs the model self-test, the case-file check, the sign-off tool's lock,
design, bench, coverage and mutant checks, the flow through placement, the
floorplan check and the sign-off tool's early run on the placed database,
and ends with a line `ci: N passed, N failed`.

Stages of the flow are `make synth`, `make floorplan`, `make place`,
`make cts`, `make route` and `make final`. Each reruns when the content of
its inputs changes. `make views`, `make picture`, `make loop-report` and
`make report-hold` work on the final database.
