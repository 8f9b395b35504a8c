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
The queued reports of the old occasion must still arrive, in order, followed by
exactly the 144 reports of the new one. The bench accepts 4 to 8 of them, a
tolerance of its own, while the block delivers exactly the 4 that its queue
holds. The old reports do not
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
bypassed, and runs a full occasion.

Two strobes at ``core_clk`` edge 3 after a core reset of 8 cycles follow. After
a core reset alone, the strobe must be taken with the programmed configuration,
and the occasion must give its exact reports. In the second case OCCASION and
THRESHOLDS are written with 0x01A5_0701 and 0x0000_4433 (R = 2), and
``axi_rst_n`` falls a random 1 to 7 core cycles into the core reset and stays
low past the strobe. The core then sees the AXI domain in reset, so the
occasion must start with the shadow registers at 0 (R = 1). The bench sends
4 groups of zero samples per sector, and each of the 144 reports must hold only
its sector and candidate, followed by DONE. OCCASION must read 0 after the AXI
reset ends.


Accumulator bank assertions
===========================

``tb/petalite_accumulator_bank_checks.sv`` binds a checker into each of the four
``petalite_accumulator_bank`` instances. The checker keeps the last word
written to each of the 512 addresses, taken from the bank's write port, and
checks in every add cycle that the word the update adds its product to
(``base_real``, ``base_imag`` and ``base_count``) equals the last word written
to its address. An update reads its bin at the edge that ends its issue cycle,
adds in the cycle after the next and writes at the end of that cycle. A read
can therefore meet an earlier write of its address at two distances, counted
in issue cycles, and each case has its own assertion:

.. list-table::
   :header-rows: 1
   :widths: 26 14 34 26

   * - Assertion
     - Case
     - Last write to the address
     - Word taken by the bank
   * - ``forward_at_distance_1``
     - Back-to-back updates
     - At the edge that opens the add cycle, one edge after the read
     - The sum being written (``add_valid`` term of ``forward_next``)
   * - ``forward_at_distance_2``
     - One cycle between updates
     - At the read edge itself, where the SRAM returns undefined data
     - The held sum (``written_last`` term of ``forward_next``)
   * - ``no_forward_from_memory``
     - No forwarding
     - At least one edge before the read
     - The captured SRAM word
   * - ``search_read_without_forward``
     - Search read
     - Before the read, with no write of the address at the read edge and no
       update on the read port in the same cycle
     - The captured SRAM word, with no forwarding

Each case has a cover property, and distances 1 and 2 have a second one that
counts only updates after a write that changed the bin, where a wrong choice
would show.

Sign-off's design check fails a bench that binds into the design
(``bench/inside``), so the checker is not listed in ``design.json`` and runs
outside sign-off:

.. code-block:: sh

   python3 tb/bank_checks.py --work build/checks/bank_checks

The script builds the bench with Verilator and the flags of the sign-off bench,
adds the checker and ``--coverage-user``, and runs the 12 entries of
``plusargs`` three at a time. It fails when an assertion fires, when a run does
not end with ``BENCH PASS``, when a run leaves no cover counts or when a cover
has no hit over all runs. ``--rtl`` points it at a copy of the RTL. On the
frozen RTL every run passes, with these cover hits summed over the four banks:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Distance 1
     - Distance 1, changed
     - Distance 2
     - Distance 2, changed
     - SRAM word
     - Search read
   * - ``workload``
     - 26,081
     - 10,060
     - 1
     - 0
     - 8,694
     - 1,584
   * - ``single_rep``
     - 1,293
     - 467
     - 3
     - 1
     - 432
     - 1,584
   * - ``two_rep``
     - 2,592
     - 936
     - 0
     - 0
     - 864
     - 1,584
   * - ``interferer``
     - 11,516
     - 4,225
     - 4
     - 1
     - 3,840
     - 1,584
   * - ``flagged``
     - 1,173
     - 411
     - 3
     - 1
     - 392
     - 1,584
   * - ``burst_scaling``
     - 6,477
     - 2,219
     - 3
     - 1
     - 2,160
     - 1,584
   * - ``irq``
     - 2,586
     - 886
     - 6
     - 2
     - 864
     - 3,168
   * - ``abandon``
     - 3,879
     - 1,329
     - 9
     - 3
     - 1,296
     - 3,368
   * - ``core_reset``
     - 2,586
     - 886
     - 6
     - 2
     - 864
     - 1,960
   * - ``axi_reset``
     - 6,465
     - 2,215
     - 15
     - 5
     - 2,160
     - 7,920
   * - ``both_resets``
     - 3,877
     - 1,318
     - 11
     - 2
     - 1,296
     - 4,752
   * - ``small_random``
     - 1,293
     - 443
     - 3
     - 1
     - 432
     - 1,584

