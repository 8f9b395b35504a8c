Second build of release 1.1: the fixed outline
==============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit a568a5d, with an
empty build folder. It is the first build with the die held at release 1.0's outline (7e01a0b)
and with antenna areas in the abstract (a568a5d). The make ended with exit status 2, since one own
check failed on both revisions.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_check: 116 added, 0 removed, 0 resized, 0 moved; 0.20%, limit 3.00%
   clock_insertion: slow: crossing means differ by 0.178 ns (limit 0.150 ns): FAIL
   clock_insertion: slow: crossing means differ by 0.176 ns (limit 0.150 ns): FAIL   (ECO)

Every other own check passed on both databases: scan shift (8 chains, 5,737 flops), four-state,
hold cells (2.99% base, 3.00% ECO), outline (die 2,817.12 x 1,878.66 um), TopMetal2 spacing, clock
slew and bank forwarding (12 runs). The views checks of both revisions passed.

Figures
-------

Sign-off, base then ECO: setup slack +0.066 / +1.595 / +2.050 ns (slow, typical, fast), the same
in the ECO; hold +0.147 / +0.122 / +0.080 ns with 40 ps, ECO +0.129 / +0.103 / +0.064 ns with
60 ps. Power on the workload 23.774 mW base, 23.774 mW ECO. IR drop 0.104% (1.25 mV). Clock slew
108.6 ps at the typical corner. Port registers within 0.125 ns of the mean at slow. Utilization
52.7%, 57,309 placed cells. SRAM inputs: least margin 0.108 ns at bank 1's ``u_real``
``B_DIN[6]`` (flow's final report), at sign-off 0.4873 ns of 0.5952 at the slow corner.

The flow's final report:

.. code-block:: text

   6_final slow core_clk: 5609 registers, insertion mean 2.700 ns, min 2.524, max 2.916, spread 0.391 ns
   6_final slow axi_clk: 128 registers, insertion mean 2.547 ns, min 2.493, max 2.611, spread 0.118 ns
   6_final fast core_clk: 5609 registers, insertion mean 1.118 ns, min 1.034, max 1.252, spread 0.218 ns
   6_final clock cells: 27 sg13g2_buf_16, 167 sg13g2_buf_2, 1025 sg13g2_buf_4, 379 sg13g2_buf_8, 76 sg13g2_slgcp_1; 1674 in all
   6_final slow: setup WNS 0.055 ns, TNS 0.000 ns, hold WNS 0.090 ns
   6_final fast: setup WNS 2.016 ns, TNS 0.000 ns, hold WNS 0.063 ns

The failing figure
------------------

The own clock-insertion check compares the mean arrival of the two clocks at their crossing
registers (40 ``core_clk`` registers fed from ``axi_clk``, 16 the other way):

.. code-block:: text

   clock_insertion: slow core_clk: crossing 40 registers, mean 2.675 ns, 2.618 to 2.802 ns
   clock_insertion: slow axi_clk: crossing 16 registers, mean 2.497 ns, 2.493 to 2.501 ns
   clock_insertion: fast core_clk: crossing 40 registers, mean 1.107 ns, 1.081 to 1.164 ns
   clock_insertion: fast axi_clk: crossing 16 registers, mean 1.113 ns, 1.111 to 1.115 ns

The tree stage had matched them on placement estimates with 15 root delay buffers on ``axi_clk``
(-0.056 ns slow, +0.066 ns fast). The core tree then gained 0.12 ns against ``axi_clk`` at the slow
corner only, on its routed wires and the first repair round's delay buffers (17 ahead of 15
subtrees), and nothing after the tree stage trimmed the AXI root. The crossing paths still met
hold at sign-off; the check guards the design review's finding that a difference in insertion
becomes hold on the crossing bits.

Commit 301c1d1 trims the chain in the second repair round on the extracted wires. Read on this
build's final database, the chain's stage delay is 0.111 ns slow and 0.050 ns fast, and one more
buffer predicts -0.064 ns slow and +0.058 ns fast. A trial of the second round on this build's
``5_3_repair.odb`` (4 threads, in a scratch folder) added that one buffer and read -0.092 ns slow
and +0.040 ns fast before the new nets were routed. Routed, filled and extracted there, the own
clock-insertion check passed on it: crossing means -0.079 ns apart at the slow corner and
+0.052 ns at the fast one, core register spread 0.411 ns at slow.

Antenna probe
-------------

``make antenna-probe`` on this build's GDS flagged six gates, all inside SRAMs at their input
pins: transform memory 0 (238.4 and 211.9), bank 2's ``u_imag`` (215.0), tone history 0 (210.0)
and 2 (206.0) and bank 1's ``u_real`` (201.9), against the deck's ratio of 200. Sign-off's antenna
check passed.

Stage times on 8 threads, in seconds: synthesis 33, floorplan, scan and grid 11, global
placement 170, scan chains, resize and detailed placement 59, clock tree 308, global routing 534,
detailed routing 1,504, repair round 1 with its extractions 1,331, round 2 and the rest 981, 82
minutes in all.
