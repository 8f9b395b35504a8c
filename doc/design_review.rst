=============
Design review
=============

The plan was reviewed before design work against the requirements alone.
Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. Cases 11 to 15 came from a later reading of the plan and the
requirements. Every fix, those of cases 11 to 15 included, was built into the
specification before the RTL was written.

Each row names the testbench run (``+test=NAME``) or the layout figure that
covers it, and the status says what has been run. All 12 bench runs pass
(``signoff run --only design,bench``). Rows 6, 9 and 10 are covered by the
figures of the clock-tree run (``make cts``, parasitics estimated from
placement) and are not yet signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 17 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Each repetition hops +1 and -1 (tones 0, 1, 7, 6). Adding Y(g+1) conj
       Y(g) for both into bin 1 gives A e^(-j theta) + A e^(+j theta) =
       2A cos(theta), so the transform shows mirror peaks at m and 128 - m
       (6 dB lost, or the wrong timing advance). A hop of 0 had no bin.
     - high
     - A falling hop adds Y(g) conj Y(g+1) into bin abs(h). A pair that does
       not hop is dropped and not counted.
     - single_rep, two_rep, interferer, workload (R = 1, 2, 8, 16). R = 128
       (1,474,560 samples) is left to the reference model.
     - Bench runs pass
   * - 2
     - The plan summed the antennas before the bank and also sent four antenna
       products to one bin on consecutive cycles. Summed first, forwarding is
       never used. Added one by one and all counted, the count reaches 1,532
       and wraps.
     - medium
     - Each antenna's product is its own update, so four back-to-back updates
       hit one address through forwarding. Only antenna 0 counts, at most 383.
     - workload and every other run, through the exact reports, and the bank
       assertions of each forwarding case (``tb/bank_checks.py``, outside
       sign-off, see the test plan). A wrong word at distance 2 changes no
       report, so only its assertion catches it.
     - Bench runs pass, and the assertions pass in all 12 runs
   * - 3
     - At R = 1 a candidate hops 1, 6, 1, so 9 of 11 bins have count 0, and
       flags can empty the other two. A divider gives all ones for x/0, the
       transform shows a full-scale peak, and a noise floor of 0 passes any
       threshold.
     - high
     - A bin with count 0 enters as zero. All counts 0, or a noise floor of 0,
       is reported as not detected.
     - single_rep, flagged
     - Bench runs pass
   * - 4
     - An antenna-summed product of full-scale sums needs 34 bits and a bin at
       R = 128 needs 43, against 27 bits per part and no scaling rule. The
       four-antenna energy reaches 2^33, so a strong interferer (tone sums
       23,171 and 23,170 on four antennas) wrapped to 9,268 and was not
       flagged.
     - high
     - Bin word of 27 + 27 + 10 bits, products rounded by a programmed shift,
       saturating sums. The energy word is the antenna sum of squared
       magnitudes divided by 4.
     - interferer (full scale, R = 8), flagged (R = 1)
     - Bench runs pass
   * - 5
     - The level interrupt could be cleared only through a shadow register
       loaded at the next strobe, about 4.7 million cycles later.
     - medium
     - Interrupt enable and status writes reach the core as a pulse one core
       cycle after the write. A set wins over a clear in the same cycle.
     - irq
     - Bench run passes
   * - 6
     - The ECO keeps the clock tree. A clock-gate net at 0.83 ns passes the base
       limit of 1.2 ns and fails the ECO limit of 0.8 ns, and no allowed ECO
       edit reaches it.
     - high
     - The base tree is built to a slew well under 0.8 ns at the slow corner,
       with bounded fanout on every clock gate.
     - Clock slew in the clock-tree report, ECO sign-off
     - Release 1.2 build of d0f1cf2 (run record of 27 December 2026,
       Antenna margin of the routing stages): worst clock slew 0.177 ns
       after the tree and 0.238 ns on the final layout at the slow corner,
       fanout at most 8; the ECO revision passes sign-off with the 0.8 ns
       limit
   * - 7
     - Refusing every AXI transfer while either domain was in reset stalls a
       master that programs the block during a core reset. Core status was
       read across an asynchronous reset, and an AXI reset at a strobe could
       load a mix of old and cleared settings.
     - medium
     - In-reset states cross through two-flop synchronizers. The slave serves
       whenever its own domain is out of reset, core-register reads during a
       core reset end with SLVERR and zero data, and no shadow load is taken
       in AXI reset. Minimum reset lengths are specified.
     - core_reset, axi_reset, both_resets, small_random
     - Bench runs pass
   * - 8
     - A strobe during an unfinished occasion (report stream held not ready)
       swept the bins under candidates not yet searched and changed the
       thresholds mid-occasion. A strobe lost in a core reset left the bins
       unswept.
     - medium
     - A strobe abandons the unfinished occasion, counts it with an error
       interrupt, then sweeps and loads. After a core reset, samples are
       discarded until the first strobe.
     - abandon, core_reset
     - Bench runs pass
   * - 9
     - The ready output was budgeted from the clock port. With 1.4 to 2.2 ns of
       insertion delay it has -0.16 to +0.6 ns.
     - high as found
     - Not a fault once the budgets count from the mean clock arrival at the
       registers, where insertion delay cancels. Port registers stay within 2%
       of the period or 300 ps of that mean, with no early branch.
     - Own check clock_insertion, sign-off clocks
     - Within 0.142 ns (``core_clk``) and 0.137 ns (``axi_clk``) of the
       mean of all its registers at the slow corner in the release 1.2
       build of d0f1cf2 (run record of 27 December 2026, Antenna margin of
       the routing stages), against 300 ps; sign-off's clocks check passes
   * - 10
     - The AXI tree is far smaller than the core tree, and the 1 to 2 ns
       difference in insertion delay becomes hold on every AXI-to-core bit.
     - medium
     - The AXI tree gets a root delay that matches the core tree's mean
       insertion at the crossing registers.
     - Own check clock_insertion (crossing means within 0.150 ns at each
       corner), hold
     - The tree stage matches the means on estimates and the second repair
       round trims the AXI root chain on the extracted wires. Release 1.1
       build: crossing means 0.079 ns apart at slow and 0.052 ns at fast;
       sign-off hold +0.224 and +0.084 ns (base). The build before the trim
       failed the check at 0.178 ns
   * - 11
     - At R = 1 only bins 1 and 6 are filled, and the magnitude repeats every
       25.6 points. For a delay of 10.4 points, point 36 (2.000) beats point
       10 (1.998), so the reported delay is 53 us late. R = 2 with a boundary
       hop of 0, 1, 6 or 11 fails the same way. Whole-point delays hide it.
     - high
     - The peak is the largest signed real part, lowest m on a tie.
     - single_rep, two_rep (fractional delays)
     - Bench runs pass
   * - 12
     - In a burst, the first sample of group g + 2 arrives one cycle after the
       last of group g + 1 and overwrites Y(g) before the pair job has read it.
       A wrong product enters the bin without an error. Real-time spacing
       hides it.
     - high
     - A sector's samples wait with ``s_sample_tready`` low until its
       post-group work ends. After its last group they are discarded until the
       next strobe.
     - burst_scaling (one sample per cycle), workload
     - Bench runs pass
   * - 13
     - No rule fits the normalized bins (2^24 at R = 1, 2^17 at R = 128) into
       the 16-bit transform. Saturation clips I and Q apart and moves the
       timing, a fixed 9-bit drop loses weak preambles at R = 128, and the
       power depends on R.
     - high
     - After the division, shift by L, scale the 11 bins by one common
       exponent and report the exponent with the power.
     - burst_scaling (strong and weak preamble), workload, interferer
     - Bench runs pass
   * - 14
     - A strobe just after ``axi_rst_n`` falls loads cleared, mixed or
       metastable settings, because the configuration clears at once and the
       core learns of the reset two flops later.
     - medium
     - The configuration clears 6 ``axi_clk`` cycles after the fall, after the
       core has blocked shadow loads. The AXI reset lasts at least 8 cycles.
     - axi_reset (a strobe in each of the first cycles after the fall),
       both_resets
     - Bench runs pass
   * - 15
     - An interrupt-enable write during a core reset completes with OKAY and
       is lost, so ``irq`` never rises after the reset.
     - medium
     - Writes to IRQ_ENABLE or IRQ_STATUS while the core is seen in reset end
       with SLVERR and no effect. A core reset clears IRQ_ENABLE.
     - core_reset, irq
     - Bench runs pass
   * - 16
     - With flags on and little noise, a lone strong preamble raises its own
       tones above the programmed multiple of its sector's average, is flagged
       as an interferer and loses its pairs. At T_i = 64 this starts at an SNR
       of -1.8 dB per sample.
     - medium
     - None. The specification's interferer tracker section gives the ratio
       that a lone preamble reaches and the T_i to program for the strongest
       one expected, with T_i = 0 above rho = 11. The cases with flags on keep
       a strong interferer in every sector, which holds the average up.
     - workload, interferer, flagged
     - Open, no design change

The review also found these sound: the macro area and its fit in the
columns, the memory maps (432 and 396 of 512 words), the SRAM read capture, the
one-cycle update with forwarding, the search budget for two butterflies, and
the pins per edge. The 2.5% drop plan could not be judged at that level of
detail, and the specification now derives it.
