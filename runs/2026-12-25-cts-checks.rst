Sign-off checks on the clock-tree database
==========================================

Before routing, the checks that need only a netlist and a placed database were run on the
clock-tree database of the ``2026-12-25-cts, branch buffers`` run (``4_cts.odb``, RTL of commit
10dff30). A copy of ``signoff/petalite.toml`` pointed ``files.odb`` at that database, and the run
used ``--only``, so its verdict is PARTIAL and nothing here is signed off.

First run
---------

.. code-block:: text

   PASS  size         2 of 2 items passed, 7 s
   FAIL  structure    4 of 6 items passed, 13 s
           fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output":
                s_axi_bresp[0], s_axi_rdata[28], s_axi_rdata[29], s_axi_rdata[31], s_axi_rresp[0]
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input":
                s_axi_wdata[25], s_axi_wdata[26], s_axi_wdata[27], s_axi_wdata[28], s_axi_wdata[29] and 4 more
   FAIL  crossings    4 of 5 items passed, 24 s
           fail synchroniser/u_core_reset_sync.second_stage*: ... matches no crossing that an earlier
                entry has not taken

Every constant output and unread input follows from the register map (only OKAY and SLVERR are
answered, no register has a field above bit 24, and the ID has bits 28, 29 and 31 at 0) or from the
1/4 scaling, which never reads bit 0 of I or Q. They are now listed under ``[[allow]]`` with those
reasons. The synchroniser entry for the in-reset states matched nothing, because ``axi_clk`` is
generated from ``core_clk`` and the tool takes both as one domain. The entry was removed and a
comment says why.

Second run
----------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 12 s
   PASS  crossings    4 of 4 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 27 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  gatesim      24 of 24 items passed, 108 s

The project's own checks (``make own-checks`` targets with ``CHECK_DB`` set to the same database,
placement-estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold_buffers
     - 1.46% of the standard-cell area (limit 10%)
   * - outline
     - aspect 1.501 to 1, utilization 53.3%
   * - topmetal2_spacing
     - no TopMetal2 line within 5 um of a wider line over 50 um
   * - clock_slew
     - worst 0.302 / 0.201 / 0.143 ns at slow / typical / fast, 0.177 ns at a register or macro
       clock pin at the slow corner (0.146 ns at typical), under the ECO's 0.8 ns
   * - clock_insertion
     - core_clk mean 3.153 / 1.492 ns, axi_clk mean 3.120 / 1.533 ns (slow / fast); at the
       crossing registers the trees differ by 0.027 / 0.089 ns (limit 0.150 ns)

Not run here: timing, electrical, clocks and every layout and deck check, which need the routed
database and its extracted parasitics.
