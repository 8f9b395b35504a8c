==========================
Petalite-NPD specification
==========================

Petalite-NPD detects NB-IoT random-access preambles (NPRACH) for three
sectors, each with four receive antennas and 48 preamble candidates. Before it
searches, it removes single 3.75 kHz tones that a narrowband interferer has
hit. It is one flat block in IHP SG13G2, timed at 117.5 MHz at the slow
corner (1.08 V, 125 C), with about 31,000 cells and 15 two-port SRAM macros.

You feed it the front end's sample stream, program it over AXI4-Lite and start
each occasion with a strobe. For every occasion it returns 144 reports, one per
candidate, on a 32-bit valid/ready stream, and raises an interrupt when the
last one has been taken. The ports and registers are described in
``interface.rst``.


Data flow
=========

A symbol group is five symbols on one 3.75 kHz tone. The front end delivers
one 16-bit I/Q sample per sector, antenna, tone and symbol, so one symbol group
of all sectors is 3 x 4 x 48 x 5 = 2,880 samples. An occasion has 4R symbol
groups per sector, where R = 2^L is the repetition count and L is programmed
from 0 to 7. A preamble hops within a set of 12 tones, so candidate c of a
sector sits on a known tone in every group (3GPP TS 36.211, section 10.1.6.1).

.. list-table::
   :header-rows: 1
   :widths: 18 26 46 10

   * - Unit
     - Module
     - Function
     - Macros
   * - Ingress combiner
     - ``petalite_ingress``
     - Registers the stream at the west pins, scales each sample and sums the
       five symbols of a group per sector, antenna and tone.
     - 3
   * - Interferer tracker
     - ``petalite_tracker`` (x3)
     - Per sector and group, sums the tone energy over the antennas, keeps the
       band's long-term average and flags tones above a programmed multiple.
     - in tone history
   * - Hop accumulator
     - ``petalite_hop_accumulator``
     - Forms the conjugate product of each candidate's consecutive groups per
       antenna, drops flagged or non-hopping pairs and adds the product into
       the bin of its hop distance (1 to 11), with a count.
     - none
   * - Accumulator bank
     - ``petalite_accumulator_bank`` (x4)
     - One bank per 12-tone hopping set. One-cycle read-modify-write of 64-bit
       bins with forwarding.
     - 8
   * - Timing search
     - ``petalite_search``, ``petalite_butterfly`` (x BUTTERFLIES)
     - Per candidate, divides the 11 bins by their counts, scales them by a
       common exponent, runs a 128-point transform and finds the peak and the
       noise floor.
     - 2 x BUTTERFLIES
   * - Detector
     - ``petalite_detector``
     - Compares the peak with the threshold times the noise floor and queues
       one report per candidate.
     - none
   * - Registers
     - ``petalite_axi_slave``, ``petalite_registers``
     - AXI4-Lite slave, configuration, shadow registers, occasion control,
       status and interrupt.
     - none

Only the wrappers ``petalite_sram_512x32``, ``petalite_sram_256x32`` and
``petalite_clock_gate`` instantiate kit cells. ``petalite_reset_sync`` and
``petalite_synchronizer`` are plain two-flop RTL.

The transform output index m is the timing advance in units of
1/(128 x 3.75 kHz) = 2.083 us. The 128 points cover one symbol, 266.7 us, of
delay.


Rates and response time
=======================

A symbol group with its cyclic prefix lasts 1.4 ms (preamble format 0), so the
average input rate is 2,880 / 1.4 ms = 2.06 Msample/s, or one sample every 57
core cycles (2.16 Msample/s during the five symbols). The front end may burst
at one sample per cycle, and ``s_sample_tready`` holds it back while a sector's
post-group work runs. Each group of a sector needs one energy pass, one flag
pass and one pair job of 192 bin updates, a few hundred cycles against the
164,500 cycles between groups.

