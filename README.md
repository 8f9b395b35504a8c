# Petalite-NPD

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision, built in
IHP SG13G2 for 117.5 MHz at the slow corner. One instance serves three sectors with four receive
antennas and 48 preamble candidates each. It combines the five symbols of every symbol group, flags
tones hit by narrowband interferers, accumulates hop-difference products per hop distance, runs a
128-point transform per candidate and reports candidate, timing advance and power on a 32-bit
stream. Configuration is over AXI4-Lite at half the core clock. The block is one flat level,
`petalite`, with 13 two-port SRAMs and about 39,000 cells (`BUTTERFLIES = 1`).

![Routed layout of the base revision (6_final GDS), made by scripts/layout_picture.py](doc/layout.png)

The design is **not signed off**. The last whole `signoff run` ended in SIGNOFF FAIL on the
electrical check alone (slew at the slow corner), with the two throughput goals open
(runs/2026-12-25-signoff-2.rst).

## Targets and measured results

Sign-off figures come from the whole `signoff run` on the routed database rebuilt with the scripts
of commit 0d6e3c9 ("rebuilt" in runs/2026-12-25-signoff-2.rst), with extracted parasitics and 5% OCV.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.5106 ns | setup slack +0.134 ns slow, +1.751 typical, +2.106 fast (func); +15.230 ns slow (shift); TNS 0 | sign-off, rebuilt |
| Hold, 40 ps uncertainty | slack 0 or more | +0.211 slow, +0.120 typical, +0.064 ns fast, the same in both modes | sign-off, rebuilt |
| Placed WNS, slow corner, func | no worse than -0.43 ns | +0.370 ns (TNS 0) | `make place`, runs/2026-12-25-synth-bank.rst |
| Setup uncertainty | 255 ps | in both SDCs | constraints/ |
| Core-net transition | 1.2 ns (0.8 ns after the ECO) | **missed**: 129 pins over at the slow corner, worst 1.831 ns; typical and fast corners clean | sign-off, rebuilt; signoff/pending |
| Pin capacitance | each pin's Liberty limit | **missed**: 1 SRAM read-data pin at 66.78 fF against 64 fF, slow corner | sign-off, rebuilt; signoff/pending |
| Clock slew at register pins | sign-off's clock check | 0.230 ns slow, 0.163 ns typical; sign-off's clocks check passes | own check clock_slew, sign-off, rebuilt |
| Hold buffers | under 10% of cell area | 6.06% (7,402 cells) | own check hold_buffers, rebuilt |
| Outline | rectangle 1.5:1, 53% utilization | die 2,784.96 x 1,855.98 um (1.501:1), 54.3% | own check outline, rebuilt |
| Static IR drop | 2.5% per rail | 0.147% (1.76 mV), static, with the supply pins as ideal sources | sign-off ir, rebuilt |
| DRC, LVS, antennas | clean | 0 markers, LVS match, antennas pass | sign-off drc, lvs, antenna, rebuilt |
| Search cycles | 330 (two butterflies) | 448 with one butterfly (the requirements accept 560 for one) | bench workload run, pending row |
| Response cycles | 48,000 (two butterflies) | 65,010 with one butterfly, inside the 1 ms (117,500-cycle) budget | bench workload run, pending row |
| Cell count | about 31,000 | 39,829 synthesized without buffers (45,560 with two butterflies at the first synthesis) | `make synth` |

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, checkpoints in build/petalite/ (`route` includes the repair on the extracted routes) |
| `make views` | the hand-off views: GDS, LEF, netlist, SPEF and Liberty for each corner, SDC for each mode |
| `make signoff` | every stage from a clean build, `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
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

The base revision is routed and streamed at full size. The bench passes all 12 runs, with 99.3%
line and 98.1% branch coverage, and 28 of 30 and 20 of 20 mutants are caught. `make signoff` ran
from a clean build (69 minutes of flow on 8 threads, 37 of `signoff run`), and the database was
then rebuilt from its detailed routes with the current repair script and signed off again. In both
runs 27 of sign-off's checks passed, among them slack in both modes at all three corners, clocks,
drc, lvs, ir, equiv and gatesim, and so did the project's own checks. The electrical check fails
on slew at the slow corner, where 129 detailed routes came out longer than the repair's estimates,
and on one SRAM pin's capacitance. The two throughput goals are open. Both stand in
`signoff/pending` (runs/2026-12-25-signoff-2.rst).

The RTL is frozen at commit 10dff30. A later RTL change needs a reason from a report, a review or a
failing test, and is named in its commit message.
