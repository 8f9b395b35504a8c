Derivative floorplan sized from its cells
=========================================

This record follows the derivative's revised floorplan from the first placement to the gates at
global routing and at the first extraction. All runs are ``make`` targets of this checkout with
``CONFIG=petalite_b2 THREADS=8`` in ``build/petalite_b2`` (probes at 4 threads in folders of their
own, named below), from the netlist of the frozen RTL (1_synth.v rebuilt from 2c9b675's RTL).

Floorplan
---------

``flow/floorplan.tcl`` now sets each transform macro back to back with the inner macro of its
bank, two halos apart (``transform_stack back_to_back``). Its log::

    floorplan: core 2948.16 x 1965.60 um, die 2981.76 x 1988.28 um, planned utilization 53.0%
    floorplan: west band 617.0 um, columns at x = 633.8, 1439.3, 2262.1
    floorplan: transform macros back to back with the banks, band 492.61 um between their pin edges (472.61 um between their halos)

The strips behind the macros are gone, so the derivative has no hard blockage. The band's
placeable area after the halos and the 45% caps in front of the transform pins is 659,278 um2
(``scripts/region_table.tcl``), against 366,095 um2 for the first pass's band.

Placements
----------

Each row is one placement of the same floorplan. "Outside" counts the butterflies' netlist cells
outside the band; the timing is the flow's own report at the repair period of 8.0 ns, slow corner.

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 45

   * - Run
     - Fence members and placement
     - 3_place
     - What decided the next run
   * - 1
     - butterflies, captures, operand and result registers; timing-driven
     - +0.018 ns, 0 outside
     - Global route: 50 extra iterations, then GRT-0273 turned a clock net's rule off and 50 more began (stopped). A 5-iteration probe left 2,635 overflowed gcells, 2,510 of them over the upper transform macros, from 188 nets between the band and cells in the gap north of it (the peak finder had 12,920 um2 there).
   * - 2
     - run 1 and the peak finder; timing-driven
     - none
     - The placer's rebuffering stopped (RSZ-2008) at the core reset's driver.
   * - 3
     - run 2, with the core reset and scan enable left out of the placer's buffering and timing
     - -0.981 ns, 0 outside
     - Probe: 1,499 overflowed gcells, 1,144 over the lower transform macros; the twiddle logic that both butterflies read (3,255 um2) stood in the gap south of the band.
   * - 4
     - run 3 and the logic that only the band's units read
     - +0.229 ns, 0 outside
     - Global route converged, but at -0.490 ns; the latest clock branch was the normalizer's gate copy in the gap north of the band.
   * - 5
     - run 4 and a column A fence (hop accumulator, issue control, normalizer, detector); timing-driven
     - none
     - RSZ-2008 at another net (the inverter of ``transform_shift[0]``, 82 loads in both fences).
   * - 6
     - run 5, routability-driven only
     - -3.080 ns, 0 outside
     - This build: tree stage, global route and routing below.

Probes beside run 5, on its floorplan (``/var/cache/gplV1``, ``/var/cache/gplV2``): timing-driven
with ``set_opt_config -disable_buffer_pruning true`` stopped with RSZ-2008 at the core reset's
driver; routability-driven only completed. ``global_placement -incremental -timing_driven`` on the
fenced result placed nothing ("Identified all instances as placed. Skipping incremental mode").
A fence for issue control, normalizer and peak finder alone (259,860 um2 for 116,657 um2 of
cells, beside the band's west end) stopped with GPL-0301: the placer reported 258,401 um2 of fixed
instances in it, and the same figure in the band's fence, whose box holds no fixed cell.

Run 4, global route
-------------------

With the clock rules kept: 16 extra iterations, no overflow, no rule turned off. Before its
repair -0.802 ns, after it -0.490 ns (TNS -4.746 ns), hold -0.112 / -0.269 ns. Core insertion
mean 2.954 ns, spread 0.660 ns. The worst path, ``cycle_noise[1]`` to ``noise_sum[23]`` in the peak
finder, is 37 cells of carry logic with its capture clock 0.568 ns earlier than its launch. The
latest core register (3.529 ns) hangs behind the normalizer's gate copy in the gap north of the
band, whose clock net ``max_length26199`` routed 1,706 um for a 268 um Steiner span
(``scripts/clock_paths.tcl`` at 5_1_grt). Run 4's reports are kept in ``/var/cache/b2v2_run3``.

Run 6, the build that goes on
-----------------------------

Two fences, routability-driven global placement (the flow as committed with this record). The
stages ran at 8 threads, detailed routing and the repair rounds at 12.

3_place: -3.080 ns at 8.0 ns (TNS -253.9 ns), in the hop accumulator's hopping logic and the
tracker, which timing-driven placement had kept short. No butterfly or other band cell outside
the band; the gaps at 15.5% (A-B), 14.7% (B-C south) and 15.9% (B-C north) of their area, against
34.7%, 23.9% and 33.8% in run 4 (``reports/3_place_regions.txt``).

4_cts: -1.123 ns, all of it on the enables of the butterflies' clock gates and their copies
(``control_valid[5]`` to eight ``GATE`` pins across the band), everything else +0.052 ns or
better; hold +0.025 / +0.034 ns. Core insertion mean 3.017 ns, spread 0.342 ns, 17 to 25 levels.

5_1_grt, with the clock rules kept: 14 extra iterations, no overflow, no rule turned off (the
gate's first half). Setup before its repair -0.783 ns, after it -0.373 ns (TNS -14.15 ns), so the
gate's floor of -0.15 ns is missed; hold -0.078 / -0.125 ns. Core insertion mean 3.159 ns, spread
0.542 ns. The gaps at 19.0%, 17.9% and 19.4%, with 1,384, 341 and 325 repeaters. Its three worst
paths (peak finder to detector, the ingress skid buffer, the peak finder's noise sum) are 31 to
38 stages each, with their capture clocks 0.30 to 0.57 ns earlier than their launch clocks at
this stage's estimates; no clock net among the twelve latest registers' paths detours more than
1.71 times its Steiner length but for a few short gate and delay-buffer nets
(``scripts/clock_paths.tcl`` at 5_1_grt). The build went on to detailed routing to judge the
second gate, since the first pass's estimate here had been 0.93 ns optimistic.

5_route: 1,110 s, 0 violations, 93 diodes. First extraction at 8.0 ns: setup -0.710 ns (TNS
-15.45 ns), hold -0.222 / -0.137 ns, so the second gate's floor is missed. The band's own worst
path is -0.210 ns (the first pass: -1.818 ns over all, 77 of 78 failing endpoints in
butterfly 1). The worst paths lie outside the band: the ingress combiner, whose read capture of
tone history 0 reaches the combining logic in the west band through seven repeaters (-0.710 ns),
and bank 2's forwarding select to its macro's write data through buf_1 fanout buffers
(-0.656 ns). Core spread 0.625 ns.

First repair round (5_3_repair, 885 s): the incremental route kept the rule on all 408 nets and
left no congestion report (``reroute_rule_gate`` passed); 1,834 cells added or resized, 3,542 nets
routed again, 35 diodes. Its extraction: setup -0.310 ns, hold +0.070 / -0.012 ns, core mean
3.075 ns, spread 0.393 ns. No band cell outside the band (``reports/5_3_repair_regions.txt``).

Second repair round (5_4_repair, 401 s): the AXI root trim ran (difference -0.208 ns at the slow
corner before, -0.025 ns after); the rule kept on all 410 nets.

Trial: registers held at their pins during placement
----------------------------------------------------

``/var/cache/b2v3`` holds run 6 with one change (``global_place_preplace.tcl`` there, not
committed): the SRAM read registers and sample port flops stand fixed at their pins while the
cells are placed, instead of being moved there afterwards. 3_place: -2.683 ns against run 6's
-3.080 ns, with the ingress at -1.761 ns against -2.050 ns. Its global route had run 87 extra
iterations and turned one clock rule off (GRT-0273) when it was stopped, so holding the registers
at their pins is not a fix as it stands.

Final layout and sign-off of run 6
----------------------------------

``make signoff-built CONFIG=petalite_b2 THREADS=8 SIGNOFF_ARGS="--record -j 6"`` on run 6's
build folders, with the scripts of d72ab63 (the flow's last stages at 8 threads), exited 0::

    SIGNOFF PASS petalite_b2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_b2_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_check: 245 added, 0 removed, 1 resized, 1 moved; added and moved 0.35% of the base's cells, limit 3.00%; PASS

``signoff run --release`` then gave, on the same build folders::

    SIGNOFF PASS petalite_b2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS petalite_b2_eco: 31 passed; not applicable: rebuilt, levels, faults

==============================  ==========================  ==========================
figure                          ``petalite_b2``             ``petalite_b2_eco``
==============================  ==========================  ==========================
setup, slow / typ / fast        +0.480 / +1.481 / +1.962    +0.578 / +1.481 / +1.962
hold, slow / typ / fast         +0.237 / +0.142 / +0.079    +0.217 / +0.122 / +0.059
views 0.1.4, setup / hold slow  +0.229 / +0.165             +0.520 / +0.169
views 0.1.3, setup / hold slow  +0.480 / +0.237             +0.578 / +0.217
worst slew, slow                0.464 ns (SRAM pin, 0.595)  0.717 ns (limit 0.8)
clock slew, typical             144.7 ps                    144.7 ps
power on the workload           23.90 mW                    23.92 mW
static drop, VDD                0.129%                      0.128%
utilization; die                53.8%; 5,928,574 um2        53.8%; 5,928,574 um2
==============================  ==========================  ==========================

The flow's own report of the final layout reads -0.282 ns at 8.0 ns (0.1.4), on the ingress skid
buffer (``skid_count[0]`` to ``skid_entry[57]``), which is also sign-off's worst setup endpoint of
the base. The views' +0.229 ns at the slow corner on the base is under the 0.27 ns floor; the ECO's
views keep +0.520 ns.

Own checks (``make own-checks`` on both final databases): scan shift, four-state, hold cells
(2.71%), outline, TopMetal2 spacing, clock slew, clock insertion, bank forwarding, the antenna
probe at 200 and the band routes pass on both. The clock-insertion check reads a core spread of
0.387 ns (ECO 0.388 ns) and crossing means 0.059 ns apart at the slow corner, against the first
pass's 0.538 ns and 0.222 ns, and port registers within 0.132 ns of the mean.

Clock figures by stage (``reports/clock_spread.txt``, core flip-flops, slow corner, ns)::

    stage       mean    min     max     spread
    4_cts       3.017   2.823   3.164   0.342
    5_1_grt     3.159   2.902   3.445   0.542
    5_route     2.900   2.623   3.248   0.625
    5_3_repair  3.075   2.844   3.237   0.393
    6_final     3.075   2.851   3.238   0.387

The final tree has 2,143 cells (34 buf_16, 417 buf_8, 1,287 buf_4, 290 buf_2 and 115 clock gates
and copies) and 19 to 26 levels. The mean of 3.075 ns and the 26 levels miss the derivative's
budget of 2.75 ns and 22 levels; the tree stage already had 17 to 25 levels at 3.017 ns. On the final
layout, over the clock paths of the 12 latest core registers and one register near the mean of
each sink group (``scripts/clock_paths.tcl`` at 6_final, extracted wires), the longest clock net
routes 1,094 um for a 667 um Steiner span (``max_length14407``, driven from the band's north edge
in column B), and the largest detour on a span of 200 um or more is 1,054 um for 481 um
(``clkbuf_6_54__f_core_clk_regs``, 2.19 times); the first pass's branch round transform memory 2
had routed 1,478 um for 434 um. Whether any other clock net runs round a transform macro was not
checked.