The binding budget is the end of the occasion. All 144 reports must be
transferred within 48,000 core cycles of the last sample of the last group:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - BUTTERFLIES = 2
     - BUTTERFLIES = 1
   * - Butterfly operations per search (7 stages x 64)
     - 448
     - 448
   * - Search, including stage turn-around, peak and noise
     - at most 330 (target 300, estimate 280 to 300)
     - 560
   * - 144 searches
     - 47,520
     - 80,640
   * - Left for the last group's energy, flags and first updates
     - 480 (estimate of use: under 300)
     - not budgeted
   * - Response, last sample to 144th report
     - at most 48,000
     - about 81,000 (0.69 ms)

The searches are the whole budget, so nothing may add a load phase. The last
group's flags and bin updates run in search order, and a candidate's search
starts as soon as its own bins are final. The division for candidate n + 1 runs
while candidate n is transformed, and its 11 scaled bins wait in flip-flops that
feed the first transform stage directly. At one quotient bit per cycle, two
dividers (real and imaginary) need 11 x 27 = 297 cycles, which fits one search.

``BUTTERFLIES`` (1 or 2, planned 2) is set at the first synthesis to the value
whose cell count comes nearest 31,000. With one butterfly the search takes 560
cycles and two transform macros go, and the response still fits the 1 ms
(117,500-cycle) budget of the system. The throughput limits of 330 and 48,000
cycles follow the planned value and are revised if it changes.


Memories
========

All 15 macros are the kit's two-port SRAMs with one-cycle access. A read
returns data 6.6 ns after the clock at the slow corner, so every output bit is
captured by a flip-flop with no logic in between (about 0.75 ns of slack). A
read and a write of one address in one cycle give undefined data, so the design
never makes them, or forwards. Byte masks are tied to ones, BIST is off and
both ``DLY`` pins are tied to 1.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - Group
     - Macro
     - Count
     - Contents
   * - Tone history
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 3
     - One per sector. Two group buffers and the energy words.
   * - Accumulator banks
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - Two per bank, one 64-bit bin split over the pair.
   * - Transform
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2 x BUTTERFLIES
     - 128-point complex array, {re[15:0], im[15:0]}, banked so that the four
       reads and four writes of a cycle hit four different macros.

Tone history map (per sector, 432 of 512 words):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Word
   * - 0 to 191
     - Buffer 0, address antenna x 48 + tone, {I[15:0], Q[15:0]}
   * - 192 to 383
     - Buffer 1, same layout
   * - 384 to 431
     - Energy E(t) of tone t, 32 bits unsigned
   * - 432 to 511
     - Unused

Group j of a sector is summed into buffer j mod 2, while the other buffer holds
group j - 1 for the pair job.

Accumulator bank map (per bank, 396 of 512 words). Bank k serves candidates
12k to 12k + 11 of all three sectors. The bin of sector s, local candidate u
and hop distance d is at address (s x 12 + u) x 11 + (d - 1), so 3 x 12 x 11 =
396 words are used.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macro of the pair
     - Bits
     - Field
   * - Real
     - [26:0]
     - Real sum, signed
   * - Real
     - [31:27]
     - Count bits 4:0
   * - Imaginary
     - [26:0]
     - Imaginary sum, signed
   * - Imaginary
     - [31:27]
     - Count bits 9:5

The split gives 27 + 27 + 10 = 64 bits. A product component reaches 2^31.
With the recommended product shift of 9 + L a product is at most 2^(22 - L), and
the largest bin holds 4 antennas x 383 pairs at R = 128 (4 x 383 x 2^15 =
5.0 x 10^7) or 4 x 2 pairs at R = 1 (2^25), both under the 27-bit limit of
2^26. The count reaches 383 at most (bin 1 at R = 128: two hops of 1 in each of
128 repetitions and 127 boundary hops), so 10 bits never wrap. The carry from
count bit 4 to bit 5 crosses the pair in the update cycle.

The four antenna updates of one candidate reach one address on consecutive
cycles. The update reads the bin, adds the registered product and writes it
back in the same cycle, and the sum also loads a forwarding register. The
forwarding covers the update in flight and the write that coincides with the
next read of the same address.


Arithmetic
==========

