# Petalite-NPD

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision, built in
IHP SG13G2 for 117.5 MHz at the slow corner. One instance serves three sectors with four receive
antennas and 48 preamble candidates each. It combines the five symbols of every symbol group, flags
tones hit by narrowband interferers, accumulates hop-difference products per hop distance, runs a
128-point transform per candidate and reports candidate, timing advance and power on a 32-bit
stream. Configuration is over AXI4-Lite at half the core clock. The block is one flat level,
`petalite`, with 13 two-port SRAMs and about 39,000 cells.

![Routed layout of the base revision, release 1.2 build of d0f1cf2 (6_final GDS, scripts/layout_picture.py)](doc/layout.png)

The base revision `petalite` is for the engineering lot. The ECO revision `petalite_eco`, for the
production lot, adds hold and transition repair for 60 ps of hold uncertainty and a 0.8 ns
transition limit. The same ECO database is also signed off as a 125 MHz grade,
`petalite_eco_125`, with an 8.0 ns core clock, a 16.0 ns AXI clock and the port budgets of
117.5 MHz in ns.

## Release 1.2

Every column comes from one `make signoff THREADS=12 SIGNOFF_ARGS=--record` of commit
d0f1cf2 in an empty build folder (runs/2026-12-27-antenna-margin.rst). Figures are sign-off's
(its own extraction, 5% OCV) unless the row names an own check or the delivered views. Timing is
given as slow / typical / fast.

| Target | Specification | `petalite` | `petalite_eco` | `petalite_eco_125` |
|---|---|---|---|---|
| Setup slack, sign-off | at least 0.27 ns at slow at 117.5 MHz (8.5106 ns); the grade 0 or more at 8.0 ns | +0.699 / +1.777 / +2.139 ns, TNS 0 | +0.707 / +1.777 / +2.139 ns, TNS 0 | at 8.0 ns: +0.197 / +1.267 / +1.628 ns, TNS 0 |
| Setup slack, delivered views | as sign-off | +0.515 / +1.738 / +2.108 ns | +0.528 / +1.737 / +2.109 ns | +0.017 / +1.227 / +1.599 ns |
| Hold slack, sign-off | 0 or more, with 40 ps (base) or 60 ps (ECO) of uncertainty | +0.238 / +0.141 / +0.085 ns | +0.215 / +0.124 / +0.065 ns | +0.215 / +0.124 / +0.065 ns |
| Hold slack, delivered views | 0 or more | +0.187 / +0.104 / +0.067 ns | +0.171 / +0.087 / +0.051 ns | +0.171 / +0.087 / +0.051 ns |
| Core register insertion, slow (own check) | mean at most 2.60 ns, at most 21 levels, spread at most 0.50 ns | mean 2.444 ns, 14 to 20 levels, spread 0.368 ns | mean 2.444 ns, spread 0.372 ns | the ECO's database |
| Port registers; crossing means (own check) | within 300 ps of the mean; within 0.150 ns | 0.142 ns slow, 0.056 ns fast; 0.009 and 0.072 ns | 0.142 ns slow, 0.056 ns fast; 0.008 and 0.072 ns | the ECO's database |
| Clock slew | at most 150 ps at typical | 108.5 ps | 108.4 ps | 108.4 ps |
| Hold cells (own check) | under 10% of cell area | 1.98% | 1.99% | the ECO's database |
| ECO size (own check eco_check) | at most 3%, tree, flops and SRAMs in place | | 68 cells added, none resized or moved, 0.12%; tree, flops and SRAMs in place | the ECO's database |
| Outline, utilization with the diodes | 2,817.12 x 1,878.66 um, 53% within 1 point | 5.292 mm2, 52.8% | 52.8% | 52.8% |
| Static IR drop | at most 2.5% | 0.096% (1.15 mV) | 0.094% (1.13 mV) | 0.100% (1.20 mV) |
| DRC, LVS, antennas | clean | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass |
| Antenna probe at 200 (own check) | no gate over 200 | no gate flagged; 127 diodes | no gate flagged; 128 diodes | the ECO's GDS |
| Search and response cycles | at most 560 and 117,500 | 448 and 65,010 | 448 and 65,010 | 448 and 65,010 |
| Power on the workload | at most 30 mW | 23.89 mW | 23.89 mW | 25.42 mW at 8.0 ns |
| Cells | about 31,000 planned, 39,000 at one butterfly | 39,306 synthesized, 56,251 placed | 56,319 placed | the ECO's database |

## Status

Release 1.2 is **signed off** for all three configurations, from the build of commit d0f1cf2.
One `make signoff THREADS=12 SIGNOFF_ARGS=--record` from a clean checkout of that commit, in an
empty build folder and with `signoff/pending` empty, ended with exit status 0: SIGNOFF PASS on
`petalite`, `petalite_eco` and `petalite_eco_125`, and every own check passed on both databases,
the antenna probe at 200 among them. `signoff run --release` then passed on all three against the
runs/signoff.csv that this run recorded. The commits after d0f1cf2 change only documents, run
records, runs/signoff.csv and scripts/antenna_compare.py, an analysis script that the build does
not run.

In the same build, sign-off's bench passed all 12 runs with 99.3% line and 98.2% branch coverage,
and caught 28 of 30 mutants and 20 of 20 control mutants. The two survivors are shown in
doc/test_plan.rst to be equivalent at the ports.

Nothing is open in `signoff/pending`. One figure is thin: the grade's setup slack in the delivered
views, +0.017 ns at the slow corner (sign-off +0.197 ns). The repair rounds repair setup only
below zero at 8.0 ns, and the views read the accumulator's saved operands up to 0.257 ns worse than
sign-off, a difference whose cause was not traced. It is listed with the other known weaknesses
in doc/release_notes.rst.

Releases 1.0 (commit d92e8c2) and 1.1 (commit 301c1d1) are signed off for both revisions. Their
figures, the earlier builds of every release and the known weaknesses are in
doc/release_notes.rst.

## Building and testing

To rebuild release 1.2, check out d0f1cf2 and run, in an empty build folder:

    make signoff THREADS=12

This builds the base and the ECO with their views, runs `signoff run` on the three
configurations, checks the views, and runs the own checks on both databases.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv, against which `signoff run --release` is judged.
`build/` may be a link to a folder outside the checkout.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/petalite.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed placement with the floorplan
check and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, in build/petalite/ |
| `make views`, `views-check` | the base's hand-off views, and their load test with worst slack |
| `make eco`, `eco-views`, `eco-check` | the ECO in build/petalite_eco/, its views, and its changed cells |
| `make own-checks` | the checks that `signoff` does not make; `CHECK_DB` names another database |
| `make antenna-probe` | the kit's antenna deck, made stricter, on `CHECK_GDS` |
| `make activity`, `power` | the workload's activity, and a power estimate of one stage |

## Tools

The project needs the installed `signoff` command, whose verdict SIGNOFF PASS is the only
sign-off, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, floorplan and power plan
- doc/interface.rst: ports, registers, resets and what is seen at them
- doc/integration.rst: notes for chip integration
- doc/test_plan.rst: the testbench runs, coverage and mutants
- doc/design_review.rst: the design-review findings and where each is covered
- doc/release_notes.rst: every release and build, release 1.0 and 1.1 figures, known weaknesses
- runs/: the run table and the records of the runs that decided something
