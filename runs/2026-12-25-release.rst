Sign-off of both revisions from a clean checkout
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 49a5e35, with its
own empty build folder. The base stages, the base's views and its ``signoff run`` ran at that
commit. Before the ECO stage began, commit 84847bd was pulled into the clone: it removes
``placement`` from the ECO's ``[frozen]`` table, after a trial ECO had shown that setup repair can
shift a resized cell by a site, which the specification allows (``runs/2026-12-25-eco-trial.rst``).
No other file changed, so the ECO stage, its views and its sign-off ran with the scripts of
49a5e35 and the configuration of 84847bd.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL petalite (not signed off): 26 passed; failed: clocks, electrical, goals;
       not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL petalite_eco (not signed off): 29 passed; failed: clocks;
       not applicable: rebuilt, levels, faults, record

The base's ``goals`` check failed only on the two pending rows of the old throughput goals, which
now pass (448 and 65,010 cycles against 560 and 117,500, and a die of 5,292,411 um2 against
5,300,000); the rows are removed. The capacitance row is removed for the same reason.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_hop_accumulator.g_bank[1].u_bank.u_real.u_macro/B_ADDR[8]
       0.8341 ns (at most 0.5952), u_hop_accumulator.g_bank[1].u_bank.u_real.u_macro/B_DIN[3] 0.6056 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_hop_accumulator.g_bank[1].u_bank.u_real.u_macro/B_ADDR[8]
       0.4913 ns (at most 0.476)
   fail slew/func/typ_1p20V_25C: 205.75 ps (at most 150), u_ingress.g_sector[0].a_read_pending$_DFF_PN0_/CLK;
       2 of 5737 pins over

Both misses of the base were caused by the flow of this change, and both are read from the routed
database:

- ``B_ADDR[8]`` of bank 1's real macro is driven by ``wire29228``, a ``buf_1`` that the second
  repair round's ``repair_design`` put in front of it, 313 um away. That round judged the new net
  on placement estimates, and no extraction followed it. The strengthening step, which works on
  the extracted wires, ran after ``repair_design`` and so never saw the net. ``B_DIN[3]`` and
  ``B_DIN[4]`` are driven by ``a21oi_1`` gates about 110 um away and came out at 0.606 and 0.598 ns.
- The captured-read flops ``a_read_pending`` of sectors 0 and 1 were port registers that arrived
  late, and the first repair round moved them onto an earlier tap, ``clknet_leaf_549``. The tap's
  buffer stands 413 um away, north of tone history 1, and the wire runs round the macro to the
  channel below. In ``5_route.odb`` they hung on the repeater ``wire22924`` beside them.

The ECO keeps the clock tree as the base left it, so it carries the clock miss. Its own repair
buffers every net over 0.8 ns or its own limit at the driver, and it passed ``electrical``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless stated)
     - Base ``petalite``
     - ECO ``petalite_eco``
   * - Setup WNS slow / typical / fast (ns)
     - +0.138 / +1.696 / +2.073
     - +0.131 / +1.695 / +2.072
   * - Hold WNS slow / typical / fast (ns), both modes
     - +0.224 / +0.140 / +0.089
     - +0.198 / +0.117 / +0.069, with 60 ps
   * - TNS
     - 0
     - 0
   * - Slew pins over their limit
     - 3 slow, 1 typical (SRAM inputs)
     - 0
   * - Clock pins over the clock slew limit
     - 2 at typical, 205.75 ps
     - 2 at typical, 205.76 ps
   * - Cell area, utilization
     - 913,498 um2, 53.5%
     - 915,240 um2, 53.5%
   * - Die
     - 2,817.12 x 1,878.66 um, 5.292 mm2
     - the same
   * - Static IR drop, power
     - 1.77 mV (0.147%), 35.7 mW
     - 1.77 mV (0.147%), 35.7 mW
   * - Views (flow extraction), setup / hold func slow, fast (ns)
     - +0.034 / +0.203, +2.036 / +0.059
     - +0.034 / +0.178, +2.035 / +0.050
   * - ECO room: pins between 0.8 and 1.2 ns, hold endpoints under 20 ps (flow)
     - 145, 0 slow and 0 fast
     -
   * - Own checks
     - all pass: scan shift (8 chains, 5,737 flops), four-state, hold cells 4.10%, outline 53.5%, TopMetal2, clock slew, port registers within 0.149 ns (slow), bank forwarding (12 runs)
     - all pass: the same, hold cells 4.11%, port registers within 0.153 ns; eco_check 117 added, 1 resized and moved (4.26 um), 0.20%