All arithmetic is integer two's complement and bit-exact. The reference model
and the RTL must agree on every report word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Notation
     - Meaning
   * - ``sat_N(x)``
     - x clamped to [-2^(N-1), 2^(N-1) - 1]
   * - ``x >>> k``
     - arithmetic shift right (rounds toward minus infinity)
   * - ``bitlen(x)``
     - floor(log2 x) + 1 for x > 0, and 0 for x = 0
   * - ``trunc(a / b)``
     - quotient rounded toward zero

Combining
---------

Each accepted sample of a counted group is scaled and summed per sector,
antenna and tone, separately for I and Q::

    s = (x + 2) >>> 2                      range -8192 to 8192
    symbol 0:      Y = s
    symbols 1..4:  Y = sat_16(Y + s)

The result Y = I + jQ is written to the tone history as {I[15:0], Q[15:0]}.
Which samples are counted, and the order they must arrive in, are given in
``interface.rst``.

Interferer tracker
------------------

When sector s completes group j, its tracker runs two passes over the group::

    E(t)  = (sum over a of (I_a^2 + Q_a^2)) >> 2     32 bits unsigned, at most 2^31
    band  = sum over the 48 tones of E(t)             38 bits unsigned
    j = 0:  avg = band
    j > 0:  avg = avg + ((band - avg) >>> 3)          38 bits, signed difference
    flag_j(t) = (T_i != 0) and (E(t) x 768 > T_i x avg)

E(t) is written to energy word 384 + t in the first pass, and avg is updated
before the second pass reads the words back. T_i is the 8-bit unsigned Q4.4
interferer threshold, so a flag means E(t) > (T_i / 16) x (avg / 48), and
T_i = 0 turns flagging off. Each sector keeps the flags of groups j - 1 and j,
and every flag set is counted in FLAGGED.

Hopping
-------

Candidate c (0 to 47) of a sector occupies tone 12 x (c div 12) + n(c, i) in
group i, following 3GPP TS 36.211, section 10.1.6.1, with 12 subcarriers per
set::

    n(c, 0) = c mod 12
    i mod 4 = 0, i > 0:  n(c, i) = (n(c, 0) + f(i / 4)) mod 12
    i mod 4 = 1 or 3:    n(c, i) = n(c, i-1) + 1 if n(c, i-1) is even, else n(c, i-1) - 1
    i mod 4 = 2:         n(c, i) = n(c, i-1) + 6 if n(c, i-1) < 6, else n(c, i-1) - 6

    f(-1) = 0
    f(t)  = (f(t-1) + (sum for n = 10t+1 .. 10t+9 of c(n) x 2^(n - 10t - 1)) mod 11 + 1) mod 12

c(n) is the Gold sequence of 3GPP TS 36.211, section 7.2::

    c(n)      = (x1(n + 1600) + x2(n + 1600)) mod 2
    x1(0) = 1, x1(1..30) = 0,    x1(n + 31) = (x1(n + 3) + x1(n)) mod 2
    x2(i) = bit i of CELL_ID for i = 0..30,
                                 x2(n + 31) = (x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n)) mod 2

The sequence restarts at every occasion. All three sectors use the same
CELL_ID and so the same f(t), each at its own pace. The hop of pair j (group
j - 1 to group j) is h = tone(c, j) - tone(c, j - 1), from -11 to 11. Within a
repetition the hops are 1, 6 and 1 in size, so at R = 1 only bins 1 and 6 are
filled. Between repetitions the hop is 0 when f steps by 6.

Hop-difference accumulator
--------------------------

