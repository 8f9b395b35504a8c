Third sign-off of both revisions from a clean checkout
======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit d92e8c2, with its
own empty build folder, and nothing was pulled into the clone during the run. It ended with exit
status 0. Up to detailed routing the flow is that of the second clean run
(``runs/2026-12-25-release-2.rst``); the repair rounds move late port registers under the rule of
d92e8c2, and the own clock-insertion check measures from the mean of all registers.

Afterwards, in the same clone, ``make -f scripts/views.mk views-sdc-check`` compared the
standalone constraints of both revisions with their source, and ``signoff run --release`` ran on
each configuration (below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_check: 116 added, 0 removed, 1 resized, 1 moved; worst displacement 4.26 um (_60195_);
       added and moved 0.20% of the base's cells, limit 3.00%; frozen in the base: 13 SRAMs,
       2566 clock cells, 52 clock gates, 5737 flops, 2179 clock nets; PASS

Every own check passed on both databases: scan shift (8 chains, 5,737 flops), four-state, hold
cells, outline, TopMetal2 spacing, clock slew, clock insertion and bank forwarding (12 runs, every
case reached). ``signoff/pending`` is empty.

The repair rounds' moves of late port registers:

.. code-block:: text

   5_4_repair.log: clock tree: 0 port registers delayed and 3 moved to an earlier tap, of 6 late, by more than 0.20 ns
   5_6_repair.log: clock tree: 0 port registers delayed and 0 moved to an earlier tap, of 4 late, by more than 0.20 ns
   clock_insertion: slow core_clk: port 199 registers, mean 2.741 ns, 2.597 to 3.030 ns,
       within 0.233 ns of the mean of all registers (window 0.300 ns): ok

After the first round, read on its own extraction, sector 0's and sector 1's ``a_read_pending``
stayed on the repeater ``wire22924`` at 0.19 ns after the port registers' mean, and bank 0's
``imag_word[0]``, ``[1]``, ``[3]`` and ``[4]`` hung on ``clknet_7_64_0`` at 3.006 ns, 0.27 ns after
it (from 3.14 ns on ``clknet_leaf_547``).

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME`` ran on both
configurations in the same clone, against the runs/signoff.csv that this run had recorded:

.. code-block:: text

   SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both (17 of 17 figures within 2% of the record).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless stated)
     - Base ``petalite``
     - ECO ``petalite_eco``
   * - Setup WNS slow / typical / fast (ns), func
     - +0.164 / +1.694 / +2.072
     - +0.180 / +1.695 / +2.072
   * - Setup WNS slow / typical / fast (ns), shift
     - +14.590 / +16.750 / +17.945
     - +14.590 / +16.750 / +17.945
   * - Hold WNS slow / typical / fast (ns), both modes
     - +0.225 / +0.140 / +0.086
     - +0.209 / +0.120 / +0.066, with 60 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - Slew, worst against its own limit, slow
     - 0 pins over; bank 3 imaginary ``B_DIN[4]`` 0.5931 ns (at most 0.5952)
     - 0 pins over 0.8 ns or their own limit; the same SRAM pin
   * - Clock-pin slew at typical
     - 100.70 ps (at most 150)
     - 100.57 ps
   * - Port registers from the mean of all registers, slow
     - 0.233 ns (own check, at most 0.300; sign-off 0.2334, at most 0.5)
     - 0.231 ns (own check), 0.2320 (sign-off)
   * - Cell area, utilization
     - 913,469 um2, 53.5%
     - 915,203 um2, 53.5%
   * - Die
     - 2,817.12 x 1,878.66 um, 5.292 mm2
     - the same
   * - Hold cells (own check)
     - 4.08% (5,139 cells)
     - 4.10% (5,151 cells)
   * - Placed cells
     - 59,920
     - 60,036
   * - Static IR drop, power
     - 1.77 mV (0.148%), 35.7 mW
     - 1.77 mV (0.148%), 35.7 mW
   * - ECO room (flow): pins between 0.8 and 1.2 ns, hold endpoints under 20 ps
     - 152, 0 slow and 0 fast
     -
   * - Views (flow extraction), setup / hold func slow, typical, fast (ns)
     - 0.070 / 0.204, 1.648 / 0.122, 2.035 / 0.068
     - 0.102 / 0.188, 1.648 / 0.104, 2.035 / 0.050
   * - Standalone SDCs against their source (``views-sdc-check``)
     - 6 of 6, largest difference 0.1 ps
     - 6 of 6, largest difference 0.1 ps

The ECO's first round, before any change, read setup WNS -0.054 ns at the slow corner and hold
+0.048 ns at the fast corner with 60 ps of uncertainty, and 152 transition misses at 0.8 ns, in
its own timing on the base's extraction. It added 97 ``buf_4``, 5 ``buf_8`` and 6
``dlygate4sd3_1`` and resized 1 cell (225 nets routed again); its second round, on the first
round's extraction, added 6 ``dlygate4sd3_1`` (12 nets). After it the ECO's own timing read setup
+0.102 ns slow and +2.018 ns fast, hold +0.188 ns slow and +0.050 ns fast, and 0 pins over their
transition limit at either corner. Sign-off's frozen check counted 114 cells added, 1 resized, 1
moved and no change to ports, pins, pin order, outline, clock tree or logic.

Stage times on 8 threads, in seconds: synthesis 30, floorplan, scan and grid 7, global placement
and scan chains 151, resize and detailed placement 65, clock tree 218, global routing 571, detailed
routing 1,453, first repair round with its extractions 830, second 599, fill, GDS, extraction,
timing and views 166. ECO: first round 683, extraction 28, second round 320, fill, GDS, extraction,
timing and views 193. ``signoff run``: drc ended the base's at 1,687 s and the ECO's at 1,676 s.
