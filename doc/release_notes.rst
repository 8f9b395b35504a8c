==========================
Petalite-NPD release notes
==========================

Petalite-NPD is a three-sector NB-IoT NPRACH detector with narrowband interferer excision, built
as one flat block, ``petalite``, in IHP SG13G2, with the base revision ``petalite``, the ECO
revision ``petalite_eco`` and, from release 1.2, also the 125 MHz grade ``petalite_eco_125``.
These notes list the releases of the block, the builds that made them and the builds that did not
make a release.


Release 1.0
-----------

Release 1.0 is the build of commit d92e8c2 (runs/2026-12-25-release-3.rst) and is signed off for
both revisions. One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of that
commit ended with exit status 0 and printed::

    SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_check: 116 added, 0 removed, 1 resized, 1 moved; 0.20%, limit 3.00%; PASS

Every own check passed on both databases. ``signoff run --release`` then ran on both
configurations against the runs/signoff.csv that this run recorded::

    SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults

Both passed every release bar, the check ``record`` included, with nothing open.

To rebuild release 1.0, check out d92e8c2 and run ``make signoff THREADS=8`` in an empty build
folder. The specification's limits at that commit have no power goal. Against the specification's
limits in today's checkout, its 35.68 mW misses the 30 mW goal.


Release 1.1
-----------

Release 1.1 is the build of commit 301c1d1 (runs/2026-12-26-third-build.rst) and is signed off for
both revisions. It builds the core clock tree by plan, with buf_4 leaves, buf_8 branches and delay
balancing, and gates 780 idle flip-flops. This brings the workload's power from 35.68 to 23.79 mW,
under the specification's 30 mW goal. The die is held at release 1.0's outline. One
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of that commit, in an empty
build folder, ended with exit status 0 and printed::

    SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_check: 122 added, 0 removed, 0 resized, 0 moved; 0.21%, limit 3.00%; PASS

Every own check and the views checks of both revisions passed. ``signoff run --release`` then ran
on both configurations, in the same clone, against the runs/signoff.csv that this run recorded::

    SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults

Both passed every release bar, the checks ``goals`` (power at most 30 mW) and ``record``
included, with nothing open.

To rebuild release 1.1, check out 301c1d1 and run ``make signoff THREADS=8`` in an empty build
folder. The tree plan is in the clocking section of doc/specification.rst, the gated registers are
listed in runs/2026-12-26-gating.rst, and the clock-tree work is recorded in
runs/2026-12-26-clock-tree.rst.

Three earlier builds of release 1.1 did not make the release:

- The first, of e5c8897, failed sign-off on transition and hold in the banks
  (runs/2026-12-26-first-build.rst).
- The build of 5d267dd passed sign-off and every own check, but its die was 1.92 um narrower than
  release 1.0's (runs/2026-12-26-release-1.1.rst).
- The build of a568a5d, at the fixed outline, failed the own clock-insertion check on the two
  clocks' crossing registers (runs/2026-12-26-second-build.rst).


Targets and measured results
----------------------------

