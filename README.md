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

![Routed layout of the base revision, build of 519d581 (6_final GDS, scripts/layout_picture.py)](doc/layout.png)

## Targets and results

All five columns come from the RTL of 520f307. `petalite`: `make signoff-built THREADS=10
SIGNOFF_ARGS="--record -j 6"` in a clean clone of 519d581. `petalite_eco` and
`petalite_eco_125`: the ECO built again on that base in a clean clone of 7dd34ad (`make
eco-views`, then the ECO part of `make signoff-built` with `--record`). The derivative: `make
signoff-built CONFIG=petalite_b2 THREADS=7 SIGNOFF_ARGS="--record -j 4"` in a clean clone of
9e7b759 (runs/2026-12-29-reset-crossing-signoff.rst). Sign-off figures use its own extraction and
5% OCV; timing is slow / typical / fast at 117.5 MHz (8.5106 ns), the grade at 8.0 ns. The
delivered views are timed with the kit's cell Liberty (0.1.4), sign-off with the platform's copy
(0.1.3).

| Target | Specification | `petalite` | `petalite_eco` | `petalite_eco_125` | `petalite_b2` | `petalite_b2_eco` |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS, `--release` PASS | PASS, PASS | PASS, PASS | PASS, PASS | PASS, PASS | PASS, PASS |
| Setup, sign-off (ns) | 0.27 or more at slow; grade 0 or more | +0.704 / +1.642 / +2.052 | +0.707 / +1.642 / +2.052 | +0.196 / +1.132 / +1.542 | +0.502 / +1.480 / +1.965 | +0.536 / +1.479 / +1.965 |
| Setup, views (ns) | as sign-off | +0.656 / +1.596 / +2.020 | +0.647 / +1.597 / +2.018 | +0.136 / +1.086 / +1.508 | **+0.260** / +1.436 / +1.930 | +0.432 / +1.438 / +1.931 |
| Hold, sign-off (ns) | 0 or more | +0.264 / +0.153 / +0.080 | +0.235 / +0.133 / +0.061 | +0.235 / +0.133 / +0.061 | +0.225 / +0.150 / +0.083 | +0.205 / +0.130 / +0.063 |
| Hold, views (ns) | 0 or more | +0.231 / +0.134 / +0.069 | +0.214 / +0.115 / +0.050 | +0.214 / +0.115 / +0.050 | +0.171 / +0.109 / +0.064 | +0.151 / +0.089 / +0.051 |
| Core insertion, slow | mean at most 2.60 ns (2.75 derivative), 21 levels (22), spread 0.50 ns | 2.535 ns, 16 to 21, 0.348 ns | 2.535 ns, 0.350 ns | ECO's | 2.473 ns, 15 to 20, 0.459 ns | 2.475 ns (tree of the base), 0.460 ns |
| Crossing means; port window, slow (own check) | 0.150 ns; 300 ps | 0.033 ns; 0.139 ns | 0.032 ns; 0.141 ns | ECO's | 0.040 ns; 0.151 ns | 0.040 ns; 0.152 ns |
| Clock slew, typical | 150 ps | 97.4 ps | 97.5 ps | 97.5 ps | 131.4 ps | 131.4 ps |
| Hold cells; ECO size (own checks) | under 10%; at most 3% | 2.25% | 2.26%; 0.18% (99 added, one of them the antenna diode), tree, flops and SRAMs in place | ECO's | 2.45% | 2.46%; 0.39% (271 added, 3 resized, 2 moved), tree, flops and SRAMs in place |
| Outline; utilization | derivative die at most 5.93 mm2; 53% within 1 point | 5.292 mm2; 52.8% | 52.8% | 52.8% | 5.929 mm2; 53.7% | 5.929 mm2; 53.8% |
| Static IR drop | at most 2.5% | 0.117% | 0.117% | 0.125% | 0.097% | 0.096% |
| DRC, LVS, antennas, probe at 200 | clean | clean; **one gate at 230.9** | clean; no gate over 200 | ECO's | clean; no gate over 200 | clean; no gate over 200 |
| Search, response cycles | 560, 117,500 (derivative 330, 48,000) | 448, 65,010 | 448, 65,010 | 448, 65,010 | 224, 32,754 | 224, 32,754 |
| Power on the workload | at most 30 mW | 23.88 mW | 23.88 mW | 25.41 mW | 24.08 mW | 24.11 mW |

Bold marks a target that is missed.

## Status

Signed off: all five configurations of the RTL of 520f307, each SIGNOFF PASS with `--record` and
again with `--release` in a run of its own (builds above). Release 1.2 (RTL before 520f307) is
the last release built as one checkout; these builds came from three clones at 519d581, 7dd34ad
and 9e7b759, so the release 1.3 build (all five from one commit in one checkout) is still open.

eco/petalite_diodes.txt is an ECO patch for the base built at 519d581: it names the one gate that
the antenna probe flags there, and the ECO of 7dd34ad puts a diode beside it. It belongs to that
layout; the ECO stops if the gate is missing or has moved, and a new base needs a list of its own
from `make antenna-probe`.

Open:

- The base `petalite` leaves one gate over the antenna probe's ratio of 200 (`place17921`,
  230.9), since the flow's antenna repair reads OpenROAD's checker, which credits a driver that
  only a higher metal joins. Its ECO revision passes the probe.
- The derivative's base views read +0.260 ns of setup at slow with the kit's cell Liberty,
  under the 0.27 ns floor (sign-off +0.502 ns); its ECO's views read +0.432 ns.
- The derivative's gates before detailed routing are still missed (global route -0.568 ns, first
  extraction -0.541 ns at 8.0 ns against -0.15 ns).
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
`signoff run --early`.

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
