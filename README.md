# Petalite-NPD

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision, built in
IHP SG13G2 for 117.5 MHz at the slow corner. One instance serves three sectors with four receive
antennas and 48 preamble candidates each. It combines the five symbols of every symbol group, flags
tones hit by narrowband interferers, accumulates hop-difference products per hop distance, runs a
128-point transform per candidate and reports candidate, timing advance and power on a 32-bit
stream. Configuration is over AXI4-Lite at half the core clock. The block is one flat level,
`petalite`, with 13 two-port SRAMs and about 39,000 cells (`BUTTERFLIES = 1`).

![Routed layout of the base revision in the release build of d92e8c2 (6_final GDS), made by scripts/layout_picture.py](doc/layout.png)

Both revisions are **signed off**. The base `petalite` is for the engineering lot, at the base
limits, and the ECO `petalite_eco` for the production lot, with 60 ps of hold uncertainty and a
0.8 ns transition limit. One `make signoff` from a clean checkout of commit d92e8c2
(runs/2026-12-25-release-3.rst) gave SIGNOFF PASS for both, every own check passed on both
databases, and `signoff/pending` is empty.

## Targets and measured results

Figures come from the `make signoff` run of commit d92e8c2 (runs/2026-12-25-release-3.rst), with
sign-off's own extraction and 5% OCV, unless a row names another source. Slack is the worst over
both modes.

| Target | Specification | Base `petalite` | ECO `petalite_eco` |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.5106 ns | setup slack +0.164 ns slow, +1.694 typical, +2.072 fast; TNS 0 | +0.180 ns slow, +1.695 typical, +2.072 fast; TNS 0 |
| Hold | slack 0 or more with 40 ps (base) or 60 ps (ECO) of uncertainty | +0.225 slow, +0.140 typical, +0.086 ns fast | +0.209 slow, +0.120 typical, +0.066 ns fast, with 60 ps |
| Setup uncertainty | 255 ps | in both SDCs | in both SDCs |
| Core-net transition | 1.2 ns base, 0.8 ns ECO | met: 0 pins over at any corner; worst against its own limit an SRAM input at 0.5931 ns (at most 0.5952) | met: 0 pins over 0.8 ns or their own limit at any corner |
| Pin capacitance | each pin's Liberty limit | met; largest SRAM output load 22.2 fF (at most 64) | met |
| Clock slew | sign-off's clock check | met: 100.70 ps at most, typical corner (at most 150) | met: 100.57 ps |
| Port registers from the mean of all registers | 2% of the period or 300 ps | within 0.233 ns slow, 0.105 ns fast (own check clock_insertion) | within 0.231 ns slow, 0.104 ns fast |
| Hold buffers | under 10% of cell area | 4.08% (5,139 cells, own check hold_buffers) | 4.10% (5,151 cells) |
| ECO size | at most 3% added or moved, tree, flops and SRAMs in place | | 116 cells added, 1 resized and moved by 4.26 um, 0.20% (own check eco_check); tree, flops and SRAMs unchanged |
| Outline | rectangle 1.5:1, 53% utilization, die at most 5.3 mm2 | die 2,817.12 x 1,878.66 um (5.292 mm2, 1.500:1), 53.5% | the same outline, 53.5% |
| Static IR drop | 2.5% per rail | 0.148% (1.77 mV), with the supply pins as ideal sources | 0.148% |
| DRC, LVS, antennas | clean | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass |
| Search cycles | at most 560 (one butterfly) | 448 (bench workload run) | RTL unchanged |
| Response cycles | at most 117,500 (1 ms) | 65,010 (bench workload run) | RTL unchanged |
| Cell count | about 31,000 planned, 39,000 at one butterfly | 39,821 synthesized without buffers, 59,920 placed cells with buffers, tree and hold cells | 60,036 placed cells |
| Power | | 35.7 mW on the workload | 35.7 mW |

The stage times of that run on 8 threads are in runs/2026-12-25-release-3.rst: 69 minutes from RTL
to the base's views, 20 minutes for the ECO's two rounds and views, and about 30 minutes for each
`signoff run`, most of it in drc.

## Release

Release 1.0 is the build of commit d92e8c2 (runs/2026-12-25-release-3.rst). One
`make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of that commit ended with exit
status 0:

    SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_check: 116 added, 0 removed, 1 resized, 1 moved; 0.20%, limit 3.00%; PASS

and every own check passed on both databases. `signoff run --release` then ran on both
configurations against the runs/signoff.csv that this run recorded:

    SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults

Both passed every release bar, the check `record` included, with nothing open.

Later commits change documents, run records, runs/signoff.csv and one Makefile line: the
`signoff` target now runs the own checks with `make -k`, so that a failing check no longer stops
the ones after it. The release run used the earlier line; every own check passed there, so all of
them ran.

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
| `make activity` | the workload test on the RTL in Verilator, its SAIF in build/activity/workload.saif |
| `make power` | the power of `POWER_STAGE` (default `4_cts`) at the typical corner from that SAIF, in reports/<stage>_power.txt and .tsv; `POWER_SPEF` reads extracted parasitics instead of the estimate |

The power estimate splits the power into clock tree, flops, repeaters, hold cells, SRAMs and
logic. To split sign-off's figure the same way, run the estimate on 6_final and give its class list
to `python3 scripts/power_breakdown.py --instances <sign-off>/power/instances.tsv --classes
build/petalite/reports/6_final_power_classes.tsv`, adding `--estimate` with an estimate's .tsv to
set them side by side. On release 1.0 the estimate was within 0.2% of sign-off's 35.68 mW at 4_cts
and 0.8% at 6_final (runs/2026-12-26-power.rst).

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

The base and the ECO are routed and streamed at full size and signed off, with nothing in
`signoff/pending`. Two clean runs before the release failed: the first on SRAM input slew and two
clock pins (runs/2026-12-25-release.rst), the second on the own clock-insertion check alone, with
SIGNOFF PASS for both revisions (runs/2026-12-25-release-2.rst). Known weaknesses:

- The worst SRAM input, bank 3's `B_DIN[4]`, sits 2 ps inside its own 0.595 ns limit at the slow
  corner. The repair rounds mend an SRAM input only once an extraction shows it over the limit, so
  a changed route can take it over.
- Sign-off's bench does not accept `bind`, so the bank's forwarding assertions run as an own check
  and not in sign-off's bench.
- The 0.8 ns transition limit of the ECO reaches sign-off only through the ECO constraints'
  `set_max_transition`, since the locked limits fix `max_slew_ns` at 1.2.