Pair job j (j = 1 to 4R - 1) of a sector runs after its group j is complete and
flagged. It makes 192 updates, candidates 0 to 47 and, for each, antennas 0 to
3::

    Y0 = tone history (buffer (j-1) mod 2, antenna a, tone(c, j-1))
    Y1 = tone history (buffer j mod 2,     antenna a, tone(c, j))
    drop the pair if h = 0, or flag_(j-1)(tone(c, j-1)), or flag_j(tone(c, j))

    re = I1 x I0 + Q1 x Q0                      33 bits signed
    im = Q1 x I0 - I1 x Q0         if h > 0     (Y1 times conj Y0)
    im = -(Q1 x I0 - I1 x Q0)      if h < 0     (Y0 times conj Y1)

    for x = re and x = im, giving r_re and r_im:
    r = sat_27((x + 2^(sh-1)) >>> sh)   for sh > 0, r = sat_27(x) for sh = 0
    bank k = c div 12, u = c mod 12, d = |h|, address (s x 12 + u) x 11 + (d - 1)
    real = sat_27(real + r_re), imag = sat_27(imag + r_im)
    count = count + 1 on the update of antenna 0 only

sh is PRODUCT_SHIFT, recommended 9 + L. A dropped pair makes no update for any
antenna, since flags and hops do not depend on the antenna. A falling hop takes
the conjugate the other way round, so the phase of every bin turns the same way
with delay. Without it, hops of +1 and -1 would add into bin 1 as 2A cos(theta)
and the transform would show mirror peaks at m and 128 - m.

After each occasion start the banks sweep all 512 addresses of all 8 macros to
zero, in 512 cycles, and no pair job runs before the sweep is done.

Division and scaling
--------------------

Candidates are searched in the order sector 0 candidates 0 to 47, then sector
1, then sector 2. A search starts once the sector's last pair job (j = 4R - 1)
has written the candidate's updates. For each distance d = 1 to 11 the search
reads the real sum re(d), the imaginary sum im(d) and the count n(d)::

    q = 0 if n(d) = 0, else trunc(re(d) / n(d))          27 bits (same for im)
    v = q << L                                           34 bits signed
    M = max of |v| over the 22 values
    e = 0 if M = 0, else max(0, bitlen(M) - 11)          0 to 23
    x = v if e = 0, else (v + 2^(e-1)) >>> e             |x| <= 2048

A bin with a count of 0 enters as zero. The shift by L undoes the repetition
part of the recommended product shift, so one signal gives the same values at
every repetition count.

The exponent is common to the whole candidate. Without the rule, the
normalized bins span 2^24 at R = 1 and 2^17 at R = 128, while the transform
takes 16 bits. Saturating would clip I and Q separately and turn the phase, so
the timing would move. A fixed shift of 9 bits would round a weak preamble
(tone sums below 2,048) to zero at R = 128. One exponent for all 22 values keeps
the phases and the ratios between bins, gives the largest value 11 bits of
magnitude, and is restored in the reported power. The 11 inputs of at most
2048 x sqrt(2) in magnitude sum to at most 31,860, so the 16-bit transform has
room for its rounding and never saturates in practice.

Transform
---------

The transform input is x(0) = 0, x(d) = x_re(d) + j x_im(d) for d = 1 to 11,
and x(n) = 0 for n = 12 to 127. The transform is a 128-point radix-2
decimation in frequency, in place, in 7 stages::

    for s = 0 .. 6, h = 64 >> s, every n with (n & h) = 0:
        a = X[n], b = X[n + h], k = (n mod h) << s
        X[n]     = sat_16(a + b)                               per component
        dd       = a - b                                       17 bits, not saturated
        X[n + h] = sat_16((dd x W(k) + 8192) >>> 14)           per component

    W(k) = C(k) + j S(k), k = 0 .. 63
    C(k) = floor(16384 x cos(2 pi k / 128) + 0.5)
    S(k) = floor(16384 x sin(2 pi k / 128) + 0.5)
    real part = dd_re x C - dd_im x S, imaginary part = dd_re x S + dd_im x C,
    each rounded and saturated on its own

After stage 6, position p holds the output for m = bitreverse7(p). Up to
rounding this is X(m) = sum over n of x(n) e^(+j 2 pi n m / 128), which peaks at
the timing advance m.

Peak and noise floor
--------------------

::

    m* = the m with the largest signed Re X(m); on a tie the lowest m
    P  = Re X(m*)                                          0 to 32,767
    N  = (sum over all 128 m of |Re X(m)| + |Im X(m)|) >> 7   17 bits