Distance 2 arises only when a blocked search read holds back antenna 1, 2 or 3
of a candidate in the same bank. It has 19 hits after a changing write. The
18 that the runs gave before the two strobes at edge 3 were added to
``both_resets`` all follow an antenna-0 update of a bin whose sums stay 0, so
only the count differs, and a count does not change the quotient of a zero
sum. The 19th, in ``both_resets``, has not been traced. A wrong word at
distance 2 changed no report in the 18 traced cases, and only the assertion
catches it. The
record ``runs/2026-12-25-forwarding-assertions.rst`` shows each assertion
failing on a copy of the RTL with that case broken.


Case bench
==========

``tests/petalite_case_tb.sv`` (module ``petalite_case_tb``) is a second bench
of the same top, which sign-off runs as an extra bench (``[[extra_bench]]`` in
``signoff/petalite.toml`` and ``signoff/petalite_b2.toml``), so it counts for
the coverage and mutant checks but not at a release. ``+case=NAME`` selects
``tests/cases/NAME/``. It resets both domains, writes OCCASION and THRESHOLDS,
strobes, sends every sample with random gaps while report ready is low in
about one cycle of four, compares each of the 144 reports with
``reports.hex`` in order, and then reads REPORTS, FLAGGED, STATUS and
IRQ_STATUS. It stops on a case whose files are missing or do not match the
sample count. It runs one entry, ``+case=energy_carry``, in about one second.
It is built like the main bench, with ``tests/petalite_case_tb.sv`` in place of
``tb/petalite_tb.sv`` and ``--top-module petalite_case_tb``.

Energy carry (``+case=energy_carry``)
-------------------------------------

The tracker adds the two carry-save rows of a tone's energy in two halves,
the lower 17 bits one cycle before the upper 17, and the lower half's carry
enters the upper half's sum. Where that carry is 1, an error in it changes
E(t) by 2^16 or more. E(t) matters only where flags are on. In the cases of
the main bench with flags on (workload, interferer and flagged) the carry is 1
only on preamble tones with E(t) between 2^24 and 2^27, in 94 of 9,216, 39 of
4,608 and 0 of 576 energy words (counted with a copy of the RTL that prints
each energy word), where 2^16 changes no flag.

The case energy_carry has, in each sector, a full-scale interferer on tone 3
and steady tones on tones 12, 27 and 42, with no noise and no preamble. Each
steady tone has E(t) between 2^15 and 2^16, where the upper half is 1 and
comes only from the carry, so a carry taken as -1 instead of +1 gives E(t)
near 2^32, which is flagged. ``make_cases.py`` mirrors the RTL's
partial-product rows and carry-save adders (``split_energy``) and fails the
case if a steady tone leaves that range or has no carry. The expected FLAGGED
is 12, the interferers' flags alone, and no candidate is detected. On a copy of
the RTL whose energy word subtracts the carry instead of adding it, this run
fails on FLAGGED 48 and the main bench's twelve runs all pass.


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
     - 560
     - 448
   * - ``FIGURE response_cycles N``
     - Core cycles from the transfer of the last sample to the transfer of the
       144th report
     - 117,500
     - 65,010

