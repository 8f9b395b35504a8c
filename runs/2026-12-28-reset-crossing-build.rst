Build of the reset-crossing RTL
===============================

Commit 520f307 changes the RTL: neither in-reset synchronizer of ``petalite_registers`` is cleared
by its own domain's reset any more, so a strobe at core edge 3 after a core reset that an AXI
reset overlaps starts the occasion on the shadow registers' reset value (design review row 32).
The testbench from the specification's lock adds both cases to ``both_resets``. On the previous
RTL that run failed::

   fail run/test=both_resets: BENCH FAIL both_resets: no report for 8000 ready cycles after report 0

and at 520f307 ``make bench`` passes on both designs: 16 of 16 bench items, 99.29% of lines and
98.17% of branches (``petalite``), 29 of 30 mutants and 20 of 20 in control logic, one survivor
(``u_search.transform_any`` stuck at 1, argued in the test plan). ``scripts/four_state.py`` passed
on the new RTL, and so did ``tb/bank_checks.py`` (12 runs, every case reached).

Both designs were then built from empty build folders in two clean clones of 520f307, side by
side: ``make signoff THREADS=7 SIGNOFF_ARGS="--record -j 4"`` for the released block and ``make
signoff CONFIG=petalite_b2 THREADS=8 SIGNOFF_ARGS="--record -j 5"`` for the derivative.

Released block
--------------

The global-route stage stopped inside ``repair_design``::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire26071
   [INFO DPL-0035]  wire26070
   [ERROR DPL-0036] Detailed placement failed.

The installed ``repair_design`` legalizes the buffers that it adds, within 500 sites and 100 rows,
before the flow's own ``move_out_of_blockages`` can act. A net from ``place20757`` at (2,014,
1,126) um to ``wire26069`` at (2,794, 1,520) um runs through the empty middle of column C, which a
hard blockage keeps free (2,115 to 2,800 um by 601 to 1,278 um), and the two buf_8 repeaters
planned on it at x = 2,352 and 2,647 um lie farther than that from any free row. Commit d608cbe
lifts the hard blockages while ``repair_design`` runs and puts them back before
``move_out_of_blockages``, which moves such cells into the column gap as before. The stage then
passed (3 blockages lifted, 138 cells moved out), and the build went on from the tree stage's
database in the same clone, checked out at d608cbe, with ``make signoff-built THREADS=7
SIGNOFF_ARGS="--record -j 4"``.

Setup at 8.0 ns, slow corner, flow report:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Stage
     - This build
     - Release 1.2
   * - 3_place
     - +0.310
     - +0.083
   * - 4_cts
     - -0.007
     - +0.123
   * - 5_1_grt
     - -0.135
     - -0.124
   * - First extraction
     - -0.210
     - +0.162
   * - Second extraction
     - -0.222
     - +0.134
   * - 6_final
     - -0.229
     - +0.127

The base leaves the ECO -0.229 ns at 8.0 ns, on the read capture of bank 0's SRAMs. The path at
117.5 MHz, flow extraction, slow corner::

   clkbuf_leaf_319_core_clk_regs/X (sg13g2_buf_4)      6 loads  0.270 pF  0.437 ns slew  0.387 ns  2.798
   sram_clock_buffer_..._g_bank_0__u_bank_u_real_u_macro/X (sg13g2_buf_8)            0.373 ns  3.171
   u_hop_accumulator.g_bank[0].u_bank.u_real.u_macro/A_CLK                                   3.172
   u_hop_accumulator.g_bank[0].u_bank.u_real.u_macro/A_DOUT[29]                 6.923 ns  10.095
   u_hop_accumulator.g_bank[0].u_bank.real_word[29]$_DFF_PN0_/CLK                      2.307 (+8.511)
   slack (MET)                                                                                0.281

The bank SRAM clock pins come at 2.598 to 3.000 ns (mean 2.715 ns, 19 to 21 levels) against the
core registers' 2.374 to 2.724 ns, and bank 0's read-word registers are among the earliest. The
leaf that feeds bank 0's SRAM clock buffers drives 0.270 pF at 0.437 ns of slew, and the two
stages from that leaf to the pin take 0.760 ns. The ECO repairs transition and hold and sizes for
setup but leaves the clock tree alone, so it ends at the same -0.230 ns at 8.0 ns.