Because x(0) = 0, the values of Re X(m) sum to zero up to rounding, so P is
not negative.

The peak is taken on the signed real part and not on the magnitude. At the
true delay every bin is aligned at zero phase, and only there. With few
repetitions only bins 1 and 6 are filled, and at d points from the true
delay ``|X| = |1 + exp(j 2 pi 5 d / 128)|`` repeats every 25.6 points. For a
noise-free delay of 10.4 points the magnitude gives 1.998 at point 10 and
2.000 at point 36, about 53 us too late, while the real part gives point 10.
Two repetitions joined by a hop of 0, 1, 6 or 11 behave the same way.

Detector and report word
------------------------

::

    any      = at least one of the 11 counts is non-zero
    detected = any and N != 0 and P x 16 > T_d x N

T_d is the 8-bit unsigned Q4.4 detect threshold, so a detection needs
P > (T_d / 16) x N.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - [31]
     - Detected
     - 1 when detected
   * - [30:29]
     - Sector
     - 0 to 2
   * - [28:23]
     - Candidate
     - 0 to 47
   * - [22:16]
     - Timing advance
     - m*, in units of 2.083 us
   * - [15:11]
     - Exponent
     - e, 0 to 23
   * - [10:0]
     - Power
     - P >> 4

The reported power is (P >> 4) x 2^(e + 4) in units of the normalized bin v,
which is the raw product Y1 conj Y0 scaled by 2^-(PRODUCT_SHIFT - L). When
all counts are 0, every field but the sector and the candidate is 0.

Each occasion gives exactly 144 reports in search order. The detector queues
them in 4 entries of flip-flops, and a full queue stalls the search.


Occasion control
================

An occasion starts when the core takes an ``occasion_strobe`` pulse, which is
registered at the pin. The core then does four things:

1. It abandons the previous occasion if that occasion was started and its
   144th report has not been transferred. ABANDONED counts it and
   IRQ_STATUS.ERROR is set.
2. It drops every pending group, pair job and search of the old occasion.
   Reports already queued are still delivered, and no other report of the old
   occasion is queued.
3. It loads the shadow registers (LOG2_REPETITIONS, PRODUCT_SHIFT, CELL_ID and
   the two thresholds) from the AXI configuration registers. If the core sees
   the AXI domain in reset, they keep their values instead.
4. It starts the bin sweep and restarts the group counters, the hopping
   sequence and the report and flag counts.

The shadow registers load at the edge after the one that samples the pin. In
the next cycle a single ``occasion_start`` pulse tells every unit to do steps
1, 2 and 4, so every unit starts the new occasion with the new settings, which
then never change within it. The occasion is complete when its 144th report is
transferred. After a core reset the core discards samples until it has taken a
strobe. The cases where a strobe meets other events are listed in
``interface.rst``.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - Clock
     - Port
     - Period
     - Drives
   * - ``core_clk``
     - ``core_clk`` (west)
     - 8.5106 ns (117.5 MHz)
     - Every unit but the AXI slave and the configuration, and all 30 SRAM
       clock pins
   * - ``axi_clk``
     - ``axi_clk`` (north)
     - 17.0213 ns (58.75 MHz)
     - AXI slave and configuration registers

``axi_clk`` is divided by 2 from ``core_clk`` outside the block, with rising
edges aligned. The constraints declare it as a generated clock on its port, so
every crossing between the domains is timed as a synchronous path. Shadow
registers carry the configuration into the core, immediate controls cross as a
one-cycle pulse, and the AXI slave reads core status directly.

Each reset is asserted asynchronously and released through
``petalite_reset_sync`` (two flops) in its own domain. The in-reset state of
each domain reaches the other through ``petalite_synchronizer``, and nothing
else of one reset reaches the other domain. The configuration registers have
no asynchronous clear. They clear 6 ``axi_clk`` cycles after ``axi_rst_n``
falls, once the core has stopped loading them. The
behaviour and minimum length of each reset are given in ``interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 12 12 20

   * - Mode
     - ``core_clk``
     - ``axi_clk``
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 117.5 MHz
     - 58.75 MHz
     - 0
     - 0
     - Operation
   * - ``shift``
     - 25 MHz
     - 25 MHz
     - 1
     - 1
     - Scan shift

