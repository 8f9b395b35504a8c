Power estimate before routing
=============================

Sign-off measured 35.68 mW for release 1.0 at the typical corner, with the activity of a
gate-level simulation of the bench's workload test on the final netlist. The estimate gives that
figure from a placed or clock-tree database instead, with the activity of the same test on the RTL.
It was run on release 1.0's own databases (RTL of commit 8526751), linked read-only into
``build/release1``.

How it works
------------

``make activity`` builds the bench with Verilator 5.046 and SAIF tracing, as sign-off builds its
bench, and runs ``+test=workload`` (357,650 core cycles, 3.044 ms, the same length as sign-off's
run). A module bound into the bench (scripts/workload_activity.sv) opens the SAIF, because the bench
never dumps. The SAIF is 3.6 MB and takes 30 s to build and run.

``make power`` runs flow/power_estimate.tcl on ``$(RESULTS)/$(POWER_STAGE).odb`` (default
``4_cts``) with the typical Liberty, the functional SDC and propagated clocks. Parasitics are read
from ``POWER_SPEF`` when it is given, or else estimated from the global routes when the database
holds guides, and from placement before that. Each leaf cell is put in one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - clock tree
     - clock gates, and buffers and inverters with a clock on their output
   * - flops
     - scan flops and any other flop or latch
   * - repeaters
     - the other buffers and inverters
   * - hold cells
     - delay cells, and the buffers of hold repair (named ``hold<n>``, since this flow repairs
       hold with ``sg13g2_buf_1`` and places no delay cells)
   * - SRAMs
     - the 13 macros
   * - logic
     - everything else, tie and fill cells included

Read as it is, the RTL SAIF annotates only the 211 ports, because the database is flat and the
timer finds no RTL scope in it. scripts/netlist_saif.py therefore renames the RTL nets to the
database's pins before ``read_saif``: a flop is found by its register bit (the instance name
without the Yosys suffix ``$_DFF_PN0_`` and the like), and clock gates and SRAMs by their RTL
instance path, which the flow keeps. On release 1.0 this annotates 5,724 of 5,737 flop Q pins
(the other 13 are two state machines that Yosys recoded), all 52 clock gate outputs and every SRAM
input. The estimate fails when fewer than 90% of the flop Q pins take activity from the file.

Three more corrections were needed. Flop ``Q_N`` pins take the activity of ``Q``, because the
netlist drives logic from them. Tie cell outputs are held at zero activity, because the timer gave
them the default input activity. Each gate output is then held to the density of its busiest input
(scripts/activity_bound.py). The timer's propagation adds up the reconverging paths of the adders
and multipliers, put some XNOR outputs at 1 GHz, and had the logic at 6.5 times the activity of
sign-off's simulation. In a zero-delay simulation a gate changes only in a cycle where an input
changes, and the registers that feed a cone load together, so its busiest input is a bound in
practice, though not a strict one.

Results
-------

Sign-off's instances.tsv was split into the same classes with the class list of 6_final
(``python3 scripts/power_breakdown.py``). Every estimate used the same SAIF.

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off (mW)
     - 6_final, extracted SPEF
     - 6_final, global routes
     - 5_1_grt, global routes
     - 4_cts, placement
   * - clock tree
     - 16.867
     - 17.129 (+1.6%)
     - 17.614 (+4.4%)
     - 17.634 (+4.5%)
     - 16.907 (+0.2%)
   * - flops
     - 14.464
     - 14.262 (-1.4%)
     - 14.278 (-1.3%)
     - 14.272 (-1.3%)
     - 14.291 (-1.2%)
   * - repeaters
     - 1.461
     - 1.452 (-0.6%)
     - 1.457 (-0.3%)
     - 1.450 (-0.8%)
     - 1.298 (-11.2%)
   * - hold cells
     - 0.126
     - 0.130 (+3.7%)
     - 0.141 (+12.4%)
     - 0.112 (-10.6%)
     - 0.105 (-16.7%)
   * - SRAMs
     - 1.980
     - 1.970 (-0.5%)
     - 1.970 (-0.5%)
     - 1.970 (-0.5%)
     - 1.970 (-0.5%)
   * - logic
     - 0.784
     - 1.014 (+29.4%)
     - 1.112 (+41.9%)
     - 1.115 (+42.2%)
     - 1.029 (+31.3%)
   * - total
     - 35.681
     - 35.958 (+0.8%)
     - 36.572 (+2.5%)
     - 36.553 (+2.4%)
     - 35.601 (-0.2%)
   * - run time
     -
     - 45 s
     - 39 s
     - 27 s
     - 25 s

