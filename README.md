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

![Routed layout of the base revision, release 1.2 build of d0f1cf2 (6_final GDS, scripts/layout_picture.py)](doc/layout.png)

## Targets and results

Released columns: release 1.2, one `make signoff THREADS=12 SIGNOFF_ARGS=--record` of commit
d0f1cf2 in an empty build folder. Derivative columns: the build of the timing-driven fenced
placement with the scripts of commit c243144 (runs/2026-12-28-derivative-timing-driven.rst), with
`make signoff-built CONFIG=petalite_b2 THREADS=8 SIGNOFF_ARGS="--record -j 6"`; the previous build
(scripts of d72ab63) is in doc/release_notes.rst. Sign-off figures use its own extraction and 5%
OCV; timing is slow / typical / fast at 117.5 MHz (8.5106 ns), the grade at 8.0 ns. The delivered
views are timed with the kit's cell Liberty (0.1.4), sign-off with the platform's copy (0.1.3).

| Target | Specification | `petalite` | `petalite_eco` | `petalite_eco_125` | `petalite_b2` | `petalite_b2_eco` |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS, `--release` PASS | PASS, PASS | PASS, PASS | PASS, PASS | **FAIL (clocks)**, not run | **FAIL (clocks)**, not run |
| Setup, sign-off (ns) | 0.27 or more at slow; grade 0 or more | +0.699 / +1.777 / +2.139 | +0.707 / +1.777 / +2.139 | +0.197 / +1.267 / +1.628 | **+0.208** / +1.622 / +2.054 | +0.609 / +1.621 / +2.054 |
| Setup, views (ns) | as sign-off | +0.515 / +1.738 / +2.108 | +0.528 / +1.737 / +2.109 | +0.017 / +1.227 / +1.599 | **-0.004** / +1.579 / +2.024 | +0.505 / +1.579 / +2.022 |
| Hold, sign-off (ns) | 0 or more | +0.238 / +0.141 / +0.085 | +0.215 / +0.124 / +0.065 | +0.215 / +0.124 / +0.065 | +0.218 / +0.132 / +0.087 | +0.198 / +0.112 / +0.067 |
| Hold, views (ns) | 0 or more | +0.187 / +0.104 / +0.067 | +0.171 / +0.087 / +0.051 | +0.171 / +0.087 / +0.051 | +0.190 / +0.112 / +0.062 | +0.170 / +0.093 / +0.051 |
| Core insertion, slow | mean at most 2.60 ns (2.75 derivative), 21 levels (22), spread 0.50 ns | 2.444 ns, 14 to 20, 0.368 ns | 2.444 ns, 0.372 ns | ECO's | 2.330 ns, 13 to 19, 0.404 ns | 2.332 ns (tree of the base), 0.401 ns |
| Crossing means; port window (own check) | 0.150 ns; 300 ps | 0.009 ns; 0.142 ns | 0.008 ns; 0.142 ns | ECO's | 0.038 ns; 0.144 ns | 0.039 ns; 0.146 ns |
| Clock slew, typical | 150 ps | 108.5 ps | 108.4 ps | 108.4 ps | **165.6 ps** | **165.6 ps** |
| Hold cells; ECO size (own checks) | under 10%; at most 3% | 1.98% | 1.99%; 0.12% | ECO's | 2.43% | 2.44%; 0.34% (237 added, 8 resized, 1 moved), tree, flops and SRAMs in place |
| Outline; utilization | derivative die at most 5.93 mm2; 53% within 1 point | 5.292 mm2; 52.8% | 52.8% | 52.8% | 5.929 mm2; 53.7% | 5.929 mm2; 53.8% |
| Static IR drop | at most 2.5% | 0.096% | 0.094% | 0.100% | 0.127% | 0.127% |
| DRC, LVS, antennas, probe at 200 | clean | clean | clean | clean | clean; no gate over 200 | clean; no gate over 200 |
| Search, response cycles | 560, 117,500 (derivative 330, 48,000) | 448, 65,010 | 448, 65,010 | 448, 65,010 | 224, 32,754 | 224, 32,754 |
| Power on the workload | at most 30 mW | 23.89 mW | 23.89 mW | 25.42 mW | 24.00 mW | 24.01 mW |

Bold marks a target that is missed.

## Status

Signed off: release 1.2's three configurations (`petalite`, `petalite_eco`, `petalite_eco_125`),
from the build of d0f1cf2, with `signoff run --release` passing on all three. The derivative's
last signed-off build is that of d72ab63's scripts (both revisions SIGNOFF PASS, also with
`--release`). The build named above places it timing-driven inside its fences and meets the tree
budget, but does not sign off. The derivative is not released, and release 1.3 has not been built.

Open, for release 1.3:

- Both derivative revisions fail sign-off's `clocks` check in the build above: a delay buffer
  200 um from bank 1's `forward_miss` gives it 165.6 ps of clock slew at typical against 150 ps.
  Each such register now gets its own delay chain, run through the tree stage only.
- The derivative's base misses the 0.27 ns setup floor at slow (views -0.004 ns, sign-off
  +0.208 ns) on the ingress combiner, whose capture net runs to the west band and back before a
  one-size a22oi_1 at 0.969 ns of slew. The ECO's views read +0.505 ns.
- The derivative's gates before detailed routing are still missed (global route -0.539 ns, first
  extraction -0.904 ns at 8.0 ns against -0.15 ns).
- The release 1.3 build: all five configurations from one commit in one clean checkout, the
  released three built and signed off again.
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
- doc/petalite_b2_placed.png, doc/petalite_b2_layout.png: the derivative's placed and routed layout (build of c243144's scripts)
- runs/: the run table and the records of the runs that decided something
