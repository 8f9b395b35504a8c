Global routing
==============

Global routing is judged before detailed routing: no overflow, and setup close to met at the slow
corner with the global routes' parasitics.

First run: overflow at a channel mouth
--------------------------------------

.. code-block:: text

   Metal1           84185         14396           17.10%             1 /  0 /  2
   Metal4          697467        106705           15.30%             1 /  1 /  4
   Metal5          917515        153023           16.68%             1 /  0 /  8
   Total          2493600        555400           22.27%             3 /  1 / 14
   [ERROR GRT-0116] Global routing finished with congestion.

The 14 overflowing cells of the grid lay at the west mouth of the tone-history channel
(x = 554 to 598 um, y = 223 to 338 um), where the captured read data of sectors 0 and 1 leave
column A for the ingress in the west band, with 21 to 23 tracks and one net too many in each.
Metal4 and Metal5 were reserved at 0.15. A scratch run from the same ``4_cts.odb`` with both at 0.05
routed without overflow, so ``routing_adjustments`` now holds 0.05 on them.

Second run: detours around the macros
-------------------------------------

That scratch run had no overflow, but timing fell apart:

.. code-block:: text

   grt_exp slow core_clk: 5609 registers, insertion mean 3.380 ns, min 2.773, max 4.990, spread 2.217 ns
   grt_exp: worst clock slew 1.435 ns at u_hop_accumulator.g_bank[0].u_bank.forward_count[9]$_DFF_PN0_/CLK
   grt_exp slow: setup WNS -4.612 ns, TNS -338.865 ns, hold WNS -1.258 ns

The worst path ended in a buf_1 that drove 0.307 pF into ``B_DIN[6]`` of bank 1. Its guides ran
1.8 mm: the buffer had been placed 14 um above the macro's back, in the empty middle of column C,
and the route went round by the gap between columns B and C. Soft placement blockages now keep
cells out of the middle of column C and the strips behind the macros in column B (hard ones left
a repeater of a long net 330 um from any row, which legalization could not place).

The full run with the blockages still detoured. A leaf of bank 0's forward clock, placed in the
64 um gap between columns A and B, reached its flops 300 um south in the same gap by way of the
west band and the tone-history channel:

.. code-block:: text

   5_1_grt slow core_clk: 5609 registers, insertion mean 3.429 ns, min 2.850, max 5.759, spread 2.909 ns
   5_1_grt: worst clock slew 2.563 ns at u_hop_accumulator.g_bank[0].u_bank.forward_imag[17]$_DFF_PN0_/CLK
   5_1_grt slow: setup WNS -2.513 ns, TNS -259.306 ns, hold WNS -1.835 ns

Over a macro only Metal5 is free, and it runs horizontally, so every vertical net between the four
banks and the hop accumulator in the middle band passes through the two column gaps. At 64 um each
gap holds about 170 vertical tracks against some 600 bank signals, and the congestion passes
pushed the surplus out to the west band. The gaps are now 120 um, which narrows the west band from
545 to 432 um.

Third run: 120 um gaps
----------------------

With the wider gaps, global routing of the full run had no overflow and
the clock detours were shorter, but setup was still far from met at the slow corner with the global
routes' parasitics:

.. code-block:: text

   Total          2733753        446394           16.33%             0 /  0 /  0
   5_1_grt slow core_clk: 5609 registers, insertion mean 3.196 ns, min 2.795, max 4.223, spread 1.428 ns
   5_1_grt slow: setup WNS -1.181 ns, TNS -107.891 ns, hold WNS -0.071 ns
   5_1_grt fast: setup WNS 1.870 ns, TNS 0.000 ns, hold WNS -0.241 ns

.. list-table::
   :header-rows: 1

   * - Figure (5_1_grt, slow corner)
     - 64 um gaps, blockages
     - 120 um gaps
   * - Overflow
     - 0
     - 0
   * - core_clk spread (ns)
     - 2.909
     - 1.428
   * - Setup WNS / TNS (ns)
     - -2.513 / -259.306
     - -1.181 / -107.891
   * - Hold WNS, slow / fast (ns)
     - -1.835 / -1.796
     - -0.071 / -0.241

The core_clk spread of 1.4 ns against 0.8 ns after the tree shows that leaf clock nets still take
long global routes. Detailed routing was not started, because setup is not nearly met. The next
step is to read the leaf nets with the longest guides and the paths behind the -1.2 ns, before any
further change.
