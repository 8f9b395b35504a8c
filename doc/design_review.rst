=============
Design review
=============

The plan was reviewed before design work against the requirements alone.
Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. Cases 11 to 15 came from a later reading of the plan and the
requirements. Every fix, those of cases 11 to 15 included, was built into the
specification before the RTL was written.

Each row names the testbench run (``+test=NAME``) or the layout figure that
covers it, and the status says what has been run. All 12 bench runs pass
(``signoff run --only design,bench``). Rows 6, 9 and 10 are covered by the
figures of the clock-tree run (``make cts``, parasitics estimated from
placement) and are not yet signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 17 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Each repetition hops +1 and -1 (tones 0, 1, 7, 6). Adding Y(g+1) conj
       Y(g) for both into bin 1 gives A e^(-j theta) + A e^(+j theta) =
       2A cos(theta), so the transform shows mirror peaks at m and 128 - m
       (6 dB lost, or the wrong timing advance). A hop of 0 had no bin.
     - high
     - A falling hop adds Y(g) conj Y(g+1) into bin abs(h). A pair that does
       not hop is dropped and not counted.
     - single_rep, two_rep, interferer, workload (R = 1, 2, 8, 16). R = 128
       (1,474,560 samples) is left to the reference model.
     - Bench runs pass
   * - 2
     - The plan summed the antennas before the bank and also sent four antenna
       products to one bin on consecutive cycles. Summed first, forwarding is
       never used. Added one by one and all counted, the count reaches 1,532
       and wraps.
     - medium
     - Each antenna's product is its own update, so four back-to-back updates
       hit one address through forwarding. Only antenna 0 counts, at most 383.
     - workload and every other run, through the exact reports, and the bank
       assertions of each forwarding case (``tb/bank_checks.py``, outside
       sign-off, see the test plan). A wrong word at distance 2 changes no
       report, so only its assertion catches it.
     - Bench runs pass, and the assertions pass in all 12 runs
   * - 3
     - At R = 1 a candidate hops 1, 6, 1, so 9 of 11 bins have count 0, and
       flags can empty the other two. A divider gives all ones for x/0, the
       transform shows a full-scale peak, and a noise floor of 0 passes any
       threshold.
     - high
     - A bin with count 0 enters as zero. All counts 0, or a noise floor of 0,
       is reported as not detected.
     - single_rep, flagged
     - Bench runs pass
   * - 4
     - An antenna-summed product of full-scale sums needs 34 bits and a bin at
       R = 128 needs 43, against 27 bits per part and no scaling rule. The
       four-antenna energy reaches 2^33, so a strong interferer (tone sums
       23,171 and 23,170 on four antennas) wrapped to 9,268 and was not
       flagged.
     - high
     - Bin word of 27 + 27 + 10 bits, products rounded by a programmed shift,
       saturating sums. The energy word is the antenna sum of squared
       magnitudes divided by 4.
     - interferer (full scale, R = 8), flagged (R = 1)
     - Bench runs pass
   * - 5
     - The level interrupt could be cleared only through a shadow register
       loaded at the next strobe, about 4.7 million cycles later.
     - medium
     - Interrupt enable and status writes reach the core as a pulse one core
       cycle after the write. A set wins over a clear in the same cycle.
     - irq
     - Bench run passes
   * - 6
     - The ECO keeps the clock tree. A clock-gate net at 0.83 ns passes the base
       limit of 1.2 ns and fails the ECO limit of 0.8 ns, and no allowed ECO
       edit reaches it.
     - high
     - The base tree is built to a slew well under 0.8 ns at the slow corner,
       with bounded fanout on every clock gate.
     - Clock slew in the clock-tree report, ECO sign-off
     - Release 1.2 build of d0f1cf2 (run record of 27 December 2026,
       Antenna margin of the routing stages): worst clock slew 0.177 ns
       after the tree and 0.238 ns on the final layout at the slow corner,
       fanout at most 8; the ECO revision passes sign-off with the 0.8 ns
       limit
   * - 7
     - Refusing every AXI transfer while either domain was in reset stalls a
       master that programs the block during a core reset. Core status was
       read across an asynchronous reset, and an AXI reset at a strobe could
       load a mix of old and cleared settings.
     - medium
     - In-reset states cross through two-flop synchronizers. The slave serves
       whenever its own domain is out of reset, core-register reads during a
       core reset end with SLVERR and zero data, and no shadow load is taken
       in AXI reset. Minimum reset lengths are specified.
     - core_reset, axi_reset, both_resets, small_random
     - Bench runs pass
   * - 8
     - A strobe during an unfinished occasion (report stream held not ready)
       swept the bins under candidates not yet searched and changed the
       thresholds mid-occasion. A strobe lost in a core reset left the bins
       unswept.
     - medium
     - A strobe abandons the unfinished occasion, counts it with an error
       interrupt, then sweeps and loads. After a core reset, samples are
       discarded until the first strobe.
     - abandon, core_reset
     - Bench runs pass
   * - 9
     - The ready output was budgeted from the clock port. With 1.4 to 2.2 ns of
       insertion delay it has -0.16 to +0.6 ns.
     - high as found
     - Not a fault once the budgets count from the mean clock arrival at the
       registers, where insertion delay cancels. Port registers stay within 2%
       of the period or 300 ps of that mean, with no early branch.
     - Own check clock_insertion, sign-off clocks
     - Within 0.142 ns (``core_clk``) and 0.137 ns (``axi_clk``) of the
       mean of all its registers at the slow corner in the release 1.2
       build of d0f1cf2 (run record of 27 December 2026, Antenna margin of
       the routing stages), against 300 ps; sign-off's clocks check passes
   * - 10
     - The AXI tree is far smaller than the core tree, and the 1 to 2 ns
       difference in insertion delay becomes hold on every AXI-to-core bit.
     - medium
     - The AXI tree gets a root delay that matches the core tree's mean
       insertion at the crossing registers.
     - Own check clock_insertion (crossing means within 0.150 ns at each
       corner), hold
     - The tree stage matches the means on estimates and the second repair
       round trims the AXI root chain on the extracted wires. Release 1.1
       build: crossing means 0.079 ns apart at slow and 0.052 ns at fast;
       sign-off hold +0.224 and +0.084 ns (base). The build before the trim
       failed the check at 0.178 ns
   * - 11
     - At R = 1 only bins 1 and 6 are filled, and the magnitude repeats every
       25.6 points. For a delay of 10.4 points, point 36 (2.000) beats point
       10 (1.998), so the reported delay is 53 us late. R = 2 with a boundary
       hop of 0, 1, 6 or 11 fails the same way. Whole-point delays hide it.
     - high
     - The peak is the largest signed real part, lowest m on a tie.
     - single_rep, two_rep (fractional delays)
     - Bench runs pass
   * - 12
     - In a burst, the first sample of group g + 2 arrives one cycle after the
       last of group g + 1 and overwrites Y(g) before the pair job has read it.
       A wrong product enters the bin without an error. Real-time spacing
       hides it.
     - high
     - A sector's samples wait with ``s_sample_tready`` low until its
       post-group work ends. After its last group they are discarded until the
       next strobe.
     - burst_scaling (one sample per cycle), workload
     - Bench runs pass
   * - 13
     - No rule fits the normalized bins (2^24 at R = 1, 2^17 at R = 128) into
       the 16-bit transform. Saturation clips I and Q apart and moves the
       timing, a fixed 9-bit drop loses weak preambles at R = 128, and the
       power depends on R.
     - high
     - After the division, shift by L, scale the 11 bins by one common
       exponent and report the exponent with the power.
     - burst_scaling (strong and weak preamble), workload, interferer
     - Bench runs pass
   * - 14
     - A strobe just after ``axi_rst_n`` falls loads cleared, mixed or
       metastable settings, because the configuration clears at once and the
       core learns of the reset two flops later.
     - medium
     - The configuration clears 6 ``axi_clk`` cycles after the fall, after the
       core has blocked shadow loads. The AXI reset lasts at least 8 cycles.
     - axi_reset (a strobe in each of the first cycles after the fall),
       both_resets
     - Bench runs pass
   * - 15
     - An interrupt-enable write during a core reset completes with OKAY and
       is lost, so ``irq`` never rises after the reset.
     - medium
     - Writes to IRQ_ENABLE or IRQ_STATUS while the core is seen in reset end
       with SLVERR and no effect. A core reset clears IRQ_ENABLE.
     - core_reset, irq
     - Bench runs pass
   * - 16
     - With flags on and little noise, a lone strong preamble raises its own
       tones above the programmed multiple of its sector's average, is flagged
       as an interferer and loses its pairs. At T_i = 64 this starts at an SNR
       of -1.8 dB per sample.
     - medium
     - None. The specification's interferer tracker section gives the ratio
       that a lone preamble reaches and the T_i to program for the strongest
       one expected, with T_i = 0 above rho = 11. The cases with flags on keep
       a strong interferer in every sector, which holds the average up.
     - workload, interferer, flagged
     - Open, no design change

