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

Third to sixth runs: clock and bank nets
----------------------------------------

With 120 um gaps the bank nets stopped leaving by the west band, but clock nets still detoured. The
tree builder had put H-tree buffers at points over the macros, and its legalizer moved them to the
nearest row, which was often behind the macro (``clkbuf_4_8_0`` of bank 0's forward clock stood
14 um above the macro's back with all its flops in the channel below). The blockages are now hard,
so that the tree builder keeps its buffers out of them, and ``flow/detail_place.tcl`` moves the few
repeaters that repair leaves inside one sideways into the nearer column gap before legalizing.

The bank registers hang on gated subtrees that arrive up to 1 ns after the mean, while the bank
SRAMs were clocked 0.6 ns ahead of it. The bank inputs then took hold buffers on their setup paths
(five in series on ``forward_hit`` to ``B_DIN[16]`` of bank 3), so the bank SRAMs are now clocked at
the mean and only the tone-history and transform SRAMs lead by 0.6 ns. Moving each clock gate to
the middle of its registers before the tree was tried and kept, though it moved the figures little.
Re-hanging each SRAM at the mean of its own capture registers made the tree step worse (-1.239 ns)
and was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - 4_cts setup WNS / TNS (ns)
     - 5_1_grt setup WNS / TNS (ns)
     - 5_1_grt hold, slow / fast (ns)
     - Clock spread at 5_1_grt, slow (ns)
   * - Soft blockages, 64 um gaps
     - -0.608 / -13.594
     - -2.513 / -259.306
     - -1.835 / -1.796
     - 2.909
   * - Soft blockages, 120 um gaps
     - -0.003 / -0.004
     - -1.320 / -167.539
     - -0.434 / -0.450
     - 1.997
   * - Hard blockages
     - -0.606 / -13.716
     - -1.181 / -107.891
     - -0.071 / -0.241
     - 1.428
   * - Gates moved, banks not ahead
     - -0.560 / -26.154
     - -1.622 / -171.082
     - 0.031 / -0.137
     - 1.486
   * - SRAMs at their own registers
     - -1.239 / -44.358
     - -3.127 / -228.264
     - -0.748 / -0.840
     - 2.229

None of these overflowed. Each run from synthesis to global routing took 13 to 16 minutes
(synthesis 40 s, global placement 165 to 210 s, tree 220 to 320 s, global routing 90 to 185 s).
The failing endpoints are almost all bank update paths into ``B_DIN``, which read, add and write
back one 64-bit word per cycle with forwarding.

Seventh and eighth runs: wider channels, repair and re-centred tree buffers
----------------------------------------------------------------------------

The bank and tone-history channels went from 100 to 140 um, and global routing now repairs
(``repair_design``, setup without new buffers, hold) with its own parasitics and routes the changed
nets again before the antenna repair. The antenna diodes and the second routing took back part of
the repair (-0.893 ns after it, -1.239 ns at the end), and the worst clock slew was 1.379 ns at the
root of bank 2's forward clock. The tree builder had legalized that root 450 um from its gate and
its registers, behind the transform band. The flow now pulls every tree buffer that stands more
than 100 um from the middle of its pins back to that middle, twice, before the port buffers and
the SRAMs are hung on the tree (255 and then 58 buffers moved):

.. code-block:: text

   4_cts slow: setup WNS 0.064 ns, TNS 0.000 ns, hold WNS 0.067 ns
   global route: before repair, setup WNS -1.620 ns slow, hold WNS -0.514 ns slow, -0.294 ns fast
   5_1_grt slow: setup WNS -0.942 ns, TNS -46.114 ns, hold WNS -0.140 ns
   5_1_grt fast: setup WNS 2.003 ns, TNS 0.000 ns, hold WNS -0.290 ns
   5_1_grt: worst clock slew 1.204 ns at wire21153/A

Of the 95 failing endpoints, 56 are the bank write-back paths into ``B_DIN`` (-0.94 ns) and the rest
lie within 0.5 ns. The stage took 351 s. This database went on to detailed routing although setup
was not met: the remaining paths are the bank update, whose adder synthesis later rebuilt
(``runs/2026-12-25-synth-bank.rst``), and the
later stages had not yet run once. What is still open here:

- one port register on a gated branch of the tracker (``tone_carry[18]``) arrives 0.345 ns after
  the mean at the slow corner, over the 0.300 ns window, and the flow delays only early ones;
- the repeater ``wire21153`` that ``repair_clock_nets`` put on a long clock wire sees 1.2 ns of
  slew with the global routes;
- hold at global routing is -0.14 ns slow and -0.29 ns fast after the antenna repair.
