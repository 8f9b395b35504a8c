# Petalite-NPD

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision, built in
IHP SG13G2 for 117.5 MHz at the slow corner. One instance serves three sectors with four receive
antennas and 48 preamble candidates each. It combines the five symbols of every symbol group, flags
tones hit by narrowband interferers, accumulates hop-difference products per hop distance, runs a
128-point transform per candidate and reports candidate, timing advance and power on a 32-bit
stream. Configuration is over AXI4-Lite at half the core clock. The block is one flat level,
`petalite`, with 13 two-port SRAMs and about 39,000 cells (`BUTTERFLIES = 1`).

![Routed layout of the base revision in the release 1.2 build of e25d75c (6_final GDS), made by scripts/layout_picture.py](doc/layout.png)

The base `petalite` is for the engineering lot, at the base limits, and the ECO `petalite_eco` for
the production lot, with 60 ps of hold uncertainty and a 0.8 ns transition limit. From release 1.2
the production revision is also signed off as a 125 MHz grade, `petalite_eco_125`: the same
database, judged with an 8.0 ns core clock, a 16.0 ns AXI clock and the port budgets of 117.5 MHz
in ns. Release 1.0
(commit d92e8c2) is **signed off** for both. Release 1.1 (commit 301c1d1) lowers the workload's
power from 35.68 to 23.79 mW with a planned, balanced clock tree and clock gating, at release
1.0's outline, and is **signed off** for both revisions: its build gave SIGNOFF PASS on both, every own check passed, and `signoff run --release` passed on both configurations.
Release 1.2 (build of commit e25d75c) repairs the layout for 8.0 ns, adds the 125 MHz grade and
brings the core clock spread within 0.50 ns (0.390 ns on the base). Its one build gave SIGNOFF
PASS on all three configurations, and `signoff run --release` passed on all three. Release 1.2 is
**not signed off**, because the own antenna probe at a cumulative ratio of 200 flags two gates on
both databases (201.3 and 200.1, listed in signoff/pending). Every other own check passed. An
earlier build of release 1.2, of c19c530, failed the own clock-insertion check.

## Targets and measured results

Figures come from the `make signoff` runs named in the column heads, with sign-off's own
extraction and 5% OCV, unless a row names another source. Slack is the worst over both modes.
Release 1.0 is the build of commit d92e8c2 (runs/2026-12-25-release-3.rst). The release 1.1 columns
are the build of commit 301c1d1 (runs/2026-12-26-third-build.rst).

