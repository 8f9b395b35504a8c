Sign-off builds of the reset-crossing RTL
=========================================

This record follows runs/2026-12-28-reset-crossing-build.rst. All builds here share the RTL of
520f307. Each ran in a clean clone under /var/cache with its own build folder; where a clone
started from an earlier build's databases, the databases were copied with their dates, every
committed file was dated before them, and only stages whose scripts had changed since were built
again.

Released block, build of 519d581
--------------------------------

Commit 519d581 hangs an SRAM on a leaf buffer's net only within ``balance_reach`` (200 um). The
clone of 519d581 took the global placement, resize and detailed placement of the build of d608cbe
(same RTL, same placement scripts) and ran ``make signoff-built THREADS=10 SIGNOFF_ARGS="--record
-j 6"`` from the tree stage on.

The tree stage hung bank 0's two SRAMs on ``net23677`` (tap arrival 2.513 ns for a target of
2.433 ns), and the other eleven SRAMs as before. Setup at 8.0 ns, slow corner, flow report:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Stage
     - Build of 519d581
     - Build of d608cbe
   * - 3_place
     - +0.310 (same database)
     - +0.310
   * - 4_cts
     - -0.007
     - -0.007
   * - 5_1_grt
     - -0.080
     - -0.135
   * - First extraction
     - +0.089
     - -0.210
   * - Second extraction
     - +0.142
     - -0.222
   * - 6_final
     - +0.146
     - -0.229

The worst path at 6_final is the ingress combiner (``u_ingress.g_sector[0].a_captured[16]`` to
``u_ingress.stage4_data[24]``, +0.146 ns), then bank 2's read captures (+0.157 ns). The core
registers' insertion at slow is 2.535 ns mean, 2.356 to 2.703 ns (spread 0.348 ns), at 16 to 21
levels; the history and transform SRAMs' clock pins sit at 13 to 15 levels.

Sign-off of that build, with ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Configuration
     - Verdict
     - Setup; hold at slow / typical / fast (ns)
   * - ``petalite``
     - SIGNOFF PASS (28 passed)
     - +0.704 / +1.642 / +2.052; +0.264 / +0.153 / +0.080
   * - ``petalite_eco``
     - SIGNOFF PASS (29 passed)
     - +0.705 / +1.642 / +2.052; +0.235 / +0.133 / +0.061
   * - ``petalite_eco_125``
     - SIGNOFF PASS (29 passed)
     - +0.195 / +1.132 / +1.542 at 8.0 ns; hold as the ECO