Port budgets
------------

Port delays count from the mean clock arrival at the port registers, so the
tree's insertion delay cancels. The tree must keep every port register of a
clock within 2% of the period or 300 ps, whichever is larger, of that mean, and
it has no early branch for port registers. The sample stream is the tightest
port. The front end takes 65% of the period, which leaves::

    8.51 ns x 0.35 - 0.255 ns setup uncertainty = 2.72 ns inside the block

That time also covers the input buffer, 5% on-chip variation and the scan
flop's extra delay of about 0.2 ns. The sample and ready flip-flops are
therefore placed within 100 um of the west pins, with at most a gate or a
multiplexer between the pin and the flop. The tone-history macros sit further
in. Every budget in percent and nanoseconds is listed in ``integration.rst``.

Scan
----

Scan is full scan with mux-D flip-flops (sg13g2_sdfrbp_1), inserted by the
flow. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain 7
holds only ``axi_clk`` flip-flops and chains 0 to 6 only ``core_clk``
flip-flops, so no chain crosses a clock domain and no lockup latch is needed.
Every clock gate takes ``scan_en`` on its test enable, and ``test_mode``
bypasses both reset synchronizers so that the tester drives the resets
directly. No chain ends on a synchronizer's first stage, so that a first
stage never drives the long route to a scan-out pin. The chain lengths are set
by the first scan insertion.


Floorplan
=========

The first floorplan is derived from the macro area and an estimate of the cell
area. The first synthesis replaces the estimate, and the same steps then give
the final outline.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Quantity
     - Derivation
     - Value
   * - 512x32 macro, 685.49 x 219.77 um
     - 11 x 150,650 um2
     - 1,657,150 um2
   * - 256x32 macro, 702.83 x 136.97 um
     - 4 x 96,266 um2
     - 385,064 um2
   * - Macros, A_m
     -
     - 2.04 mm2
   * - Cells with scan, clock tree and repair, A_c (estimate)
     - about 31,000 cells at 26 um2
     - 0.8 mm2
   * - Core, A = (A_m + A_c) / 0.53
     - 53% utilization, cells and macros over the core
     - 5.36 mm2
   * - Width, W = sqrt(1.5 x A)
     - 1.5:1 rectangle
     - about 2,840 um
   * - Height, H = W / 1.5
     -
     - about 1,890 um

With BUTTERFLIES = 1, A_m falls by 2 x 96,266 um2 to 1.85 mm2.

The SRAM pins all lie on one long edge, so every macro is placed R0 or MX with
its pins facing the channel where its logic sits. Metal1 to Metal4 are blocked
over the macros, so the channels and the gaps between macro columns carry all
routing below Metal5.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Region
     - x (um)
     - Contents
   * - West band
     - 0 to 600
     - Ingress at mid-height by the west pins, with the trackers. Detector,
       registers, AXI slave and report queue in the north-west corner under
       the north pins. Test pins on the south edge below them.
   * - Column A
     - 600 to 1,290
     - Tone history 0 (MX, flush south) and 1 (R0) facing one channel. Tone
       history 2 (R0, flush north) facing down. Hop accumulator in between.
   * - Columns B and C
     - 1,350 to 2,840
     - Banks 0 and 1 at the south, banks 2 and 3 at the north, each pair
       facing its own channel with its update logic. Transform macros in the
       middle, MX below and R0 above a wide channel that holds the butterflies
       and the search.

Column A is 690 um wide for the 685.49 um macros. Columns B and C take the
wider transform macro, 2 x 702.83 + 60 = 1,465.7 um of the 1,490 um east of
x = 1,350. Every gap between macro columns is at least 60 um, for vertical
routes. In each of columns B and C the macros stack to 4 x 219.77 + 2 x 136.97 =
1,153 um, which leaves about 737 um of the height for the three channels.