| Target | Specification | 1.0 base `petalite` | 1.0 ECO `petalite_eco` | 1.1 base `petalite` | 1.1 ECO `petalite_eco` |
|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.5106 ns | setup slack +0.164 ns slow, +1.694 typical, +2.072 fast; TNS 0 | +0.180 ns slow, +1.695 typical, +2.072 fast; TNS 0 | +0.027 ns slow, +1.595 typical, +2.050 fast; TNS 0 | +0.066 ns slow, +1.595 typical, +2.050 fast; TNS 0 |
| Hold | slack 0 or more with 40 ps (base) or 60 ps (ECO) of uncertainty | +0.225 slow, +0.140 typical, +0.086 ns fast | +0.209 slow, +0.120 typical, +0.066 ns fast | +0.224 slow, +0.143 typical, +0.084 ns fast | +0.223 slow, +0.127 typical, +0.064 ns fast |
| Setup uncertainty | 255 ps | in both SDCs | in both SDCs | in both SDCs | in both SDCs |
| Core-net transition | 1.2 ns base, 0.8 ns ECO | 0 pins over at any corner | 0 pins over 0.8 ns or their own limit | 0 pins over at any corner | 0 pins over 0.8 ns or their own limit; worst wire26219/A at 0.7126 ns, slow |
| SRAM input transition | each pin's own 0.5952 ns, 0.10 ns kept in hand by the flow from 1.1 on | least margin 2 ps (bank 3 `B_DIN[4]`, 0.5931 ns) | | least margin 0.108 ns at the slow corner (bank 1 `u_real` `B_DIN[6]`, flow report of 6_final); at sign-off 0.4873 ns against 0.5952 at slow and 0.2868 against 0.476 at typical | 0.4873 ns against 0.5952 at slow, 0.2868 against 0.476 at typical (sign-off) |
| Pin capacitance | each pin's Liberty limit | met; largest SRAM output load 22.2 fF (at most 64) | met | met; largest SRAM output load 26 fF (at most 64) | largest SRAM output load 26 fF |
| Clock slew | sign-off's clock check | 100.70 ps at most, typical corner (at most 150) | 100.57 ps | 108.62 ps at most, typical corner (at most 150) | 108.35 ps |
| Core register insertion, slow | spread at most 0.50 ns from 1.1 on (own check clock_insertion) | mean 2.830 ns, spread 1.640 ns | mean 2.828 ns, spread 1.647 ns | mean 2.701 ns, 2.524 to 2.935 ns, spread 0.411 ns (own check clock_insertion) | mean 2.702 ns, spread 0.407 ns |
| Core register insertion, fast | | mean 1.202 ns, spread 0.737 ns | mean 1.201 ns, spread 0.739 ns | mean 1.118 ns, spread 0.218 ns | mean 1.118 ns, spread 0.218 ns |
| Port registers from the mean of all registers | 2% of the period or 300 ps | within 0.233 ns slow, 0.105 ns fast (own check clock_insertion) | within 0.231 ns slow, 0.104 ns fast | within 0.124 ns slow, 0.090 ns fast; crossing means 0.079 ns apart slow, 0.052 ns fast (limit 0.150) | within 0.124 ns slow, 0.090 ns fast; crossing means 0.077 and 0.052 ns apart |
| Clock cells | | 2,616 (120 buf_16, 2,086 buf_8, 9 buf_4 and buf_2, 349 inverters, 52 gates) | the base's | 1,675 (28 buf_16, 379 buf_8, 1,025 buf_4, 167 buf_2, 76 gates) | the base's |
| Hold buffers | under 10% of cell area | 4.08% (5,139 cells, own check hold_buffers) | 4.10% (5,151 cells) | 2.99% (3,600 cells) | 3.00% (3,607 cells) |
| ECO size | at most 3% added or moved, tree, flops and SRAMs in place | | 116 cells added, 1 resized and moved by 4.26 um, 0.20% (own check eco_check) | | 122 cells added, none resized or moved, 0.21% (own check eco_check); tree, flops and SRAMs unchanged |
| Outline | rectangle 1.5:1, 53% utilization within 1 point, die at most 5.3 mm2 | die 2,817.12 x 1,878.66 um (5.292 mm2, 1.500:1), 53.5% | the same outline, 53.5% | die 2,817.12 x 1,878.66 um (5.292 mm2, 1.500:1), 52.7% | the same outline, 52.7% |
| Static IR drop | 2.5% per rail | 0.148% (1.77 mV), with the supply pins as ideal sources | 0.148% | 0.104% (1.25 mV) | 0.104% (1.25 mV) |
| DRC, LVS, antennas | clean | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass | 0 markers, LVS match, antennas pass |
| Search cycles | at most 560 (one butterfly) | 448 (bench workload run) | RTL unchanged | 448 (bench workload run) | RTL unchanged |
| Response cycles | at most 117,500 (1 ms) | 65,010 (bench workload run) | RTL unchanged | 65,010 (bench workload run) | RTL unchanged |
| Cell count | about 31,000 planned, 39,000 at one butterfly | 39,821 synthesized without buffers, 59,920 placed | 60,036 placed | 39,306 synthesized without buffers, 57,315 placed | 57,437 placed |
| Power on the workload | at most 30.0 mW from 1.1 on | 35.68 mW | 35.68 mW | 23.79 mW (goal met) | 23.79 mW (goal met) |

Release 1.2 is the build of commit e25d75c (runs/2026-12-26-clock-spread.rst), one column per
sign-off configuration. Figures are sign-off's unless a row names another source. The views rows
are the delivered netlist, SPEF and standalone SDC timed by `make views-check`.

