Forwarding assertions in the accumulator banks
==============================================

The bin update of ``petalite_accumulator_bank`` reads a bin at the edge that
ends its issue cycle, adds in the cycle after the next and writes at the end of
that cycle. A later update of the same bin can therefore read before the write
(one issue cycle later) or at the same edge as the write (two issue cycles
later), and the bank forwards its last sum in both cases. Before this run the
forwarding was checked only through the reports. The checker
``tb/petalite_accumulator_bank_checks.sv`` is now bound into each bank and
holds the last word written to every address. It has one assertion per
forwarding distance, one for the case without forwarding and one for the
search read, with a cover property for each (see the test plan, Accumulator
bank assertions).

Listed in ``design.json`` as a bench file, the checker compiled and all 12
runs, coverage and mutants passed, but sign-off's design check failed on the
bind:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/petalite_accumulator_bank_checks.sv:179 bind petalite_accumulator_bank

The checker was taken out of ``design.json`` again and runs through
``tb/bank_checks.py`` instead, which builds the bench with the checker and
Verilator's user coverage and runs the 12 runs of ``design.json``. On the frozen
RTL every run passes and every case is reached, distance 2 in 11 of the 12
runs and, after a write that changed the bin, in 10 of them.

Each case was then broken, one at a time, in a copy of the RTL under
``build/tb_broken/CASE/rtl``, and the script was run on the copy with
``--rtl``. The search case was broken in the hop accumulator, whose grant keeps
a search read off a bank port that an update is using. The script builds with
this command (the copy's 18 RTL files in ``design.json`` order stand for
``RTL``):

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
     --x-initial unique --x-assign unique --coverage-user --top-module petalite_tb \
     -o bench --Mdir build/tb_broken/distance_1/checks/obj -j 3 \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
     tb/models/sg13g2_slgcp_1.sv RTL tb/petalite_tb.sv tb/petalite_accumulator_bank_checks.sv
   build/tb_broken/distance_1/checks/obj/bench +verilator+seed+1 +test=workload +period_ns=8.5106

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Copy
     - Change
     - Assertion, runs failed
     - First message (workload, or single_rep for distance 2)
   * - ``distance_1``
     - ``forward_next = add_valid ? 1'b0 : ...`` in the bank
     - ``forward_at_distance_1``, 12 of 12
     - update of bin 0 one cycle after its last write used 0000000000000000,
       last written 004000bba7fff2e7
   * - ``distance_2``
     - ``... : 1'b0`` for the ``written_last`` term in the bank
     - ``forward_at_distance_2``, 10 of 12
     - update of bin 154 two cycles after its last write used
       0040000000000000, last written 0080000000000000
   * - ``from_memory``
     - ``add_address[8:4] == read_pending_address[8:4]`` in the bank
     - ``no_forward_from_memory``, 12 of 12
     - update of bin 11 read from the SRAM used 004002ed0fffcb7e, last
       written 0000000000000000
   * - ``search``
     - ``search_grant = hold_valid & ~sweep_active`` in the hop accumulator
     - ``search_read_without_forward``, 12 of 12
     - search read of bin 0 returned 0840000000000000, last written
       08806377b7f909e7 (write at the read 0, update on the port 1)

In every failing run the assertion of the broken case fired first, and
Verilator stopped there. The same binaries were also run
with ``+verilator+noassert``, so that only the bench's own checks at the ports
judge:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Copy
     - Port checks alone
     - With the assertions
   * - ``distance_1``
     - 12 of 12 runs fail on a report
     - 12 of 12 fail
   * - ``distance_2``
     - 12 of 12 runs pass
     - 10 of 12 fail
   * - ``from_memory``
     - 12 of 12 runs fail on a report
     - 12 of 12 fail
   * - ``search``
     - 10 of 12 runs fail on a report
     - 12 of 12 fail

A broken distance-2 forward is invisible at the ports. The case arises only
when a blocked search read holds back antenna 1, 2 or 3 of a candidate, 56
times over all runs. In the 18 where the skipped write changed the bin, the
bin's sums were 0 and only the count differed, and the count does not change
the quotient of a zero sum. The ``workload`` and ``two_rep`` runs have no such
update, so the distance-2 assertion is exercised with effect only in the other
10 runs.

Not checked: the saturation of the forwarded sum (bank lines 170 and 172),
which no case reaches, and the netlist simulations, where the bank module is
flattened away and Verilator drops the bind without a message. Sign-off's own
runs do not include the checker.
