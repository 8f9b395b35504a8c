Sign-off from a clean build
===========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` removed build/petalite, rebuilt every stage from
the RTL to the views and ran ``signoff run signoff/petalite.toml`` whole, then the project's own
checks. The scripts were those of commit 47c7a23, with the second slew and hold repair already in
``flow/route_repair.tcl`` but not yet its parasitic estimate (commit 0d6e3c9 added that). The
verdict:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 105 s
           fail slew/func/slow_1p08V_125C: 183 pins over; worst u_hop_accumulator.g_bank[3].u_bank.u_imag.u_macro/B_ADDR[7] 3.105 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst wire23942/X 370.7 fF (at most 300), hold24230/X 366.4 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 20 pins over; worst u_hop_accumulator.g_bank[3].u_bank.u_imag.u_macro/B_ADDR[7] 1.824 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 10 pins over; worst u_hop_accumulator.g_bank[3].u_bank.u_imag.u_macro/B_ADDR[7] 1.073 ns (at most 0.38)
   PASS  slack        39 of 39 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 208 s
   PASS  drc          3 of 3 items passed, 2223 s
   OPEN  goals        0 of 2 items passed, 0 s
   SIGNOFF FAIL petalite (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

All 27 other checks passed, among them lvs, drc, routing, antenna, ir, equiv, gatesim, crossings,
bench, coverage and mutants. The shift mode repeats the same electrical misses. The own checks
passed: the scan shift through all 8 chains and 5,737 flops, the four-state simulation, hold
buffers at 5.63% of the cell area, the outline (1.501:1, 54.2%), TopMetal2 spacing, clock slew
(0.229 ns at a register pin, slow) and clock insertion (crossing means 0.080 ns apart at the slow
corner and 0.104 ns at the fast one, against 0.150 ns).

The database was then rebuilt from its own ``5_route.odb`` with the scripts of commit 0d6e3c9
(``make views THREADS=8``, which reran the route repair and every later stage), and the whole
``signoff run signoff/petalite.toml --record`` and ``make own-checks`` ran on it. Its verdict was
the same, with fewer electrical misses:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 112 s
           fail slew/func/slow_1p08V_125C: 129 pins over; worst place17969/A 1.831 ns (at most 1.2), _61340_/A2 1.831 ns (at most 1.2)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hop_accumulator.g_bank[1].u_bank.u_imag.u_macro/A_DOUT[24] 66.78 fF (at most 64)
   PASS  slack        39 of 39 items passed, 114 s
   PASS  drc          3 of 3 items passed, 2246 s
   SIGNOFF FAIL petalite (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build (47c7a23 and the second repair)
     - Rebuilt from 5_route (0d6e3c9)
   * - Verdict
     - FAIL (electrical), goals open
     - FAIL (electrical), goals open
   * - Setup slack func, slow / typical / fast (ns)
     - +0.199 / +1.766 / +2.112
     - +0.134 / +1.751 / +2.106
   * - Hold slack func, slow / typical / fast (ns)
     - +0.300 / +0.171 / +0.088
     - +0.211 / +0.120 / +0.064
   * - Setup slack shift, slow (ns)
     - +15.229
     - +15.230
   * - Hold slack shift, slow / typical / fast (ns)
     - +0.300 / +0.171 / +0.088
     - +0.211 / +0.120 / +0.064
   * - Electrical, pins over (slow / typical / fast)
     - slew 183 / 20 / 10, capacitance 5 / 2 / 0
     - slew 129 / 0 / 0, capacitance 1 / 0 / 0
   * - Worst slew, slow (ns)
     - 3.105 (SRAM ``B_ADDR[7]``, limit 0.5952)
     - 1.831 (``place17969/A``, limit 1.2)
   * - Mean clock arrival, core_clk / axi_clk, slow (ns)
     - 2.708 / 2.743
     - 2.713 / 2.745
   * - Mean clock arrival, core_clk / axi_clk, fast (ns)
     - 1.155 / 1.249
     - 1.157 / 1.249
   * - Cell area (um2), utilization
     - 882,845, 54.2%
     - 887,889, 54.3%
   * - Hold cells, share of cell area
     - 6,834, 5.63%
     - 7,402, 6.06%
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Static drop
     - 0.144% (1.73 mV)
     - 0.147% (1.76 mV)
   * - Power (mW)
     - 34.6
     - 34.6

The flow's own timing, with one SPEF per corner, read setup +0.184 ns and hold +0.252 / +0.056 ns
(slow / fast) for the clean build, and +0.119 ns and +0.180 / +0.046 ns for the rebuilt one.
Global routing had no overflow. In both, every own check passed. The clock-insertion check prints
the port registers of ``core_clk`` within 0.399 ns of the mean at the slow corner, against
sign-off's 0.300 ns window. It only reports that figure, and sign-off's clocks check, which judges
the port window, passed. The rebuilt run's ``--record`` wrote runs/signoff.csv. After it, the
electrical misses were entered in signoff/pending. A whole run with those rows, which would list
them as open, has not been made.

Stage times
-----------

Wall time of each stage of the clean build on 8 threads (``build/petalite/logs/stage_times.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 46
   * - Floorplan, scan replacement, power grid
     - 15
   * - Global placement, scan chains, resizing, detailed placement
     - 253
   * - Clock tree with repair
     - 262
   * - Global routing with repair and antennas
     - 129
   * - Detailed routing with two antenna rounds
     - 1,824
   * - Extraction of the routed wires, both corners
     - 32
   * - Repair on the routed wires, routing again, antennas
     - 1,384
   * - Fill, final database, GDS
     - 71
   * - Extraction, timing report, timing views
     - 115

The flow took 69 minutes and ``signoff run`` 37 more, most of them in drc (2,223 s). The rebuilt
route repair took 1,139 s.