| Target | Specification | 1.2 base `petalite` | 1.2 ECO `petalite_eco` | 1.2 ECO at 125 MHz `petalite_eco_125` |
|---|---|---|---|---|
| Core clock | 8.5106 ns; 8.0 ns for the grade | setup slack +0.699 ns slow, +1.778 typical, +2.140 fast; TNS 0 | +0.697 / +1.778 / +2.140 ns | at 8.0 ns: +0.186 / +1.267 / +1.629 ns |
| Setup in the delivered views | 0 or more; at 117.5 MHz at least the flow-to-sign-off difference | func +0.670 / +1.739 / +2.109 ns | func +0.668 / +1.739 / +2.109 ns | func125 +0.157 / +1.228 / +1.599 ns |
| Flow minus sign-off, worst 100 setup endpoints at slow | recorded (`views-correlation`) | mean -0.015 ns, largest -0.030 ns | mean -0.015 ns, largest -0.030 ns | mean -0.015 ns, largest -0.030 ns |
| Hold | 0 or more with 40 ps (base) or 60 ps (ECO) | +0.233 / +0.148 / +0.086 ns | +0.210 / +0.128 / +0.066 ns | +0.210 / +0.128 / +0.066 ns |
| Hold in the delivered views | 0 or more | +0.201 / +0.114 / +0.064 ns | +0.181 / +0.093 / +0.051 ns | +0.181 / +0.093 / +0.051 ns |
| Core register insertion, slow | mean at most 2.60 ns, at most 21 levels, spread at most 0.50 ns | mean 2.444 ns, 14 to 20 levels, spread 0.390 ns (2.249 to 2.639 ns), own check clock_insertion | mean 2.444 ns, spread 0.379 ns (2.249 to 2.627 ns) | the ECO's database |
| Port registers, crossing means | within 300 ps of the mean; crossing means within 0.150 ns | within 0.139 ns slow, 0.057 ns fast; crossing means 0.011 and 0.071 ns apart | within 0.140 ns slow, 0.057 ns fast; crossing means 0.010 and 0.071 ns apart | the same |
| Clock slew | at most 150 ps at typical | 108.5 ps | 108.3 ps | 108.3 ps |
| Clock cells | | 1,697 (22 buf_16, 326 buf_8, 1,052 buf_4, 202 buf_2, 95 gates) | the base's | the base's |
| Hold buffers | under 10% of cell area | 1.95% (own check hold_buffers) | 1.97% | the ECO's |
| ECO size | at most 3% added or moved, tree, flops and SRAMs in place | | 72 cells added, none resized or moved, 0.13% (own check eco_check) | the same database |
| SRAM input transition | 0.5952 ns, 0.10 ns kept in hand | least margin 0.115 ns (search memory 1 `B_DIN[4]`, flow report of 6_final) | | |
| Outline | 2,817.12 x 1,878.66 um, 53% within 1 point | 5.292 mm2, 52.8% | 52.8% | 52.8% |
| Static IR drop | 2.5% | 0.093% (1.12 mV) | 0.093% (1.12 mV) | 0.099% (1.19 mV) |
| DRC, LVS, antennas | clean | 0 markers, LVS match, antennas pass; antenna probe at 200: **fails**, 2 gates at cumulative ratios of 201.3 and 200.1 | 0 markers, LVS match, antennas pass; antenna probe at 200: **fails** on the same 2 gates | the same GDS |
| Search and response cycles | at most 560 and 117,500 | 448 and 65,010 | RTL unchanged | 448 and 65,010 |
| Power on the workload | at most 30.0 mW | 23.89 mW (clock 8.19, flip-flops 11.32, logic 2.40, SRAMs 1.98) | 23.89 mW | 25.41 mW at 8.0 ns (clock 8.71, flip-flops 12.04) |
| Cells | | 39,306 synthesized, 56,165 placed | 56,237 placed | the same |

The first build of release 1.2, of commit c19c530 (runs/2026-12-26-release-1.2.rst), gave SIGNOFF
PASS on the base and the ECO with +0.759 ns of setup at the slow corner, and failed the own
clock-insertion check on both with a core spread of 0.568 ns.

Power by cell class, from sign-off's `power/instances.tsv` split by `scripts/power_breakdown.py`
with the class list of each revision's final database, in mW:

| Class | 1.0 base | 1.0 ECO | 1.1 base | 1.1 ECO |
|---|---|---|---|---|
| Clock tree (clock gates, and buffers and inverters with a clock on their output) | 16.867 | 16.863 | 8.125 | 8.119 |
| Flip-flops | 14.464 | 14.464 | 11.311 | 11.309 |
| Repeaters | 1.461 | 1.473 | 1.485 | 1.509 |
| Hold cells | 0.126 | 0.126 | 0.106 | 0.106 |
| SRAMs | 1.980 | 1.980 | 1.979 | 1.979 |
| Logic | 0.784 | 0.776 | 0.780 | 0.765 |
| Total | 35.681 | 35.681 | 23.785 | 23.787 |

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

Both passed every release bar, the check `record` included, with nothing open. To rebuild release
1.0, check out d92e8c2 and run `make signoff THREADS=8` in an empty build folder. The limits of that
commit have no power goal; with the limits of today's checkout, its 35.68 mW misses the 30 mW goal.

