# Petalite-NPD

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision, built in
IHP SG13G2 for 117.5 MHz at the slow corner. One instance serves three sectors with four receive
antennas and 48 preamble candidates each. It combines the five symbols of every symbol group, flags
tones hit by narrowband interferers, accumulates hop-difference products per hop distance, runs a
128-point transform per candidate and reports candidate, timing advance and power on a 32-bit
stream. Configuration is over AXI4-Lite at half the core clock. The block is one flat level,
`petalite`, with 13 two-port SRAMs and about 39,000 cells (`BUTTERFLIES = 1`).

![Placed layout after the clock tree (4_cts), made by scripts/layout_picture.py](doc/layout.png)

The design is **not signed off**: no whole `signoff run` has been made yet (see Status).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.5106 ns | setup WNS +0.112 ns after the clock tree, estimated parasitics | `make cts`, run "2026-12-25-cts, branch buffers" (64 um gaps) in runs/runs.rst |
| Placed WNS, slow corner, func | no worse than -0.43 ns | -0.062 ns (TNS -0.062 ns); fast corner +2.367 ns | `make place` in `make ci`, runs/runs.rst |
| Setup uncertainty | 255 ps | in both SDCs | constraints/ |
| Hold uncertainty | 40 ps (60 ps after the ECO) | 40 ps in both SDCs; hold WNS +0.126 / +0.045 ns slow / fast after the tree | `make cts` |
| Core-net transition | 1.2 ns (0.8 ns after the ECO) | worst clock slew 0.302 ns after the tree, 0.177 ns at a register clock pin (estimated parasitics); data nets not yet measured after routing | runs/2026-12-25-cts-checks.rst |
| Hold buffers | under 10% of cell area | 1.46% after the clock tree; not yet measured after routing | runs/2026-12-25-cts-checks.rst |
| Outline | rectangle 1.5:1, 53% utilization | die 2,780.16 x 1,852.20 um (1.501:1), 53.0% planned, 52.1% placed | `make flow-ci`, runs/2026-12-25-grt.rst |
| Static IR drop | 2.5% per rail | not yet run | |
| Search cycles | 330 (two butterflies) | 448 with one butterfly (the requirements accept 560 for one) | bench workload run, pending row |
| Response cycles | 48,000 (two butterflies) | 65,010 with one butterfly, inside the 1 ms (117,500-cycle) budget | bench workload run, pending row |
| Cell count | about 31,000 | 45,560 with two butterflies, 38,461 with one, at the first synthesis (no buffers) | `make synth` |

`BUTTERFLIES` was set to 1 because its cell count came nearer the planned 31,000. The locked
throughput goals assume two butterflies, so they stand in `signoff/pending` until the limits are
revised.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, checkpoints in build/petalite/ |
| `make signoff` | every stage from a clean build, `signoff run` and the project's own checks |
| `make own-checks` | the checks that `signoff` does not make (scripts/checks.mk) |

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

The RTL, reference model, testbench, constraints and the flow through the clock tree are complete at
full size. The bench passes all 12 runs, with 99.3% line and 98.1% branch coverage, and 28 of 30 and
20 of 20 mutants are caught (`make bench`). On the clock-tree database, sign-off's size, structure,
crossings, equiv and gatesim checks pass (runs/2026-12-25-cts-checks.rst). Global routing has no overflow, but setup is -1.181 ns at the slow corner there
(runs/2026-12-25-grt.rst), so detailed routing has not started. Routing, GDS, the hand-off views and
a whole sign-off run are still open; signoff/pending lists the known misses.

The RTL is frozen at commit 10dff30. A later RTL change needs a reason from a report, a review or a
failing test, and is named in its commit message.
