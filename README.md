# Petalite-NPD

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision, built in
IHP SG13G2 for 117.5 MHz at the slow corner. One instance serves three sectors with four receive
antennas and 48 preamble candidates each. It combines the five symbols of every symbol group, flags
tones hit by narrowband interferers, accumulates hop-difference products per hop distance, runs a
128-point transform per candidate and reports candidate, timing advance and power on a 32-bit
stream. Configuration is over AXI4-Lite at half the core clock. The block is one flat level,
`petalite`, with 13 two-port SRAMs and about 39,000 cells.
A derivative, `petalite_b2`, has two butterflies, 15 SRAMs and about 46,500 cells, and searches
in 224 cycles instead of 448. It has been through its first full pass and is not signed off.

![Routed layout of the base revision, release 1.2 build of d0f1cf2 (6_final GDS, scripts/layout_picture.py)](doc/layout.png)

The base revision `petalite` is for the engineering lot. The ECO revision `petalite_eco`, for the
production lot, adds hold and transition repair for 60 ps of hold uncertainty and a 0.8 ns
transition limit. The same ECO database is also signed off as a 125 MHz grade,
`petalite_eco_125`, with an 8.0 ns core clock, a 16.0 ns AXI clock and the port budgets of
117.5 MHz in ns.

## Release 1.2 and the derivative

The first three columns come from one `make signoff THREADS=12 SIGNOFF_ARGS=--record` of commit
d0f1cf2 in an empty build folder (runs/2026-12-27-antenna-margin.rst). Figures are sign-off's
(its own extraction, 5% OCV) unless the row names an own check or the delivered views. Timing is
given as slow / typical / fast. The derivative's columns come from its full pass from the tree
stage, `make route CONFIG=petalite_b2 THREADS=10` and then `make signoff-built CONFIG=petalite_b2
THREADS=8 SIGNOFF_ARGS=--record` at 21e7ae3, with the first pass's netlist and placement
(runs/2026-12-27-derivative-full-pass.rst). The derivative's timing is at 117.5 MHz.