Sign-off
--------

``make signoff-built`` ran sign-off on all three configurations of this build (``--record -j
4``). None signed off:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Verdict
     - Setup / hold at slow, typical, fast (ns)
   * - ``petalite``
     - SIGNOFF FAIL: ``clocks``
     - +0.305 / +1.642 / +2.065; +0.224 / +0.141 / +0.083
   * - ``petalite_eco``
     - SIGNOFF FAIL: ``clocks``
     - +0.305 / +1.642 / +2.065; +0.204 / +0.121 / +0.063
   * - ``petalite_eco_125``
     - SIGNOFF FAIL: ``slack``, ``clocks``
     - -0.206 / +1.131 / +1.555 at 8.0 ns; hold as the ECO

The ``clocks`` item in each::

   slew/func/typ_1p20V_25C 254.68 ps (at most 150), u_search.capture[13]$_DFF_PN0_/CLK; 4 of 5737 pins over

The four pins hang on the same buf_4 leaf as bank 0's SRAM clock buffers. The ECO's views
check read -0.2296 ns at 8.0 ns at slow, and ``scripts/eco_check.py`` failed: the ECO's antenna
repair had put a diode (``ANTENNA_101``) on a clock net, which the check counts as a change to the
frozen tree. The ECO took 1,998 s in all. The SRAM tap fix (519d581) and the builds that followed
are in runs/2026-12-29-reset-crossing-signoff.rst.

Derivative
----------

The derivative's global placement is routability-driven (``place_timing_driven`` 0, 520f307).
Setup at 8.0 ns, slow corner, flow report:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Stage
     - This build
     - Trial D (routability-driven)
     - Trial C (timing-driven)
   * - 3_place
     - -2.899
     - -3.080
     - -2.383
   * - 4_cts
     - -0.673
     - not recorded
     - -1.211
   * - 5_1_grt
     - -0.648
     - -0.513
     - -0.539
   * - First extraction
     - -0.356
     - -0.943
     - -0.904

The region table at 3_place shows no butterfly cell outside the band (band 42.1%, column A's
middle 39.5%, gaps 14.0 to 15.9%). The tree stage put the core registers at 2.655 ns mean, 2.455
to 2.831 ns.

The first repair round stopped in its incremental global route::

   route repair: 937 cells added or resized, 1835 nets routed again
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The same round was run again from the same 5_route with ``-allow_congestion`` on that route. It
ended with ``GRT-0115`` (finished with congestion) and every clock rule kept, and its congestion
report file stayed empty, since the incremental route writes its congestion only as markers.
Detailed routing of the changed nets passed, and the antenna round's detailed route then stopped
on the marked guides::

   [ERROR DRT-0352] Input route guides are congested.

That change was not kept. A third run of the round to its incremental route, which wrote the
database and its markers (``Global route`` category), shows a single overflowed gcell,
horizontal, at x = 1,425.6 to 1,432.8 um and y = 590.4 to 597.6 um. It lies at the mouth of the
20 um channel between bank 0's real macro (top edge 590.63 um, from x = 1,439.12 um) and search
memory 0 (bottom edge 610.68 um), where 25 long-wire repeaters (buf_4 and buf_8) stand in the
column gap within 28 um, 22 of them from the global-route stage (``wire17428`` to ``wire18986``)
and 3 from the resize stage. The
routability-driven placement needed 10,078 repeaters on 1,438 long wires in the resize stage and
1,922 on 1,189 in the global-route stage. The derivative was not built further in this run, and
neither derivative configuration was signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Stage
     - ``petalite``, 7 threads (s)
     - ``petalite_b2``, 8 threads (s)
   * - 1_synth
     - 48
     - 63
   * - 3_1 global placement
     - 198
     - 211
   * - 3_3 resize, 3_4 detailed placement
     - 23 + 54
     - 485 + 62
   * - 4_cts
     - 386
     - 432
   * - 5_1_grt
     - 990 (349 to the failure at 520f307)
     - 524
   * - 5_route
     - 2,500
     - 2,426
   * - First repair round
     - 1,146
     - 1,862 to the failure
   * - Second repair round
     - 964
     - not run
   * - 6_final, GDS, extractions, views
     - 55 + 7 + about 15 each
     - not run
   * - ECO, two rounds
     - 997 + 741
     - not run
