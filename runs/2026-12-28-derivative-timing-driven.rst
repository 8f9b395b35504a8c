Derivative placed timing-driven inside its fences
==================================================

This record follows the derivative from a timing-driven global placement with both fences to its
sign-off, with the tree's and the base's views' fixes that went into the same build. The previous
build (scripts of d72ab63, runs/2026-12-27-derivative-floorplan.rst) is kept in
``/var/cache/b2run6``. Trials ran in ``/var/cache/b2td`` and ``/var/cache/b2td3``; the build that
goes on is ``/var/cache/b2td2``, linked as ``build/petalite_b2``. Its global placement ran at 6
threads, the other placement stages, the tree stage and global routing at 8, detailed routing and
the repair rounds at 12, all with ``CONFIG=petalite_b2`` from the netlist of the frozen RTL.

Timing-driven placement inside the fences
-----------------------------------------

Three logs of the fenced runs that stopped are still at hand, and a fourth run repeated the stop
on this checkout's floorplan database (3 threads, ``/var/cache/rsz/a``):

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Stopped at
     - The net
   * - Band fence, peak finder in it (4 threads)
     - ``fanout9830/X``
     - a fanout buffer that the same rebuffering pass had just put in
   * - Two fences, probe beside run 5 (4 threads)
     - ``_56242_/Y``
     - ``core_reset_n``
   * - Two fences, flow of d72ab63 made timing-driven (3 threads)
     - ``_56242_/Y``
     - ``core_reset_n``
   * - Repeat on this floorplan (3 threads)
     - ``_56242_/Y``
     - ``core_reset_n``

Each stop is ``[CRITICAL RSZ-2008] buffering pin ...: wire step options empty``, in the placer's
first timing-driven iteration, at an overflow of 0.634, during the rebuffering pass that follows
its repair_design. ``_56242_`` is the inverter that drives the core reset net. The repeat measured
the net just before the timing-driven placement (``nets.tcl`` there): its driver is in neither
fence, and of its 6,299 loads 1,598 lie in the band's fence, 2,078 in column A's and 2,623 outside
both, over 2,919 x 1,508 um. Run 5's stop, at the inverter of ``transform_shift[0]`` with the
reset and scan enable left alone, was on a net of the same kind: 80 loads in the band's fence,
one in column A's, its driver in neither. Of the 58,000 nets, 2,542 have loads outside their
driver's fence, but only 16 of them have 20 loads or more, and 14 of those lie in two or more
regions (both fences, or a fence and the core outside); two of the 14 are clock nets, which the
tree stage buffers. The rebuffering builds one buffer tree
over all of a net's loads, so such a net's tree spans the fences' edges; why its candidate list
goes empty cannot be seen from outside the tool, which calls the message an internal error.

The common property is therefore: more loads than the kit Liberty's fanout limit of 8, spread over
two or more placement regions, from a driver outside the fence that holds them. The placement
now holds the nets with that property out of the placer's buffering (``set_dont_touch`` during
``global_placement -timing_driven`` only, ``nets_across_regions`` in ``flow/regions.tcl``) and
releases them afterwards; the resize stage buffers them (``core_reset_n`` had 2 loads left at
4_cts). On this floorplan the query holds 21 nets, among them the core reset, the scan enable,
``core_clk``, ``occasion_start`` and ``transform_shift[0]`` to ``[4]``. Every fenced
timing-driven run since has completed: two probes beside the first, one holding only the nets of
20 loads or more (14 nets, 8 threads) and one every net with loads in both fences (60 nets, 6
threads), and the three placements below.

Three placements with both fences, timing-driven
------------------------------------------------

The placer keeps the buffers of its timing-driven iterations by default (``keep resizer changes
at: 1`` in the log, as in the released block). Kept, they belong to no fence:

.. list-table::
   :header-rows: 1
   :widths: 8 32 15 45

   * - Trial
     - Placement
     - 3_place at 8.0 ns
     - Then
   * - A
     - timing-driven, the placer's 5,240 buffers kept (45,191 um2, +13.5%)
     - -0.995 ns
     - Global route: 22 extra iterations, no overflow, no rule turned off; -7.871 ns before its
       repair, through kept buf_1 buffers outside the band driving 0.4 to 0.5 pF (one 280 um
       north of its seven loads in the band), -0.874 ns after it, core spread 0.793 ns. Detailed
       routing (1,246 s): first extraction -1.731 ns; 265 signal nets routed over 800 um and 216
       of them over twice their pins' box, up to 5,708 um for a 545 um box (the previous build:
       26 and 3). Stopped in the first repair round.
   * - B
     - A, with each kept buffer pulled to the middle of its pins in the resize stage (4,319,
       1,261 and 345 moved in three rounds)
     - -0.910 ns
     - Global route: 50 extra iterations, then GRT-0273 turned the rule off bank 0's forward
       clock root and 50 more began (stopped).
   * - C
     - timing-driven with the buffers virtual (``-keep_resize_below_overflow 0.0``); the resize
       stage buffers the placed netlist
     - -2.383 ns
     - This build, below.

