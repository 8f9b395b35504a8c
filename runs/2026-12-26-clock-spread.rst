Core clock spread of release 1.2's build
========================================

The build of c19c530 ends with the core flip-flops at 2.293 to 2.860 ns at the slow corner, a
spread of 0.568 ns against the 0.50 ns that the own clock-insertion check allows. The tree stage
had 0.347 ns. The clock paths of the latest registers were split stage by stage with
``scripts/clock_paths.tcl`` on that build's databases (4_cts on placement estimates, 5_1_grt on
global-routing estimates, 5_route, 5_3_repair and 6_final on their slow SPEF). The register list
comes from 6_final: the latest register behind each of ten branches, and for each sink group
the register nearest the mean.

Cause
-----

Two branches of the register tree run from the search channel (y = 1,043 to 1,056 um) to bank
2's channel (y = 1,507 to 1,647 um) straight across search memory 1 and bank 2's imaginary
macro. The SRAMs block Metal1 to Metal4, and Metal5 runs horizontally, so no wire can cross
them vertically. The tree builder and the placement estimates take the straight line, and the
routes run round the macros.

- ``net23832``, driven by ``wire23843`` at (1,949, 1,043), feeds leaves 248 and 249, which clock
  bank 2's read words (``imag_word``, ``real_word``) in the channel.
- ``net23795``, driven by ``max_length23806`` at (1,757, 1,047), feeds ``clkbuf_3_6__f_core_clk``,
  which clocks the forward and product gates of banks 2 and 3, the hold and final gates of the
  accumulator (``final_candidates``, ``hold_address``) and bank 3's product registers.

Both drivers came out of routing over the 0.20 pF that ``strengthen_heavy_clock_nets`` allows,
because of the detour. The first repair round then sized them from buf_8 to buf_16, the
legalizer moved them by 8 to 12 um, and the round dropped and rerouted every net of a resized
cell. The rerouted nets had only what the signal nets had left: 2,285 um with 1,280 um on
Metal1, and 2,162 um with 1,442 um on Metal3.

============  ============================  ======  =====  =====  ========
stage         net23832 route (um)           detour  wire   leaf   register
============  ============================  ======  =====  =====  ========
4_cts         704 (Steiner estimate)        --      0.075  0.245  2.648
5_1_grt       1,202 guides, M4 583, M5 209  1.70    0.063  0.254  2.781
5_route       955, M4 556, M5 184           1.35    0.075  0.277  2.596
5_3_repair    2,285, M1 1,280, M2 513       3.14    0.284  0.390  2.881
6_final       2,285, M1 1,280, M2 513       3.14    0.273  0.383  2.860
============  ============================  ======  =====  =====  ========

============  ============================  ======  =====  =====  ========
stage         net23795 route (um)           detour  wire   next   register
============  ============================  ======  =====  =====  ========
4_cts         473 (Steiner estimate)        --      0.046  0.187  2.583
5_1_grt       1,469 guides, M4 634, M5 670  3.04    0.067  0.230  2.801
5_route       1,087, M4 474, M5 563         2.25    0.117  0.267  2.725
5_3_repair    2,162, M3 1,442, M1 244       4.46    0.242  0.314  2.852
6_final       2,162, M3 1,442, M1 244       4.46    0.214  0.300  2.800
============  ============================  ======  =====  =====  ========

Wire is the net's own delay and leaf (next) the cell delay of the buffer it feeds, whose input
slew the long wire sets. Register is the midway arrival of ``imag_word[30]`` of bank 2 and of
``final_candidates[17]``. The core means of the five stages are 2.493, 2.605, 2.382, 2.480 and
2.477 ns.

On 6_final, the two paths against an on-mean register of the same bank
(``g_bank[2].real_word[30]``, +0.035 ns from the mean, which enters bank 2's channel from its
west end)::

  imag_word[30] (bank 2): late arrival 3.027 ns, midway 2.860 ns, +0.384 ns from the mean
    wire23843 (sg13g2_buf_16) at 1949 1043: cell 0.140, wire 0.273, fanout 4, 2285 um (wires),
      M4 81, M3 411, M2 513, M1 1280, Steiner 728, detour 3.14
    clkbuf_leaf_249_core_clk_regs (sg13g2_buf_4) at 1898 1523: cell 0.383, wire 0.002, fanout 6
    sum: cells 2.626 ns, wires 0.401 ns over 18 stages
  final_candidates[17]: late arrival 2.964 ns, midway 2.800 ns, +0.323 ns from the mean
    max_length23806 (sg13g2_buf_16) at 1757 1047: cell 0.154, wire 0.214, fanout 1, 2162 um
      (wires), M1 244, M2 194, M3 1442, M4 281, Steiner 484, detour 4.46
    clkbuf_3_6__f_core_clk (sg13g2_buf_8) at 1752 1523: cell 0.300, wire 0.010, fanout 4
    sum: cells 2.627 ns, wires 0.337 ns over 18 stages
  real_word[30] (bank 2): late arrival 2.658 ns, midway 2.512 ns, +0.035 ns from the mean
    sum: cells 2.525 ns, wires 0.133 ns over 20 stages

