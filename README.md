# Petalite-NPD

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision, built in
IHP SG13G2 for 117.5 MHz at the slow corner. One instance serves three sectors with four receive
antennas and 48 preamble candidates each. It combines the five symbols of every symbol group, flags
tones hit by narrowband interferers, accumulates hop-difference products per hop distance, runs a
128-point transform per candidate and reports candidate, timing advance and power on a 32-bit
stream. Configuration is over AXI4-Lite at half the core clock. The block is one flat level,
`petalite`, with 13 two-port SRAMs and about 39,000 cells (`BUTTERFLIES = 1`).

![Routed layout of the base revision (6_final GDS), made by scripts/layout_picture.py](doc/layout.png)

The design is **not signed off**. Two revisions are built: the base `petalite` for the
engineering lot, at the base limits, and the ECO `petalite_eco` for the production lot, with
60 ps of hold uncertainty and a 0.8 ns transition limit. In the last `make signoff`
(runs/2026-12-25-release.rst) the base ended in SIGNOFF FAIL on two open items, 3 SRAM input pins
over their own slew limit and 2 register clock pins over the clock slew limit at the typical
corner, and the ECO ended in SIGNOFF FAIL on the same clock pins alone, since it keeps the base's clock tree. Both stand in `signoff/pending`.

## Targets and measured results

Figures come from the `make signoff` run of commit 49a5e35, whose ECO stage and sign-off ran with
the ECO configuration of commit 84847bd (runs/2026-12-25-release.rst), with extracted parasitics
and 5% OCV. Slack is the worst over both modes.

| Target | Specification | Base `petalite` | ECO `petalite_eco` |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.5106 ns | setup slack +0.138 ns slow, +1.696 typical, +2.073 fast; TNS 0 | +0.131 ns slow, +1.695 typical, +2.072 fast; TNS 0 |
| Hold | slack 0 or more with 40 ps (base) or 60 ps (ECO) of uncertainty | +0.224 slow, +0.140 typical, +0.089 ns fast | +0.198 slow, +0.117 typical, +0.069 ns fast, with 60 ps |
| Setup uncertainty | 255 ps | in both SDCs | in both SDCs |
| Core-net transition | 1.2 ns base, 0.8 ns ECO | met on core nets; **missed** on 3 SRAM inputs against their own 0.595 ns (worst 0.834 ns) and one at typical | met: 0 pins over 0.8 ns or their own limit at any corner |
| Pin capacitance | each pin's Liberty limit | met; largest SRAM output load 23.0 fF (flow extraction) | met |
| Clock slew | sign-off's clock check | **missed**: 2 register clock pins at 205.75 ps against 150 ps, typical corner | **missed**: the same 2 pins at 205.76 ps |
| Port registers from their mean | 2% of the period or 300 ps | within 0.149 ns slow, 0.083 ns fast (own check clock_insertion) | within 0.153 ns slow |
| Hold buffers | under 10% of cell area | 4.10% (5,156 cells, own check hold_buffers) | 4.11% |
| ECO size | at most 3% added or moved, tree, flops and SRAMs in place | | 117 cells added, 1 resized and moved by 4.26 um, 0.20% (own check eco_check); tree, flops and SRAMs unchanged |
| Outline | rectangle 1.5:1, 53% utilization, die at most 5.3 mm2 | die 2,817.12 x 1,878.66 um (5.292 mm2, 1.500:1), 53.5% | the same outline, 53.5% |
| Static IR drop | 2.5% per rail | 0.147% (1.77 mV), with the supply pins as ideal sources | 0.147% |
| DRC, LVS, antennas | clean | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass |
| Search cycles | at most 560 (one butterfly) | 448 (bench workload run) | RTL unchanged |
| Response cycles | at most 117,500 (1 ms) | 65,010 (bench workload run) | RTL unchanged |
| Cell count | about 31,000 planned, 39,000 at one butterfly | 39,821 synthesized without buffers, 59,928 placed cells with buffers, tree and hold cells | 60,045 placed cells |
| Power | | 35.7 mW on the workload | 35.7 mW |

The stage times of that run on 8 threads are in runs/2026-12-25-release.rst: 75 minutes from RTL to
the base's views, 23 minutes for the ECO's two rounds and views, and about 31 minutes for each `signoff run`, most of it in drc.

## Release

No release has been made, and `signoff run --release` was not run. Release 1.0 needs both
revisions to pass one `make signoff` from a clean checkout, or only listed misses after three
attempts each. The base's two open items have had one fix each, shown on a trial only.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/petalite.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed placement with the floorplan
check and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make model` | reference-model property tests |
| `make cases` | regenerates tests/cases from the model |
| `make bench` | lock, design, bench, coverage and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, checkpoints in build/petalite/ (`route` includes two repair rounds on the extracted routes) |
| `make views` | the base's hand-off views: GDS, LEF, netlist, SPEF and Liberty at the slow, typical and fast corners, and a standalone SDC for each mode and corner |
| `make views-check` | loads each view as chip integration would and prints its worst slack |
| `make eco`, `eco-views`, `eco-check` | the ECO on the base's routed database in build/petalite_eco/, its views, and the count of changed cells against the base |
| `make signoff` | the base and the ECO from clean build folders, `signoff run` on signoff/petalite.toml and signoff/petalite_eco.toml, the views checks and the own checks of both (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make own-checks` | the checks that `signoff` does not make (scripts/checks.mk); `CHECK_DB` names another database |

`build/` may be a link to a folder outside the checkout. The flow uses `THREADS` threads
(default 4).

## Tools

The project needs the installed `signoff` command (its verdict SIGNOFF PASS is the only sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2
PDK under `$PDK_ROOT`.

## Documents

- doc/specification.rst: the design, its arithmetic, clocks, floorplan and power plan
- doc/interface.rst: ports, registers, resets and what is seen at them
- doc/design_review.rst: the design-review findings and where each is covered
- doc/test_plan.rst: the testbench runs
- doc/integration.rst: notes for chip integration
- runs/: the run table and the records of the runs that decided something

## Status

The RTL is frozen at commit 10dff30. A later RTL change needs a reason from a report, a review or a
failing test, and is named in its commit message. The bench passes all 12 runs with 99.3% line
and 98.1% branch coverage, and 28 of 30 and 20 of 20 mutants are caught. The two survivors are
shown in doc/test_plan.rst to be equivalent at the ports. The bank's forwarding cases are asserted
by a checker bound to the bank, which `make own-checks` builds and runs, because sign-off's bench
does not accept `bind`.

The base and the ECO are routed and streamed at full size. What keeps them from SIGNOFF PASS is
listed in `signoff/pending`, with the cause of each item in runs/2026-12-25-release.rst. Both
misses came from the repair rounds after routing. Their fix (commit 683f6ec) was tried on the
release's own detailed routes, where a whole `signoff run` passed every check of the design and
failed only `record`, for the trial configuration's own name. It has not yet had a clean
`make signoff`, and the ECO has not been run on it.
