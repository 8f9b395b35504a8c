Sign-off of the first routed database
=====================================

``signoff run signoff/petalite.toml`` was run on the database of ``runs/2026-12-25-route.rst``
(into a scratch folder, outside ``make signoff``, which would have rebuilt it). It took 30 minutes,
most of it in DRC.

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 92 s
           fail slew/func/slow_1p08V_125C: 277 pins over; worst wire24282/A 1.779 ns (at most 1.2), _59443_/Y 1.778 ns (at most 1.2)
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_search.g_memory[1].u_memory.u_macro/A_DOUT[10] 76.46 fF (at most 64)
           fail slew/func/typ_1p20V_25C: 9 pins over; worst u_ingress.g_sector[0].u_history.u_macro/B_DIN[14] 0.6649 ns (at most 0.476)
   FAIL  slack        33 of 39 items passed, 96 s
           fail hold/func/slow_1p08V_125C: -0.10237 ns (at least 0), u_hop_accumulator.g_bank[2].u_bank.product_imag[19]$_DFF_PN0_/Q to u_hop_accumulator.g_bank[2].u_bank.u_imag.u_macro/B_DIN[20]; 22 of 12211 endpoints miss
   FAIL  clocks       14 of 16 items passed, 172 s
           fail slew/func/typ_1p20V_25C: 182.82 ps (at most 150), u_search.capture[21]$_DFF_PN0_/CLK; 3 of 5737 pins over
   PASS  routing      6 of 6 items passed, 410 s
   PASS  lvs          11 of 11 items passed, 676 s
   PASS  drc          3 of 3 items passed, 1774 s
   SIGNOFF FAIL petalite (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow (``6_final``)
   * - Setup slack, slow (ns)
     - +0.112
     - -0.194
   * - Hold slack, slow / typical / fast (ns)
     - -0.102 / -0.056 / -0.067
     - -0.177 / not run / -0.082
   * - Mean clock arrival core_clk, slow / fast (ns)
     - 2.585 / 1.099
     - 2.584 / 1.098
   * - Mean clock arrival axi_clk, slow / fast (ns)
     - 2.577 / 1.161
     - 2.576 / 1.160
   * - Clock skew, port skew (ns)
     - 1.520, 0.343
     - 1.520, 0.343
   * - Cell area (um2), utilization
     - 848,065, 53.7%
     - 848,065, 54%
   * - Router violations, DRC markers
     - 0, 0
     - 0
   * - Static drop
     - 0.145% (1.74 mV)
     - not run
   * - Power (mW)
     - 31.6
     - not run

The flow's clock means equal sign-off's to the picosecond, while its setup slack reads 0.31 ns
worse. The slew misses are nets that detailed routing made longer than global routing had them,
and SRAM pins whose own Liberty limits (0.476 ns at the typical corner, 0.38 ns at the fast one, 64 fF
on the read data) are tighter than the block's 1.2 ns. Global routing now repairs with a fifth of
each limit in hand and hold with a 0.15 ns margin, and leaf clusters are 40 um across in place of
60 um, for the three clock pins over 150 ps at the typical corner. The ``record`` check needs a
``runs/signoff.csv`` written with ``--record``, which was not done for a failing run. The two open
goals are the search and response cycles of the bench, which follow the planned two butterflies.