Every other stage of the late paths is within 0.03 ns of a normal branch stage (0.13 to 0.19 ns
a buffer, under 0.02 ns a wire). The tree stage balances the late branches on 0.3 to 0.45 ns less
than they take once routed, and the first repair round, which balances against all but the
latest 0.5% of registers, cannot pull in 198 registers that come after 2.75 ns.

The other late group, the interferer trackers' ``tone_save`` and ``tone_carry`` at 2.67 ns, has
no long or detoured net.

First attempt: the tree on its own side of the macros
------------------------------------------------------

Trial build ``t4`` from release 1.2's 3_place.odb, with the flow scripts of this change and 12
threads. Three changes went in together:

- The tree stage finds every clock load that its driver reaches only over a macro
  (``blocked_loads``) and hangs it on the latest core-tree tap on its own side within 400 um
  that comes no later than its present arrival (``rehang_blocked_loads``). A load that needs an
  earlier tap than its side has is taken apart and the loads behind it are hung one by one. What
  is left keeps its driver, with two buffers at the corner of a free column where the way round
  is longer than 800 um.
- Clock nets are routed on Metal2 to Metal5 only.
- Heavy clock nets are strengthened at global routing, where a resized driver's nets are routed
  again with the rest, and no longer in the first repair round.

The tree stage hung 14 loads, among them leaves 248 and 249 and the gates that
``clkbuf_3_6__f_core_clk`` fed, on taps in bank 2's channel and the gap east of it. Two loads got
detour buffers (1,148 and 1,070 um round for 766 and 606 um straight) and one, 649 um round, was
left to the router. A first version with detour buffers on every blocked load put two buffers on
the 649 um way to the history channel, whose 0.3 ns the rest of the tree was padded to (mean 2.712
ns at the tree stage), so short ways round are now left to the router.

=========  =====  =====  =====  ======  =======================
stage      mean   min    max    spread  release 1.2 (c19c530)
=========  =====  =====  =====  ======  =======================
4_cts      2.487  2.323  2.662  0.339   0.347
5_1_grt    2.596  2.348  2.845  0.497   0.483
5_route    2.367  2.152  2.621  0.468   0.574
5_3_repair 2.447  2.249  3.044  0.795   (not recorded)
6_final    2.448  2.252  3.034  0.782   0.568
=========  =====  =====  =====  ======  =======================

Up to detailed routing the late branches are gone (5_route 0.468 against 0.574). The first repair
round then made one branch 0.6 ns late::

  g_bank[3].forward_real[13]: late arrival 3.220 ns, midway 3.044 ns, +0.597 ns from the mean
    clkbuf_0_u_hop_accumulator.g_bank[3].u_bank.forward_clk (sg13g2_buf_8) at 2092 1467:
      cell 0.184, wire 0.320, fanout 8, 2424 um (wires), M4 483, M2 118, M3 1708, M5 115,
      Steiner 459, detour 5.28
    clkbuf_3_6__f_u_hop_accumulator.g_bank[3].u_bank.forward_clk (sg13g2_buf_4): cell 0.417

The round changed none of that net's pins or cells, so its wire was not dropped by the round
itself. A probe of the round printed the net with its wire and 42 guides before
``global_route -end_incremental`` and without a wire and with 84 guides after it: the incremental
global router tore it up and routed it again round the gap between banks 2 and 3, where the
round's hold buffers had taken the tracks. After it, 23 clock nets had no wire, those that the
round changed among them, and 259 clock nets changed length in the round. The next latest register was at 2.624 ns, so without that net
the spread would have been 0.375 ns.

Second attempt: clock routes kept through the repair rounds
-----------------------------------------------------------

``flow/clock_routes.tcl`` copies the wire and guides of every routed clock net at the start of
each repair round, to wires that belong to no net. After ``global_route -end_incremental`` every
clock net that the round did not change and that has lost its wire gets its wire and guides back,
before detailed routing. A first version kept the copies on nets of their own. The round counted
those nets as changed and dropped their wires, and once they were left out of that count, the
restore crashed in ``dbWire::append`` on them, so the copies now belong to no net.

Trial ``t4`` was run again from its 5_route database with this change (12 threads). The first
round held 1,688 clock nets and gave 2 back, bank 3's forward-clock root among them. The second
round held 1,698 and gave none back. Detailed routing ended with 0 violations in both rounds.