| Target | Specification | `petalite` | `petalite_eco` | `petalite_eco_125` | `petalite_b2`, first full pass, not signed off | `petalite_b2_eco`, first full pass, not signed off |
|---|---|---|---|---|---|---|
| Setup slack, sign-off | at least 0.27 ns at slow at 117.5 MHz (8.5106 ns); the grade 0 or more at 8.0 ns | +0.699 / +1.777 / +2.139 ns, TNS 0 | +0.707 / +1.777 / +2.139 ns, TNS 0 | at 8.0 ns: +0.197 / +1.267 / +1.628 ns, TNS 0 | -2.593 / +1.288 / +2.013 ns; 78 endpoints miss at slow, 77 of them in butterfly 1, TNS -65.97 ns | -6.850 / -1.328 / +1.899 ns; 77 endpoints miss at slow, TNS -105.8 ns |
| Setup slack, delivered views | as sign-off | +0.515 / +1.738 / +2.108 ns | +0.528 / +1.737 / +2.109 ns | +0.017 / +1.227 / +1.599 ns | -2.733 / +1.187 / +1.978 ns | -6.972 / -1.419 / +1.821 ns |
| Hold slack, sign-off | 0 or more, with 40 ps (base) or 60 ps (ECO) of uncertainty | +0.238 / +0.141 / +0.085 ns | +0.215 / +0.124 / +0.065 ns | +0.215 / +0.124 / +0.065 ns | +0.074 / +0.053 / +0.039 ns | +0.159 / +0.111 / +0.062 ns |
| Hold slack, delivered views | 0 or more | +0.187 / +0.104 / +0.067 ns | +0.171 / +0.087 / +0.051 ns | +0.171 / +0.087 / +0.051 ns | +0.016 / +0.010 / +0.002 ns | +0.097 / +0.069 / +0.048 ns |
| Core register insertion, slow (own check) | mean at most 2.60 ns, at most 21 levels, spread at most 0.50 ns | mean 2.444 ns, 14 to 20 levels, spread 0.368 ns | mean 2.444 ns, spread 0.372 ns | the ECO's database | mean 2.935 ns, spread 0.538 ns, fails; 18 to 23 levels after the tree | mean 2.933 ns, spread 0.537 ns, fails |
| Port registers; crossing means (own check) | within 300 ps of the mean; within 0.150 ns | 0.142 ns slow, 0.056 ns fast; 0.009 and 0.072 ns | 0.142 ns slow, 0.056 ns fast; 0.008 and 0.072 ns | the ECO's database | 0.220 ns slow, 0.073 ns fast; 0.222 ns slow, fails, and 0.011 ns fast | 0.205 ns slow, 0.068 ns fast; 0.212 ns slow, fails, and 0.007 ns fast |
| Clock slew | at most 150 ps at typical | 108.5 ps | 108.4 ps | 108.4 ps | 107.4 ps | 111.8 ps |
| Hold cells (own check) | under 10% of cell area | 1.98% | 1.99% | the ECO's database | 1.98% | 2.44% |
| ECO size (own check eco_check) | at most 3%, tree, flops and SRAMs in place | | 68 cells added, none resized or moved, 0.12%; tree, flops and SRAMs in place |  | 581 cells added, 275 resized, 212 moved, 1.16%; tree, flops and SRAMs in place |
| Outline, utilization with the diodes | 2,817.12 x 1,878.66 um, 53% within 1 point | 5.292 mm2, 52.8% | 52.8% | 52.8% | 2,981.76 x 1,988.28 um (5.929 mm2), derived as the released one; 53.5% | 53.7% |
| Static IR drop | at most 2.5% | 0.096% (1.15 mV) | 0.094% (1.13 mV) | 0.100% (1.20 mV) | 0.111% (1.34 mV) | 0.111% (1.34 mV) |
| DRC, LVS, antennas | clean | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass | 0 DRC markers; 4 Metal5 shorts of one net to the supply straps over transform memory 2, so routing and LVS fail; antennas pass | the same short, 4 Metal5 shorts; routing and LVS fail; antennas pass |
| Antenna probe at 200 (own check) | no gate over 200 | no gate flagged; 127 diodes | no gate flagged; 128 diodes | the ECO's GDS | no gate flagged | no gate flagged |
| Search and response cycles | at most 560 and 117,500 | 448 and 65,010 | 448 and 65,010 | 448 and 65,010 | 224 and 32,754, against at most 330 and 48,000 | 224 and 32,754 |
| Power on the workload | at most 30 mW | 23.89 mW | 23.89 mW | 25.42 mW at 8.0 ns | 22.99 mW | 23.00 mW |
| Cells | about 31,000 planned, 39,000 at one butterfly | 39,306 synthesized, 56,251 placed | 56,319 placed | the ECO's database | 46,506 synthesized, 68,613 placed | 69,194 placed |

## Status

Release 1.2 is **signed off** for all three configurations, from the build of commit d0f1cf2.
One `make signoff THREADS=12 SIGNOFF_ARGS=--record` from a clean checkout of that commit, in an
empty build folder and with `signoff/pending` empty, ended with exit status 0: SIGNOFF PASS on
`petalite`, `petalite_eco` and `petalite_eco_125`, and every own check passed on both databases,
the antenna probe at 200 among them. `signoff run --release` then passed on all three against the
runs/signoff.csv that this run recorded.

The released ECO now has its own limits file, `petalite_eco.limits.toml`, with 60 ps of hold
uncertainty and the 0.8 ns transition limit. `signoff run signoff/petalite_eco.toml` on release
1.2's ECO database gives SIGNOFF PASS at those limits (31 passed, worst slew 0.723 ns at the slow
corner).

In the same build, sign-off's bench passed all 12 runs with 99.3% line and 98.2% branch coverage,
and caught 28 of 30 mutants and 20 of 20 control mutants. The two survivors are shown in
doc/test_plan.rst to be equivalent at the ports.