Clock slew at typical is 97.4 ps (97.5 ps in the ECO) against 150 ps. Every own check passed on
both databases except the antenna probe, which flagged one gate in each::

   antenna probe: gate near (2429.8, 1588.2) um, cumulative ratio 230.9, 5 rules (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
   antenna probe: FAIL (1 gates over a ratio of 200, worst 230.9)

The gate is the input of ``place17921``, a buf_1 repeater of the placement stage at (2429.3,
1587.6) um, on ``net26540``, which runs from ``wire26551`` (buf_4 at (2252.2, 1523.3) um) to this
gate and to bank 3's imaginary SRAM (``B_ADDR[2]``). The flow's antenna repair uses OpenROAD's
checker, which, like the kit's deck, credits a driver that only a higher metal joins, so the flow
does not see such a gate. (This cause was later found wrong: the checker reads the SRAM pin's gate
and inner metal wrongly, as runs/2026-12-29-sram-net-antennas.rst shows on this layout.)

ECO with an antenna diode, scripts of 7dd34ad
---------------------------------------------

Commit 7dd34ad lets the ECO's first round put a diode beside each gate that a list names,
eco/petalite_diodes.txt for this layout, which must match the layout within 10 um. Run on a copy
of that list whose place was 100 um off, the first round stopped as it should::

   Error: eco.tcl, 259 eco: place17921/A stands 100.0 um from the place in eco/petalite_diodes.txt

A clean clone of 7dd34ad took the base's databases of the build of 519d581 and built the ECO
again (``make eco-views THREADS=4``), then ran the ECO part of ``make signoff-built`` and, in
runs of their own, ``signoff run --release`` on all three configurations. The first round added
``eco_diode_0`` beside ``place17921/A``; its antenna repair added 3 diodes on routed wires.

The ECO took 1,702 s (first round) and 813 s (second round) at 4 threads. Against the routed
base, ``scripts/eco_check.py`` counted 99 cells added (0.18% of the base's), none removed, resized
or moved, and the tree, flops and SRAMs unchanged: PASS. Every own check passed on the ECO's
database, the antenna probe among them::

   antenna probe: PASS (no ratio over 200)

Sign-off with ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Configuration
     - Verdict
     - Setup; hold at slow / typical / fast (ns)
   * - ``petalite_eco``
     - SIGNOFF PASS (29 passed)
     - +0.707 / +1.642 / +2.052; +0.235 / +0.133 / +0.061
   * - ``petalite_eco_125``
     - SIGNOFF PASS (29 passed)
     - +0.196 / +1.132 / +1.542 at 8.0 ns; hold as the ECO

The ECO's views read +0.647 / +1.597 / +2.018 ns of setup and +0.214 / +0.115 / +0.050 ns of hold
at slow, typical and fast, and +0.136 ns of setup at slow at the grade's 8.0 ns. The base's rows
in runs/signoff.csv are those of the ``--record`` run of the build of 519d581 above, on the same
database.

With the base's rows written from that run and the ECO's from this one, ``signoff run --release``
ran on each configuration in a run of its own (``-j 3``, side by side)::

   SIGNOFF PASS petalite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS petalite_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS petalite_eco_125: 30 passed; not applicable: lock, rebuilt, levels, faults

A first try that gave ``--release`` and ``--record`` in one run stopped at once with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your own``.

Derivative, build of 9e7b759
----------------------------

The derivative's first repair round in the build of 520f307 stopped in its incremental global
route on one overflowed gcell at the west mouth of the 20 um channel between bank 0's real macro
and search memory 0 (runs/2026-12-28-reset-crossing-build.rst). The guides that the round left in
that gcell belong to 26 nets (7 with guides on Metal3 and 9 on Metal5, the horizontal layers).
The round had routed 13 of them again, 8 of those from repeaters in the east column gap (x =
2,135 to 2,169 um) through the channel to the stack of buf_8 repeaters at the west mouth (x =
1,422.7 um). The wires that stay in place cannot move aside, and the round reserved 50% of Metal3 as the
full global route does.

Two trials ran the same first round from that build's 5_route database, with the round's
incremental routes reserving 40% and 30% of Metal3 (``repair_routing_adjustments``), 4 threads
each. Both incremental routes kept every clock rule (381 of 381 nets) and left an empty congestion
report. The 30% trial was stopped there. The 40% trial ran to the end: antenna repair round 1 on
14 nets, 21 diodes, 0 nets left within 10% of the limit, 2,379 s. Commit 9e7b759 sets 40% for the
derivative; the released block keeps the global route's adjustments.

A clean clone of 9e7b759 took the build of 520f307's databases through 3_place (same RTL and
placement scripts) and ran ``make signoff-built CONFIG=petalite_b2 THREADS=7`` from the tree
stage on, then ``signoff run --release`` on both configurations in runs of their own.

Setup at 8.0 ns, slow corner, flow report: 4_cts -0.673, 5_1_grt -0.568 (no overflow), first
extraction -0.541, second -0.518, 6_final -0.251 ns, on ``u_search.noise_sum[23]`` and the
ingress combiner. The first round rebuilt 1,034 cells and routed 2,043 nets again; its incremental
route kept the rule on 380 of 380 clock nets with an empty congestion report, and the second
round on 379 of 379. The core registers' insertion at slow is 2.473 ns mean, spread 0.459 ns, at
15 to 20 levels; clock slew at typical is 131.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Configuration
     - Verdict
     - Setup; hold at slow / typical / fast (ns)
   * - ``petalite_b2``
     - SIGNOFF PASS (28 passed)
     - +0.502 / +1.480 / +1.965; +0.225 / +0.150 / +0.083
   * - ``petalite_b2_eco``
     - SIGNOFF PASS (29 passed)
     - +0.536 / +1.479 / +1.965; +0.205 / +0.130 / +0.063

``scripts/eco_check.py``: 271 added, 3 resized, 2 moved (0.39%), PASS. Every own check passed
on both databases (antenna probe: no ratio over 200; band routes: PASS). The base's views read
+0.260 ns of setup at slow with the kit's cell Liberty, under the 0.27 ns floor; the ECO's
+0.432 ns. ``signoff run --release``, each in a run of its own::

   SIGNOFF PASS petalite_b2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS petalite_b2_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - ``petalite`` at 519d581, 10 threads (s)
     - ``petalite_b2`` at 9e7b759, 7 threads (s)
   * - 4_cts
     - 359
     - 578
   * - 5_1_grt
     - 999
     - 861
   * - 5_route
     - 1,786
     - 2,806
   * - First repair round
     - 710
     - 2,040
   * - Second repair round
     - 655
     - 1,205
   * - 6_final, GDS
     - 47 + 6
     - 95 + 9
   * - ECO, two rounds
     - 1,702 + 813 (4 threads, 7dd34ad)
     - 1,672 + 1,215

The derivative's stages after 5_route ran beside the released block's sign-off runs.