Trial A's gaps held 1,403, 400 and 501 repeaters at 3_place (A-B, B-C south, B-C north), against
1,029, 197 and 159 in trial C (``reports/3_place_regions.txt`` of each). Trial C places timing-driven inside
both fences with the placer's buffering used only to weight the nets; its 3_place is 0.70 ns
better than the routability-driven placement's -3.080 ns, and 1.4 ns worse than trial A's.
Trials A and B ran the scripts of 04f381b (B with the pull that dd154cf took out again), C
those of c243144, all at 8 threads but C's global placement (6).

Tree budget
-----------

The previous build's tree stage (``scripts/clock_paths.tcl`` at 4_cts on its database, and the
delay of every balance buffer read from the same timing) shows two causes of the 3.017 ns mean.

First, the trunk. ``core_clk`` enters at the middle of the west edge, and the port buffer reaches
the tree's two roots, 1,350 um east, through four more buffers (``wire14430`` to ``wire14419``),
which the clock-net wire repair had put in every 191 to 363 um as on any clock net. Every core
register pays these six stages, 0.95 ns, before its first branch. The specification's budget of
levels assumes a trunk repeated at the tree's 800 um spacing.

Second, the balance. The tree as built had its core registers at 2.420 ns mean, 1.733 to 2.941.
Balancing delays every subtree that comes more than 0.25 ns before the latest register, by as
many delay buffers as its own latest register allows, counted at 0.09 ns each. The 258 delay
buffers of that tree cost 0.120 ns each on average at the slow corner (0.099 to 0.164 ns, 149 of
them driving another delay buffer at 0.114 ns, 72 driving a tree buffer at 0.131 ns), so each
chain overshot its room by a third, and the overshooting subtrees became the new latest: the
reference rose from 2.967 ns to 3.086, 3.107 and, after the SRAM clock pins were hung, 3.171 ns.
The latest registers themselves carried delay buffers: bank 1's forward count registers, the
latest without them (3.040 ns late arrival), had two (0.242 ns), and the ingress capture
registers behind the history channel three (0.344 ns). On average a core register had six delay
buffers, 0.728 ns, ahead of it.

The eight clock paths read level by level there (the four latest core registers and the four
latest without their delay buffers, 21 to 26 stages) share a shape: the six trunk stages, two or
three root delay buffers, two to four tree levels, further chains of delay buffers ahead of lower
subtrees, and a leaf or a clock gate with its own two levels. Branches that reach loads behind
macros add the detour buffers of ``rehang_blocked_loads`` (bank 1's forward gate copy at the
south-east corner is reached along the east edge, and the history captures round history 1
through the channel at x 1,339 um).

Fixes, both for the derivative only (``flow/settings_petalite_b2.tcl``); the released block meets
its own budget and keeps its tree:

* The trunk from each clock port's buffer to the chain's loads is taken off and repeated every
  800 um (``trunk_repeater_distance``, ``repeat_clock_trunk`` in ``flow/clock_balance.tcl``).
  ``core_clk``'s trunk (1,245 um in this build) now has one repeater instead of four.
* The balance counts a delay buffer at its measured 0.12 ns (``balance_step``).

At the tree stage of this build the reference no longer climbs (2.627 ns after balancing, 2.667 ns
once the SRAMs are hung), and the core registers sit at 2.479 ns mean, 2.288 to 2.649 ns, behind
13 to 18 levels:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - 4_cts, slow corner, placement estimates
     - Previous build
     - Trial A
     - This build
   * - Tree as built, core mean (min to max)
     - 2.420 ns (1.733 to 2.941)
     - 2.173 ns (1.497 to 2.720)
     - 2.199 ns (1.386 to 2.623)
   * - Delay buffers in the first round
     - 217
     - 231
     - 186
   * - Core mean, spread after the stage
     - 3.017 ns, 0.342 ns
     - 2.513 ns, 0.376 ns
     - 2.479 ns, 0.361 ns
   * - Levels, core registers
     - 17 to 25
     - 13 to 18
     - 13 to 18