=========  =====  =====  =====  ======
stage      mean   min    max    spread
=========  =====  =====  =====  ======
4_cts      2.487  2.323  2.662  0.339
5_1_grt    2.596  2.348  2.845  0.497
5_route    2.367  2.152  2.621  0.468
5_3_repair 2.444  2.249  2.623  0.374
6_final    2.444  2.249  2.639  0.390
=========  =====  =====  =====  ======

On 6_final the core registers span 14 to 20 levels, the port registers lie within +0.139 ns of
their mean, the worst clock slew is 0.243 ns (``clkbuf_leaf_30_core_clk/A``, the load left to
the router on its 649 um way round the history macros), and the tree has 1,697 cells (22
buf_16, 326 buf_8, 1,052 buf_4, 202 buf_2, 95 gates). The flow's own timing at 8.0 ns reads
+0.159 ns setup at the slow corner and +0.201 / +0.063 ns hold (slow / fast), against +0.127 and
+0.201 / +0.068 ns in release 1.2's build. Sign-off was not run on the trial. The commit that
holds both attempts, e25d75c, went to the release build.

Release build
-------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of e25d75c with an empty
build folder. Placement came out identical to the trial's input (3_place.odb byte for byte), and
every stage's clock figures matched the trial's second attempt. The first repair round held
1,688 clock nets and gave 2 back. The spread at each stage, from ``reports/clock_spread.txt``::

  stage       mean    min     max     spread (core_clk flip-flops, slow, ns)
  4_cts       2.487   2.323   2.662   0.339
  5_1_grt     2.596   2.348   2.845   0.497
  5_route     2.367   2.152   2.621   0.468
  5_3_repair  2.444   2.249   2.623   0.374
  6_final     2.444   2.249   2.639   0.390

The own check on the base::

  clock_insertion: slow core_clk: flip-flops 5609, mean 2.444 ns, 2.249 to 2.639 ns, spread 0.390 ns (limit 0.500 ns): ok
  clock_insertion: slow core_clk: port 175 registers, mean 2.555 ns, 2.393 to 2.583 ns, within 0.139 ns of the mean of all registers (window 0.300 ns): ok
  clock_insertion: slow: crossing means differ by 0.011 ns (limit 0.150 ns): ok
  clock_insertion: fast: crossing means differ by 0.071 ns (limit 0.150 ns): ok

Worst slack in sign-off and in the delivered views (slow / typical / fast, ns):

==================  =========================  ==========================
configuration       sign-off                   views (netlist, SPEF, SDC)
==================  =========================  ==========================
base, setup         +0.699 / +1.778 / +2.140   +0.670 / +1.739 / +2.109
base, hold          +0.233 / +0.148 / +0.086   +0.201 / +0.114 / +0.064
ECO, setup          +0.697 / +1.778 / +2.140   +0.668 / +1.739 / +2.109
ECO, hold           +0.210 / +0.128 / +0.066   +0.181 / +0.093 / +0.051
grade, setup        +0.186 / +1.267 / +1.629   +0.157 / +1.228 / +1.599
grade, hold         +0.210 / +0.128 / +0.066   +0.181 / +0.093 / +0.051
==================  =========================  ==========================

Sign-off gave SIGNOFF PASS on ``petalite`` (29 passed), ``petalite_eco`` (30) and
``petalite_eco_125`` (30), with 23.89 mW on the workload at 117.5 MHz and 25.41 mW at 8.0 ns, and
eco_check passed with 72 cells added (0.13%). The ECO's clock-insertion check read a spread of
0.379 ns. The views' slack against sign-off's over the 100 worst setup endpoints at the slow
corner was -0.015 ns on average and -0.030 ns at most on both 117.5 MHz revisions.

The own antenna probe at 200 failed on both databases, on two gates just over the ratio (201.3
near (2105.6, 1251.8) um by a mux2 and two repeaters at the gap between banks 2 and 3, and 200.1
at ``clock_balance_delay23894`` near (644.5, 1321.4) um). Release 1.2's first build had none
flagged. The probe was not run on the trial, so the change of routing came to light only here.
Sign-off's antenna check and the flow's ``check_antennas`` pass. The row stands in
``signoff/pending``, since diodes on the two nets need a new build.

``signoff run --release`` then passed on all three configurations in the release clone, against
the runs/signoff.csv that the build recorded: ``petalite`` 30 passed, ``petalite_eco`` 31 and
``petalite_eco_125`` 31. A first ``--release`` run of the grade was started from another checkout,
whose build folder held release 1.1's ECO database, and failed on setup at 8.0 ns (-0.444 ns) and
on the record. It judged the wrong database and was run again in the release clone.