Release 1.1 is the build of commit 301c1d1 (runs/2026-12-26-third-build.rst). It builds the core
clock tree by plan, with buf_4 leaves, buf_8 branches and delay balancing, and gates 780 idle
flip-flops, which brings the workload's power from 35.68 to 23.79 mW, under the 30 mW goal. The
die is held at release 1.0's outline. One `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a
clean checkout of that commit, in an empty build folder, ended with exit status 0:

    SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_check: 122 added, 0 removed, 0 resized, 0 moved; 0.21%, limit 3.00%; PASS

and every own check and the views checks of both revisions passed. `signoff run --release` then
ran on both configurations, in the same clone, against the runs/signoff.csv that this run
recorded:

    SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults

Both passed every release bar, the checks `goals` (power at most 30 mW) and `record` included,
with nothing open.

To rebuild release 1.1, check out 301c1d1 and run `make signoff THREADS=8` in an empty build
folder. Two earlier builds of release 1.1 did not make the release: that of 5d267dd passed sign-off
and every own check, but with a die 1.92 um narrower than release 1.0's
(runs/2026-12-26-release-1.1.rst), and that of a568a5d, at the fixed outline, failed the own
clock-insertion check on the two clocks' crossing registers (runs/2026-12-26-second-build.rst).
The first, of e5c8897, failed sign-off on transition and hold in the banks
(runs/2026-12-26-first-build.rst). The tree plan is in the specification's clocking section, the
gated registers in runs/2026-12-26-gating.rst, and the clock-tree work in
runs/2026-12-26-clock-tree.rst.

Release 1.2 is the build of commit e25d75c (runs/2026-12-26-clock-spread.rst). Every stage from
placement to the ECO repairs the layout for 8.0 ns, SRAM read registers sit at their read-data pins,
clock gates are copied for far groups of their registers, and SRAM inputs are protected against
the metal inside the macro. The tree stage hangs clock loads that their driver reaches only over
an SRAM on taps on their own side, clocks are routed on Metal2 to Metal5, and the repair rounds
keep the routes of the clock nets that they do not change. The RTL and the synthesized netlist
are release 1.1's. One `make signoff THREADS=12 SIGNOFF_ARGS=--record` from a clean checkout of
that commit, in an empty build folder, ended with exit status 2, from the own antenna probe:

    SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_check: 72 added, 0 removed, 0 resized, 0 moved; 0.13%, limit 3.00%; PASS
    clock_insertion: slow core_clk: flip-flops 5609, mean 2.444 ns, 2.249 to 2.639 ns, spread 0.390 ns (limit 0.500 ns): ok