The base's views at the setup floor
-----------------------------------

The base of the previous build delivered +0.229 ns at the slow corner against the 0.27 ns floor,
on the ingress skid buffer. The same path in both revisions' views (cell Liberty 0.1.4, slow
corner, 117.5 MHz), read with ``report_checks -fields {cap slew fanout}`` on each final database
and its SPEF:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage of the path
     - Base
     - ECO
   * - Launch clock, ``skid_count[0]`` (register tree, nine delay buffers)
     - 3.333 ns
     - 3.332 ns
   * - Capture clock, ``skid_entry[57]`` (behind the skid gate)
     - 2.746 ns
     - 2.746 ns
   * - ``_72940_`` (nand3_1 at 288, 956 um), load
     - 0.054 pF, 0.751 ns slew
     - 0.004 pF, 0.127 ns slew
   * - ``_72940_`` delay, then ``fanout4356`` (buf_8 at 156, 945 um)
     - 0.732 + 0.394 ns
     - 0.179 + 0.215 (``eco1_slew`` buf_4) + 0.197 ns
   * - Data arrival at ``skid_entry[57]/D``
     - 10.492 ns
     - 9.580 ns
   * - Slack
     - +0.229 ns
     - +1.140 ns

The nand3_1 drives the fanout buffers of the skid entries 130 um west of it, and the kit has no
larger nand3. The ECO's transition repair put a buf_4 at its output (0.751 ns against its 0.72 ns
limit with margin), which took 0.55 ns off the path. The base's repair rounds could only size up
and swap pins after routing (``-sequence sizeup,swap``), so no move could mend this driver: the
second round's pass on placement estimates ended at -0.022 ns on ``skid_entry[57]`` with
"Unable to repair all setup violations", and the routed wires then put the path at -0.282 ns
at 8.0 ns. The clocks cost the path 0.587 ns as well, since the launch register hangs on the
register tree behind nine delay buffers and the capture registers behind the skid gate.

The derivative's repair rounds now may split a driver's loads and clone it too
(``route_setup_moves`` is ``sizeup,swap,split,clone`` in ``flow/settings_petalite_b2.tcl``); the
released block keeps ``sizeup,swap``. The first try added rebuffering (``buffer``) instead: in
this build's first repair round it put 37 buf_1 in series between ``_73466_`` and ``_74333_`` on
the ingress path to ``stage4_data[16]``, which the round's pass on placement estimates took for
+0.034 ns and the round's extraction read at -1.085 ns. That round was run again without it;
its output is kept in ``/var/cache/b2td2_round1_buffer``.

The released block's two clock rules
------------------------------------

Release 1.2's first repair round (its ``5_4_repair`` stage, the build of d0f1cf2) logged::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_hop_accumulator.g_bank\[2\].u_bank.product_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_hop_accumulator.g_bank\[3\].u_bank.product_clk

These are the roots of banks 2 and 3's product clocks, behind their clock gates. Read on that
build's databases (``net_route`` of ``scripts/routes.tcl``), both nets keep their rule in the
database (``CTS_NDR_79`` and ``CTS_NDR_77``), but the round routed them again: bank 2's root went
from 572.5 to 572.7 um with its layers changed, and bank 3's from 429.7 to 435.7 um. Their
registers sit at 2.388 to 2.441 ns (bank 2, 39 registers) and 2.485 to 2.527 ns (bank 3, 55) at
the slow corner on the final SPEF, within the core registers' 2.388 to 2.776 ns, so bank 2's
product registers are the block's earliest. A route without the rule's width and spacing has more
resistance and coupling and comes later, which moves those registers towards the mean and cannot
widen the spread; its size was not measured, since the same layout with the rule kept has not been
built. The released block's rule gate stays off, and the release 1.3 build's first-round log will
show whether the same two nets lose the rule again.

This build
----------

