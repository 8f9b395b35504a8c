First build of release 1.1
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit e5c8897, with an
empty build folder. The ECO was stopped once the base's sign-off had failed, to give the next
build the cores, so the ECO revision was not signed off in this run.

Results
-------

The tree stage met its aims, and the power goal was met by a wide margin. Sign-off failed on
transition, capacitance and hold, all of them on the banks' product and forward logic:

.. code-block:: text

   4_cts slow core_clk: 5609 registers, insertion mean 2.529 ns, min 2.369, max 2.720, spread 0.351 ns
   6_final slow core_clk: 5609 registers, insertion mean 3.260 ns, min 3.062, max 3.803, spread 0.740 ns
   6_final: worst clock slew 0.841 ns at clkbuf_3_7__f_u_hop_accumulator.g_bank[3].u_bank.product_clk/A
   6_final: largest clock fanout 16 at clock_fanout23251/X
   FAIL  electrical   11 of 19 items passed
       fail slew/func/slow_1p08V_125C: 35 pins over; worst u_hop_accumulator.g_bank[3].u_bank.u_product_gate.u_gate/GATE 2.422 ns (at most 1.2)
       fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_hop_accumulator.g_bank[3].u_bank.read_pending$_DFF_PN0_/Q 361.8 fF (at most 300)
   FAIL  slack        33 of 39 items passed
       fail hold/func/fast_1p32V_m40C: -0.36571 ns (at least 0), u_hop_accumulator.g_bank[2].u_bank.product_increment$_DFF_PN0_/Q
            to u_hop_accumulator.g_bank[3].u_bank.product_real[13]$_DFF_PN0_/SCD; 27 of 12235 endpoints
   PASS  power        4 of 4 items passed

The verdict was ``SIGNOFF FAIL petalite (not signed off): 27 passed; failed: slack, electrical``.
DRC, LVS, antennas, IR drop (0.139%, 1.67 mV), the bench (448 search and 65,010 response
cycles), coverage (99.29% of lines, 98.18% of branches) and mutants (93.33%) passed.

Sign-off's power on the workload was 24.22 mW against 35.68 mW in release 1.0 and the goal of
30 mW, and its ``goals`` check passed. Split by ``scripts/power_breakdown.py`` with the class list
of the final database, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - This build
     - Estimate at 4_cts
   * - clock tree
     - 16.867
     - 8.557
     - 8.208
   * - flops
     - 14.464
     - 11.354
     - 11.218
   * - repeaters
     - 1.461
     - 1.442
     - 1.273
   * - hold cells
     - 0.126
     - 0.113
     - 0.081
   * - SRAMs
     - 1.980
     - 1.979
     - 1.970
   * - logic
     - 0.784
     - 0.775
     - 1.012
   * - total
     - 35.681
     - 24.220
     - 23.763

The estimate at the tree stage (``make power``) came within 1.9% of sign-off's figure, and the
estimate on the final database with the flow's typical extraction within 0.6% (24.37 mW).

Diagnosis
---------

The clock arrivals were read from the database of each stage with its own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Core registers, slow (ns)
     - Spread (ns)
   * - 4_cts, placement estimates
     - 2.369 to 2.720
     - 0.351
   * - 5_1_grt, global routes
     - 2.463 to 2.959
     - 0.495
   * - 5_route, extracted
     - 2.212 to 2.838
     - 0.626
   * - 5_3_repair, extracted, after 26 delay buffers
     - 2.531 to 3.360
     - 0.829
   * - 6_final, extracted, after 72 more
     - 3.062 to 3.803
     - 0.740

The first repair round brought the body of the registers to 2.5 to 3.0 ns. Fifteen bank 2
registers came 0.5 ns after it: their leaf buffer hung on a branch net of 0.455 pF that reached
leaves spread over the bank channel, and the far leaf's own delay was 0.707 ns. The second round
then delayed the whole tree towards those fifteen, by 0.4 ns, which took 1,072 hold buffers and a
second reroute of 2,166 nets, and left the bank failures above.

The clock net with 16 loads was one of the fanout splits of the tree stage, which had grouped bank
3's forward-clock branches by x alone over 415 um of height. Route repair hung eight antenna
diodes on it. Sign-off counts diodes as capacitance and not as fanout, so this net broke no
sign-off limit, but it is the slow net behind the 0.841 ns clock slew.

Fix
---

Commit 5d267dd:

- The fanout split groups loads along the longer side of their bounding box and puts each new
  buffer at its group's centroid.
- Only the first repair round balances, against the latest registers but the last 0.5%, so that
  one slow branch no longer sets the reference. It first gives a buf_16 to every tree buffer that
  drives more than 0.2 pF on the extracted wires.

Not checked in this run: the ECO revision, its views and its sign-off, `signoff run --release`.
