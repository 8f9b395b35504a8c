Release build of release 1.2
============================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit c19c530, with an empty
build folder. The base took 51 minutes to its views and the ECO 14, both at 12 threads with no
other run beside them. The make ended with exit status 2, because the grade's sign-off and the own
clock-insertion check failed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL petalite_eco_125 (not signed off): 27 passed; failed: power, ir, goals; not applicable: rebuilt, levels, faults, record
   eco_check: 68 added, 0 removed, 0 resized, 0 moved; added and moved 0.12% of the base's cells, limit 3.00%
   clock_insertion: slow core_clk: flip-flops 5609, mean 2.477 ns, 2.293 to 2.860 ns, spread 0.568 ns (limit 0.500 ns): FAIL

The grade's power check said:

.. code-block:: text

   fail period/axi_clk: the workload test=workload +period_ns=8.0 runs axi_clk at 16 ns, and the mode func signs it off at 17.021 ns; pass the bench that period in power.workload

Sign-off takes the generated clock's period from the design description (design.json gives
17.0213 ns), and the SDC's ``axi_clk`` is generated from ``core_clk`` at 16 ns. Its IR drop and the
power goal need that power and failed with it. Commit 8a67806 adds design_125.json with the grade's
8.0 and 16.0 ns, which ``signoff/petalite_eco_125.toml`` names. ``signoff run --only power`` on the
build's ECO database then passed at 25.549 mW, and the whole configuration was run again on the
same databases, from a checkout of 8a67806 in the build's clone, with ``--record``:

.. code-block:: text

   SIGNOFF PASS petalite_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=25.549, ir_drop_pct=0.115, setup_slack_ns=0.24883, hold_slack_ns=0.065347

``signoff run --release`` in the same clone:

.. code-block:: text

   SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS petalite_eco_125: 31 passed; not applicable: rebuilt, levels, faults

Every other own check passed on both databases: scan shift (8 chains, 5,737 flops), four-state,
hold cells (2.25% of the standard-cell area on both), outline, TopMetal2 spacing, clock slew, bank
forwarding (12 runs) and the antenna probe at a ratio of 200 (no gate flagged on either GDS). The
views checks passed on both revisions, the ECO's at 125 MHz included, and so did the correlation.

Flow
----

.. code-block:: text

   3_place slow: setup WNS 0.083 ns (8.0 ns)
   4_cts slow: setup WNS 0.123 ns, TNS 0.000 ns, hold WNS 0.042 ns
   5_1_grt slow: setup WNS -0.124 ns, TNS -0.886 ns, hold WNS -0.104 ns; no overflow
   route repair: before, setup WNS 0.162 ns slow, hold WNS -0.065 ns slow, -0.070 ns fast
   route repair: before, setup WNS 0.134 ns slow, hold WNS 0.110 ns slow, -0.059 ns fast
   6_final slow: setup WNS 0.127 ns, TNS 0.000 ns, hold WNS 0.201 ns
   6_final fast: setup WNS 1.507 ns, TNS 0.000 ns, hold WNS 0.068 ns
   eco before: setup WNS 0.177 ns slow, 1.571 ns fast, hold WNS 0.181 ns slow, 0.048 ns fast, 93 transition misses

The base closes at 8.0 ns in the flow, and leaves the ECO +0.177 ns of setup at the slow corner
for its hold cells at 60 ps. The ECO added 4 delay cells for hold and 64 buffers for the 0.8 ns
transition limit. With the weak repeaters gone, the route from ``sweep_active`` to the bank enables
no longer appears among the worst endpoints; the worst is the report stream's ready into the
detector (+0.127 ns at 8.0 ns).

Path classes at 8.0 ns
----------------------

``scripts/path_classes.tcl`` with ``CLASSES_SLACK=0.3`` on the ECO database, the flow's extraction,
slow corner, before (release 1.1) and after:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Release 1.1: below 0 / below 0.3 ns
     - Release 1.2: below 0 / below 0.3 ns
     - Worst, 1.1 then 1.2
   * - SRAM read capture
     - 21 / 102
     - 0 / 6
     - -0.456 / +0.217 ns
   * - Within a unit
     - 11 / 96
     - 0 / 19
     - -0.341 / +0.175 ns
   * - Ports
     - 0 / 6
     - 0 / 0
     - +0.208 ns / above 0.3 ns
   * - Every other class
     - 0 / 0
     - 0 / 0
     -

The OCV cost on the worst 300 paths fell from 0.200 to 0.152 ns on average, with 0.94 ns of shared
clock path against 0.73.

Correlation
-----------

``make -f scripts/views.mk views-correlation``, flow minus sign-off over the 100 endpoints that
sign-off makes worst, in ns:

.. code-block:: text

   base   corner check  endpoints       mean        max        min flow worst signoff worst
          slow   setup        100  -0.016727  -0.002372  -0.143503     0.6384        0.7588
          slow   hold         100  -0.030849  -0.005798  -0.057479     0.2010        0.2466
          typ    setup        100  -0.074733  -0.000199  -0.107753     1.6156        1.6619
          typ    hold         100  -0.023243  -0.003849  -0.039805     0.1179        0.1441
          fast   setup        100  -0.057846   0.000904  -0.089460     2.0181        2.0533
          fast   hold         100  -0.017880  -0.002926  -0.033112     0.0678        0.0852
   ECO    slow   setup        100  -0.007626  -0.001928  -0.031914     0.6856        0.7594
          slow   hold         100  -0.030992  -0.005800  -0.057478     0.1867        0.2366
          typ    setup        100  -0.074946   0.001370  -0.115940     1.6155        1.6619
          typ    hold         100  -0.023466  -0.003850  -0.042862     0.1037        0.1236
          fast   setup        100  -0.056915   0.000933  -0.091758     2.0180        2.0532
          fast   hold         100  -0.017530  -0.002926  -0.033111     0.0510        0.0653

Both 117.5 MHz revisions keep more setup slack at the slow corner than the largest difference
recorded, in release 1.1 (0.268 ns) or here (0.144 ns): +0.759 ns at sign-off and +0.638 and
+0.686 ns in their views.

Clock tree
----------

Final layout, slow corner: core mean 2.477 ns, 15 to 21 levels, ``axi_clk`` 2.351 ns, 18 to 20
levels; 1,663 clock cells. The spread is 0.568 ns. Bank 2's read-word registers in the channel
between its macros come at 2.860 ns, bank 3's product registers and the accumulator's
``final_candidates`` at 2.79 to 2.80 ns; 198 registers lie after 2.75 ns. At the tree stage the
spread was 0.347 ns and at global routing 0.483 ns. The first repair round balanced against all
registers but the latest 0.5% (``clock balance: registers from 2.151 to 2.628 ns``), and the
round's rerouted nets then made the late group later. This is listed in signoff/pending.
