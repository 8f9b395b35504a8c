Floorplan for one butterfly
===========================

With ``BUTTERFLIES = 1`` the netlist holds 13 SRAMs, two 256x32 transform macros in place of
four. The floorplan still placed the columns for four and widened the core to fit them:

.. code-block:: text

   floorplan: cells 585699 um2, planned 794208 um2, macros 1849685 um2, core 4988477 um2
   floorplan: core widened from 2735.5 to 2819.2 um to fit the macro columns
   floorplan: core 2819.52 x 1878.66 um, die 2853.12 x 1901.34 um, planned utilization 49.9%

The width test added a fixed 600 um west band to columns sized for the wider transform macro,
so the core could not shrink with the macro area and missed 53% utilization.

Fix
---

``flow/floorplan.tcl`` now sizes the columns from the macros that are there. Both transform macros
sit at mid-height in column B, the lower one mirrored, so that their pin rows face each other across
the 260 um butterfly channel. Column C is as wide as a bank macro. The west band takes whatever
the three columns leave, and the core is widened only if it would fall below 400 um, which still
holds the 144 north pins at 2 um.

Result
------

Run ``make flow-ci THREADS=6`` from synthesis (38,879 cells, 5,685 flops):

.. code-block:: text

   floorplan: core 2743.68 x 1829.52 um, die 2777.28 x 1852.20 um, planned utilization 53.0%
   floorplan: west band 541.9 um
   check utilization: ok (cells and macros over the core 52.0%, target 53% within 3 points)
   check: all passed
   SIGNOFF PARTIAL petalite (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Core (um)
     - 2,819.52 x 1,878.66
     - 2,743.68 x 1,829.52
   * - Planned utilization
     - 49.9%
     - 53.0%
   * - Placed utilization (3_place)
     - not run
     - 52.0%
   * - Setup WNS / TNS, slow (3_place)
     - not run
     - -0.435 / -0.503 ns
   * - Hold WNS, slow / fast (3_place)
     - not run
     - -0.377 / -0.172 ns

Stage times on 6 threads: synthesis 36 s, floorplan, scan and grid 10 s, global placement 204 s,
chains 9 s, port buffers and repair 15 s, detailed placement 39 s, and the early sign-off run about
2 minutes. The two failing endpoints are bank update paths into ``B_DIN``, which the RTL owners are
reworking.