The review also found these sound: the macro area and its fit in the
columns, the memory maps (432 and 396 of 512 words), the SRAM read capture, the
one-cycle update with forwarding, the search budget for two butterflies, and
the pins per edge. The 2.5% drop plan could not be judged at that level of
detail, and the specification now derives it.


Derivative with two butterflies
-------------------------------

The plan for the derivative ``petalite_b2`` (specification, Derivative with two
butterflies) was reviewed in the same way, against the requirements, the
specification's limits for it and the released project. Its faults are rows 17
to 21. Rows 22 to 26 come from the review of the revised band, and rows 27 to 31
from the review of the revised floorplan's build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 17 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 17
     - The flow repairs setup at 8.0 ns, the 125 MHz grade's period. A
       derivative given a repair period of its own would repair at 8.51 ns,
       stop near the flow's 0.10 ns margin and land under the 0.27 ns floor at
       the slow corner, while the views read some butterfly paths 0.369 ns
       worse than sign-off.
     - high
     - The derivative repairs at the released block's 8.0 ns. The 0.27 ns
       floor holds in sign-off and in every view. The view difference is
       traced arc by arc on one endpoint.
     - Placed and routed timing of ``petalite_b2``, views-check and
       views-correlation, runs/2026-12-27-view-trace.rst
     - Open. First full pass: +0.103 ns placed at 8.0 ns, and in sign-off at
       8.51 ns -2.593 ns on the base and -6.850 ns on the ECO at the slow
       corner, in butterfly 1 paths that the repair rounds rerouted through
       the gap between transform memories 2 and 3. The views read the base
       0.148 ns worse than sign-off on average over its 100 worst endpoints.
       The view difference is traced to two revisions of the cell Liberty
       (runs/2026-12-27-view-trace.rst)
   * - 18
     - With one folder per design name, the derivative's ``make signoff``
       would empty ``build/petalite_eco`` and erase the released ECO database
       under judgement. A new machine would also need release 1.2 rebuilt
       before its ECO could be judged at its new limits.
     - medium
     - ``CONFIG=petalite_b2`` builds in ``build/petalite_b2`` and
       ``build/petalite_b2_eco``. The released ECO's verdict at its own limits
       comes from release 1.2's database where it is at hand, else from the
       release 1.3 build.
     - The make targets; ``signoff run signoff/petalite_eco.toml`` on release
       1.2's ECO database
     - The derivative builds in its own folders. Release 1.2's ECO database
       gives SIGNOFF PASS at its own limits (31 passed), with 0.8 ns as the
       electrical check's slew limit, worst 0.723 ns at the slow corner
   * - 19
     - The limits' ``cells`` is the planned size, and sign-off's size check
       allows 1.5 times it, so 62,000 is a bar of 93,000 synthesized cells and
       not a ceiling of 62,000.
     - low
     - The limits files say what the setting is. It stays at twice the
       planned 31,000, as for every level.
     - Sign-off's size check
     - ``signoff run --only size`` on the derivative's 1_synth.v: 46,499
       cells against at most 93,000, with 62,000 planned
   * - 20
     - The second butterfly, its operand and result registers and the band's
       buses add about 4 mW on the free clock to 23.9 mW, close to the 30 mW
       goal.
     - medium
     - The band's captures, operands and both butterflies are gated on the
       search's issue pipeline in code that only the derivative's define
       reaches. Power is estimated after the tree stage.
     - ``make power CONFIG=petalite_b2`` at the tree stage, the power goal of
       both derivative revisions
     - Gates in at the RTL freeze (2c9b675). Tree-stage estimate 23.83 mW
       on the workload, 8.68 mW of it in the clock tree. Sign-off's power in
       the first full pass 22.99 mW on the base and 23.00 mW on the ECO, and
       the power goal passes on both
   * - 21
     - The released netlist can stay byte-identical while a floorplan script
       that now depends on the configuration changes the released layout, and
       the released sign-off would no longer describe what the current commit
       builds.
     - medium
     - The released floorplan and placement databases of the flow that CI
       runs are compared byte for byte with release 1.2's. Where they differ,
       the released configurations are built and signed off again in release
       1.3.
     - Placement of ``petalite`` at 12 threads against release 1.2's
       databases, the release 1.3 build
     - At commit 2c9b675, 12 threads: 1_synth.v and every database from
       2_1_floorplan to 3_3_resize byte-identical. 3_place differs in one
       cell's orientation (``_44459_``, N against FN after
       ``optimize_mirroring``). Detailed placement of the same 3_3_resize gave
       release 1.2's database in release 1.2's checkout, also with the new
       ``flow/settings.tcl``, and the other orientation in four checkouts of
       47f6d8e and 2c9b675. Traced on release 1.2's 3_3_resize without a
       build (runs/2026-12-27-mirroring-trace.rst): four detailed placements
       in one checkout that differ only in the size of an environment variable
       that no script reads give FN three times and N once, so the mirroring
       optimizer's choice for this cell (0.093 um of wirelength) follows the
       process's memory layout. Release 1.3 builds and signs off the released
       configurations again.
   * - 22
     - The 492.6 um band is 0.752 mm2 gross but about 0.66 mm2 after the
       pin-edge halos and 45% caps; with the normalizer and search control in
       it, its cells would reach 60 to 65% placed, above the global placement
       density of 0.60, and the placer would again push butterfly 1 into the
       gaps.
     - high
     - The band holds the butterflies, captures, operand and result
       registers, and (from this floorplan's builds) the peak finder and the
       logic that only these read; issue control, normalizer, hop accumulator
       and detector are fenced in column A's middle. The region budget is
       stated at placed and routed size.
     - Region table at 3_place and at 5_3_repair (``make regions``), the
       specification's region budget
     - At 3_place of the revised floorplan: band 0.659 mm2, 42.1% placed
       (planned 41.3%, 52.2% at routed size); no butterfly cell outside the
       band (the first pass's 3_place: 4,520, and the check fails on it).
       At 5_3_repair: none outside, band at 45.5% with the repair cells
   * - 23
     - A partial blockage on the gaps caps every cell alike: one strict
       enough to keep butterfly 1 out also removes the repeaters that the
       routes need.
     - medium
     - The band's units are held by a fence during global placement; the
       gaps stay uncapped, and their fill and repeater count are reported.
     - Butterfly cells outside the band at 3_place (zero); gap fill at
       5_route
     - At 3_place: zero butterfly cells outside; gaps at 15.5% (A-B), 14.7%
       and 15.9% (B-C south and north) against 39.8%, 27.0% and 36.9% with the
       band fence alone; at global route 19.0%, 17.9% and 19.4% with 1,384,
       341 and 325 repeaters
   * - 24
     - With one repair round, the AXI root trim (run only from 5_3_repair)
       never runs, and the ECO keeps the tree, so the crossing means (0.222 /
       0.212 ns against 0.150) cannot pass.
     - high
     - The derivative runs both repair rounds (``REPAIR_ROUNDS`` is gone);
       the first round's incremental route keeps every clock rule.
     - The last round's axi root line and the clock-insertion crossing line
       on both derivative databases
     - Both rounds ran on the revised floorplan; the second's AXI root trim
       took the slow difference from -0.208 to -0.025 ns. The own
       clock-insertion check on the final databases: see
       runs/2026-12-27-derivative-floorplan.rst
   * - 25
     - The first pass already met "no overflow with clock rules" at 5_1_grt;
       its estimate there was 0.93 ns optimistic, and the overflow and the
       clock-rule stall came in the first round's incremental route, so a gate
       at global route alone would pass a floorplan that fails the same way.
     - high
     - A second gate at the first extraction after detailed routing (setup
       at 8.0 ns at slow at least -0.15 ns) and on the first round's
       incremental route (no overflow, no clock rule turned off, stopped by
       ``reroute_rule_gate``, with ``REPAIR_TIME_LIMIT`` on the stage).
     - 5_route extraction line and the first round's log
     - Global route of the revised floorplan: no overflow, no rule turned
       off, setup -0.373 ns at 8.0 ns; first extraction -0.710 ns, in the
       ingress and bank 2, the band itself at -0.210 ns: both setup floors
       are missed. The first round's incremental route kept the rule on all
       408 nets with no overflow, in 885 s
   * - 26
     - Two clean checkouts each hold only their own build folders and record
       rows, so neither can run ``--release`` on all five configurations, and
       a separate released build beside the release build costs a session.
     - medium
     - One clean checkout builds both makes in their own build folders; the
       recording sign-off runs go one after another; ``--release`` runs on
       all five there; the released configurations are built only in the
       release build, and the 3_place cell is traced without a build of its
       own.
     - The five ``--release`` verdicts from one checkout, the closing note's
       stage times
     - Open: no single checkout has built all five. The sign-off builds of the reset-crossing
       RTL ran in three clones (base at 519d581, its ECO at 7dd34ad, the derivative at 9e7b759;
       runs/2026-12-29-reset-crossing-signoff.rst). The 3_place cell is traced (row 21)
   * - 27
     - The fenced global placement is routability-driven only: the timing-driven placer's
       rebuffering stopped with RSZ-2008 in fenced runs, each at a high-fanout net whose loads
       lie across the fences, and both gates before detailed routing were missed.
     - high
     - The nets with more loads than the fanout limit in two or more placement regions are kept
       out of the placer's buffering (21 nets, by query), and its buffers stay virtual with
       fences, since kept ones belonged to no fence and crowded the gaps.
     - 3_place region table, 5_1_grt and first-extraction figures
     - Timing-driven with both fences, no stop: 3_place -2.383 ns (routability-driven -3.080),
       no band cell outside the band; global route 13 extra iterations, no rule turned off,
       -0.539 ns; first extraction -0.904 ns. Both gates still missed
       (runs/2026-12-28-derivative-timing-driven.rst). From 520f307 the derivative places for
       routability alone (``place_timing_driven`` 0), since that placement's routed slack was
       0.29 ns better; its build of 520f307 reached -0.648 ns at global route and -0.356 ns at
       the first extraction (runs/2026-12-28-reset-crossing-build.rst), and that of 9e7b759
       -0.568 and -0.541 ns: both gates still missed
   * - 28
     - The base's delivered views read +0.229 ns at slow against the 0.27 ns floor on the ingress
       skid buffer, which the base's repair left and the ECO's transition repair lifted.
     - high
     - The path's nand3_1 (the kit's only nand3) drove three fanout buffers at 0.751 ns of slew,
       and the base's repair after routing could only size and swap; the derivative's repair
       rounds may now buffer as well.
     - views-check of ``petalite_b2``
     - Not met: in the timing-driven build the base's views read -0.004 ns at slow and sign-off
       +0.208 ns, now on the ingress combiner (eight repeaters to the west band and back, then a
       one-size a22oi_1 at 0.969 ns of slew), which split and clone cannot mend; rebuffering,
       tried first, strung 37 buf_1 in series. The ECO's views read +0.505 ns
   * - 29
     - The tree reaches 3.075 ns mean and 26 levels against the derived 2.75 ns and 22, and the
       check of clock nets round transform macros was unfinished.
     - high
     - The trunk is repeated at 800 um instead of 400 (one repeater for 1,237 um instead of four),
       and the balance counts a delay buffer at its measured 0.12 ns, so chains no longer
       overshoot and raise the reference; ``make clock-spans`` lists every clock net of 200 um
       span or more.
     - reports/clock_spread.txt, the own clock-insertion check, ``make clock-spans``
     - Mean and depth met in the timing-driven build (2.330 ns, 13 to 19 levels, spread 0.404 ns
       in sign-off), but its ``clocks`` check fails at the typical corner, 165.6 ps against
       150 ps behind a register group's delay buffer 200 um from its registers. 332 clock nets
       of 200 um span or more, 5 routed over twice their span, none round a transform macro
   * - 30
     - The ingress read capture of tone history 0 reached the combining logic in the west band
       through seven repeaters while column A's middle stood at 38.9%.
     - medium
     - Read after the timing-driven placement; the floorplan is kept for now.
     - First extraction's ingress path of the new placement
     - Open: the path (sector 2's capture, -0.460 ns) still runs west to x 561 um and back
   * - 31
     - The released block's first repair round turns two clock rules off, and no check names them.
     - medium
     - Named from release 1.2's log (banks 2 and 3's product-clock roots) and listed with their
       effect on the spread as a known weakness.
     - The release 1.3 build's first-round log
     - Listed; bank 2's product registers are the earliest core registers, so a slower root
       cannot widen the spread. In the build of 519d581 both rounds kept the rule on all 334
       nets
   * - 32
     - ``axi_rst_n`` falls 1 to 7 core cycles into an 8-cycle core reset and outlasts it, and a
       strobe is sampled at core edge 3 after the release. The core reset had cleared the
       synchronizer that shows the AXI reset in the core to "out of reset", so the strobe loaded
       the configuration that the AXI reset was clearing. The AXI side had the same fault.
     - high
     - Neither in-reset synchronizer is cleared by its own domain's reset, so each follows the
       other domain's reset the whole time (520f307).
     - ``+test=both_resets``, strobes at edge 3 after a core reset alone and after one that an
       AXI reset overlaps
     - Fixed in the RTL. The run failed on the previous RTL ("no report for 8000 ready cycles
       after report 0") and passes at 520f307. All five configurations of this RTL sign off, also
       with ``--release`` (runs/2026-12-29-reset-crossing-signoff.rst)
   * - 33
     - The SRAMs hang on the tap whose arrival comes nearest their target, with only 20 ps per
       100 um of wire against it, so a tap of any distance can win.
     - high
     - An SRAM hangs on a net of the tree's leaf buffer only within ``balance_reach`` (200 um)
       (519d581).
     - The released block's ``clocks`` check and the flow's bank read captures
     - Fixed. In the build of d608cbe both of bank 0's SRAMs hung on a buf_4 leaf over 500 um
       away, driving 0.267 pF at 0.432 ns of slew: SIGNOFF FAIL on ``clocks`` (254.7 ps at
       typical) and -0.229 ns at 8.0 ns on bank 0's read captures. In the build of 519d581 they
       hang on a buf_8 net, clock slew at typical is 97.4 ps, the flow ends at +0.146 ns at 8.0 ns,
       and all three configurations sign off
   * - 34
     - The derivative's first repair round stops in its incremental global route (GRT-0232) on a
       single overflowed gcell at the mouth of the 20 um channel between bank 0's real macro and
       search memory 0, where 25 long-wire repeaters stand in the column gap.
     - high
     - The repair rounds' incremental routes reserve 40% of Metal3 instead of 50%
       (``repair_routing_adjustments``, 9e7b759); they route only the round's changed nets among
       wires already in place. Allowing the congestion instead let the round route, but the antenna
       round's detailed route then stopped on the marked guides (DRT-0352).
     - The first repair round's log of the derivative
     - Fixed. From the failing round's 5_route database the round passed with an empty congestion
       report; in the build of 9e7b759 both rounds passed, every clock rule kept
       (runs/2026-12-29-reset-crossing-signoff.rst)
   * - 35
     - On a net that also reaches an SRAM input, OpenROAD's checker puts the SRAM's gate on the
       pin's layer (Metal2) where the kit's LEF joins it at Metal3, and leaves out the metal
       inside the macro behind the pin, so a cell's input on the net can pass the flow's antenna
       repair and break the kit's rule in the GDS (``place17921/A`` of the build of 519d581:
       checker 131.1, deck 230.9).
     - medium
     - A model of the deck on every such net (``macro_net_gates``, flow/antennas.tcl) puts a
       diode beside each input over 180 before each repair round's and ECO round's first
       detailed route, and every routing stage stops on a pin that its routed wire does not
       reach; the last stages stop on an input over 200 (e2d1e90).
     - ``make own-checks`` (antenna probe at a ratio of 200) on the base and the ECO; the model
       against a scratch copy of the deck at 100 (runs/2026-12-29-sram-net-antennas.rst)
     - Fixed. The base built at e2d1e90 passes the probe, as does its ECO; the base of 519d581 had
       one gate at 230.9 (runs/2026-12-29-sram-net-antennas.rst)

The review also found these sound: the parity banking, which puts every cycle's
four reads and four writes in four different macros in all seven stages, the
write latency against the distance between a point's write and its next read,
the divider's lead on the next candidate, the response estimate, the fit of the
outline, and the read time left for a captured word to cross the band.
