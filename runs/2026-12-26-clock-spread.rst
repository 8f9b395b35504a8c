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
no long or detoured net. It lies within the limit once the two branches are mended.
