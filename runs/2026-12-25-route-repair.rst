Repair on the extracted routes
==============================

The first routed database missed hold at every corner, by up to 0.102 ns at sign-off
(``runs/2026-12-25-signoff.rst``), and hold repair at global routing did not converge: each move
there reroutes, and 722 endpoints took over 15 minutes. The flow now repairs after detailed
routing instead (``flow/route_repair.tcl``). It extracts both corners of ``5_route.odb``, runs
``repair_design`` with the slew and capacitance margins of global routing, ``repair_timing`` for
setup by sizing and for hold with ``route_hold_margin``, legalizes only the new and resized cells,
and routes again every net whose pins changed.

The stage was first run on the routed database of the banks' new synthesis, before the clock
gates were moved (``make`` stages of commit 938e044, ``THREADS=8``, hold margin 0.08 ns):

.. code-block:: text

   route repair: before, setup WNS 0.053 ns slow, hold WNS -0.409 ns slow, -0.124 ns fast
   [INFO RSZ-0038] Inserted 54 buffers in 171 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 721 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2162 hold buffers.
   route repair: 2229 cells added or resized, 4171 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   6_final slow: setup WNS -0.088 ns, TNS -0.088 ns, hold WNS -0.063 ns
   6_final fast: setup WNS 2.073 ns, TNS 0.000 ns, hold WNS -0.100 ns

The stage took 1,157 s, most of it in the two detailed routings (the repair and one antenna round).

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - 5_route, before repair
     - 6_final, after repair
   * - Setup WNS, slow (ns)
     - +0.053
     - -0.088
   * - Hold WNS, slow / fast (ns)
     - -0.409 / -0.124
     - -0.063 / -0.100
   * - Router violations
     - 0
     - 0

The repair reached +0.080 ns of hold with its own estimates, and the extracted routes of the new
buffers took up to 0.14 ns of it back. One endpoint missed at the slow corner and two at the fast
corner: the scan path from ``b_read_pending`` to ``operand_previous[6]/SCD`` at both, and bank 1's
``A_ADDR[1]`` at the fast corner. The margin was raised to 0.12 ns for the next run. The setup miss is bank 1's read of ``A_DOUT[26]`` into ``real_word[26]``, whose 48 pins
include hold buffers, since the bank registers' gated clocks arrive after the SRAM's.

Second and third runs: slew after the hold buffers
--------------------------------------------------

With the clock gates next to their subtree roots (``runs/2026-12-25-cts.rst``) and a hold margin
of 0.12 ns, the stage found 1,262 hold endpoints and inserted 3,834 hold buffers. The routed
database then met setup and hold in the flow and at sign-off, but sign-off's electrical check
failed (``signoff run`` on a copy of the build, ``--only slack,clocks,electrical``):

.. code-block:: text

   route repair: before, setup WNS 0.090 ns slow, hold WNS -0.233 ns slow, -0.161 ns fast
   6_final slow: setup WNS 0.184 ns, TNS 0.000 ns, hold WNS 0.252 ns
   6_final fast: setup WNS 2.077 ns, TNS 0.000 ns, hold WNS 0.056 ns
   FAIL  electrical   9 of 19 items passed, 91 s
           fail slew/func/slow_1p08V_125C: 183 pins over; worst u_hop_accumulator.g_bank[3].u_bank.u_imag.u_macro/B_ADDR[7] 3.105 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst wire23942/X 370.7 fF (at most 300), hold24230/X 366.4 fF (at most 300)
   PASS  slack        39 of 39 items passed, 91 s
   PASS  clocks       16 of 16 items passed, 182 s

Hold repair had put single buf_1 cells in front of whole nets (``hold24230`` drove 366 fF into
bank 3's address), and the only slew repair came before it. A second ``repair_design`` after the
hold repair found 134 slew misses and mended none, because the new nets had neither extracted nor
estimated parasitics (EST-0027). With ``estimate_parasitics -placement`` ahead of it, it inserted
53 buffers, and the hold repair that follows added 568 more hold buffers:

.. list-table::
   :header-rows: 1

   * - Sign-off figure (copy of the build)
     - One slew repair
     - Second slew repair on estimates
   * - Slew pins over, slow / typical / fast
     - 183 / 20 / 10
     - 129 / 0 / 0
   * - Worst slew, slow (ns)
     - 3.105 (SRAM ``B_ADDR[7]``, limit 0.5952)
     - 1.831 (``place17969/A``, limit 1.2)
   * - Capacitance pins over, slow
     - 5 (370.7 fF, limit 300)
     - 1 (66.78 fF on an SRAM ``A_DOUT``, limit 64)
   * - Setup / hold slack at sign-off (ns)
     - +0.199 / +0.088
     - +0.134 / +0.064

The 129 pins left over are nets whose detailed routes came out longer than their estimates, such
as ``a_captured[17]`` of sector 1, whose flop drives 1.83 ns into ``place17969``. Repairing
them needs the repair and the routing repeated on the new extraction, which was not tried.

A second round, tried and dropped
---------------------------------

A second repair round on the extraction of the repaired routes was tried on a copy of the rebuilt
database (the same script run again from ``5_3_repair.odb``, 8 threads). It found 136 slew
misses, changed 78 cells and routed 149 nets again in 923 s:

.. code-block:: text

   route repair 5_4_repair: before, setup WNS 0.082 ns slow, hold WNS 0.180 ns slow, 0.046 ns fast
   [INFO RSZ-0034] Found 136 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 143 nets.
   FAIL  electrical   15 of 19 items passed, 76 s
           fail slew/func/slow_1p08V_125C: 108 pins over; worst place17969/A 1.831 ns (at most 1.2)

Sign-off's slew misses fell from 129 to 108 pins, the worst pin did not change, and the round
added a quarter of an hour to the flow, so it was not kept. ``repair_design`` finds these nets on
the extracted wires but mends few of them. Many of their drivers are scan flops, which the flow
keeps from resizing (``sg13g2_sdf*`` is on the don't-use list), and it buffers along estimated trees
that are shorter than the routes. They need buffers placed
along the routed wires, which is left to the ECO.