The ECO's first round added 98 ``buf_4``, 4 ``buf_8`` and 11 ``dlygate4sd3_1`` (114 cells, 235
nets routed again), and its second round 2 more delay cells. Before it, the base had 148 pins over
0.8 ns and a hold slack of +0.039 ns at the fast corner with 60 ps of uncertainty, and no
endpoint under 0. Sign-off counted 115 cells added, 1 resized, 1 moved and 422 nets routed again.

Stage times on 8 threads, in seconds (``signoff run`` is its wall time, which ends with drc):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Stage
     - ECO
   * - synthesis
     - 35
     - first round
     - 779
   * - floorplan, scan and grid
     - 8
     - extraction
     - 30
   * - global placement and scan chains
     - 149
     - second round
     - 363
   * - resize and detailed placement
     - 56
     - fill, GDS, extraction and timing
     - 141
   * - clock tree
     - 198
     - timing views
     - 47
   * - global routing
     - 598
     -
     -
   * - detailed routing
     - 1,534
     -
     -
   * - first repair round with its extractions
     - 945
     -
     -
   * - second repair round with its extractions
     - 744
     -
     -
   * - fill, GDS, extraction, timing and views
     - 231
     -
     -
   * - ``signoff run``
     - 1,847 (drc)
     - 1,834 (drc)

Fixes after the run
-------------------

Three changes to the repair rounds address both misses:

- A late port register is moved only onto a tap within 100 um of it
  (``flow/clock_arrivals.tcl``).
- The strengthening step runs before ``repair_design``, on the extracted wires, so that
  ``repair_design`` no longer puts an estimated ``buf_1`` in front of a net that the routes hold
  over its limit.
- An SRAM input over its own limit gets a ``buf_4`` of its own beside the pin, since no driver
  meets 0.595 ns over the 330 um from the column gap to bank 1's ``B_ADDR[8]``
  (``flow/route_repair.tcl``).

They were tried on the run's own ``5_route.odb`` and its extraction, copied to a trial folder:
both repair rounds, fill, GDS, extraction and the final report, at ``THREADS=6`` and ``10``. The
first try had only the first two changes and left ``B_ADDR[8]`` at 0.672 ns, since
``repair_design`` then put a new ``buf_1`` behind the strengthened driver. The second round was
then run again with all three, on the first try's ``5_3_repair.odb``:

.. code-block:: text

   clock tree: 0 port registers delayed and 3 moved to an earlier tap, of 6 late, by more than 0.20 ns
   route repair: 10 nets over a slew limit on the extracted routes strengthened
   route repair: 3 nets over a slew limit on the extracted routes strengthened
   6_final slow: setup WNS 0.022 ns, TNS 0.000 ns, hold WNS 0.200 ns
   6_final fast: setup WNS 2.017 ns, TNS 0.000 ns, hold WNS 0.070 ns
   eco room: 151 pins at either corner between 0.8 and 1.2 ns of slew, 0 over their own limits;
       hold endpoints under 20 ps: 0 slow, 0 fast

Sign-off on that database (``--only corners,parasitics,slack,clocks,electrical,routing,placement,
antenna``) passed all eight: setup +0.136 ns, hold +0.089 ns, 0 slew or capacitance pins over
their limits, and clock slew within 150 ps at the typical corner. A whole ``signoff run`` on it
then followed, under a copy of ``signoff/petalite.toml`` named ``petalite_r2`` that points at the
trial folder:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1649 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for petalite_r2: run once with --record, and commit it
   SIGNOFF FAIL petalite_r2 (not signed off): 29 passed; failed: record; not applicable: frozen,
       rebuilt, levels, faults

Every check of the design passed. ``record`` failed only because the copied configuration has a
name of its own, with no row in ``runs/signoff.csv``. This is a trial from the release's detailed
routes, not a clean build, and the ECO was not run on it. The next ``make signoff`` from a clean
checkout has to show both revisions with these changes.
