Lean, balanced clock tree
=========================

Release 1.0 spent 15 mW of its 35.7 mW in the clock tree, and its core registers spread from
2.364 to 4.003 ns at the slow corner (``reports/6_final_clocks.txt`` of the release build). Its
tree stage already showed both faults, on placement estimates:

.. code-block:: text

   4_cts slow core_clk: 5609 registers, insertion mean 2.933 ns, min 2.466, max 3.757, spread 1.290 ns
   4_cts clock cells: 120 sg13g2_buf_16, 6 sg13g2_buf_2, 3 sg13g2_buf_4, 2086 sg13g2_buf_8,
       349 sg13g2_inv_1/2/4/8, 52 sg13g2_slgcp_1; 2616 in all
   [INFO RSZ-0032] Inserted 3960 hold buffers.

Diagnosis
---------

Walking the clock path of every register of that database (arrival, cells, locations) showed:

- A register sat 12 to 25 clock cells from the port. Buffers stood every 400 um and at every
  branch point more than 50 um long, so the path from the west port to the middle of the die alone
  took six buf_16.
- The tree builder builds the registers' tree and the clock gates' tree apart, and each gate's own
  subtree after that. Registers behind a gate came 0.3 ns later on average than free ones, and
  bank 0's product gate 0.9 ns later.
- Free registers alone spread over 1 ns, by the depth at which the tree reached them.
- The tree builder sized every leaf as its root buffer (buf_16 or buf_8 for eight flops) and added
  349 inverters as dummy loads.

Trials
------

Each trial rebuilt the tree of release 1.0's placed database (``3_place.odb``) with the flow's
steps around ``clock_tree_synthesis``, and was measured on placement estimates at the slow corner,
before timing repair. Scripts and logs of the trials were not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 20

   * - Tree
     - Spread, slow (ns)
     - Spread, fast (ns)
     - Clock cells
   * - release 1.0 settings
     - 1.330
     - 0.716
     - 2,092 buffers
   * - repeaters every 800 um, no branch-point buffers, clusters of 60 um
     - 1.206
     - 0.632
     - 1,282 buffers
   * - the same, with buf_8 branches and no dummy loads
     - 1.401
     - 0.699
     - 1,276 buffers
   * - the same, with each unit moved to the tap that best matches its lateness
     - 0.781
     - 0.419
     -
   * - leaves sized to buf_4, late gates moved, early subtrees delayed from the root down
     - 0.430
     - 0.251
     -

Moving units between taps did not converge: each move loaded its new tap and made the other loads
of that tap late. Delay alone did: a subtree whose registers come early, and whose latest register
leaves room, gets buf_2 in front of it, from the root down, so that one buffer high in the tree
serves many registers.

Fix
---

``flow/cts.tcl`` now builds the tree with repeaters every 800 um and no branch-point buffers,
then:

- splits every clock net with more than 8 loads (the tree builder gave the hop accumulator's tree
  gate one root for 32 branch buffers);
- sizes leaves, which drive only flip-flops, to buf_4 and moves each to the centroid of its
  registers, and sizes every other tree buffer to buf_8;
- moves each clock gate whose registers come more than 0.15 ns after the median onto an earlier
  tap within 200 um;
- delays early subtrees, and early registers that share a net with clock cells, until every
  register lies within 0.25 ns of the latest one;
- balances once more after the SRAMs are hung, since each SRAM buffer slows its tap.

At global routing the tree of the first build with this flow spread 0.548 ns, against 0.361 ns at
the tree stage, because the routed clock nets differ from the estimates. The first repair round
after routing therefore repeats the delay step on the extracted clock wires
(``flow/route_repair.tcl``). Repeating it in the second round as well took the first build of
release 1.1 to 0.740 ns (runs/2026-12-26-first-build.rst), and the release 1.1 build, which
balances in the first round only, ended at 0.360 ns on the final layout
(runs/2026-12-26-release-1.1.rst).

Result at the tree stage, unchanged netlist (8 threads):

.. code-block:: text

   clock tree: built, core registers at 2.258 ns mean, 1.680 to 3.082, spread 1.401 ns
   clock tree: 987 leaf buffers sized to sg13g2_buf_4, 350 of them moved among their registers, 229 branch buffers to sg13g2_buf_8
   4_cts slow core_clk: 5609 registers, insertion mean 2.570 ns, min 2.390, max 2.751, spread 0.361 ns
   4_cts fast core_clk: 5609 registers, insertion mean 1.188 ns, min 1.091, max 1.341, spread 0.250 ns
   4_cts clock cells: 23 sg13g2_buf_16, 88 sg13g2_buf_2, 987 sg13g2_buf_4, 319 sg13g2_buf_8, 52 sg13g2_slgcp_1; 1469 in all
   [INFO RSZ-0032] Inserted 1827 hold buffers.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Release 1.0
     - This flow
   * - Spread, slow / fast (ns)
     - 1.290 / 0.699
     - 0.361 / 0.250
   * - Mean insertion, slow (ns)
     - 2.933
     - 2.570
   * - Clock cells
     - 2,616
     - 1,469
   * - Hold buffers
     - 3,962
     - 1,829
   * - Setup WNS, slow (ns)
     - +0.131
     - +0.246
   * - Clock-tree power, estimate (mW)
     - 16.9
     - 8.5

The power estimate is ``make power`` at the tree stage (runs/2026-12-26-power.rst), which came
within 0.2% of sign-off's figure on release 1.0.
