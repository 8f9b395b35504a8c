Clock tree
==========

The first tree was built with the tool's usual shape: repeaters every 100 um, the SRAM clock pins
clustered with the clock gates on one macro tree, and the clock port driving the root directly.
It came out long and heavy:

.. code-block:: text

   Total number of Buffers Inserted: 1494.
   4_cts slow core_clk: 5557 registers, insertion mean 3.226 ns, min 2.966, max 3.573, spread 0.607 ns
       26 SRAM clock pins, mean 3.373 ns, min 3.219, max 3.565
   4_cts: worst clock slew 0.842 ns at clkbuf_0_core_clk/A
   [INFO RSZ-0046] Found 1619 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4892 hold buffers.

Diagnosis
---------

The clock path to a bank register showed three causes:

- The port drove 1.2 mm of wire to the root at the middle of the die (0.24 pF, 0.32 ns at the port
  and 0.84 ns of slew at the root buffer).
- The trunk had a buf_8 every 100 um at about 0.12 ns each, most of it the buffer's own delay.
- The tree builder delayed every SRAM to the registers' arrival with nine buf_16 in series, and
  then 0.15 ns past it. An SRAM needs about 0.7 ns of hold on its inputs at the slow corner, so
  nearly every SRAM input took hold buffers, and the read paths into the capture flops lost the
  same time (``B_DOUT`` to ``b_captured`` failed by 0.18 ns).

Fix
---

``flow/cts.tcl`` now takes the 26 SRAM clock pins off the net before the tree is built and hangs
each SRAM on a buffer in front of its pins, fed from the tree tap whose arrival is about 0.6 ns
ahead of the register mean. Repeaters stand every 400 um, the clock gates are clustered within
200 um, a buf_16 sits at each clock port, and ``repair_clock_nets`` repeats the wire from it to the
root. The AXI root is delayed by a chain of buf_16 that runs back and forth over 200 um, which
mixes wire and cell delay as the core tree does. The chain stopped at 12 buffers:

.. code-block:: text

   clock tree: 12 root delay buffers on axi_clk, difference +0.040 ns slow, -0.002 ns fast