The derivative `petalite_b2`, with two butterflies and 15 SRAMs, has its RTL frozen at commit
2c9b675 and is **not signed off**. Its locked bench passes with 224 cycles a search and 32,754 for
the response. Its first full pass, built again from the tree stage with the tree fix 6820169,
reached the final layout, the views and the ECO `petalite_b2_eco`, and sign-off ran on both in
both modes (runs/2026-12-27-derivative-full-pass.rst):

    SIGNOFF FAIL petalite_b2 (not signed off): 25 passed; failed: routing, lvs, slack, electrical
    SIGNOFF FAIL petalite_b2_eco (not signed off): 26 passed; failed: routing, lvs, slack, electrical

With `--release`, both runs also failed `record`, since they ran before the recording runs had
written the derivative's rows to runs/signoff.csv. The failures come from the floorplan. The gap
between transform memories 2 and 3 carries the band's traffic to banks 2 and 3, and part of
butterfly 1 was placed north of the memories. The repair rounds' reroutes through that gap ran
1.6 to 2.3 mm of wire for spans of 0.25 to 0.9 mm and took setup to -2.593 ns at the slow corner
(ECO -6.850 ns),
one net kept four Metal5 shorts to the supply straps over memory 2, and the routed clock branch
across the gap left a core spread of 0.538 ns. To get through the pass, the derivative's repair
rounds clear the clock non-default rules and allow overflow in their incremental routes, and
the derivative keeps only its first repair round, since the second still had 948 router
violations when it was stopped. Hold, the clock slew, power (22.99 mW), drop, DRC, the bench, the
equivalence checks and the goals pass. The floorplan of the gap and butterfly 1 is the next step.

The released configurations build from the current commit with a byte-identical synthesized
netlist and byte-identical databases up to 3_3_resize. Detailed placement turns one cell the
other way (3_place), global routing now strengthens heavy clock drivers after repair, and the
first repair round no longer repairs hold on placement estimates, so release 1.3 builds and
signs off the released configurations again. Release 1.2's tree stage rebuilds byte-identical
with the fixed tree scripts.

Nothing is open in `signoff/pending`. One figure of release 1.2 is thin: the grade's setup slack
in the delivered views, +0.017 ns at the slow corner (sign-off +0.197 ns). The views time with the
kit's cell Liberty and sign-off with the platform's older copy, whose pin capacitances have no
ranges, and that difference is 0.257 ns on the accumulator's saved operands
(runs/2026-12-27-view-trace.rst). It is listed with the other known weaknesses in
doc/release_notes.rst.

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

The derivative builds on its own, in build/petalite_b2 and build/petalite_b2_eco, with:

    make signoff CONFIG=petalite_b2 THREADS=12

`CONFIG=petalite_b2` works on every target below. It defines `PETALITE_BUTTERFLIES` as 2 for
synthesis and simulation and reads the derivative's own floorplan and routing settings. The
derivative runs one repair round after detailed routing (`REPAIR_ROUNDS`), the released block two.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/petalite.toml --only
lock,design,bench,coverage,mutants` and the same for `signoff/petalite_b2.toml`, and the flow
through detailed placement with the floorplan check and `signoff run --early` on the placed
database.

| Target | What it does |
|---|---|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, in build/petalite/ (build/petalite_b2/ with `CONFIG=petalite_b2`) |
| `make views`, `views-check` | the base's hand-off views, and their load test with worst slack |
| `make eco`, `eco-views`, `eco-check` | the ECO in build/petalite_eco/ (build/petalite_b2_eco/), its views, and its changed cells |
| `make signoff-built` | the steps of `make signoff` on what the build folders hold, remaking only what is out of date |
| `make own-checks` | the checks that `signoff` does not make; `CHECK_DB` names another database |
| `make antenna-probe` | the kit's antenna deck, made stricter, on `CHECK_GDS` |
| `make activity`, `power` | the workload's activity, and a power estimate of one stage |
| `make synth-units`, `picture-placed` | cells and area by unit; a picture of the placed layout |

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
- doc/petalite_b2_placed.png: the derivative's placed layout (`make picture-placed CONFIG=petalite_b2`)
- doc/petalite_b2_layout.png: the derivative's routed layout from its first full pass (`make picture CONFIG=petalite_b2`)
- doc/release_notes.rst: every release and build, release 1.0 and 1.1 figures, known weaknesses
- runs/: the run table and the records of the runs that decided something
