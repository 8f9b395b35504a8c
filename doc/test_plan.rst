=========
Test plan
=========

The top-level testbench ``tb/petalite_tb.sv`` (module ``petalite_tb``) places
one ``petalite`` as ``dut`` and checks it only at its ports. It sends the
samples of a case from ``tests/cases/CASE/samples.hex``, compares every report
word with ``reports.hex`` in order, and programs and reads the registers over
AXI4-Lite. It reads the case files and writes none. The design's parameters
are left at their defaults (``BUTTERFLIES = 1``).

Each run is chosen with ``+test=NAME``, prints its progress with the core
cycle count, and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the reason.
The bench stops at the first failure.


Running the bench
=================

The bench runs from the project root, since the case paths are relative to it.
The sign-off command builds it with Verilator and runs the twelve entries of
``plusargs`` in ``design.json``. To build and run it by hand, you need the
two-port SRAM models of the PDK and the clock-gate model, as in this example:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module petalite_tb \
     -o bench --Mdir build/tb/obj \
     $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
     tb/models/sg13g2_slgcp_1.sv rtl/*.sv tb/petalite_tb.sv
   build/tb/obj/bench +test=workload +period_ns=8.5106

``+period_ns`` sets the ``core_clk`` period (default 8.5106 ns), and
``axi_clk`` toggles on every rising edge of ``core_clk``. ``+seed=N`` seeds the
bench's random generator (gaps, ready patterns, AXI channel order and register
values), which otherwise starts from a fixed seed.

The bench changes every input on a falling edge of ``core_clk`` (for AXI
inputs, the one just before an ``axi_clk`` rising edge) and samples every
output on a rising edge, so it has no races in Verilator or in a netlist
simulation without delays.


Checks in every run
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Checked
   * - Report stream
     - Every transferred word equals the next line of ``reports.hex``. No
       report arrives outside an occasion or after the 144th. ``tvalid`` stays
       high and ``tdata`` stays stable until the word is accepted.
   * - Sample stream
     - Every sample is accepted within 6,000 cycles. The bench offers samples
       as an AXI-Stream master, with random gaps or one per cycle.
   * - AXI4-Lite
     - Every response has the expected BRESP or RRESP and data. B and R are
       held until accepted, and none comes without its request.
   * - Reset
     - No output is X or Z once the first reset has acted (seen only by a
       four-state simulator). ``s_sample_tready``, ``m_report_tvalid`` and
       ``irq`` are low while ``core_rst_n`` is low. ``s_axi_bvalid`` and
       ``s_axi_rvalid`` are low and no AXI transfer is accepted while
       ``axi_rst_n`` is low.
   * - Reset release
     - Each reset leaves through a two-flop synchronizer, so a domain's flops
       first load on the third rising edge after its reset pin rises. Until
       then the core outputs above stay low, the AXI ready outputs keep their
       in-reset values and no transfer is accepted. The check is off while
       ``test_mode`` bypasses the synchronizers.
   * - Registers after each occasion
     - REPORTS reads 144, FLAGGED reads the value in ``settings.hex`` line 4,
       STATUS reads 1, ABANDONED reads the bench's own count, IRQ_STATUS.DONE
       is set and ``irq`` is high exactly when an enabled status bit is set.
   * - Case files
     - The three files exist, ``samples.hex`` has exactly the number of lines
       that ``settings.hex`` gives, the reports are in search order, and the
       number of detected reports matches ``settings.hex`` line 5.

A watchdog ends every run that runs longer than its occasions need, and each
wait for a sample, a report or an AXI response has its own time-out.


Runs
====

The last column gives the rows of the design review that the run covers (see
``design_review.rst``). Rows 6, 9 and 10 concern the clock trees and are
covered by the clock-tree run, not by the bench. All 12 runs pass
(``signoff run --only design,bench``).

.. list-table::
   :header-rows: 1
   :widths: 15 12 58 15

   * - Run
     - Case
     - What it checks
     - Review rows
   * - ``workload``
     - workload (R = 16)
     - A full occasion of 184,320 samples at up to one per cycle with random
       gaps, report ready held high. The hops of candidates 3, 15, 27 and 39
       take all 11 distances. It prints the two throughput figures and gives
       the activity for power.
     - 1, 2, 12, 13, 16
   * - ``single_rep``
     - single_rep (R = 1)
     - Fractional delays where only the signed real peak gives the right
       timing advance, and bins with count 0. Random gaps and random report
       ready.
     - 1, 3, 11
   * - ``two_rep``
     - two_rep (R = 2)
     - A repetition hop of 0, whose pair is dropped, with one sample per cycle
       and random report ready. The samples are sent in another legal order
       (see below), in which consecutive samples update one tone word.
     - 1, 11
   * - ``interferer``
     - interferer (R = 8)
     - Full-scale interferers on four antennas, energy without wrap, flags,
       dropped pairs and the FLAGGED count.
     - 1, 2, 4, 13, 16
   * - ``flagged``
     - flagged (R = 1)
     - Candidates whose every pair is flagged report not detected, and the
       others are exact.
     - 3, 4, 16
   * - ``burst_scaling``
     - scaling (R = 4)
     - One sample per cycle with no gaps. A sector's next group must wait for
       its pair work (the longest wait must reach 100 cycles), and a strong and
       a weak preamble are both exact.
     - 12, 13
   * - ``irq``
     - small (R = 1)
     - The register map, then interrupts. See below.
     - 5, 15
   * - ``abandon``
     - small
     - Strobes against an unfinished occasion and around a core reset. See
       below.
     - 8
   * - ``core_reset``
     - small
     - The core reset alone, in mid-traffic and from a random state. See
       below.
     - 7, 8, 15
   * - ``axi_reset``
     - small
     - The AXI reset alone, and strobes around its assertion. See below.
     - 7, 14
   * - ``both_resets``
     - small
     - Both resets together at every cycle of a crossing transfer. See below.
     - 7, 14
   * - ``small_random``
     - small
     - Random gaps, random report ready, random AXI channel order and ready
       delays, and register reads during the occasion, from ``+seed``.
     - 7

Sample order (``two_rep``)
--------------------------

Within a sector, the (antenna, tone) order inside a symbol and the
interleaving of sectors are free. The ``two_rep`` run therefore sends each
sector's group whole, one sector after another, and reverses the tone order of
the odd symbols. Each symbol then starts on the tone word that the previous
symbol ended on, one cycle earlier, so the combiner must wait for its own
write. The reports stay those of ``reports.hex``. Samples that must be
discarded (sector 3, tone above 47 or symbol above 4) are sent first.

Register map and interrupts (``irq``)
--------------------------------------

The run first reads every register's reset value. It writes all ones to check
the reserved bits, writes each byte lane of OCCASION and THRESHOLDS alone with
AW and W in each order, and checks that IRQ_ENABLE and IRQ_STATUS take lane 0
only. Writes to read-only and unmapped offsets must complete with OKAY and no
effect, and a misaligned access must end with SLVERR, zero data and no effect.
A write and a read presented in the same cycle must complete write first, and
the read must return the new value.

During the first occasion ``irq`` must stay low until the 144th report and rise
within four cycles of it. Writes of 0, of the ERROR bit alone and of DONE
without lane 0 must leave DONE set. IRQ_ENABLE must mask the line, and a W1C
write of DONE must take ``irq`` low within ten core cycles. A strobe after a
complete occasion abandons nothing. A strobe during an open one sets ERROR and
counts in ABANDONED.

The bench measures both latencies on ``irq``, the one from a strobe to ERROR
and the one from a W1C write to the cleared bit. It then puts an abandon one
cycle before the clear, in the same cycle and one cycle after it. The later
event must win, and in the same cycle the set must win. The same is done for
DONE, by holding the 144th report at the head of the stream and releasing it in
the cycle in which the W1C write of DONE arrives.

Strobes (``abandon``)
---------------------

Samples sent before the first strobe must be accepted without waiting and have
no effect on the occasion that follows. An occasion is then started and its
report stream is held not ready for 4,000 cycles, so the report queue is full
and the search stalls. A second strobe must count one abandon and set ERROR.
Between 4 and 8 queued reports of the old occasion must still arrive, in order,
followed by exactly the 144 reports of the new one. The old reports do not
count for REPORTS or DONE, so ``irq`` (DONE only) must stay low until the new
occasion's 144th report.

Next, an occasion is cut by a core reset, and a strobe during that reset must
be lost. STATUS stays 0 and the samples sent afterwards are discarded without
reports. A strobe three core cycles after a further core reset must sweep the
bins that the cut occasion left, so the occasion after it must be exact.

Core reset alone (``core_reset``)
---------------------------------

Random AXI traffic and strobes first leave the registers in a random state.
During an occasion, with reports flowing and samples still offered, the core
reset is asserted at a random core cycle for its minimum length (4 ``axi_clk``
cycles). No report may follow, and the core registers must read their reset
values while the configuration keeps its value.

A longer core reset then checks that the AXI port stays usable. Core registers
(0x010 to 0x024) must answer reads with SLVERR and zero data, and writes to
IRQ_ENABLE and IRQ_STATUS with SLVERR. Writes to the configuration and to
read-only offsets complete with OKAY. A write to IRQ_ENABLE in the first cycle
after the reset ends may get either response, but its effect must agree with
it. A full occasion must then pass.

AXI reset alone (``axi_reset``)
-------------------------------

The AXI reset is asserted for its minimum length (8 ``axi_clk`` cycles) in the
middle of background register reads, while the core delivers reports. The
occasion must complete exactly, IRQ_ENABLE must keep its value, and OCCASION
and THRESHOLDS must read 0 in the first cycle after the reset ends.

Because the core sees the AXI reset two edges late, a strobe that it takes in
that window loads the configuration while ``axi_rst_n`` is already low. The
run therefore strobes from one core cycle before to two core cycles after the
AXI reset asserts, one occasion each. Every one of them must run with the
complete old settings and be exact.

Both resets (``both_resets``)
-----------------------------

The bench measures the core cycles that a write and a read of IRQ_ENABLE take.
It then asserts both resets together at each of those core cycles, and one
beyond, with samples flowing and with or without an open occasion. Each time,
an ID read in the first cycle after the resets end must complete, IRQ_ENABLE,
IRQ_STATUS, STATUS and OCCASION must read 0, and ``irq`` must be low. The run
then resets once with ``test_mode`` high, where the reset synchronizers are
bypassed, and ends with a full occasion.


Figures
=======

The ``workload`` run prints two lines for the sign-off goals to judge.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Line
     - Meaning
     - Goal
     - Workload run
   * - ``FIGURE search_cycles N``
     - Longest interval, in core cycles, between consecutive report transfers
       after the last sample, with report ready high
     - 330
     - 448
   * - ``FIGURE response_cycles N``
     - Core cycles from the transfer of the last sample to the transfer of the
       144th report
     - 48,000
     - 65,010

Both goals follow the planned two butterflies and stand as open rows in
``signoff/pending``. The response is inside the system's 1 ms (117,500-cycle)
budget.


Timing the bench assumes
========================

Where the specification gives no cycle count, the bench waits long enough for
any reasonable pipeline:

- Samples of a new occasion start 16 core cycles after its strobe, and no
  sample is offered while a strobe is being taken.
- A strobe three core cycles after ``core_rst_n`` rises is taken. The reset
  synchronizer releases the core two edges after the pin.
- After a strobe that abandons an occasion held for 4,000 cycles, between 4 and
  8 queued reports are delivered (the queue holds 4 entries).
- Register checks after a reset wait 12 ``axi_clk`` cycles for the two
  synchronizers.


Not covered by the bench
========================

- R = 128 takes 1,474,560 samples and is left to the reference model. The
  bench's largest R is 16, in the workload run.
- The forwarding cases of the bin update are not asserted in the RTL and are
  not visible at the ports. Only their effect on the reports is checked.
- ABANDONED and FLAGGED saturation at 65,535 is not reached.
- Scan shift is not simulated here.
- The sample boundary at a strobe is not exercised, since no sample is offered
  while a strobe is being taken.
- Two mutants survive. ``u_search.transform_any`` stuck at 1 changes no
  report, since a candidate with all counts 0 has an all-zero transform input
  and so N = 0. ``u_registers.u_axi_reset_synchronizer.q`` without its reset is
  stale only while the core is held in reset, and a strobe in the first two
  cycles after a core reset is lost anyway.