Setup repair then strung 53 ``rebuffer`` cells in series on one bank's update path, which legalized
apart to -0.364 ns. Removing the chained ones in a scratch session gave -0.240 ns, so the repair now
runs without the buffer move (``setup_moves`` in ``flow/settings.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure (4_cts)
     - First tree
     - SRAMs ahead, 400 um
   * - core_clk mean, slow / fast (ns)
     - 3.226 / 1.643
     - 2.297 / 1.123
   * - core_clk spread, slow (ns)
     - 0.607
     - 0.743
   * - SRAM clock mean, slow (ns)
     - 3.373
     - 1.808
   * - axi_clk mean, slow / fast (ns)
     - 3.377 / 1.444 (24 buf_2 at the root)
     - 2.305 / 1.121
   * - Worst clock slew (ns)
     - 0.842
     - 0.352
   * - Hold buffers
     - 4,892
     - 836
   * - Setup WNS / TNS, slow (ns)
     - -0.251 / -5.443
     - -0.364 / -0.682
   * - Hold WNS, slow / fast (ns)
     - 0.048 / -0.017
     - 0.095 / 0.035
   * - Design area, macros included (um2)
     - 2,705,915 (54%)
     - 2,668,253 (53%)

Both runs took 6 to 7 minutes for the stage on 6 threads, half of it in the AXI root search, which
times the design again for each buffer. The port registers stayed within 0.25 ns of the mean at the
slow corner, inside the 0.30 ns window. The spread of 0.74 ns comes from the gated branches, which
the tree builder balances coarsely; most of the 836 hold buffers sit on scan paths between them.

Fanout and port registers
-------------------------

With the new RTL (39,043 cells) and repair without the buffer move, setup closed at the tree
(+0.062 ns), but two figures failed:

.. code-block:: text

   4_cts: largest clock fanout 32 at clkbuf_0_u_hop_accumulator.tree_clk/X
   4_cts slow core_clk: ... port registers within +0.374 ns of the mean (u_ingress.u_tracker.tone_carry[13]$_DFF_PN0_/CLK), limit 0.300 ns

With repeaters 400 um apart, the compact subtree under a clock gate got no buffer at its inner
branch points, so its root drove 32 buffers, over the Liberty limit of 8. The tree now puts a
buffer at every branch point (``-branching_point_buffers_distance 50``). That lengthened the tree
to a mean of 3.15 ns, and the registers on the plain tree, with many port registers among them,
came 0.40 ns ahead of a mean that the gated subtrees pull up. The flow now puts a buf_4 in front
of each port register more than 0.20 ns ahead of the mean, up to four rounds; 44 took one and one
took two. A second hold repair after legalization mends the few hold paths that moving the hold
buffers apart had opened.

.. list-table::
   :header-rows: 1

   * - Figure (4_cts)
     - No rebuffering
     - Branch buffers, port delay
   * - core_clk mean, slow / fast (ns)
     - 2.363 / 1.159
     - 3.155 / 1.493
   * - core_clk spread, slow (ns)
     - 0.781
     - 0.836
   * - Port registers from the mean, slow / fast (ns)
     - +0.374 / +0.253
     - +0.147 / +0.090
   * - SRAM clock mean, slow (ns)
     - 1.856
     - 2.571
   * - axi_clk less core_clk at the crossings, slow / fast (ns)
     - -0.016 / -0.050 (12 buffers)
     - +0.023 / +0.083 (17 buffers)
   * - Worst clock slew / largest clock fanout
     - 0.551 ns / 32
     - 0.302 ns / 8
   * - Hold buffers
     - 1,259
     - 1,675
   * - Setup WNS / TNS, slow (ns)
     - 0.062 / 0.000
     - 0.112 / 0.000
   * - Hold WNS, slow / fast (ns)
     - 0.080 / -0.085
     - 0.126 / 0.045

The stage took 220 s and 259 s. The spread of the tree was not reduced: the tree builder balances
the gated branches coarsely, and the hold buffers on the scan paths between them pay for it.

Clock gates, tree buffers and chain ends
----------------------------------------

Global routing then showed three faults of the tree's placement (``runs/2026-12-25-grt.rst``),
and the stage now mends them before the tree is timed:

- Each clock gate is moved to the median position of the registers that it gates. Placement had
  left the gate of bank 0's forward registers in the butterfly channel, 460 um and a macro away
  from most of them (the mean position, tried first, was no better).
- Every tree buffer more than 100 um from the middle of its pins is pulled back to it, twice
  (274 and 68 buffers in the last run).
- Every scan chain starts and ends on a flop that its port clocks without a gate
  (``flow/scan_chains.tcl``), because the chain ends are port registers and the head of chain 0
  had sat on the tracker's gated tone clock, 0.345 ns after the mean.

The last tree, with 40 um leaf clusters:

.. code-block:: text

   clock tree: 52 clock gates moved to their registers
   clock tree: round 1, 274 tree buffers moved to the middle of their pins
   clock tree: round 2, 68 tree buffers moved to the middle of their pins
   clock tree: round 1, 0 port registers more than 0.20 ns ahead of the mean
   4_cts slow core_clk: 5609 registers, insertion mean 2.761 ns, min 2.354, max 3.515, spread 1.160 ns; port registers within -0.200 ns of the mean
   4_cts fast core_clk: 5609 registers, insertion mean 1.337 ns, min 1.136, max 1.728, spread 0.592 ns; port registers within -0.078 ns of the mean
   4_cts slow axi_clk: 128 registers, insertion mean 2.714 ns
   4_cts fast axi_clk: 128 registers, insertion mean 1.316 ns
   4_cts: worst clock slew 0.510 ns at wire21154/A
   4_cts: largest clock fanout 8 at clkbuf_leaf_160_core_clk_regs/X
   4_cts slow: setup WNS 0.081 ns, TNS 0.000 ns, hold WNS 0.027 ns
   4_cts fast: setup WNS 1.987 ns, TNS 0.000 ns, hold WNS 0.037 ns

It took 185 to 218 s and inserted 2,353 hold buffers. The spread is still over 1 ns at the slow
corner; reducing it would need the gated branches balanced by hand, which was not tried.

Clock gates next to their subtree roots
---------------------------------------

With the banks' new synthesis (``runs/2026-12-25-synth-bank.rst``), global routing showed a worst
clock slew of 1.390 ns at ``wire20748/A`` and hold misses of -0.673 ns. The gated clock of bank
0's forward registers left its gate at (1658, 813) um and ran 460 um down to the root buffer of
its subtree at (1680, 355) um, where ``repair_clock_nets`` had put a repeater at the far end. The
78 registers behind that gate are spread over 730 by 850 um, so the median that the gate is moved
to before the tree lies far from the root that the tree builder chooses. The global routes made
this branch 0.8 ns later than the tree stage had estimated it:

.. code-block:: text

   4_cts:   1.915 ^ u_hop_accumulator.g_bank[0].u_bank.u_forward_gate.u_gate/GCLK (0.541 ns)
   5_1_grt: 2.372 ^ u_hop_accumulator.g_bank[0].u_bank.u_forward_gate.u_gate/GCLK (1.032 ns)
   5_1_grt: 3.044 ^ wire20748/X (0.672 ns)

After the tree, each clock gate that drives a single buffer is now moved next to that buffer, and
the long wire runs from the core tree to the gate's clock input, where ``repair_clock_nets``
repeats it. Two gates moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gate at the median (``THREADS=8``)
     - Gate at its subtree root (``THREADS=4``)
   * - 4_cts core_clk spread, slow / fast (ns)
     - 1.235 / 0.641
     - 0.980 / 0.570
   * - 4_cts worst clock slew (ns)
     - 0.503
     - 0.163
   * - 5_1_grt core_clk spread, slow / fast (ns)
     - 2.123 / 1.008
     - 1.179 / 0.593
   * - 5_1_grt worst clock slew (ns)
     - 1.390
     - 0.334
   * - 5_1_grt setup WNS, slow (ns)
     - +0.021
     - -0.007
   * - 5_1_grt hold WNS, slow / fast (ns)
     - -0.673 / -0.389
     - -0.181 / -0.125

Global routing no longer repairs hold (``flow/global_route.tcl``). Each hold move there reroutes,
and the 722 endpoints of the first of these runs took over 15 minutes without converging, so hold
is repaired on the extracted wires after detailed routing (``flow/route_repair.tcl``).