The own antenna probe at 200 failed on both databases, on the same two gates:

    antenna probe: gate near (2105.6, 1251.8) um, cumulative ratio 201.3, 4 rules (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    antenna probe: gate near (644.5, 1321.4) um, cumulative ratio 200.1, 4 rules (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)

The first lies among a mux2 and two repeaters by the gap between banks 2 and 3, the second at a
clock delay buffer in region A. Sign-off's antenna check and the flow's passed. Every other own
check passed on both databases, the clock-insertion check with a spread of 0.390 ns on the base
and 0.379 ns on the ECO. The views checks and the comparison of every standalone SDC with its source
constraints passed on both revisions, the ECO's at 125 MHz included, and the correlation covers
the base, the ECO and the grade. `signoff run --release` then ran on all three configurations
against the runs/signoff.csv that this run recorded:

    SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS petalite_eco_125: 31 passed; not applicable: rebuilt, levels, faults

To rebuild release 1.2, check out e25d75c and run `make signoff THREADS=12` in an empty build
folder. The commits after it change only documents, run records, runs/signoff.csv,
signoff/pending and scripts/integration_figures.py, which reads a build's reports for
doc/integration.rst. The first build of release 1.2, of c19c530, gave SIGNOFF PASS on the base and
the ECO but failed the own clock-insertion check with a core spread of 0.568 ns
(runs/2026-12-26-release-1.2.rst). Before it, the builds of 0b1d0e1 and 49531cd were stopped
after the repair rounds put weak repeaters on the bank enables (runs/2026-12-26-125-builds.rst),
and the timing plan at 8.0 ns is in runs/2026-12-26-125-plan.rst.

The power estimate before routing (`make power`) read 23.73 mW at the tree stage of the release 1.1
build, 0.2% under sign-off's 23.79 mW, and 23.94 mW (+0.7%) on the final database with the flow's
typical extraction.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one flow stage each, checkpoints in build/petalite/ (`route` includes two repair rounds on the extracted routes); `final` writes the core clock spread of every stage to reports/clock_spread.txt |
| `make views` | the base's hand-off views: GDS, LEF, netlist, SPEF and Liberty at the slow, typical and fast corners, and a standalone SDC for each mode and corner |
| `make views-check` | loads each view as chip integration would, prints its worst slack and fails on a negative one |
| `make -f scripts/views.mk views-correlation` | the flow's slack on the delivered views against sign-off's own slack, per corner, over the 100 endpoints that sign-off makes worst (after a sign-off run); `CORRELATION_MODE=func125` with `GRADE=125 CORE_PERIOD=8.0` and the grade's `SIGNOFF_OUT` takes the grade |
| `make -f scripts/views.mk views-sdc-check` | each standalone SDC timed against its source constraints on the same netlist and parasitics |
| `make eco`, `eco-views`, `eco-check` | the ECO on the base's routed database in build/petalite_eco/, its views, and the count of changed cells against the base |
| `make signoff` | the base and the ECO from clean build folders, `signoff run` on signoff/petalite.toml, signoff/petalite_eco.toml and signoff/petalite_eco_125.toml, the views checks and the standalone SDCs against their source (the ECO's also at 125 MHz), the correlation of the base, the ECO and the grade, and the own checks of both databases (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `python3 scripts/integration_figures.py BUILD` | prints every build-dependent figure of doc/integration.rst from a build folder (`build` for this checkout), with the file it came from, and fails on a missing report |
| `make own-checks` | the checks that `signoff` does not make (scripts/checks.mk), the antenna probe at a ratio of 200 among them; `CHECK_DB` names another database |
| `make antenna-probe` | the kit's antenna deck, made stricter, on `CHECK_GDS` (about 15 minutes); lists flagged gates, and fails above `ANTENNA_LIMIT` if that is set |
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

The RTL was frozen at commit 10dff30. A later RTL change needs a reason from a report, a review or
a failing test, and is named in its commit message. Release 1.1 gates 780 idle flip-flops behind
24 new clock gates, each commit citing release 1.0's sign-off power report
(runs/2026-12-26-gating.rst). The bench passes all 12 runs with 99.3% line and 98.2% branch
coverage, and 28 of 30 and 20 of 20 mutants are caught. The two survivors are shown in
doc/test_plan.rst to be equivalent at the ports. The bank's forwarding cases are asserted by a
checker bound to the bank, which `make own-checks` builds and runs, because sign-off's bench does
not accept `bind`.

Releases 1.0 and 1.1 are signed off with nothing open. Release 1.2 is not signed off:
`signoff/pending` lists the own antenna probe's two gates over a cumulative ratio of 200 on both
revisions. The fix, diodes on those two nets, needs a new build. No RTL changed for release 1.2, so the freeze of
release 1.1 stands for both of its revisions.

Known weaknesses:

- The flow balances the core tree on placement estimates and once more on the first extraction,
  by delay only. A branch that routing makes slow can still set the spread, and the whole tree is
  then delayed towards it in the next build of the tree.
- The butterfly, search and bank read-word pipelines (1,093 flip-flops, 5.7 mW in release 1.0)
  stay on the free clock, since the RTL gives them no enable.
- Sign-off's bench does not accept `bind`, so the bank's forwarding assertions run as an own check
  and not in sign-off's bench.
- The 0.8 ns transition limit of the ECO reaches sign-off only through the ECO constraints'
  `set_max_transition`, since the locked limits fix `max_slew_ns` at 1.2.
- The tree stage hangs clock loads behind the SRAMs on taps on their own side, but one load, the
  ingress capture leaf 649 um round the history macros, is left to the router and has the worst
  clock slew, 0.243 ns at the slow corner (0.183 ns at typical).
- The repair rounds give back the routes of clock nets that the incremental global router tore up
  (2 in the first round of the release build), but a clock net whose pins a round changes is
  routed again in what the signal nets have left.
- Sign-off times with the flow platform's copy of the standard-cell Liberty (revision 0.1.3), the
  flow and the views with the kit's (revision 0.1.4). The views therefore read setup up to
  0.030 ns worse than sign-off on one endpoint at the slow corner (release 1.2 build of e25d75c).
- The LEF's partial metal areas count every shape of a pin's net on each layer, even pieces that
  reach the pin only through a higher layer, and overlaps twice.
- scripts/correlation.tcl and scripts/views_check.tcl each keep a small wrapper that runs a tool
  command and fails on its error, with the same lines in both.
