Release 1.1 build
=================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 5d267dd, with an empty
build folder. The make was stopped by mistake once detailed routing had written ``5_route.odb``
(a command meant for the first build's make matched this one too). The remaining steps of the
``signoff`` target were then run by hand in the same order and folder: ``make views``, sign-off of
the base beside ``make eco-views`` and both views checks, the own checks of both databases beside
sign-off of the ECO, and ``make eco-check``. Every stage before ``5_route`` came from the clean run.

Flow
----

.. code-block:: text

   clock tree: balanced, core registers at 2.484 ns mean, 2.314 to 2.652, spread 0.338 ns
   clock tree: SRAMs hung, core registers at 2.546 ns mean, 2.379 to 2.729, spread 0.351 ns
   4_cts clock cells: 22 sg13g2_buf_16, 114 sg13g2_buf_2, 1024 sg13g2_buf_4, 405 sg13g2_buf_8, 76 sg13g2_slgcp_1; 1641 in all
   5_1_grt slow core_clk: 5609 registers, insertion mean 2.669 ns, min 2.464, max 2.966, spread 0.502 ns
   clock tree: 6 tree buffers driving more than 0.20 pF sized to sg13g2_buf_16
   clock balance: registers from 2.237 to 2.661 ns, 8 delay buffers ahead of 8 subtrees and 0 register groups
   sram inputs: 21 pins over 0.495 ns
   6_final slow core_clk: 5609 registers, insertion mean 2.494 ns, min 2.311, max 2.670, spread 0.360 ns
   6_final fast core_clk: 5609 registers, insertion mean 1.031 ns, min 0.950, max 1.129, spread 0.178 ns
   6_final: worst clock slew 0.241 ns at wire23177/A, 9065 clock pins
   6_final: largest clock fanout 8 at clkbuf_leaf_0_core_clk_regs/X
   6_final clock cells: 28 sg13g2_buf_16, 122 sg13g2_buf_2, 1024 sg13g2_buf_4, 399 sg13g2_buf_8, 76 sg13g2_slgcp_1; 1649 in all
   6_final slow: setup WNS 0.127 ns, TNS 0.000 ns, hold WNS 0.191 ns
   6_final fast: setup WNS 1.945 ns, TNS 0.000 ns, hold WNS 0.069 ns
   sram inputs: least margin 0.1110 ns at u_hop_accumulator.g_bank\[0\].u_bank.u_real.u_macro/B_DIN[4], against 0.5952 ns

The fanout split along the longer side kept every clock net at 8 loads, and the first extraction
spread the registers over 0.424 ns (0.626 ns in the first build). Hold repair at the tree stage
took 1,902 buffers (3,962 in release 1.0), and the final database holds 3,104 (5,139 in release
1.0).

Stage times on 8 threads, in seconds: synthesis 34, floorplan, scan and grid 9, global placement
334, scan chains, resize and detailed placement 57, clock tree 251, global routing 211, detailed
routing 1,456, repair round 1 with its extractions 1,310, round 2 734, fill, GDS, extraction,
timing and views 167. That is 76 minutes, with the first build's sign-off running beside it.

The standard cells take 869,778 um2, and utilization is 52.7% (own measure on 6_final, fill left
out).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Base figures from sign-off's report: setup slack +0.299 ns slow, +1.505 typical, +1.977 fast
(shift +14.198, +16.538, +17.827); hold +0.220, +0.139, +0.085 ns; no pin over its transition,
capacitance or fanout limit, the worst transition wire27377/A at 1.11 ns of 1.2 at the slow corner;
clock slew 112.58 ps at the typical corner; port registers within 0.151 ns of the mean; IR drop
0.090% (1.08 mV); DRC 0 markers, LVS match; power 23.84 mW against the 30 mW goal.

The SRAM inputs kept 0.111 ns of their 0.5952 ns limit at the slow corner, at bank 0's
``B_DIN[4]`` (the flow's final report, ``sram inputs: least margin``). Sign-off's electrical check
names the worst pin against its own limit at each corner: at the slow corner a repeater input, and
at the typical corner the same ``B_DIN[4]`` at 0.2894 ns against 0.476 ns.

Power by class (sign-off's ``power/instances.tsv``, ``scripts/power_breakdown.py``), in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 base
     - 1.1 base
     - 1.1 ECO
     - 1.1 estimate at 4_cts
   * - clock tree
     - 16.867
     - 8.198
     - 8.199
     - 8.206
   * - flops
     - 14.464
     - 11.360
     - 11.356
     - 11.219
   * - repeaters
     - 1.461
     - 1.435
     - 1.457
     - 1.274
   * - hold cells
     - 0.126
     - 0.088
     - 0.089
     - 0.084
   * - SRAMs
     - 1.980
     - 1.979
     - 1.979
     - 1.970
   * - logic
     - 0.784
     - 0.776
     - 0.763
     - 1.012
   * - total
     - 35.681
     - 23.836
     - 23.844
     - 23.765

The estimate at the tree stage (``make power``) came within 0.3% of sign-off's figure, and on the
final database with the flow's typical extraction within 0.6% (23.98 mW).

Own checks on the base: scan shift (8 chains, 5,737 flops), four-state, hold cells (2.59%, 3,104
cells), outline, TopMetal2 spacing, clock slew, clock insertion (flip-flops 2.311 to 2.670 ns,
spread 0.360 ns at the slow corner; 0.178 ns at the fast corner; port registers within 0.151 ns;
crossing means 0.048 ns apart) and bank forwarding all passed.

The ECO added 87 cells in two rounds and moved none (0.15%, own check eco_check), with 60 ps of
hold uncertainty: setup +0.135 ns slow and +1.946 ns fast, hold +0.171 ns slow and +0.050 ns fast,
no pin over 0.8 ns (the flow's final report of the ECO). ECO figures from sign-off's report: setup +0.336 ns slow, +1.505 typical, +1.977 fast; hold
+0.200, +0.119, +0.065 ns with 60 ps; worst transition 0.7135 ns of 0.8 at the slow corner; power
23.84 mW; IR drop 0.090%; DRC 0 markers, LVS match. runs/signoff.csv holds the figures that this
run recorded for both revisions. The views checks of both revisions passed (ECO: setup +0.1345 ns slow, +1.4638
typical, +1.9456 fast; hold +0.1713, +0.0994, +0.0502 ns). Every own check passed on the ECO's
database as on the base's, with the flip-flops spread over 0.360 ns at the slow corner and 3,108
hold cells (2.59%).

Open
----

- The die is 2,815.20 x 1,878.66 um, 1.92 um narrower than release 1.0's, since the floorplan
  follows each netlist's cell area (``signoff/pending``).
- ``signoff run --release`` has not been run on this build.