Figures come from the ``make signoff`` runs named in the column heads, with sign-off's own
extraction and 5% OCV, unless a row names another source. Slack is the worst over both modes.
Release 1.0 is the build of commit d92e8c2 (runs/2026-12-25-release-3.rst). The release 1.1
columns are the build of commit 301c1d1 (runs/2026-12-26-third-build.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0 base ``petalite``
     - 1.0 ECO ``petalite_eco``
     - 1.1 base ``petalite``
     - 1.1 ECO ``petalite_eco``
   * - Core clock, slow corner (1.08 V, 125 C)
     - 8.5106 ns
     - setup slack +0.164 ns slow, +1.694 typical, +2.072 fast; TNS 0
     - +0.180 ns slow, +1.695 typical, +2.072 fast; TNS 0
     - +0.027 ns slow, +1.595 typical, +2.050 fast; TNS 0
     - +0.066 ns slow, +1.595 typical, +2.050 fast; TNS 0
   * - Hold
     - slack 0 or more with 40 ps (base) or 60 ps (ECO) of uncertainty
     - +0.225 slow, +0.140 typical, +0.086 ns fast
     - +0.209 slow, +0.120 typical, +0.066 ns fast
     - +0.224 slow, +0.143 typical, +0.084 ns fast
     - +0.223 slow, +0.127 typical, +0.064 ns fast
   * - Setup uncertainty
     - 255 ps
     - in both SDCs
     - in both SDCs
     - in both SDCs
     - in both SDCs
   * - Core-net transition
     - 1.2 ns base, 0.8 ns ECO
     - 0 pins over at any corner
     - 0 pins over 0.8 ns or their own limit
     - 0 pins over at any corner
     - 0 pins over 0.8 ns or their own limit; worst wire26219/A at 0.7126 ns, slow
   * - SRAM input transition
     - each pin's own 0.5952 ns, 0.10 ns kept in hand by the flow from 1.1 on
     - least margin 2 ps (bank 3 ``B_DIN[4]``, 0.5931 ns)
     -
     - least margin 0.108 ns at the slow corner (bank 1 ``u_real`` ``B_DIN[6]``, flow report of
       6_final); at sign-off 0.4873 ns against 0.5952 at slow and 0.2868 against 0.476 at typical
     - 0.4873 ns against 0.5952 at slow, 0.2868 against 0.476 at typical (sign-off)
   * - Pin capacitance
     - each pin's Liberty limit
     - met; largest SRAM output load 22.2 fF (at most 64)
     - met
     - met; largest SRAM output load 26 fF (at most 64)
     - largest SRAM output load 26 fF
   * - Clock slew
     - sign-off's clock check
     - 100.70 ps at most, typical corner (at most 150)
     - 100.57 ps
     - 108.62 ps at most, typical corner (at most 150)
     - 108.35 ps
   * - Core register insertion, slow
     - spread at most 0.50 ns from 1.1 on (own check clock_insertion)
     - mean 2.830 ns, spread 1.640 ns
     - mean 2.828 ns, spread 1.647 ns
     - mean 2.701 ns, 2.524 to 2.935 ns, spread 0.411 ns (own check clock_insertion)
     - mean 2.702 ns, spread 0.407 ns
   * - Core register insertion, fast
     -
     - mean 1.202 ns, spread 0.737 ns
     - mean 1.201 ns, spread 0.739 ns
     - mean 1.118 ns, spread 0.218 ns
     - mean 1.118 ns, spread 0.218 ns
   * - Port registers from the mean of all registers
     - 2% of the period or 300 ps
     - within 0.233 ns slow, 0.105 ns fast (own check clock_insertion)
     - within 0.231 ns slow, 0.104 ns fast
     - within 0.124 ns slow, 0.090 ns fast; crossing means 0.079 ns apart slow, 0.052 ns fast
       (limit 0.150)
     - within 0.124 ns slow, 0.090 ns fast; crossing means 0.077 and 0.052 ns apart
   * - Clock cells
     -
     - 2,616 (120 buf_16, 2,086 buf_8, 9 buf_4 and buf_2, 349 inverters, 52 gates)
     - the base's
     - 1,675 (28 buf_16, 379 buf_8, 1,025 buf_4, 167 buf_2, 76 gates)
     - the base's
   * - Hold buffers
     - under 10% of cell area
     - 4.08% (5,139 cells, own check hold_buffers)
     - 4.10% (5,151 cells)
     - 2.99% (3,600 cells)
     - 3.00% (3,607 cells)
   * - ECO size
     - at most 3% added or moved, tree, flops and SRAMs in place
     -
     - 116 cells added, 1 resized and moved by 4.26 um, 0.20% (own check eco_check)
     -
     - 122 cells added, none resized or moved, 0.21% (own check eco_check); tree, flops and SRAMs
       unchanged
   * - Outline
     - rectangle 1.5:1, 53% utilization within 1 point, die at most 5.3 mm2
     - die 2,817.12 x 1,878.66 um (5.292 mm2, 1.500:1), 53.5%
     - the same outline, 53.5%
     - die 2,817.12 x 1,878.66 um (5.292 mm2, 1.500:1), 52.7%
     - the same outline, 52.7%
   * - Static IR drop
     - 2.5% per rail
     - 0.148% (1.77 mV), with the supply pins as ideal sources
     - 0.148%
     - 0.104% (1.25 mV)
     - 0.104% (1.25 mV)
   * - DRC, LVS, antennas
     - clean
     - 0 markers, LVS match, antennas pass
     - 0 markers, LVS match, antennas pass
     - 0 markers, LVS match, antennas pass
     - 0 markers, LVS match, antennas pass
   * - Search cycles
     - at most 560 (one butterfly)
     - 448 (bench workload run)
     - RTL unchanged
     - 448 (bench workload run)
     - RTL unchanged
   * - Response cycles
     - at most 117,500 (1 ms)
     - 65,010 (bench workload run)
     - RTL unchanged
     - 65,010 (bench workload run)
     - RTL unchanged
   * - Cell count
     - about 31,000 planned, 39,000 at one butterfly
     - 39,821 synthesized without buffers, 59,920 placed
     - 60,036 placed
     - 39,306 synthesized without buffers, 57,315 placed
     - 57,437 placed
   * - Power on the workload
     - at most 30.0 mW from 1.1 on
     - 35.68 mW
     - 35.68 mW
     - 23.79 mW (goal met)
     - 23.79 mW (goal met)


Power
-----

The table splits sign-off's ``power/instances.tsv`` by ``scripts/power_breakdown.py``, with the
class list of each revision's final database, in mW. The 1.0 columns are the build of commit
d92e8c2 (runs/2026-12-25-release-3.rst), and the 1.1 columns are the build of commit 301c1d1
(runs/2026-12-26-third-build.rst).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 base
     - 1.0 ECO
     - 1.1 base
     - 1.1 ECO
   * - Clock tree (clock gates, and buffers and inverters with a clock on their output)
     - 16.867
     - 16.863
     - 8.125
     - 8.119
   * - Flip-flops
     - 14.464
     - 14.464
     - 11.311
     - 11.309
   * - Repeaters
     - 1.461
     - 1.473
     - 1.485
     - 1.509
   * - Hold cells
     - 0.126
     - 0.126
     - 0.106
     - 0.106
   * - SRAMs
     - 1.980
     - 1.980
     - 1.979
     - 1.979
   * - Logic
     - 0.784
     - 0.776
     - 0.780
     - 0.765
   * - Total
     - 35.681
     - 35.681
     - 23.785
     - 23.787

The power estimate before routing (``make power``) read 23.73 mW at the tree stage of the release
1.1 build of commit 301c1d1 (runs/2026-12-26-third-build.rst), 0.2% under sign-off's 23.79 mW,
and 23.94 mW (+0.7%) on the final database with the flow's typical extraction. On release 1.0 the
estimate was within 0.2% of sign-off's 35.68 mW at 4_cts and 0.8% at 6_final
(runs/2026-12-26-power.rst).


Release 1.2
-----------

Release 1.2 is the build of commit d0f1cf2 (runs/2026-12-27-antenna-margin.rst) and is signed
off for all three configurations. Every stage from placement to the ECO repairs the layout for
8.0 ns, and the ECO database is also signed off as the 125 MHz grade. The tree stage hangs clock
loads that their driver reaches only over an SRAM on taps on their own side, clocks are routed on
Metal2 to Metal5, the repair rounds keep the routes of the clock nets that they do not change, and
antennas on routed wires are repaired to 90% of the kit's cumulative ratio. The RTL and the
synthesized netlist are release 1.1's. One ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from
a clean checkout of that commit, in an empty build folder, with ``signoff/pending`` empty, ended
with exit status 0 and printed::

    SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_check: 68 added, 0 removed, 0 resized, 0 moved; 0.12%, limit 3.00%; PASS
    clock_insertion: slow core_clk: flip-flops 5609, mean 2.444 ns, 2.255 to 2.623 ns, spread 0.368 ns (limit 0.500 ns): ok
    antenna probe: PASS (no ratio over 200)

Every own check passed on both databases, the antenna probe at 200 among them with no gate
flagged. ``signoff run --release`` then ran on all three configurations, in the same clone,
against the runs/signoff.csv that this run recorded::

    SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS petalite_eco_125: 31 passed; not applicable: rebuilt, levels, faults

To rebuild release 1.2, check out d0f1cf2 and run ``make signoff THREADS=12`` in an empty build
folder. Its figures are in the README.

The timing plan at 8.0 ns is in runs/2026-12-26-125-plan.rst. These builds of release 1.2 came
before the release build:

- The builds of 0b1d0e1 and 49531cd were stopped after the repair rounds put weak repeaters on the
  bank enables (runs/2026-12-26-125-builds.rst).
- The build of c19c530 gave SIGNOFF PASS on the base and the ECO, with +0.759 ns of setup at the
  slow corner, and failed the own clock-insertion check with a core spread of 0.568 ns
  (runs/2026-12-26-release-1.2.rst).
- The build of e25d75c gave SIGNOFF PASS, and ``signoff run --release`` passed, on all three
  configurations. It failed the own antenna probe at a cumulative ratio of 200 on two gates, at
  201.3 and 200.1, on both databases (runs/2026-12-26-clock-spread.rst).


Derivative petalite_b2, first full pass
---------------------------------------

The derivative with two butterflies is not released. Its RTL is frozen at 2c9b675, and its first
full pass, from the tree stage at 21e7ae3, reached the final layout, the views and the ECO
``petalite_b2_eco``. Sign-off fails on both, on routing and LVS (four Metal5 shorts of one net
over transform memory 2), setup (-2.593 ns on the base and -6.850 ns on the ECO at the slow
corner) and slew, all of them in and round the gap between transform memories 2 and 3
(runs/2026-12-27-derivative-full-pass.rst). Hold, clock slew, power (22.99 mW), drop, DRC and the
goals pass.

Derivative petalite_b2, revised floorplan
-----------------------------------------

The build of the revised floorplan, with the scripts of d72ab63 from the frozen RTL of 2c9b675,
signs off both derivative revisions (runs/2026-12-27-derivative-floorplan.rst)::

    SIGNOFF PASS petalite_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_b2_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` passes on both. Setup at the slow corner is +0.480 ns on the base
and +0.578 ns on the ECO in sign-off, hold +0.079 and +0.059 ns at the fast corner, power 23.90
and 23.92 mW, and every own check passes on both databases (clock spread 0.387 ns, crossing means
0.059 ns, ECO 0.35% of the cells). Not met: the base's delivered views read +0.229 ns of setup at
the slow corner with the kit's cell Liberty, under the 0.27 ns floor, and the tree's mean
insertion (3.075 ns) and depth (19 to 26 levels) exceed the budget of 2.75 ns and 22 levels
derived from the die. The gates before detailed routing were missed too (global route -0.373 ns,
first extraction -0.710 ns at 8.0 ns against -0.15 ns). The derivative is not part of a release
yet.

Derivative petalite_b2, timing-driven placement
-----------------------------------------------

The build with the derivative placed timing-driven inside both fences and the tree's trunk and
balance fixed (scripts of c243144, runs/2026-12-28-derivative-timing-driven.rst) does not sign off
the base::

    SIGNOFF FAIL petalite_b2 (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL petalite_b2_eco (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The tree meets its budget (2.330 ns mean core insertion at the slow corner, 13 to 19 levels,
spread 0.404 ns, crossing means 0.038 ns apart), but one register group's delay buffer, 200 um
from its two registers, gives them 165.6 ps of clock slew at the typical corner against sign-off's
150 ps. Setup at the slow corner is +0.208 ns in sign-off and -0.004 ns in the base's delivered
views, on the ingress combiner, and +0.609 ns in the ECO revision's sign-off and +0.505 ns in its views, whose transition repair buffers the combiner's a22oi_1; the ECO keeps the tree and fails the same clock check. The build of d72ab63's scripts above stays the
derivative's signed-off build. A trial with the earlier routability-driven placement and the
fixed tree (not signed off) ended at -0.227 ns at 8.0 ns in the flow's report, against -0.514 ns
for the timing-driven placement (runs/2026-12-28-derivative-timing-driven.rst).

Build of the reset-crossing RTL
-------------------------------

Commit 520f307 changes the RTL of both designs. Neither in-reset synchronizer of the register
block is cleared by its own domain's reset any more, so a strobe at core edge 3 after a core
reset that an AXI reset overlaps starts the occasion with the shadow registers at 0, as the
interface description says (design review row 32).

The first builds of this RTL, in two clean clones of 520f307 side by side, signed off nothing
(runs/2026-12-28-reset-crossing-build.rst). The released block's tree hung bank 0's SRAMs on a
buf_4 leaf over 500 um away, whose slew failed sign-off's ``clocks`` check in all three
configurations (254.7 ps at typical against 150 ps) and whose late SRAM clock left the grade at
-0.206 ns of setup. The derivative's first repair round stopped in its incremental global route
on one overflowed gcell at the mouth of the channel between bank 0's real macro and search memory
0.

Sign-off builds of the reset-crossing RTL
-----------------------------------------

Four changes followed, and the builds that they made sign off
(runs/2026-12-29-reset-crossing-signoff.rst, runs/2026-12-29-sram-net-antennas.rst):

- An SRAM hangs on a net of the tree's leaf buffer only within ``balance_reach`` (200 um,
  519d581). Bank 0's SRAMs now hang on a buf_8 net.
- The derivative's repair rounds route their changed nets with 40% of Metal3 reserved instead of
  50% (``repair_routing_adjustments``, 9e7b759).
- On nets that reach an SRAM pin, a model of the kit's antenna deck puts a diode beside each cell
  input over 180 before each repair round's and ECO round's first detailed route, and the
  routing stages stop on a pin that the routed wire misses or, in the last ones, on an input over
  200 (e2d1e90). OpenROAD's checker puts an SRAM input's gate on the pin's layer where
  the kit's LEF joins it a level higher, and leaves out the macro's inner metal; on the base
  built at 519d581 it read 131.1 on a gate that the deck put at 230.9.
- The ECO no longer reads a list of diodes. eco/diode_list.tcl and eco/petalite_diodes.txt,
  outside the build, are the step and the list that ran at 7dd34ad on the base of 519d581.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Configuration
     - Built at
     - Sign-off
   * - ``petalite``
     - e2d1e90
     - SIGNOFF PASS, 28 passed; setup +0.705 ns at slow
   * - ``petalite_eco``
     - e2d1e90
     - SIGNOFF PASS, 29 passed; setup +0.706 ns at slow, hold +0.061 ns at fast
   * - ``petalite_eco_125``
     - e2d1e90
     - SIGNOFF PASS, 29 passed; setup +0.196 ns at slow at 8.0 ns
   * - ``petalite_b2``
     - 9e7b759
     - SIGNOFF PASS, 28 passed; setup +0.502 ns at slow
   * - ``petalite_b2_eco``
     - 9e7b759
     - SIGNOFF PASS, 29 passed; setup +0.536 ns at slow, hold +0.063 ns at fast

Each ran with ``--record``, and ``signoff run --release`` in a run of its own: all five pass. Every
own check passes on both revisions of both designs, the antenna probe at 200 among them. The
derivative's base views read +0.260 ns of setup at slow with the kit's cell Liberty, under the
0.27 ns floor (sign-off +0.502 ns). The derivative was not laid out again with the antenna model;
on its final databases the model finds no cell input over 180 (highest 163.8).

Release 1.3, in progress
------------------------

Release 1.3 is defined as all five configurations built from one commit in one clean checkout;
the sign-off builds above came from two clones, at e2d1e90 and 9e7b759, and are not that
release. The work in them:

- Both designs share the reset-crossing RTL of 520f307.
- The global-route stage lifts the hard blockages while ``repair_design`` runs, whose own
  legalization could not place two repeaters that it planned in the middle of column C
  (DPL-0036, d608cbe). ``move_out_of_blockages`` then moves such cells into the column gap.
- The derivative's global placement is routability-driven (``place_timing_driven`` 0). The
  timing-driven placement inside the fences stays available; its routed slack was 0.29 ns worse.
- SRAM taps within ``balance_reach`` (519d581), the derivative's repair-round Metal3 reserve
  (9e7b759) and the antenna model on SRAM nets (e2d1e90), as above.
- The derivative's floorplan is sized from its cells: each transform macro sits back to back with
  its bank's inner macro and the band takes the rest of the column height (492.61 um, 0.659 mm2
  placeable), with no hard blockage. Fences hold the band's units (butterflies, read captures,
  operand and result registers, peak finder, and the logic only they read) in the band and the
  hop accumulator, issue control, normalizer and detector in column A's middle during global
  placement. ``make regions`` writes the region table and stops on any butterfly cell outside the
  band (runs/2026-12-27-derivative-floorplan.rst, the specification's region budget).
- The first full pass's workarounds are gone: ``REPAIR_ROUNDS``, ``reroute_without_clock_rules``
  and the guide clearing. Every configuration runs two repair rounds. The incremental route of a
  repair round or the ECO counts the clock rules that the router turns off, and the derivative
  stops on any such rule or on overflow (``reroute_rule_gate``); each repair round has a time
  limit (``REPAIR_TIME_LIMIT``, 4,500 s).
- SRAM read-data nets that timing-driven placement buffered are bypassed before their registers
  are moved to the pins (none in the released block, so its placement is unchanged).
- ``make views-check`` times every view with both cell Liberty revisions, the kit's 0.1.4 that the
  views are delivered with and the platform's 0.1.3 that sign-off reads. Release 1.2's views
  with both are in runs/2026-12-27-liberty-revisions.rst.
- The released placement's one cell in the other orientation is traced to the mirroring
  optimizer, whose choice for that cell follows the process's memory layout
  (runs/2026-12-27-mirroring-trace.rst).
- The derivative is placed timing-driven inside both fences. The nets with more loads than the
  fanout limit in two or more placement regions (21 on its floorplan, the core reset among them),
  on which the placer's rebuffering had stopped with RSZ-2008, are kept out of the placer's
  buffering, and with fences the placer's buffers stay virtual
  (runs/2026-12-28-derivative-timing-driven.rst).
- The derivative's tree repeats the clock trunk at 800 um and counts a delay buffer at its measured
  0.12 ns, which brings the mean core insertion at the slow corner from 3.075 ns to 2.330 ns behind 13 to
  19 levels (sign-off of the build in runs/2026-12-28-derivative-timing-driven.rst).
- The derivative's repair rounds may split and clone drivers for setup, besides sizing.
- ``make clock-spans`` lists every clock net of 200 um span or more on a routed database with its
  routed length and the transform macro it runs round.

Known weaknesses
----------------

- The flow balances the core tree by delay on placement estimates and once more on the first
  extraction, so a branch that routing makes slow can still set the spread.
- The butterfly, search and bank read-word pipelines (1,093 flip-flops, 5.7 mW in release 1.0)
  stay on the free clock, since the RTL gives them no enable.
- Sign-off's bench does not accept ``bind``, so the bank's forwarding assertions run as an own
  check (``make own-checks``) and not in sign-off's bench.
- One clock load, the ingress capture leaf ``clkbuf_leaf_30_core_clk`` 649 um round the history
  macros, is left to the router and has the worst clock slew, 0.238 ns at the slow corner in the
  own check on release 1.2's base.
- A clock net whose pins a repair round changes is routed again in what the signal nets have left.
- Sign-off times with the flow platform's copy of the standard-cell Liberty (revision 0.1.3), while
  the flow and the views use the kit's (revision 0.1.4).
- The views read setup up to 0.257 ns worse than sign-off over sign-off's 100 worst endpoints at
  the slow corner, on the accumulator's saved operands, and 0.369 ns on the butterfly's early sums
  further down (release 1.2 build, views-correlation). The cause is the line above: the kit's
  revision gives the pin capacitances ranges, which OpenSTA loads at their top on late arcs and at
  their bottom on early ones. With the platform's revision the views agree with sign-off within
  1 ps on every endpoint away from the ports (runs/2026-12-27-view-trace.rst).
- The LEF's partial metal areas count every shape of a pin's net on each layer, even pieces that
  reach the pin only through a higher layer, and overlaps twice.
- OpenROAD's antenna checker leaves out the Metal1 inside the cells' input pins, which the kit's
  deck counts, so the flow repairs routed wires to 180 and relies on the own probe for the GDS.
- ``repair_antennas -ratio_margin`` has no effect on routed nets in the installed OpenROAD, so the
  margin is set by lowering the routing layers' limits for the repair.
- The route repair rounds repair setup only below zero at 8.0 ns, so the flow's last setup slack at
  the grade's period depends on where the first round leaves the worst path.
- Placed timing-driven (``place_timing_driven`` 1), the derivative's fenced placement holds 21
  nets out of the placer's buffering, since the placer's rebuffering stopped with RSZ-2008 ("wire
  step options empty") on nets of that kind, and keeps the placer's buffers virtual, since kept
  ones belong to no fence. Its placed setup (-2.383 ns at 8.0 ns) is left to the resize, tree and
  global-route repairs, and both gates before detailed routing were missed (-0.539 and -0.904 ns
  against -0.15 ns). Placed for routability alone, as now, the builds of 520f307 and 9e7b759
  missed them too (-0.648 and -0.356 ns, -0.568 and -0.541 ns).
- The placer counts 258,401 um2 of fixed cells into every fence region whatever its box, so a
  fence must be that much larger than its cells need.
- The mirroring optimizer's choice for a cell can follow the process's memory layout, so a
  placement can differ between checkouts whose environments differ in size.
- The derivative's base of the timing-driven build reads -0.004 ns of setup at the slow corner in
  its delivered views and +0.208 ns in sign-off, under the 0.27 ns floor, on the ingress combiner:
  sector 0's read capture reaches the combining logic through eight repeaters that run west to the
  west band and back, and a one-size a22oi_1 there drives 350 um at 0.969 ns of slew. The ECO's
  transition repair buffers that gate (views +0.505 ns).
- In the timing-driven build a delay buffer that the balance put ahead of two registers 400 um
  apart stood 200 um from bank 1's ``forward_miss`` register and drove 424 um of clock wire,
  165.6 ps of slew at the typical corner against sign-off's 150 ps, so that build fails sign-off's
  ``clocks`` check. Each register of such a group now gets its own chain at the register; this was
  run through the tree stage only (worst clock slew there 0.257 to 0.191 ns at slow).
- The released block's first repair round turned the clock rule off two nets in release 1.2's
  build, the roots of banks 2 and 3's product clocks (GRT-0273), and routed them again. Bank 2's
  product registers are the block's earliest core registers (2.388 ns against 2.388 to 2.776 ns
  at slow), so a slower root moves them towards the mean and cannot widen the spread; the rule
  gate stays off for the released block (runs/2026-12-28-derivative-timing-driven.rst).
- scripts/correlation.tcl and scripts/views_check.tcl each keep a small wrapper that runs a tool
  command and fails on its error, with the same lines in both.
- The SRAMs hang on the clock tap whose arrival comes nearest their target, and the distance
  counts only 20 ps per 100 um. A leaf buffer's net is now taken only within ``balance_reach``;
  other taps, buf_8 and larger, may still lie farther.
- The antenna model covers only nets that reach an SRAM pin; elsewhere the flow relies on
  OpenROAD's checker and the 10% margin. It takes a pin as joined where the pin's bounding box
  meets a shape of the wire, and read 2.1 to 3.5 above the deck on the five gates compared. Its
  diodes go in only before a stage's first detailed route, so an input that a stage's own antenna
  rounds push over 180 waits for the next stage, and the last stages stop only over 200.
- The tracker's lower-half energy carry is tested only by the case bench
  (``tests/petalite_case_tb.sv``, case energy_carry), which sign-off runs as an extra bench for
  coverage and mutants but not at a release, since the main bench is locked. The case bench
  repeats the port declarations of ``tests/four_state_tb.sv``.
- ``wire_shapes`` in flow/antennas.tcl repeats the wire decoder of ``wire_areas`` in
  flow/antenna_lef.tcl; sharing one changes the finish stage's script and was left for a full
  build.
- The derivative's repair rounds reserve less of Metal3 than its global route, which only one
  single-gcell overflow has justified; the column gaps at the mouths of the 20 um channels
  between the bank and search macros stay crowded with long-wire repeaters.