The corrections were added one at a time, on 6_final with the extracted SPEF and on 4_cts:

.. list-table::
   :header-rows: 1

   * - Step
     - 6_final (mW)
     - 4_cts (mW)
     - Logic at 6_final (mW)
     - Flops at 6_final (mW)
   * - names matched
     - 43.44
     - 43.19
     - 5.30
     - 17.15
   * - ``Q_N`` and tie cells
     - 42.87
     - 42.61
     - 5.10
     - 16.78
   * - busiest-input bound
     - 35.96
     - 35.60
     - 1.01
     - 14.26

Before the names were matched, each clock gate output was on the timer's full clock. With them
matched, the gated branches carry the gate's activity, and all 4,897 pins of the clock tree class
are within 1% of sign-off's activity.

Remaining differences
---------------------

- Logic is 29% to 42% high. The bound leaves cones whose inputs change in different cycles above
  the simulation, and the 832 SRAM data outputs carry no activity at all. The timer replaces any
  activity set on a macro output, by ``read_saif`` or by ``set_power_activity``, with an unknown
  one, so the logic that SRAM data feeds is estimated at zero. Sign-off has them at 1.66 MHz on
  average.
- The clock tree is 1.6% high with the same SPEF and the same pin activity. The difference is in
  the switching power of the leaf buffers (4% to 7% each, 0.24 mW in all). One leaf buffer, loaded
  in a plain script with the same database, SPEF and activity and no SDC, gave 6% more switching
  power than sign-off lists for it. The cause was not found. With estimated parasitics the clock
  tree is 4.5% high.
- At 4_cts the repeaters and hold cells are low because routing and its repair add 1,139
  repeaters and 1,177 hold buffers after the tree is built. These two classes are 1.2% of the total.
- Flops are 1.3% low. Their clock pins match sign-off. Their data pins follow the bounded logic.

Checks seen to fail
-------------------

Each check was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``ACTIVITY`` naming a missing file, ``STAGE=3_place`` with no database, a missing
       ``SPEF``
     - ``power: FAIL (cannot read ...)``, exit code 1
   * - the SAIF with every ``(INSTANCE u_`` renamed to ``x_``
     - ``netlist_saif: 0 of 5737 flops found``, then ``power: FAIL (only 0.0% of flop Q pins took
       activity from ...)``, exit code 1
   * - the SAIF with one net line corrupted
     - ``netlist_saif: FAIL (...:5000: cannot read net line ...)``, then ``power: FAIL (renaming the
       activity: ...)``, exit code 1
   * - a pin table cut off in its last line
     - ``activity_bound: FAIL (...:1408: unknown activity origin '' ...)``
   * - sign-off's instances.tsv with the class list of 4_cts
     - ``power_breakdown: FAIL (148118 instances ... have no class ...)``
   * - ``workload_activity.py --test bogus``
     - the bench stops on an unknown test, ``workload_activity: FAIL (running +test=bogus stopped
       with exit code 1 ...)``

Not checked
-----------

The estimate was not run on a database built from this checkout, on 3_place (where the clock is
ideal and the tree's power is missing), or on the ECO. Only the workload test was simulated. No
other corner was estimated. Whether the busiest-input bound holds as well on another workload or
another design was not checked.
