Second sign-off of both revisions from a clean checkout
=======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 270c5a2, with its
own empty build folder, and nothing was pulled into the clone during the run. Up to global routing
the logs equal those of the first clean run (``runs/2026-12-25-release.rst``) line for line; the
tree stage moved no register, so the reach that 270c5a2 gives only to the repair rounds changed
nothing there.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_check: 116 added, 0 removed, 1 resized, 1 moved; worst displacement 4.26 um; 0.20%, limit 3.00%; PASS
   clock_insertion: slow core_clk: port 199 registers, mean 2.738 ns, 2.443 to 3.140 ns,
       within 0.402 ns of the mean (window 0.300 ns): FAIL

``make signoff`` ended with exit status 1 on the own clock-insertion check, which failed on both
databases (the ECO keeps the base's tree). Every other own check that ran passed: scan shift (8
chains, 5,737 flops), four-state, hold cells (4.08% base, 4.10% ECO), outline (53.5%), TopMetal2
spacing and clock slew. ``make own-checks`` stopped at the failing check, so the bank-forwarding
check, which comes after it, did not run in this build; the signoff target now runs the own checks
with ``make -k``.

The four pending rows that 270c5a2 removed (SRAM input slew at the slow and typical corners, clock
pin slew at typical in both revisions) did not fail: clock-pin slew at typical was at most 100.71 ps
against 150, and the worst SRAM input 0.5931 ns against its own 0.5952 ns (bank 3's imaginary
macro, ``B_DIN[4]``), 2 ps inside the limit.

The port-register window
------------------------

Sign-off's clocks check measures port registers from the mean arrival at all registers of the clock
and allows a design with macros 500 ps; it read 0.387 ns at the slow corner. The own check holds
the project's 300 ps and read 0.402 ns from the port registers' own mean. From the routed database
(``6_final`` with its slow extraction):

- Sector 0's ``a_read_pending`` arrived at 2.443 ns, 0.30 ns before the port registers' mean,
  behind ``port_clock_delay29193``, the delay buffer that the second repair round put in front of
  it. In the routed database before repair it hung beside sector 1's, which is late by 0.19 ns, on
  the repeater ``wire22924``; the first round had moved it, as a late register, onto an earlier tap,
  and nothing in that round compared the tap's arrival with the register's own.
- Bank 0's ``imag_word[0]``, ``[1]``, ``[3]`` and ``[4]`` hang on ``clknet_leaf_547``, which arrives
  at 3.140 ns, 0.40 ns after the port registers' mean. Within 100 um, the reach of 270c5a2, the
  only taps arrive at 3.13 to 3.14 ns; the nearest earlier ones, ``clknet_7_64_0`` (2.998 ns) and
  ``clknet_7_65_0`` (3.033 ns), stand 115 to 145 um away.

Commit d92e8c2 moves a late register only onto a tap that comes at least 50 ps nearer the mean than
its own arrival, within 150 um after routing, and only where no macro stands in the box between
the register and the tap. The own check now measures from the mean arrival at all registers, which
the port budgets count from (review row 9), with the same 300 ps window. Run on this build's
database it fails at 0.386 ns, so the change of reference does not pass the miss.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless stated)
     - Base ``petalite``
     - ECO ``petalite_eco``
   * - Setup WNS slow / typical / fast (ns), func
     - +0.159 / +1.695 / +2.072
     - +0.161 / +1.694 / +2.071
   * - Hold WNS slow / typical / fast (ns), both modes
     - +0.222 / +0.138 / +0.089
     - +0.202 / +0.119 / +0.069, with 60 ps
   * - TNS
     - 0
     - 0
   * - Clock-pin slew at typical
     - 100.71 ps
     - 100.71 ps
   * - Port registers from the mean of all registers, slow (sign-off)
     - 0.387 ns (at most 0.5)
     - the same tree
   * - Cell area, utilization
     - 913,498 um2, 53.5%
     - 53.5%
   * - Die
     - 2,817.12 x 1,878.66 um, 5.292 mm2
     - the same
   * - Static IR drop, power
     - 1.76 mV (0.146%), 35.7 mW
     - 1.76 mV (0.146%), 35.7 mW
   * - ECO room (flow): pins between 0.8 and 1.2 ns, hold endpoints under 20 ps
     - 148, 0 slow and 0 fast
     -

The ECO's first round added 94 ``buf_4``, 5 ``buf_8`` and 9 ``dlygate4sd3_1`` (221 nets routed
again), its second 3 ``buf_4`` and 2 ``dlygate4sd3_1`` (20 nets). Before it, the base had 148 pins
over 0.8 ns and a fast hold slack of +0.047 ns with 60 ps of uncertainty in the ECO's own timing.

Stage times on 8 threads, in seconds: synthesis 26, floorplan, scan and grid 7, global placement
and scan chains 129, resize and detailed placement 52, clock tree 174, global routing 594, detailed
routing 1,405, first repair round with its extractions 799, second 640, fill, GDS, extraction,
timing and views 174. ECO: first round 679, extraction 29, second round 325, fill, GDS, extraction,
timing and views 187. ``signoff run``: drc ended the base's at 1,663 s and the ECO's at 1,784 s.

A trial of the ECO on the trial database of 683f6ec (the release's routes repaired at other thread
counts) had passed 30 checks of a whole ``signoff run`` before this build, failing only ``record``
for the trial configuration's name.
