# Petalite-NPD

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision in IHP
SG13G2, for 117.5 MHz at the slow corner. One instance serves three sectors with four receive
antennas and 48 preamble candidates each. It combines the five symbols of every symbol group,
flags tones hit by narrowband interferers, accumulates hop-difference products per hop distance,
runs a 128-point transform per candidate and reports candidate, timing advance and power on a
32-bit stream, configured over AXI4-Lite at half the core clock. The block `petalite` is one flat
level with 13 two-port SRAMs and about 39,000 cells: the base revision `petalite` (engineering
lot), the ECO revision `petalite_eco` (hold and transition repair for 60 ps of hold uncertainty
and 0.8 ns), and the same ECO database as a 125 MHz grade, `petalite_eco_125`. The derivative
`petalite_b2` has two butterflies, 15 SRAMs and about 46,500 cells and searches in 224 cycles
instead of 448, with its ECO `petalite_b2_eco`.

![Routed layout of the base revision, build of e2d1e90 (6_final GDS, scripts/layout_picture.py)](doc/layout.png)

## Targets and results

All five columns come from the RTL of 520f307. `petalite`, `petalite_eco` and
`petalite_eco_125`: `make signoff-built THREADS=10 SIGNOFF_ARGS="--record -j 6"` in a clean clone
of e2d1e90, from the databases of the build of 519d581 up to global routing (same RTL and
scripts up to that stage), so that detailed routing and every later stage ran again
(runs/2026-12-29-sram-net-antennas.rst). The derivative: `make signoff-built CONFIG=petalite_b2
THREADS=7 SIGNOFF_ARGS="--record -j 4"` in a clean clone of 9e7b759
(runs/2026-12-29-reset-crossing-signoff.rst). Sign-off figures use its own extraction and
5% OCV; timing is slow / typical / fast at 117.5 MHz (8.5106 ns), the grade at 8.0 ns. The
delivered views are timed with the kit's cell Liberty (0.1.4), sign-off with the platform's copy
(0.1.3).

| Target | Specification | `petalite` | `petalite_eco` | `petalite_eco_125` | `petalite_b2` | `petalite_b2_eco` |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS, `--release` PASS | PASS, PASS | PASS, PASS | PASS, PASS | PASS, PASS | PASS, PASS |
| Setup, sign-off (ns) | 0.27 or more at slow; grade 0 or more | +0.705 / +1.640 / +2.052 | +0.706 / +1.640 / +2.052 | +0.196 / +1.129 / +1.542 | +0.502 / +1.480 / +1.965 | +0.536 / +1.479 / +1.965 |
| Setup, views (ns) | as sign-off | +0.658 / +1.597 / +2.020 | +0.644 / +1.594 / +2.016 | +0.133 / +1.084 / +1.506 | **+0.260** / +1.436 / +1.930 | +0.432 / +1.438 / +1.931 |
| Hold, sign-off (ns) | 0 or more | +0.264 / +0.153 / +0.080 | +0.240 / +0.133 / +0.061 | +0.240 / +0.133 / +0.061 | +0.225 / +0.150 / +0.083 | +0.205 / +0.130 / +0.063 |
| Hold, views (ns) | 0 or more | +0.231 / +0.134 / +0.069 | +0.212 / +0.114 / +0.050 | +0.212 / +0.114 / +0.050 | +0.171 / +0.109 / +0.064 | +0.151 / +0.089 / +0.051 |
| Core insertion, slow | mean at most 2.60 ns (2.75 derivative), 21 levels (22), spread 0.50 ns | 2.535 ns, 16 to 21, 0.348 ns | 2.535 ns, 0.351 ns | ECO's | 2.473 ns, 15 to 20, 0.459 ns | 2.475 ns (tree of the base), 0.460 ns |
| Crossing means; port window, slow (own check) | 0.150 ns; 300 ps | 0.032 ns; 0.138 ns | 0.032 ns; 0.141 ns | ECO's | 0.040 ns; 0.151 ns | 0.040 ns; 0.152 ns |
| Clock slew, typical | 150 ps | 97.4 ps | 97.4 ps | 97.4 ps | 131.4 ps | 131.4 ps |
| Hold cells; ECO size (own checks) | under 10%; at most 3% | 2.25% | 2.26%; 0.17% (95 added), tree, flops and SRAMs in place | ECO's | 2.45% | 2.46%; 0.39% (271 added, 3 resized, 2 moved), tree, flops and SRAMs in place |
| Outline; utilization | derivative die at most 5.93 mm2; 53% within 1 point | 5.292 mm2; 52.8% | 52.8% | 52.8% | 5.929 mm2; 53.7% | 5.929 mm2; 53.8% |
| Static IR drop | at most 2.5% | 0.117% | 0.117% | 0.125% | 0.097% | 0.096% |
| DRC, LVS, antennas, probe at 200 | clean | clean; no gate over 200 | clean; no gate over 200 | ECO's | clean; no gate over 200 | clean; no gate over 200 |
| Search, response cycles | 560, 117,500 (derivative 330, 48,000) | 448, 65,010 | 448, 65,010 | 448, 65,010 | 224, 32,754 | 224, 32,754 |
| Power on the workload | at most 30 mW | 23.88 mW | 23.88 mW | 25.41 mW | 24.08 mW | 24.11 mW |

