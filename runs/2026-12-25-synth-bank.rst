Bank adders in synthesis
========================

Every stage up to the first routed database had its worst paths in the accumulator banks: a
bank reads a 64-bit word, adds the product and writes the saturated sum back in the same cycle.
The routed run (``runs/2026-12-25-route.rst``) failed on exactly these paths, and the slow-corner
report shows why. The 28-bit add is a ripple carry:

.. code-block:: text

   2    0.009    0.160    0.224    6.667 v _60225_/Y (sg13g2_nand3_1)
   2    0.008    0.095    0.142    6.809 ^ _60231_/Y (sg13g2_nand3_1)
   ...                                      (22 more NAND3 stages)
   2    0.010    0.112    0.166   10.615 ^ _60337_/Y (sg13g2_nand3_1)
                                   -0.194   slack (VIOLATED)

That chain is 5.5 ns of the 8.5 ns period. Yosys maps an adder to a Brent-Kung carry by default,
and the chain came from the generic ABC pass that ``synth`` runs before the flow's own mapping. A
bank synthesized alone had 23 gate levels without that pass and 60 with it. The flow's own ABC run
then kept the ripple, because its script has no delay target and recovers area up to the slowest
path of the whole design, which is longer than a bank's loop.

``flow/synth.tcl`` now runs ``synth -noabc`` to the gate level, runs the generic pass on every
module except ``petalite_accumulator_bank``, and maps the banks to cells on their own before
flattening. ABC then reports 6.53 ns for a bank, against 8.66 ns before. A Han-Carlson carry
(``+/choices/han-carlson.v``) was tried first and changed nothing, since the generic pass
rebuilt the ripple from it too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesized cells (no buffers)
     - 39,074
     - 39,829
   * - Synthesized area (um2)
     - 600,891
     - 608,039
   * - 3_place setup WNS, slow (ns)
     - +0.272 (bank ``forward_hit`` to ``forward_real``, 70 pins)
     - +0.370 (``m_report_tready`` to ``abandoned``)
   * - 4_cts setup WNS, slow (ns)
     - +0.081 (bank 0 ``forward_imag_top`` to ``B_DIN``, 126 pins)
     - +0.254 (bank 1 ``A_DOUT`` to ``real_word``, 46 pins)
   * - 4_cts hold WNS, slow / fast (ns)
     - +0.027 / +0.037
     - +0.060 / +0.041

The "before" column is the run of the flow scripts of ``runs/2026-12-25-cts.rst`` (the last tree
there), the "after" column the same scripts with the new synthesis (``make cts THREADS=8``). The
bank's read-modify-write loop no longer appears among the worst paths at placement. After the
tree, the worst path is a bank's SRAM read into its word register, which carries hold buffers
because the bank registers hang on gated branches that arrive up to 0.7 ns after the bank SRAMs.
