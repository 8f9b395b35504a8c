Timing plan for the 125 MHz grade
=================================

The production revision is to be signed off with its core clock at 8.0 ns at the slow corner as
well as at 8.5106 ns. Release 1.1's layout (commit 301c1d1, built for 8.5106 ns) was timed at the
new period first, and the flow was then changed class by class. Every trial below started from
the same synthesized netlist and used 4 or 8 threads as noted. The figures at the tree stage and
at global routing are the flow's estimates at 8.0 ns.

Release 1.1 at 8.0 ns
---------------------

``scripts/path_classes.tcl`` on release 1.1's ECO database with ``CORE_PERIOD=8.0``, the flow's
extraction, at the slow corner:

.. code-block:: text

   class sram_read        21 endpoints, worst  -0.456 ns
   class within_unit      11 endpoints, worst  -0.341 ns
   OCV cost on the worst 300 paths: mean 0.200 ns, largest 0.284 ns; shared clock path about 0.73 ns on average

With a limit of +0.3 ns instead of 0, the same run counts 102 SRAM reads (worst -0.456 ns), 96
paths within a unit (-0.341 ns) and 6 port paths (+0.208 ns). No SRAM enable, address or data
input, no clock-gate enable, no control of high fanout and no path between units came within
0.3 ns. Sign-off agreed: ``signoff run signoff/petalite_eco_125.toml --only timing`` on the same
database read ``setup_slack_ns=-0.44429`` and ``hold_slack_ns=0.064355``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Class
     - Failing
     - Worst (ns)
     - Cause and fix
   * - SRAM read
     - 21
     - -0.456
     - Half of bank 2's and bank 3's read words were captured by registers 900 um from their
       macro, by the adders that read them. The flow now moves each register that a read-data
       pin drives into the channel in front of that pin after global placement (512 registers).
   * - Within a unit
     - 11
     - -0.341
     - The ingress stage-4 arithmetic (39 cells from ``a_captured`` to ``stage4_data``) and the
       accumulator's operand to ``imag_save`` (28 cells) were repaired for 8.5 ns only. Every
       stage from global placement to the ECO now repairs at 8.0 ns (``repair_period``).
   * - Ports
     - 0
     - +0.208
     - Budgets are fixed in ns, so the sample path keeps 2.213 ns inside the block after the
       setup uncertainty; the port registers already sit at their pins.

Flow at 8.0 ns (build/t1, 8 threads)
------------------------------------

.. code-block:: text

   3_place slow: setup WNS 0.083 ns, TNS 0.000 ns, hold WNS -0.219 ns
   4_cts slow: setup WNS 0.062 ns, TNS 0.000 ns, hold WNS 0.028 ns
   5_1_grt slow: setup WNS -0.093 ns, TNS -0.503 ns, hold WNS -0.094 ns

No SRAM read was among the ten worst endpoints at any stage. The worst at global routing were
the butterfly's ``difference_total`` (-0.093 ns), the accumulator's ``real_save`` (-0.071 ns) and
the detector's threshold product from the configuration (-0.068 ns). Global routing had no
overflow. The build of commit 0b1d0e1 repeats these figures exactly up to global routing.

Clock tree
----------

The OCV cost above is the late derate on the launch clock path and the early derate on the
capture path, less the reconvergence credit. The worst paths share about 0.73 ns of the 2.7 ns
insertion, so each nanosecond taken off the unshared part saves about 0.1 ns of setup.

Traced on build/t1, the latest register of the built tree, before any balancing, was bank 0's
``forward_address[4]`` at 2.788 ns. Its clock gate stood by the bank, but 9 of its 75 registers
sat 700 um away in the middle of the die, so the gated subtree was five buffers deep (0.98 ns).
The tree builder then padded the register tree's root with five buf_8 latency buffers (0.67 ns)
to match the gates' subtrees, and the flow's own balancing padded every early subtree up to the
latest register. Three trials of the tree stage, all from build/t1's placement at 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Built: mean (min to max)
     - Balanced mean
     - Result
   * - t1, the release 1.1 tree
     - 2.282 (1.640 to 2.775)
     - 2.648
     - levels 16 to 22, setup +0.062, hold +0.028
   * - t2, the builder's latency buffers taken off
     - 2.067 (1.399 to 2.788)
     - 2.689
     - latest unchanged, rejected
   * - t3, one gate copy for the far registers of each gate
     - 2.060 (1.475 to 3.033)
     - 3.169
     - bank 3's copy served address registers in the middle and count registers at the east
       edge, rejected
   * - t3, gate copies per group of registers within 400 um, and the builder's buffers off
     - 2.160 (1.388 to 2.797)
     - 2.484
     - levels 15 to 20, setup +0.123, hold +0.042, taken

The last trial made 19 copies of 13 gates. At the tree stage its mean core insertion was 2.493 ns
against 2.661, the ``axi_clk`` registers' 2.405 against 2.728 ns, with 1,649 clock cells against
1,754 (155 buf_2 against 233). ``signoff run --only equiv,structure,crossings`` passed on its
tree-stage database, as did the own scan-shift check (8 chains, 5,737 flops).

Flow and sign-off
-----------------

On release 1.1's base views the flow's slack at the slow corner was -0.073 ns and sign-off's
+0.027 ns on the same path (``sweep_active`` to bank 3's ``u_real`` ``A_MEN``). The two SPEFs agree
to 0.1 ps when both are timed in the same session. The difference is the standard-cell Liberty:
sign-off's timing script reads the flow platform's copy (revision 0.1.3), and the flow and the
views read the kit's (revision 0.1.4), which is up to 1% slower. ``make views-correlation``
compares the flow's slack on the delivered netlist, SPEF and standalone SDC with sign-off's own
slack of each endpoint, over the 100 endpoints that sign-off makes worst. Release 1.1's base,
flow minus sign-off in ns:

.. code-block:: text

   corner check  endpoints       mean        max        min flow worst signoff worst
   slow   setup        100  -0.069931  -0.003203  -0.268267    -0.0731        0.0269
   slow   hold         100  -0.035622  -0.006228  -0.063526     0.1716        0.2241
   typ    setup        100  -0.070086  -0.003187  -0.113937     1.5506        1.5951
   typ    hold         100  -0.024019  -0.004107  -0.045650     0.1051        0.1432
   fast   setup        100  -0.055077  -0.002911  -0.092692     2.0158        2.0499
   fast   hold         100  -0.015985  -0.002982  -0.033096     0.0681        0.0843

The flow is the more pessimistic at every corner, by 0.27 ns at most on one endpoint at slow.