The goals are those of one butterfly, and the response goal is the system's
1 ms budget.


Timing the bench assumes
========================

Where the specification gives no cycle count, the bench waits long enough for
any reasonable pipeline:

- Samples of a new occasion start 16 core cycles after its strobe, and no
  sample is offered while a strobe is being taken.
- A strobe three core cycles after ``core_rst_n`` rises is taken. The reset
  synchronizer releases the core two edges after the pin.
- After a strobe that abandons an occasion held for 4,000 cycles, the bench
  accepts 4 to 8 queued reports of the old occasion. The block delivers the 4
  that its queue holds.
- Register checks after a reset wait 12 ``axi_clk`` cycles for the two
  synchronizers.


Not covered by the bench
========================

- R = 128 takes 1,474,560 samples and is left to the reference model. The
  bench's largest R is 16, in the workload run.
- A wrong word at forwarding distance 2 is not visible at the ports in the 18
  traced cases (the 19th is untraced) and is caught only by the bank
  assertions, which run outside sign-off. The ``workload`` and ``two_rep`` runs
  have no distance-2 update after a changing write.
- No bin saturates in any case, so the saturation of the held sum in the bank
  is never reached and no assertion has seen a saturated forward.
- The bank checker binds to the RTL module. Netlist simulations and the mutant
  runs have no such module, Verilator drops the bind without a message, and
  the checks do not run there.
- ABANDONED and FLAGGED saturation at 65,535 is not reached.
- Scan shift is not simulated here.
- The sample boundary at a strobe is not exercised, since no sample is offered
  while a strobe is being taken.
- One mutant survives, and no sequence at the ports can catch it (see
  below).
- The energy carry of the tracker is tested only by the case bench, which
  sign-off does not run at a release (see Case bench).


The derivative
==============

The derivative ``petalite_b2`` runs the same bench unchanged, with
``PETALITE_BUTTERFLIES`` defined as 2 by its design description
(``design_b2.json``), so the top's ``BUTTERFLIES`` is 2. All twelve runs pass.
The workload run measures 224 cycles per search and 32,754 cycles for the
response, against 330 and 48,000. Coverage is 99.3% of lines and 98.2% of
branches, and the mutant check catches 29 of 30 mutants and 20 of 20 in
control logic, with the same survivor as below (``make bench
CONFIG=petalite_b2`` at the RTL freeze, 520f307). ``make ci`` runs it beside
the released block's bench.


Surviving mutants
=================

Sign-off's mutant check (``--only mutants``) catches 29 of 30 mutants over all
modules and 20 of 20 in control logic (``make bench`` at the RTL freeze,
520f307). The survivor below leaves every output unchanged under every input
sequence, so no test can catch it.

``u_search.transform_any`` stuck at 1
-------------------------------------

``transform_any`` is loaded from ``bins_any`` at ``transform_start``. Its only
reader is ``peak_any``, whose only reader is ``result_any``, and the detector
reads ``result_any`` only in ``detected = result_any && result_noise != 0 &&
16 P > T_d N``. ``peak_any`` is loaded at the issue of count 0 of the last
stage, and the next ``transform_start`` comes only at the last count of that
stage, so ``result_any`` always belongs to the candidate whose P and N it is
judged with.

When the design's ``bins_any`` is 0, all 11 counts of the candidate are 0, so
every quotient is 0 (a zero count divides zero by one), and the exponent and
the 11 transform inputs are 0. The first stage reads no memory. It takes the
inputs from ``input_real`` and ``input_imag``, zero beyond the 11 bins, and
writes all 128 points, so nothing of an earlier candidate remains. A butterfly
of zeros gives zeros, since the rounding constant 8,192 is shifted out by 14
bits. Every X(m) is then 0, N is 0, and ``detected`` is 0 whether ``result_any``
is 0 or 1. No other field depends on ``result_any``.