Trial C, with the scripts of c243144. The region table at 3_place
(``reports/3_place_regions.txt``) has no butterfly or other band cell outside the band, and the
gaps at 15.5% (A-B, 1,029 repeaters), 14.4% (B-C south, 197) and 15.9% (B-C north, 159). Its worst
3_place paths are the hop accumulator's hopping logic (-2.383 ns), as in the routability-driven
placement, and the tree stage's repair takes them to +0.046 ns; after the tree stage only the
butterflies' clock-gate enables fail (-1.211 ns, ``control_valid[3]`` to eight ``GATE`` pins),
as before.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Setup at 8.0 ns, slow corner
     - Routability-driven (previous build)
     - Trial A (buffers kept)
     - This build
   * - 3_place
     - -3.080 ns
     - -0.995 ns
     - -2.383 ns
   * - 4_cts
     - -1.123 ns
     - -0.935 ns
     - -1.211 ns
   * - Global route: extra iterations, rules turned off
     - 14, none
     - 22, none
     - 13, none
   * - 5_1_grt, after its repair (gate: -0.15 ns)
     - -0.373 ns
     - -0.874 ns
     - -0.539 ns
   * - First extraction (gate: -0.15 ns)
     - -0.710 ns
     - -1.731 ns
     - -0.904 ns

Both gates before detailed routing are missed again. Global routing kept every clock rule with no
overflow, but its estimate put one clock net, ``wire36583`` at (1416, 593) um into bank 0's
channel, at 1,850 um for a 242 um span, and the core spread at 0.877 ns (``scripts/clock_paths.tcl``
at 5_1_grt); the first extraction has the spread at 0.533 ns and the core mean at 2.253 ns.

The first extraction's worst paths are bank 2's update to its imaginary macro's write data
(-0.904 ns), whose logic stands in two places 450 um apart, in the gap A-B at x 1,370 to 1,430 um
and in bank 2's channel at x 1,800 to 1,900 um, and is crossed four times by buf_1 fanout buffers
and buf_4 repeaters; and the ingress combiner (-0.460 ns, ``a_captured[17]`` of sector 2 to
``stage4_data[18]``). The latter leaves the history channel at (1,216, 246) um, runs round
history 1 at x 1,340 um, then west through three buf_8 repeaters to x 561 um in the west band and
back east to the combining logic at x 1,100 to 1,380 um, y 620 to 690 um. It still crosses the
west band, so the review's question of placing the derivative's extra width where this path runs
stays open; this build keeps the floorplan.

The repair rounds and the final layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner at 8.0 ns, kit cell Liberty 0.1.4
     - Previous build
     - This build
   * - First round: extraction after it (setup, hold)
     - -0.310 ns, +0.070 ns
     - -0.432 ns, -0.146 ns
   * - First round: clock rules kept, time
     - 408 of 408, 885 s
     - 375 of 375, 675 s
   * - Second round: AXI root difference before and after, time
     - -0.208 / -0.025 ns, 401 s
     - -0.027 / -0.027 ns (no buffer added), 878 s
   * - 6_final setup, worst path
     - -0.282 ns, ingress skid buffer
     - -0.514 ns, ingress combiner (``a_captured[16]`` of sector 0 to ``stage4_data[16]``)
   * - 6_final core insertion (mean, spread, levels)
     - 3.075 ns, 0.393 ns, 19 to 26
     - 2.330 ns, 0.404 ns, 13 to 19

The first round's region table (``reports/5_3_repair_regions.txt``) has no butterfly cell
outside the band and two band-register cells outside it (in no region, "other").

The final worst path is the one that the first extraction already showed, from sector 0's read
capture this time. Its start register's net also feeds loads in the west band, so the repeated
wire runs from the capture at (1,200, 330) um west through eight buf_16 and buf_8 repeaters to
x 451 um and back east to the combining logic at x 1,030 um (1.15 ns), where an a22oi_1, the
kit's only size, drives 350 um of wire to the next gate at 0.969 ns of slew (0.79 ns). The second
round's pass on the extracted routes brought the path from -0.482 to -0.279 ns and left it with
"Unable to repair all setup violations"; its pass on placement estimates read -0.056 ns, and the
routed result -0.514 ns. Split and clone do not apply to a gate with one load. The ECO's
transition repair buffers that gate (0.969 ns against its 0.72 ns), and the ECO revision's views
read +0.505 ns at slow.

Sign-off of this build
----------------------