Bold marks a target that is missed.

## Status

Signed off: all five configurations of the RTL of 520f307, each SIGNOFF PASS with `--record` and
again with `--release` in a run of its own (builds above), and every own check passes on both
revisions of both designs, the antenna probe at a ratio of 200 among them. Release 1.2 (RTL
before 520f307) is the last release built as one checkout; these builds came from two clones, at
e2d1e90 and 9e7b759, so the release 1.3 build (all five from one commit in one checkout) is
still open. Since 9e7b759 the scripts that the derivative's build ran have changed in its
antenna repair (flow/antennas.tcl, flow/route_repair.tcl, eco/eco.tcl, scripts/eco.mk) and in one
comment. The antenna model finds no cell input over 180 on that build's final databases (highest
163.8), but the derivative was not built again with it.

eco/diode_list.tcl and eco/petalite_diodes.txt are outside the build and CI: they are the ECO
step and its list of one antenna diode that ran at 7dd34ad, in eco/eco.tcl, on the base built at
519d581. The flow's antenna model on SRAM nets (flow/antennas.tcl) replaces them.

Open:

- The derivative's base views read +0.260 ns of setup at slow with the kit's cell Liberty,
  under the 0.27 ns floor (sign-off +0.502 ns); its ECO's views read +0.432 ns.
- The derivative's gates before detailed routing are still missed (global route -0.568 ns, first
  extraction -0.541 ns at 8.0 ns against -0.15 ns).
- The derivative was not laid out again with the antenna model of e2d1e90.
- The release 1.3 build from one checkout.
- `signoff/pending` is empty.

Earlier releases, builds and known weaknesses are in doc/release_notes.rst.

## Building and testing

    make signoff THREADS=12                    # the released block: base, ECO, grade, views, own checks
    make signoff CONFIG=petalite_b2 THREADS=12 # the derivative, in build/petalite_b2 and build/petalite_b2_eco

`SIGNOFF_ARGS=--record` renews runs/signoff.csv, against which `signoff run --release` is judged;
`make signoff-built` runs the same steps on what the build folders hold. `build/` may be a link
to a folder outside the checkout. `CONFIG=petalite_b2` works on every target and defines
`PETALITE_BUTTERFLIES` as 2.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on
both designs, and the released flow through detailed placement with the floorplan check and
`signoff run --early`. The coverage and mutant checks also run the case bench
(tests/petalite_case_tb.sv, `[[extra_bench]]` in the sign-off configurations), which plays the
case energy_carry; sign-off leaves it out at a release (doc/test_plan.rst, Case bench).

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, in build/CONFIG/ |
| `make regions STAGE=3_place` | the derivative's region table; stops on a butterfly cell outside the band |
| `make clock-spans STAGE=6_final` | clock nets of 200 um span or more, routed length against span |
| `make views`, `views-check` | hand-off views, and their load test with both cell Liberty revisions |
| `make eco`, `eco-views`, `eco-check` | the ECO in build/CONFIG_eco/, its views, and its changed cells |
| `make own-checks`, `antenna-probe` | the checks that `signoff` does not make |
| `make power`, `synth-units`, `picture`, `picture-placed` | power estimate, cells by unit, layout pictures |

## Tools

The project needs the installed `signoff` command, whose verdict SIGNOFF PASS is the only
sign-off, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

- doc/specification.rst: design, arithmetic, clocks, floorplans, the derivative's region budget
- doc/interface.rst, doc/integration.rst: ports, registers and notes for chip integration
- doc/test_plan.rst, doc/design_review.rst: the testbench runs and the review findings
- doc/release_notes.rst: every release and build, and known weaknesses
- doc/petalite_b2_placed.png, doc/petalite_b2_layout.png: the derivative's placed and routed layout (build of 9e7b759)
- runs/: the run table and the records of the runs that decided something