All 144 north pins sit on the north edge of the west band, because the macro
columns reach the north edge. Over 600 um that is a pitch of 4.2 um. The 49
west pins sit at mid-height near the ingress and the 18 test pins on the south
edge of the west band.

Hold and transition fixes of the ECO land on the SRAM inputs, the accumulator
updates and the butterflies, so placement density near those pins is capped
from the start. SRAM input hold is about 0.85 ns at the slow corner and 0.35 ns
at the fast one, so hold cells on the SRAM inputs are expected in the base
revision (about 2.8% of cell area, an estimate) and count against the 10%
limit on hold buffers.


Power grid
==========

The grid uses Metal1 rails, TopMetal1 vertical straps, TopMetal2 horizontal
straps, and a Metal5 grid over each SRAM that reaches its Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``). Signals stay on Metal1 to Metal5, so
TopMetal1 and TopMetal2 carry only power. The block's supply pins ``VDD`` and
``VSS`` are its TopMetal2 straps. ``VDDARRAY!`` is tied to ``VDD``.

The static drop budget is 2.5% per rail, 30 mV at 1.20 V. The plan is sized
for 27 mV (2.5% of the slow corner's 1.08 V) at a design current of 100 mA.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Load (estimate)
     - Basis
     - Power
   * - Transform macros
     - 4 macros, read and write each cycle, 26.0 + 33.4 pJ
     - 27.9 mW
   * - Accumulator pair in a pair job
     - 2 macros, read and write each cycle, 36.0 + 42.3 pJ
     - 18.4 mW
   * - Tone history
     - 2 reads each cycle, 36.0 pJ
     - 8.5 mW
   * - Logic and clock tree
     - about 31,000 cells
     - 25 mW
   * - Peak, at the end of an occasion
     -
     - about 80 mW (67 mA)

The SRAM energies are the kit's typical-corner Liberty figures, so every
figure here is an estimate. The workload run's activity replaces them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - Layer
     - Width, pitch per net
     - Drop at 100 mA
     - Estimate
   * - TopMetal2 straps, fed at both ends
     - 10 um, 100 um
     - I x (0.0145 x 100/10) x W / (8H)
     - 2.7 mV
   * - TopMetal1 straps between TopMetal2
     - 10 um, 100 um
     - J x p1 x (0.021/10) x p2^2 / 8
     - under 0.1 mV
   * - Stacked vias, Metal1 to TopMetal1
     - 2 cuts per level
     - 21 uA x 42 ohm, logic at three times the mean density
     - 0.9 mV
   * - Metal1 rails between stacks
     - 0.44 um, 100 um span
     - i x (0.135/0.44) x 100^2 / 8
     - 0.1 mV
   * - Metal5 grid over an SRAM
     - 4 straps of 5 um per net
     - 7.7 mA x 0.26 ohm
     - 2.0 mV
   * - Worst path
     -
     -
     - about 6 mV

The plan leaves more than a factor of four against 27 mV. If the chip feeds the
TopMetal2 straps from the west end only, the first term grows fourfold to
10.9 mV and the plan still holds. The widths and pitches are set in the
power-grid script, and the sign-off IR check measures the drop with the
workload's activity.

A TopMetal2 wire wider than 5 um must keep 5 um from any parallel neighbour
over a run of more than 50 um, and this applies to straps and rings alike.
The ``VDD`` and ``VSS`` TopMetal2 straps alternate every 50 um, which leaves
40 um between neighbours. The block has no ring.


Levels
======

There is one level, ``petalite``, built flat. At 31,000 cells flat runs are
affordable, and a partition would separate the accumulator pairs and the
butterflies from their macros. Timing is flat by construction, and the whole
2.5% drop budget belongs to this one level.

The base revision is signed off against the specification's limits. The ECO
revision is a script on the routed base database, with hold uncertainty
raised to 60 ps and the transition limit tightened to 0.8 ns. Its clock tree,
flip-flops and SRAMs stay in place, so the base clock tree is built to a slew
well under 0.8 ns at the slow corner, with a bounded fanout on every clock gate.