``make signoff-built CONFIG=petalite_b2 THREADS=8 SIGNOFF_ARGS="--record -j 6"`` on this build's
folders::

    SIGNOFF FAIL petalite_b2 (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL petalite_b2_eco (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The base's failure::

    FAIL  clocks       14 of 16 items passed, 395 s
            fail slew/func/typ_1p20V_25C: 165.62 ps (at most 150), u_hop_accumulator.g_bank[1].u_bank.forward_miss$_DFF_PN1_/CLK; 2 of 6429 pins over

Bank 1's ``forward_miss`` and one more register hang on ``clock_balance_delay36853``, a buf_2 that
the tree stage's balance put ahead of the two as a register group (they share a net with tree
buffers, so only a buffer of their own can delay them). The buffer stands at (1,986, 291) um, the
registers at (2,188, 325) um, and it drives 424 um of routed clock wire. In the previous build
the same pin had the block's worst clock slew too (0.244 ns at slow after the first round),
under the limit at the typical corner (144.7 ps). The two registers lie 400 um apart, so a single
buffer at their middle is still 212 um from each (tried on this build's placement). Each register
of a group now gets a chain of its own, inserted at the register (``delay_early_subtrees`` in
``flow/clock_balance.tcl``, committed after this build). Run on this build's placement through
the tree stage only (``/var/cache/b2td5``), every such buffer stands within 4 um of its register,
and the worst clock slew at 4_cts (slow corner, placement estimates) falls from 0.257 ns at
``forward_miss`` to 0.191 ns elsewhere, with the mean, spread and timing of the stage unchanged.
It has not been routed or signed off.

Base figures (sign-off, slow / typical / fast): setup +0.208 / +1.622 / +2.054 ns, hold +0.218 /
+0.132 / +0.087 ns, core insertion 2.330 ns with a skew of 0.404 ns, power 24.00 mW, static drop
0.127%, utilization 53.7%. The delivered views with the kit's cell Liberty read -0.004 ns of setup
at slow (+0.208 ns with the platform's copy), so ``make views-check`` fails the base. The own
checks pass on the base: clock spread 0.404 ns, crossing means 0.038 ns apart, port registers
within 0.144 ns, hold cells 2.43%. ``make clock-spans``: 332 clock nets of 200 um span or more, 21
routed over 1.5 times their span, 5 over twice, none round a transform macro; the largest,
``net36572``, routes 1,670 um for 242 um, the net that the global route had detoured.

ECO figures (sign-off, slow / typical / fast): setup +0.609 / +1.621 / +2.054 ns, hold +0.198 /
+0.112 / +0.067 ns, the base's tree (2.332 ns, skew 0.401 ns, the same 165.6 ps pin), power
24.01 mW. Its views read +0.505 / +1.579 / +2.022 ns of setup. ``eco_check``: 237 cells added, 8
resized, 1 moved, 0.34% of the base's cells. Every own check passes on both databases, the antenna
probe included (no ratio over 200).

Not run or not checked: ``signoff run --release`` (both revisions fail sign-off), the floorplan
move that the review asks about for the ingress combiner, a routed build with the register
groups' own delay chains, and the released block's configurations with this checkout's scripts.
The integration notes stay on the previous build.

Trial D: routability-driven placement with the fixed tree
---------------------------------------------------------

Beside the sign-off, ``/var/cache/b2td4`` ran the previous build's routability-driven fenced
placement (``global_placement -routability_driven`` with both fences, as in d72ab63) with every
other script of c243144, at 6 threads throughout. It was not signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner at 8.0 ns, kit cell Liberty 0.1.4
     - Previous build
     - This build
     - Trial D
   * - 3_place
     - -3.080 ns
     - -2.383 ns
     - -3.080 ns
   * - 5_1_grt (extra iterations)
     - -0.373 ns (14)
     - -0.539 ns (13)
     - -0.513 ns (14)
   * - First extraction
     - -0.710 ns
     - -0.904 ns
     - -0.943 ns
   * - After the first round
     - -0.310 ns
     - -0.432 ns
     - -0.250 ns
   * - 6_final, worst path
     - -0.282 ns, skid buffer
     - -0.514 ns, ingress combiner
     - -0.227 ns, hop accumulator's saved operands
   * - 6_final core mean, spread (flow's report)
     - 3.075 ns, 0.393 ns
     - 2.330 ns, 0.404 ns
     - 2.470 ns, 0.423 ns

Every repair round of trial D kept all clock rules (375 and 374 nets). Its final layout's setup at
8.0 ns, -0.227 ns, would put the delivered views near +0.28 ns at 117.5 MHz, since the views and
the flow's report read the same extraction and Liberty (the previous build: -0.282 ns in the flow,
+0.229 ns in the views); that is an estimate, not a views check. Its worst clock slew at slow is
0.249 ns, at an SRAM clock buffer; its slew at the typical corner was not measured.
