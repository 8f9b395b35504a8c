Detailed routing and final views
================================

The database of the eighth global-routing run (``runs/2026-12-25-grt.rst``) went through
detailed routing, fill, streaming, extraction and the timing views with ``make views THREADS=6``.
It is the first run through every stage.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:44:48, elapsed time = 00:18:50, memory = 2946.89 (MB), peak = 3316.94 (MB)
   [INFO ANT-0002] Found 24 net violations.
   detailed route: antenna repair round 1
   [INFO ANT-0002] Found 1 net violations.
   detailed route: antenna repair round 2
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 141409 filler instances.
   stream: wrote build/petalite/6_final.gds, 332 cells, 0 errors

The router reached no violation in its first run. The wires broke the antenna rule on 24 nets,
which two rounds of repair and rerouting mended (the first by jumpers, the second with one diode).

Timing with the extracted parasitics, one SPEF for each corner read with ``read_spef -corner``:

.. code-block:: text

   6_final slow: setup WNS -0.194 ns, TNS -2.510 ns, hold WNS -0.177 ns
   6_final fast: setup WNS 2.154 ns, TNS 0.000 ns, hold WNS -0.082 ns
   6_final: worst clock slew 0.823 ns at wire21153/A
   6_final slow core_clk: ... port registers within +0.343 ns of the mean (u_ingress.u_tracker.tone_carry[18]$_DFF_PN0_/CLK), limit 0.300 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - 5_1_grt (estimate)
     - 6_final (extracted)
   * - Setup WNS / TNS, slow (ns)
     - -0.942 / -46.114
     - -0.194 / -2.510
   * - Hold WNS, slow / fast (ns)
     - -0.140 / -0.290
     - -0.177 / -0.082
   * - core_clk mean, slow / fast (ns)
     - 2.748 / 1.266
     - 2.584 / 1.098
   * - axi_clk mean, slow / fast (ns)
     - 2.726 / 1.275
     - 2.576 / 1.160
   * - core_clk spread, slow (ns)
     - 1.841
     - 1.520
   * - Worst clock slew (ns)
     - 1.204
     - 0.823

Setup came out 0.75 ns better than at global routing. The 24 failing setup endpoints are bank 0's
write-back into ``B_DIN`` from ``forward_real``, and the failing hold endpoints are bank 2's
``B_DIN``, whose SRAM needs 0.93 ns of hold at the slow corner. The slew of 0.82 ns is on the gated
clock of bank 0's forward registers: its clock gate had been moved to the mean position of its
registers, which lay in the butterfly channel, 460 um and a macro away from most of them, and
``repair_clock_nets`` put ``wire21153`` at the far end of that wire. The late port register is the
head of scan chain 0, which sits on a gated branch of the tracker.

Stage times: detailed routing 1,907 s with both antenna rounds, fill and final views 49 s, GDS 8 s,
extraction 14 s for each corner, the final timing report 50 s and each timing view 19 s.

Following this run, the flow moves each clock gate to the median of its registers, starts and ends
every scan chain on an ungated flop, and repairs hold at global routing with a 0.15 ns margin.
