==========================
Petalite-NPD specification
==========================

Petalite-NPD detects NB-IoT random-access preambles (NPRACH) for three
sectors, each with four receive antennas and 48 preamble candidates. Before it
searches, it removes single 3.75 kHz tones that a narrowband interferer has
hit. It is one flat block in IHP SG13G2, timed at 117.5 MHz at the slow
corner (1.08 V, 125 C), with about 39,000 cells and 13 two-port SRAM macros.
The production revision also has a 125 MHz grade.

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

The binding budget is the end of the occasion. The system allows 1 ms
(117,500 core cycles) from the last sample of the last group to the transfer
of the 144th report. The response is set by the 144 searches:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - BUTTERFLIES = 1
     - BUTTERFLIES = 2
   * - Butterfly operations per search (7 stages x 64)
     - 448
     - 448
   * - Search, in core cycles
     - 448
     - 224
   * - 144 searches
     - 64,512
     - 32,256
   * - Response, last sample to 144th report
     - 65,010 (workload run)
     - not run

``BUTTERFLIES`` is a parameter of ``petalite`` (1 or 2) and is set to 1. At the
first synthesis, without buffers, the block had 45,560 cells with two
butterflies and 38,461 with one, and one came nearer the planned 31,000. The
specification's throughput goals follow that choice: at most 560 cycles per
search, and all 144 reports within the 1 ms response budget of 117,500 core
cycles. Two butterflies remain a working configuration.

Nothing may add a load phase to the searches. The last group's flags and bin
updates run in search order, and a candidate's search starts as soon as its own
bins are final. The division for candidate n + 1 runs while candidate n is
transformed, and its 11 scaled bins wait in flip-flops that feed the first
transform stage directly.


Memories
========

All 13 macros are the kit's two-port SRAMs with one-cycle access. A read
returns data 6.6 ns after the clock at the slow corner, so every output bit is
captured by a flip-flop with no logic in between. A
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
     - 128-point complex array, {re[15:0], im[15:0]}, spread over the macros
       by parity so that the operands of one cycle sit in different macros.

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
cycles. Each update reads the bin, adds the product and writes the sum back,
and a forwarding register gives the latest sum to a read that the write has
not yet reached.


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

A tone is compared with the average of its own sector, and that average
includes the tone. A strong preamble therefore raises the level that it is
compared with, and where the rest of the sector carries only noise it can flag
itself. Let rho be the expected energy that a preamble adds to E(t) of its
tone, over the expected E(t) of a tone with noise only. The five symbols of a group add coherently and their
noise does not, so rho is five times the SNR of one sample on one antenna.
Alone among noise-only tones, with avg at its expected band sum, the
preamble's tone gives::

    E(t) / (avg / 48) = 48 x (1 + rho) / (48 + rho)

It is flagged when this ratio exceeds T_i / 16, which is when
rho > 48 x (T_i - 16) / (768 - T_i). The ratio approaches 48 as rho grows,
while T_i / 16 is at most 15.94, so a lone preamble above rho = 22.4 (13.5 dB,
or 6.5 dB per sample) is flagged at every setting. Its tone is then flagged in
most groups and most pairs of its candidate are dropped, so it is usually
reported as not detected. Other preambles, interferers and noise on the other
tones raise avg and lower the ratio, so the figures below are the worst case.

.. list-table::
   :header-rows: 1
   :widths: 10 16 28 20 26

   * - T_i
     - Multiple T_i / 16
     - Lone preamble flagged above rho
     - Same, as SNR per sample
     - Noise-only tone flagged, per tone and group
   * - 32
     - 2.0
     - 1.04 (0.2 dB)
     - -6.8 dB
     - 4.2 x 10^-2
   * - 48
     - 3.0
     - 2.13 (3.3 dB)
     - -3.7 dB
     - 2.3 x 10^-3
   * - 64
     - 4.0
     - 3.27 (5.1 dB)
     - -1.8 dB
     - 9.3 x 10^-5
   * - 128
     - 8.0
     - 8.4 (9.2 dB)
     - 2.3 dB
     - below 10^-10
   * - 192
     - 12.0
     - 14.7 (11.7 dB)
     - 4.7 dB
     - below 10^-10
   * - 255
     - 15.94
     - 22.4 (13.5 dB)
     - 6.5 dB
     - below 10^-10

The last column assumes Gaussian noise of equal power on the four antennas,
so that a noise-only tone's ratio is chi-squared with 8 degrees of freedom
over 8. Below T_i = 48, noise alone flags tones often enough to cost pairs.

The energy of a preamble's tone also varies from group to group, with a
relative standard deviation of sqrt(1 + 2 rho) / (2 x (1 + rho)) for four
antennas of equal power. At T_i = 16 times the expected ratio nearly half of
its groups are flagged. Program T_i from the strongest preamble that you
expect to arrive alone in a sector, three deviations above its expected
ratio::

    T_i >= 16 x 48 x (1 + rho) / (48 + rho) x (1 + 3 x sqrt(1 + 2 rho) / (2 x (1 + rho)))

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 14 18 18

   * - rho
     - rho (dB)
     - SNR per sample
     - Expected ratio
     - T_i at the ratio
     - T_i by the rule
   * - 1
     - 0.0
     - -7.0 dB
     - 1.96
     - 31
     - 73
   * - 2
     - 3.0
     - -4.0 dB
     - 2.88
     - 46
     - 98
   * - 5
     - 7.0
     - 0.0 dB
     - 5.43
     - 87
     - 160
   * - 10
     - 10.0
     - 3.0 dB
     - 9.10
     - 146
     - 237
   * - 11
     - 10.4
     - 3.4 dB
     - 9.76
     - 156
     - 250

Above rho = 11 no setting meets the rule. If lone preambles that strong can
arrive, for example from devices close to the antennas, set T_i = 0 to turn
flagging off, unless every sector is known to carry other strong signals that
hold its average up. With flags off, the pairs on an interferer's tone enter
the bins.

The reference model agrees with these figures (``python3 tb/lone_preamble.py``,
one preamble in noise, 8 occasions at R = 16 for each rho, 512 groups). The
mean ratio came within 1% of the formula. T_i at the ratio flagged 224 to 235
of the 512 groups, T_i by the rule flagged none of them and none of the 24,064
noise-only tone groups, and every occasion detected the preamble. At rho = 30
and T_i = 255, 466 groups were flagged and the preamble was detected in 1 of
the 8 occasions.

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

One exponent for all 22 values keeps the phases and the ratios between bins,
gives the largest value 11 bits of magnitude and is restored in the reported
power, where saturation or a fixed shift would move the timing or lose weak
preambles (``design_review.rst``, case 13). The 11 inputs of at most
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

The peak is taken on the signed real part and not on the magnitude, because
every bin is aligned at zero phase at the true delay and only there. With only
bins 1 and 6 filled, the magnitude repeats every 25.6 points and can peak about
53 us late (``design_review.rst``, case 11).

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
     - Every unit but the AXI slave and the configuration, and all 26 SRAM
       clock pins
   * - ``axi_clk``
     - ``axi_clk`` (north)
     - 17.0213 ns (58.75 MHz)
     - AXI slave and configuration registers

The production revision (the hold and transition ECO) is also signed off as a 125 MHz grade,
with ``core_clk`` at 8.0 ns and ``axi_clk`` at 16.0 ns in the functional mode and the same 25 MHz
scan shift. Its port budgets keep the 117.5 MHz values in ns (see Port budgets). The layout is
repaired for 8.0 ns from placement on, so one layout serves both grades.

``axi_clk`` is divided by 2 from ``core_clk`` outside the block, with rising
edges aligned. The constraints declare it as a generated clock on its port, so
every crossing between the domains is timed as a synchronous path. Shadow
registers carry the configuration into the core, immediate controls cross as a
one-cycle pulse, and the AXI slave reads core status directly.

Clock tree
----------

The core tree is planned from the floorplan's sink groups and built by ``flow/cts.tcl``. The tree
builder places the trunk and the first levels, and the flow then sizes, splits and balances the
result. Every clock net drives at most 8 loads, the Liberty fanout limit.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Level
     - Cells
     - Placement
   * - Port
     - one buf_16 at each clock port
     - 20 um inside the pin
   * - Trunk
     - buf_8 every 300 to 400 um, the tree builder's segments with repeaters on any wire over 400 um
     - from the west port to the middle of the registers
   * - Branches
     - buf_8, the tree builder's H-tree over the register clusters
     - at the branch points, or the middle of their pins where that lies within 100 um
   * - Clock gates
     - 76 ``sg13g2_slgcp_1`` and 19 copies, each with its own subtree of buf_8 branches and buf_4
       leaves
     - at the median of the registers that they gate
   * - Leaves
     - buf_4, each driving up to 8 flip-flops within 60 um
     - at the centroid of their flip-flops
   * - Balance
     - buf_2 delay buffers
     - in front of early subtrees

The sink groups follow the floorplan. Counts and insertion delays below come from the release
build of commit d0f1cf2 (runs/2026-12-27-antenna-margin.rst), as ``flow/report_tree.tcl`` writes them: the
estimate at the tree stage (``reports/4_cts_tree.txt``, placement parasitics) and the final
layout (``reports/6_final_tree.txt``, extracted), both at the slow corner. Levels count the clock
cells between the port and a sink on the final layout, delay buffers included.

.. list-table::
   :header-rows: 1
   :widths: 24 9 7 7 9 22 22

   * - Group
     - Region
     - Sinks
     - Gated
     - Levels
     - Tree stage, mean (min to max)
     - Final layout, mean (min to max)
   * - Ingress
     - west, A
     - 618
     - 338
     - 15 to 19
     - 2.489 ns (2.332 to 2.605)
     - 2.462 ns (2.337 to 2.571)
   * - Interferer trackers
     - west, A
     - 1,101
     - 967
     - 16 to 19
     - 2.478 ns (2.326 to 2.615)
     - 2.446 ns (2.286 to 2.577)
   * - Detector and registers
     - west, A
     - 257
     - 196
     - 16 to 20
     - 2.530 ns (2.331 to 2.599)
     - 2.495 ns (2.274 to 2.586)
   * - Hop accumulator
     - west, A, B
     - 964
     - 749
     - 16 to 20
     - 2.467 ns (2.329 to 2.641)
     - 2.410 ns (2.258 to 2.582)
   * - Banks 0 to 3, in their channels
     - B, C
     - 818
     - 520
     - 14 to 19
     - 2.512 ns (2.331 to 2.662)
     - 2.462 ns (2.255 to 2.623)
   * - Search, butterfly and normalizer
     - A, B, C
     - 1,851
     - 926
     - 17 to 20
     - 2.485 ns (2.323 to 2.641)
     - 2.439 ns (2.256 to 2.589)
   * - SRAM clock pins, banks
     - B, C
     - 16
     - 0
     - 17 to 19
     - 2.558 ns (2.526 to 2.591)
     - 2.486 ns (2.464 to 2.512)
   * - SRAM clock pins, tone history and transform
     - west, B
     - 10
     - 0
     - 13 to 14
     - 1.950 ns (1.877 to 2.039)
     - 1.904 ns (1.772 to 2.043)
   * - AXI slave and configuration (``axi_clk``)
     - west
     - 128
     - 102
     - 18 to 20
     - 2.405 ns (2.129 to 2.496)
     - 2.347 ns (2.066 to 2.436)

At the tree stage the tree holds 21 buf_16, 326 buf_8, 1,052 buf_4 and 192 buf_2, which with the 95
clock gates makes 1,686 clock cells, and the final layout 1,697 (22 buf_16, 326 buf_8, 1,052 buf_4,
202 buf_2), as did that of e25d75c. Release 1.2's first build, of c19c530, held 1,663 on its final
layout, release 1.1's final layout 1,675 (28 buf_16, 379 buf_8, 1,025 buf_4, 167 buf_2, 76 gates),
and release 1.0's tree stage 2,616 (120 buf_16, 2,086 buf_8, 9 buf_2 and buf_4, 349 inverters as
dummy loads and 52 gates).

The tree builder's own result is not balanced. It builds the register tree, the clock gates' tree
and each gated subtree apart, so gated registers came later than free ones, and the depth at which
it reaches a register varied from 12 to 18 cells. Two steps keep the latest register early, since
every other register is balanced to it. Before the tree is built, a clock gate gets a copy for each
group of its registers that lies more than 400 um from the rest (19 copies of 13 gates; a bank's
forwarding gate had address registers 700 um away in the middle of the die and count registers at
the east edge). After it is built, the tree builder's own latency buffers on the register tree's
root are taken off. The tree builder also joins loads to drivers across the SRAMs, which block
Metal1 to Metal4, so that the route runs round the macro at two to five times the estimated
length. Every clock load that its driver reaches only over a macro is therefore hung on the latest
tap on its own side within 400 um that comes no later than its own arrival, or the loads behind it
are, one by one. A load with no such tap keeps its driver, through two buffers at the corner of a
free column where the way round is longer than 800 um. The flow then measures every register at
the slow corner and balances in two steps. A clock gate whose registers come more than 0.15 ns
after the median moves to an earlier tap within 200 um, with no macro between. Then, from the root
down, every subtree whose registers come early gets buf_2 delay buffers in front of it, as many as
its own latest register allows, until every register lies within 0.25 ns of the latest. One
buffer high in the tree thus serves many registers. Global routing gives a buf_16 to every tree
buffer that drives more than 0.2 pF, while all nets are still routed together, and clock nets are
routed on Metal2 to Metal5. The first repair round after routing repeats the delay step against
the latest registers but the last 0.5%, so that one branch made slow by routing does not delay
the whole tree. Each repair round keeps the routes of the clock nets that it does not change,
since the incremental global router otherwise tears up nets in gcells that the round's new cells
crowd. The target is a spread of at most 0.50 ns at the slow corner on the final layout, which the
own clock-insertion check judges. Every build writes the spread at each stage to
``reports/clock_spread.txt``.

The worst paths of release 1.1's layout at 8.0 ns shared about 0.73 ns of their clock paths and
paid 0.20 ns of setup on average for on-chip variation on the rest (runs/2026-12-26-125-plan.rst),
so each nanosecond of insertion that launch and capture do not share costs about 0.1 ns. The tree
is therefore held to a mean core register insertion of at most 2.60 ns at the slow corner and at
most 21 clock cells from port to register on the final layout, against release 1.1's 2.70 ns and
24. The release 1.2 build of d0f1cf2 meets that budget with 2.444 ns and 14 to 20 levels
(``axi_clk`` 2.347 ns, 18 to 20), and its spread of 0.368 ns (2.255 to 2.623 ns) meets the
0.50 ns target:

=============================  =====  =====  =====  ======
Stage (slow corner, ns)        mean   min    max    spread
=============================  =====  =====  =====  ======
Tree (placement estimates)     2.487  2.323  2.662  0.339
Global routing                 2.596  2.348  2.845  0.497
Detailed routing               2.367  2.152  2.620  0.468
First repair round             2.445  2.255  2.619  0.364
Final layout                   2.444  2.255  2.623  0.368
=============================  =====  =====  =====  ======

The build of e25d75c ended at 0.390 ns with the same tree, before the antenna repair on routed
wires gained its margin. Release 1.2's first build, of c19c530, ended at 0.568 ns, because two
branches into bank 2's channel crossed two macros and were routed again at 2,285 and 2,162 um in
the first repair round (runs/2026-12-26-clock-spread.rst).

Two groups are skewed on purpose and are judged apart from the flip-flops. The clock pins of each
tone-history and transform SRAM hang on a buf_8 fed from a tree tap about 0.6 ns ahead of the
registers' mean arrival at the slow corner. Their inputs then need less hold delay, and the read
data reach their capture flip-flops earlier in the cycle. The bank SRAMs are clocked at the mean
instead, because a bank writes back in the cycle that it reads, so its inputs have no setup to
spare. On the final layout of the release 1.1 build the tone-history and transform SRAMs come
0.590 ns before the flip-flops' mean at the slow corner and the bank SRAMs 0.092 ns after it (own
clock-insertion check, runs/2026-12-26-third-build.rst). The ``axi_clk`` root carries a chain of delay buffers that matches its mean insertion to
that of ``core_clk`` at the crossing registers, so that a difference in insertion does not become
hold on the crossing paths. The tree stage builds the chain on placement estimates, and the second
repair round adds or takes off buffers on the extracted wires, judging each by the chain's own
stage delay, so that the larger of the two corners' differences is least. The own
clock-insertion check allows 0.150 ns at each corner. The insertion delays of the built tree are given in
``integration.rst``.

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

Port delays count from the mean clock arrival at the block's registers of
their clock, so the tree's insertion delay cancels. Every port register must
stay within 2% of the period or 300 ps, whichever is larger, of that mean, the
mean arrival at all registers of its clock, and no port register hangs on an
early branch. The tree stage and each repair round after routing delay a port
register that arrives more than 0.20 ns before the port registers' own mean and
move an ungated one that arrives more than 0.20 ns after it onto an earlier tree
buffer. After routing, such a move takes only a tree buffer within 150 um, with
no macro in the box between, that comes at least 50 ps nearer the mean than the
register's own arrival. The own clock-insertion check fails outside the window. The scan ports count as ports, so each chain starts and ends on the
ungated flip-flop nearest its own scan pin. The sample stream is the tightest
port. The front end takes 65% of the 117.5 MHz period, 5.532 ns, which leaves::

    8.51 ns - 5.532 ns - 0.255 ns setup uncertainty = 2.72 ns inside the block
    8.00 ns - 5.532 ns - 0.255 ns setup uncertainty = 2.21 ns at the 125 MHz grade

The external delays are fixed in ns (5.532 ns sample stream, 3.830 ns report stream, 4.256 ns
strobe and interrupt, 6.809 ns AXI), because the front end's rounding and the wire from the far
side of the die take the same time when the block's clock is faster.

That time also covers the input buffer, 5% on-chip variation and the scan
flop's extra delay of about 0.2 ns. The sample and ready flip-flops are
therefore placed next to the west pins, with at most a gate or a multiplexer
between the pin and the flop. The tone-history macros sit further
in. Every budget in percent and nanoseconds is listed in ``integration.rst``.

Timing at 125 MHz
-----------------

Release 1.1's layout, timed at 8.0 ns with the flow's extraction at the slow corner, failed on 32
endpoints in two classes (runs/2026-12-26-125-plan.rst). The classes and how each is closed:

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Class
     - Failing in 1.1
     - Worst in 1.1
     - Closed by
   * - SRAM read capture
     - 21
     - -0.456 ns
     - Floorplan and placement. Each register that an SRAM read-data pin drives is moved into the
       channel in front of that pin after global placement, since the placer had put half of bank
       2's and bank 3's read words 900 um away by the adders that read them.
   * - Within a unit
     - 11
     - -0.341 ns
     - Repair. Placement, the tree stage, global routing, both repair rounds after routing and the
       ECO time the layout at 8.0 ns.
   * - Ports
     - 0
     - +0.208 ns
     - Nothing further. The port registers already sit at their pins.
   * - SRAM enable, address and data, clock-gate enables, controls of high fanout, paths between
       units or across the die
     - 0
     - above +0.3 ns
     - Nothing further.

On the release 1.2 build (runs/2026-12-26-release-1.2.rst) no endpoint fails at 8.0 ns. The worst
SRAM read is +0.217 ns and the worst path within a unit +0.175 ns with the flow's extraction, and
sign-off reads +0.249 ns at the slow corner. One more class showed up during the builds: the
enable of every bank SRAM comes from ``sweep_active`` across the die, and buf_1 repeaters that
repair had put on that route made it -2.188 ns. Repair now uses buf_4 or larger as a repeater.

No class needed an RTL change, so the RTL and the synthesized netlist are those of release 1.1.
The search and the normalizer keep their place between the banks. The only path that crosses the
die, the configuration's threshold into the detector, closed by repair.

The SRAM paths at 8.0 ns take their budgets from the kit's slow-corner Liberty, with 5% OCV on the
macro's own delay and 0.255 ns of setup uncertainty. The bank SRAMs are clocked at the registers'
mean and the tone-history and transform SRAMs about 0.6 ns earlier (Clock tree).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Path
     - Macro figure at slow
     - Left for launch, wire and logic
   * - Read capture
     - clock to ``DOUT`` 6.56 to 6.86 ns on the 512-word macros by clock slew and load, 6.89 to
       7.20 ns with OCV; 5.25 to 5.57 ns on the 256-word transform memories
     - 0.55 to 0.86 ns on the 512-word macros for the wire, the capture register's setup and any
       skew, so the capture register sits in front of the pin
   * - Enable (``MEN``, ``WEN``, ``REN``)
     - setup 0.32 to 0.85 ns by input slew
     - about 6.9 ns from the launching clock edge
   * - Address
     - setup below zero (-1.27 to -0.07 ns); hold 0.17 to 1.38 ns binds instead
     - about 7.8 ns
   * - Data
     - setup below zero (-1.08 to -0.34 ns); hold 0.45 to 1.20 ns binds instead
     - about 8.1 ns

A bank reads and writes back the same word in one cycle, so its enable and address come from the
update's own registers. No stage may go between read capture and write-back, and a stage in front
of the enable and address would need the product and count delayed with it.

The flow's slack and sign-off's differ because sign-off times with the flow platform's copy of the
standard-cell Liberty (revision 0.1.3) and the flow, like chip integration with the delivered
views, with the kit's (revision 0.1.4), which is up to 1% slower. The parasitics agree to 0.1 ps.
``make views-correlation`` records, for each corner, the flow's slack minus sign-off's on the 100
endpoints that sign-off makes worst. On release 1.1's base it was -0.070 ns on average at slow and
-0.268 ns at most. Both 117.5 MHz revisions must therefore keep at least 0.27 ns of setup slack at
the slow corner in sign-off, and every delivered view, each revision's netlist and SPEF with its
standalone SDC at each corner and the grade's SDC on the production revision, must show setup and
hold at zero or more. The views check fails otherwise.

Scan
----

Scan is full scan with mux-D flip-flops (sg13g2_sdfrbp_1), inserted by the
flow. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain 7
holds only ``axi_clk`` flip-flops and chains 0 to 6 only ``core_clk``
flip-flops, so no chain crosses a clock domain and no lockup latch is needed.
Every clock gate takes ``scan_en`` on its test enable, and ``test_mode``
bypasses both reset synchronizers so that the tester drives the resets
directly. No chain ends on a synchronizer's first stage, so that a first
stage never drives the long route to a scan-out pin. Each chain starts and
ends on the flip-flop nearest its scan pins that no clock gate drives. The chain lengths are set
by the first scan insertion.


Floorplan
=========

The outline is derived from the macro area and the cell area of synthesis with
one butterfly, grown by the allowances measured on the first routed build.
``flow/floorplan.tcl`` repeats the same steps on every netlist.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Quantity
     - Derivation
     - Value
   * - 512x32 macros, 685.49 x 219.77 um
     - 11 x 150,650 um2
     - 1.657 mm2
   * - 256x32 macros, 702.83 x 136.97 um
     - 2 x 96,266 um2
     - 0.193 mm2
   * - Macros, A_m
     -
     - 1.850 mm2
   * - Synthesized cells
     - after ``remove_buffers``
     - 0.608 mm2
   * - Scan allowance
     - 5,737 flops x 16.33 um2 (``sdfrbp_1`` over ``dfrbp_1``), 0.094 mm2
     - x 1.154
   * - Tree, repair and hold allowance
     - 0.888 mm2 routed over 0.702 mm2 after scan, first routed build
     - x 1.265
   * - Cells, A_c
     - 0.608 x 1.154 x 1.265
     - 0.888 mm2
   * - Core, A = (A_m + A_c) / 0.53
     - 53% utilization, cells and macros over the core
     - 5.165 mm2
   * - Width, W = sqrt(1.5 x A)
     - 1.5:1 rectangle, snapped to sites
     - 2,783.52 um
   * - Height, H = W / 1.5
     - snapped to rows
     - 1,855.98 um

The die adds 16.8 um at each side and 11.34 um at top and bottom, which gives
2,817.12 x 1,878.66 um, or 5.292 mm2 against the specification's 5.3 mm2. The
first routed build, whose allowances were guessed (x 1.13 and x 1.20), reached
54.3%. The allowances above come from it, and the build of
``runs/2026-12-25-closure.rst`` reached 53.5% with 0.913 mm2 of cells. The
own outline check holds the layout to 53% within 1 point.

The SRAM pins all lie on one long edge, so every macro is placed R0 or MX with
its pins facing the channel where its logic sits. Metal1 to Metal4 are blocked
over the macros and Metal5 runs horizontally, so no signal crosses a macro from
south to north. A net whose driver and loads lie on both sides of a macro is
split by a buffer at the macro's side before repair, so that its estimate
follows the route round the macro. Every macro has a 10 um keep-out, and
placement density in the 40 um in front of its pins is capped at 45%, to leave
room for hold and transition fixes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - x (um)
     - Contents
   * - West band
     - 0 to 469.7
     - Ingress at mid-height by the west pins, with the trackers. Detector,
       registers, AXI slave and report queue in the north-west corner under
       the north pins. Test pins on the south edge below them.
   * - Column A
     - 469.7 to 1,155.2
     - Tone history 0 (MX, flush south) and 1 (R0) facing one 140 um channel.
       Tone history 2 (R0, flush north) facing down.
   * - Column B
     - 1,275.2 to 1,978.0
     - Bank 0 at the south and bank 2 at the north, each macro pair facing
       its own 140 um channel with its update logic. Both transform macros at
       mid-height, MX below and R0 above, facing each other across the 260 um
       butterfly channel, which holds the butterfly and the search.
   * - Column C
     - 2,098.0 to 2,783.5
     - Bank 1 at the south and bank 3 at the north, flush east.

The x figures are counted from the core's west edge. Column C is as wide as a
bank macro and column B as wide as a transform macro, with 120 um between
columns, since every vertical route between the banks and the butterfly
channel passes through the gaps. The three columns take 685.49 + 702.83 +
685.49 + 2 x 120 = 2,313.8 um from the east edge, and the west band takes the
rest. The core is widened only if the west band would fall below 400 um, which
still holds the 144 north pins at a 2 um pitch. Column B stacks 4 x 219.77 + 2
x 136.97 + 2 x 140 + 260 + 4 x 10 = 1,733 um, inside the core height. With
``BUTTERFLIES = 2`` the second pair of transform macros goes to column C,
which then takes the transform width.

All 144 north pins sit on the north edge of the west band, about 500 um long,
because the macro columns reach the north edge. The 49 west pins sit at
mid-height near the ingress and the 18 test pins on the south edge of the west
band.


Antennas
========

The kit limits the cumulative ratio of metal area to gate area at 200 on every metal level that
no diffusion reaches yet. The flow repairs antennas at global routing on the estimated routes,
with a ratio margin of 10%, and again on the routed wires after detailed routing, after each
repair round and in the ECO. On routed wires, each routing layer's cumulative limit is lowered to
180 for the repair and restored before the database is written, because OpenROAD's
``repair_antennas`` ignores ``-ratio_margin`` on routed nets.

The margin covers a difference between the two models. OpenROAD's checker counts only routed
metal, while the kit's deck also counts the Metal1 inside each cell's input pin. In the kit's
LEF that Metal1 adds at most 4.3 to the ratio on the cells of this layout (a22oi_1 ``A1``) and
7.5 on any cell. On the ten highest gates of the build of e25d75c it added 0.4 to 2.3, and two
gates that the checker put at 199.0 and 199.4 came to 201.3 and 200.1
(runs/2026-12-27-antenna-margin.rst).

On nets that reach an SRAM pin the checker is further off, in two ways. It puts an SRAM input's
gate on the pin's own layer, Metal2, where the kit's LEF joins ten inputs of each SRAM (two address
bits of each port and the BIST pins) at Metal3 inside the macro, so at Metal2 a cell's input on the
same net shares the wire with a gate that is not yet joined. And it leaves out the metal inside the
macro behind the pin (``ANTENNAPARTIALMETALAREA``; 13.1 um2 of Metal2 behind ``B_ADDR[2]`` of the
512-word SRAM), which the deck adds to every gate that the pin's piece of the net reaches. On the
base built at 519d581 the checker put a buf_1's input on such a net at 131.1 where the deck read
230.9. The flow therefore runs a model of the deck on every net with an SRAM pin and a cell input
(``macro_net_gates`` in flow/antennas.tcl): it joins the routed shapes level by level through the
vias made by then, counts the cells' pin Metal1 and the SRAMs' inner metal, joins each gate and
diffusion at the level that the kit's LEF gives, and sums each cell input's ratios over the levels
that no diffusion reaches. Both repair rounds and both ECO rounds put a diode on the nearest free
site beside each input over 180 before their first detailed route, with their own new cells. Every
routing stage ends with the model's check: it stops on a pin of such a net that the routed wire
does not reach, and the stages whose database the finish reads (the second repair round and the
ECO's second round) stop on an input over 200. On that base the model read the five inputs of such
nets that the deck puts over 100 at 2.1 to 3.5 above the deck
(runs/2026-12-29-sram-net-antennas.rst).

The own antenna probe runs a stricter copy of the kit's deck on the final GDS of both revisions,
in which a diode protects a metal level only where it joins the net at that level, and fails on
any ratio over 200. The kit's own deck passes a gate once any diffusion joins its net, even
through a higher metal.

Power grid
==========

The grid uses Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2
straps. The straps are 4 um wide, with one ``VDD`` and one ``VSS`` strap every
100.8 um on each layer, so neighbours are 50.4 um apart. Over each SRAM,
Metal5 stripes (2 um wide, 20 um pitch) cross the macro's Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and connect up to TopMetal1. Signals stay on
Metal1 to Metal5, so TopMetal1 and TopMetal2 carry only power. The block's
supply pins ``VDD`` and ``VSS`` are its TopMetal2 straps, and it has no ring.
``VDDARRAY!`` is tied to ``VDD``. At 4 um the straps stay below the 5 um width
from which TopMetal2 needs 5 um to a parallel neighbour.

The static drop budget is 2.5% per rail, 30 mV at 1.20 V, and the grid is sized against 27 mV, 2.5%
of the slow corner's 1.08 V. The grid was sized for an estimated 100 mW before the design existed,
about 60 mW in the macros (the kit's typical-corner figure of 47.6 uW per MHz and active port, with
the transform and bank ports busy) and 40 mW of logic and clock, or 83 mA at 1.2 V. Over the
floorplan run's core of 5.02 mm2 that is J = 16.5 nA/um2. A TopMetal2 strap pair at pitch
p = 100.8 um, fed at the east and west edges, carries this over half the die width, L = 1,389 um,
and drops::

    J x p x (0.0145 ohm/sq / 4 um) x L^2 / 2
      = 16.5 nA/um2 x 100.8 um x 0.00363 ohm/um x 1,389^2 / 2 = 5.8 mV

A TopMetal1 strap between TopMetal2 straps adds about 0.01 mV and a Metal1 rail between TopMetal1
straps under 0.1 mV, so these terms stay under a quarter of the budget. The Metal5 stripes over
the SRAMs and the via stacks were not estimated by hand.

Sign-off measures the power on the bench's workload, at the typical corner with the final layout's
parasitics, and the static drop at that power with the supply pins as ideal sources. The measured
load is far under the design load:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Build
     - Power on the workload
     - Static drop, worse rail
   * - Release 1.0 base, runs/2026-12-25-release-3.rst
     - 35.68 mW
     - 0.148% (1.77 mV)
   * - Release 1.1 base, build of 301c1d1, runs/2026-12-26-third-build.rst
     - 23.79 mW
     - 0.104% (1.25 mV)
   * - Release 1.2 base, build of d0f1cf2, runs/2026-12-27-antenna-margin.rst
     - 23.89 mW
     - 0.096% (1.15 mV)

Levels
======

There is one level, ``petalite``, built flat. At 39,000 cells flat runs are
affordable, and a partition would separate the accumulator pairs and the
butterflies from their macros. Timing is flat by construction, and the whole
2.5% drop budget belongs to this one level.

The base revision is signed off against the specification's limits. The ECO
revision is a script on the routed base database, with hold uncertainty
raised to 60 ps and the transition limit tightened to 0.8 ns. Its clock tree,
flip-flops and SRAMs stay in place, so the base clock tree is built to a slew
well under 0.8 ns at the slow corner, with a bounded fanout on every clock
gate. After the tree, with parasitics estimated from placement, the worst clock
slew is 0.242 ns and the largest clock fanout 8 (``make cts`` in the build of
runs/2026-12-26-third-build.rst).


Derivative with two butterflies
===============================

The derivative ``petalite_b2`` is the configuration with two butterflies that
the plan first called for: 15 SRAMs (11 of 512x32 and 4 of 256x32), a search
of at most 330 cycles and all 144 reports within 48,000 cycles of the last
symbol group, at 117.5 MHz. It has the same RTL, testbench, constraints and
flow as the released block. Its design description (``design_b2.json``)
defines ``PETALITE_BUTTERFLIES`` as 2, which ``petalite`` reads as the default
of its ``BUTTERFLIES`` parameter, and without the define the parameter stays
1. Ports, register map and identity register are those of the released
block. You build it with ``CONFIG=petalite_b2`` on any make target, in
``build/petalite_b2`` and ``build/petalite_b2_eco``, and it is signed off by
``signoff/petalite_b2.toml`` and ``signoff/petalite_b2_eco.toml``. The ECO
revision has 60 ps of hold uncertainty and a 0.8 ns transition limit, like the
released ECO.

The locked testbench runs unchanged on the derivative. Its workload run
measures 224 cycles per search and 32,754 cycles from the last sample to the
144th report (sign-off's bench check, ``make bench CONFIG=petalite_b2``).

Size at the first synthesis
---------------------------

The flat netlist of ``make synth CONFIG=petalite_b2`` has 46,521 cells
without buffers, 6,429 flip-flops and 15 macros, against 39,319 cells and
5,737 flip-flops of the released block. ``make synth-units`` maps each unit
on its own to give the split below. That mapping cannot optimize across
module edges, so its totals (54,089 cells, 0.760 mm2) lie above the flat
netlist's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Area (um2)
     - Flip-flops
   * - Ingress combiner
     - 3,020
     - 52,470
     - 619
   * - Interferer tracker
     - 8,181
     - 119,803
     - 1,101
   * - Hop accumulator
     - 12,439
     - 152,931
     - 973
   * - Accumulator banks (4)
     - 4,580
     - 78,645
     - 872
   * - Bin normalizer
     - 2,686
     - 60,013
     - 828
   * - Butterflies (2)
     - 15,352
     - 178,011
     - 1,002
   * - Search control and transform buffers
     - 5,297
     - 79,297
     - 727
   * - Detector
     - 1,619
     - 21,379
     - 169
   * - Registers
     - 555
     - 10,581
     - 130
   * - AXI slave
     - 348
     - 7,018
     - 88
   * - Reset synchronizers
     - 12
     - 305
     - 4

The second butterfly adds 7,691 cells and 88,781 um2 in this split, and the
search's read captures, operands and parity routing for four macros add 2,210
cells. The flat netlist grows by 7,202 cells.

Outline
-------

The outline is derived as the released one was, with the same allowances.
``flow/floorplan.tcl`` repeats the derivation and holds the result as the
derivative's fixed outline in ``flow/settings_petalite_b2.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Quantity
     - Derivation
     - Value
   * - 512x32 macros
     - 11 x 150,650 um2
     - 1.657 mm2
   * - 256x32 macros
     - 4 x 96,266 um2
     - 0.385 mm2
   * - Macros, A_m
     -
     - 2.042 mm2
   * - Synthesized cells
     - after ``remove_buffers``
     - 0.704 mm2
   * - Cells, A_c
     - 0.704 x 1.154 x 1.265
     - 1.028 mm2
   * - Core, A = (A_m + A_c) / 0.53
     - 53% utilization
     - 5.793 mm2
   * - Width, W = sqrt(1.5 x A)
     - snapped to 0.48 um sites
     - 2,948.16 um
   * - Height, H = W / 1.5
     - snapped to 3.78 um rows
     - 1,965.60 um
   * - Die
     - 16.8 um at each side, 11.34 um at top and bottom
     - 2,981.76 x 1,988.28 um, 5.929 mm2

Floorplan
---------

The column plan of the released block holds: tone history in column A, the banks at the south
and north of columns B and C, and the four transform macros between them, the lower pair MX and
the upper pair R0, so that all four pin rows face the band. Column C takes the width of a
transform macro, and banks 1 and 3 sit flush east in it. The extra width goes to the west band.

The band is sized by the cells that it holds. The first full pass kept the released 260 um
channel and the hard blockages behind the macros, so the band offered about 0.40 mm2 for about
0.46 mm2 of routed cells, while four strips of about 110 x 703 um behind the macros took none;
butterfly 1 then spilled into the gap between columns B and C, and that gap's reroutes cost the
first pass its setup, four Metal5 shorts and a clock branch round transform memory 2. In the
derivative each transform macro now sits back to back with the inner macro of its bank, two
halos apart, and the band takes the rest of the column height::

    1,965.60 - 2 x (2 x 219.77 + 140) - 2 x 136.97 - 4 x 10 = 492.61 um

``flow/floorplan.tcl`` derives it from the outline and the macro sizes (``transform_stack
back_to_back`` in ``flow/settings_petalite_b2.tcl``) and stops if it falls under
``transform_channel``. Nothing faces only macro backs any more, so the derivative has no hard
blockage; the released block keeps its own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - x (um)
     - Contents
   * - West band
     - 16.8 to 623.8
     - Tracker, ingress combiner, registers, AXI slave, ports.
   * - Column A
     - 633.8 to 1,319.3
     - Tone history 0 and 1 at the south around their channel, tone history 2 at the north;
       the hop accumulator, the search's issue control and normalizer, and the detector in its
       middle.
   * - Column B
     - 1,439.1 to 2,141.9
     - Banks 0 and 2, transform macros 0 (MX) and 2 (R0) back to back with them.
   * - Column C
     - 2,262.1 to 2,965.0
     - Banks 1 and 3, flush east, transform macros 1 (MX) and 3 (R0).
   * - Band
     - 1,439.1 to 2,965.0, y 757.6 to 1,230.3
     - Both butterflies, the read captures, the operand and result registers, the peak
       finder, and the logic that only these read, across columns B and C and the gap between
       them.

Units are assigned by ``flow/regions.tcl``: flip-flops, clock gates and macros by their names,
every other cell by the registers and macros that its logic reaches (a cell that reaches only
units of the band is the band's, one that reaches units in and out of it is shared). Two fences
hold the units during global placement: the band's units in the band, and the hop accumulator,
the search's issue control and normalizer and the detector in column A's middle. They are taken
off after global placement, since the tree, repair and hold buffers that the later stages add
join no group and would be legalized out of them. The gaps between the columns carry no unit and
no density cap, so that the routes' repeaters can stand there, and their fill and repeater count
are reported.

The plan first left the peak finder in column A's middle and the search's control there without
a fence. Each change came from a report of this floorplan's builds
(runs/2026-12-27-derivative-floorplan.rst):

- Outside the band's fence, the peak finder (12,920 um2 of it) stood in the gap between columns
  B and C beside the upper transform macros, and 188 nets between the band and the cells in that
  gap crossed those macros: global routing ran 50 extra iterations and then turned a clock rule
  off. The peak finder reads all four result words of each cycle, so it joined the band.
- The twiddle logic that both butterflies read from the twiddle index then stood in the gap
  south of the band and its nets crossed the lower transform macros, until the logic that only
  the band's units read joined the band's fence.
- Without a fence of their own, the normalizer put its buffer registers and their clock gate in
  the gap north of the band, where that clock branch routed 1,706 um for a 268 um span and set
  the latest clock arrival at global routing, and the hop accumulator took a tenth of the gap
  between columns A and B.
- The placer counts 258,401 um2 of fixed cells into every fence region, whatever its box: it
  stopped with GPL-0301 on a 259,860 um2 fence for 116,657 um2 of issue control, normalizer and
  peak finder beside the band's west end. The column A fence therefore takes the whole of
  column A's middle.
- With fences, global placement is routability-driven only. Its timing-driven rebuffering
  stopped with RSZ-2008 in four fenced placements, at different nets each time; the resize stage
  and the tree stage's repair buffer and repair as before.

Region budget
-------------

Each region's area is its box less the macros with their halos and the share of the 45% density
caps in front of the macro pins that it bars. The planned cells are the whole area of the units
planned in the region at the placed stage, and at routed size with the outline's allowance for
the tree, repair and hold cells (x 1.265). ``make regions CONFIG=petalite_b2 STAGE=3_place``
writes the table (``scripts/region_table.tcl``) and stops if any netlist cell of a butterfly
stands outside the band; the flow runs it before the tree stage, and again at 5_3_repair.
Figures are those of the placed design of this floorplan's build (runs/2026-12-27-derivative-floorplan.rst):

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 12 12 12

   * - Region
     - Area (mm2)
     - Planned units
     - Planned, placed (mm2)
     - Density, placed
     - Density, routed
   * - West band
     - 1.193
     - tracker, ingress combiner, registers, ports
     - 0.222
     - 18.6%
     - 23.6%
   * - History channel
     - 0.052
     - tone history's captures and writes
     - 0.016
     - 30.2%
     - 38.1%
   * - Column A's middle
     - 0.771
     - hop accumulator, issue control, normalizer, detector
     - 0.300
     - 38.9%
     - 49.2%
   * - Bank 0 to 3 channels
     - 0.054 each
     - the bank's own logic
     - 0.027 to 0.030
     - 49% to 56%
     - 62% to 71%
   * - Band
     - 0.659
     - butterflies, read captures, operand and result registers, peak finder, their shared logic
     - 0.272
     - 41.3%
     - 52.2%
   * - Gap A-B
     - 0.196
     - none (repeaters)
     - 0
     - 0
     - 0
   * - Gap B-C, south and north
     - 0.075 each
     - none (repeaters)
     - 0
     - 0
     - 0

A bank's own logic does not fit its channel (62% to 71% at routed size), as in the released
block, and spills into the gaps beside it. The band stays under the global placement density of
0.60 at routed size. The placed design has no cell of the band's units outside the band but 93
buffers that serve routes out of it; the gaps hold 15% to 16% of their area in cells, and 20% to
22% after the first repair round. Where the cells stand at each
stage, by unit, and the gaps' fill and repeater counts are in the build's
``reports/3_place_regions.txt`` and ``reports/5_3_repair_regions.txt``.

Each read word is captured at its macro's pins, crosses the band to the butterfly that needs it
through the operand multiplexer into the operand register, and the results cross back to the
macros' write ports. These buses stay in the band, registered at both ends. Pins, power grid and
keep-outs follow the released plan over the new outline, from the same scripts. The placed
layout is in ``doc/petalite_b2_placed.png`` (``make picture-placed CONFIG=petalite_b2``).

Clock gating of the band
------------------------

With two butterflies the band's registers are clocked only while the search's
issue pipeline holds work. Each macro's 32 capture flip-flops have a gate
enabled in the cycle after a read (control entry 1), the 128 operand
flip-flops one enabled in the routing cycle (entry 2), and each butterfly one
enabled while any of its four stages holds an issue (entries 3 to 6). The
seven gates are ``petalite_clock_gate`` instances in code that only the define
reaches, so the released netlist does not change. The bench and coverage pass
and the mutant quotas are met with the gates in (``make bench
CONFIG=petalite_b2``).

Placed timing and power
-----------------------

The flow repairs setup at the released block's 8.0 ns repair period. The figures of this
section come from the first pass's placement, with the released floorplan's band. There, after
detailed placement, with scan flip-flops, clock gates, 5% OCV and the setup uncertainty in, the
worst setup slack at the slow corner was +0.103 ns at 8.0 ns. The revised floorplan's fenced
placement is routability-driven only and reads -3.080 ns at the same point, outside the band,
which the resize, tree and global-route repairs take to -0.373 ns; its final layout signs off at
+0.480 ns at 8.5106 ns (runs/2026-12-27-derivative-floorplan.rst). The band's own classes had
room at the slow corner in the first pass (``scripts/band_paths.tcl`` on ``3_place``, 8.0 ns):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path class
     - Worst setup slack
   * - Transform read data to capture
     - +0.977 ns
   * - Capture to operand register, across the band
     - +4.696 ns
   * - Write-back from the butterflies to the macros' data
     - +5.260 ns
   * - Write address to the macros
     - +6.564 ns
   * - Read address to the macros
     - +6.675 ns

No band path needed an RTL change. After the tree stage, with placement
parasitics, the estimate of power on the bench's workload is 23.83 mW against
the 30 mW goal (``make power CONFIG=petalite_b2``): 8.68 mW in the clock tree
and gates, 9.97 mW in the flip-flops, 2.14 mW in the SRAMs and 3.04 mW in the
rest.

Clock tree of the derivative
----------------------------

The tree plan is the released block's, with 30 SRAM clock pins and the seven gates of the band.
The released budget of a mean core register insertion of at most 2.60 ns and at most 21 clock
cells from port to register was set from the cost of insertion that launch and capture do not
share. The derivative's budget follows from its die in the same terms: the trunk runs from the
``core_clk`` pin at the middle of the west edge, and its longest run to a core corner, W + H / 2,
is 2,981.76 + 994.14 = 3,975.90 um against the released die's 2,817.12 + 939.33 = 3,756.45 um, or
1.058 times as long. The derivative is therefore held to a mean core insertion of at most
2.60 x 1.058 = 2.75 ns at the slow corner on the final layout, and to at most 22 levels (one more
trunk repeater at the tree's 800 um spacing for the 219 um more). The own check's spread (at most
0.50 ns) and crossing means (within 0.150 ns) are the released block's.

In the first full pass, with the released floorplan's band, the tree stage put the core
registers at a mean of 2.875 ns behind 18 to 23 levels, and the final layout at 2.935 ns with a
spread of 0.538 ns; one branch crossed the gap between transform memories 2 and 3 and routed
1,478 um round memory 2 for 434 um straight. The revised floorplan leaves no gap between a
transform macro and its bank. On its final layout the core spread is 0.387 ns and the crossing
means lie 0.059 ns apart, but the mean insertion is 3.075 ns behind 19 to 26 levels, over the
budget (runs/2026-12-27-derivative-floorplan.rst). Of its 334 clock nets with a span of 200 um or
more, 11 route over 1.5 times their span and one over twice, and the two largest detours, 1,054 um
for 480 um and 1,094 um for 617 um, run round transform memory 2 (``make clock-spans``).

Two things set that mean, and both are fixed for the derivative. The trunk from the ``core_clk``
pin to the tree's roots, 1,240 um, carried four repeaters from the clock-net wire repair, which
repeats every clock net at 400 um; it is now repeated at the tree's 800 um, with one repeater, as
the budget of levels assumes. The balance counted each delay buffer at 0.09 ns, but a buf_2 delay
buffer costs 0.120 ns on average at the slow corner, so padded subtrees overshot and became the
latest registers, and the balance's reference climbed from 2.967 to 3.171 ns over the tree
stage; it now counts 0.12 ns. In the build of runs/2026-12-28-derivative-timing-driven.rst the
tree stage puts the core registers at 2.479 ns mean behind 13 to 18 levels, and sign-off reads
the final layout at 2.330 ns with a spread of 0.404 ns behind 13 to 19 levels. That build still
fails sign-off's clock slew limit at the typical corner (165.6 ps against 150 ps), behind a delay
buffer that the balance put 200 um from the two registers that it clocks. Every build writes the spread at each stage to ``reports/clock_spread.txt``.

RTL freeze
----------

Both designs share one RTL, frozen at the commit that stopped each in-reset
synchronizer from being cleared by its own domain's reset (520f307). Later
changes to their layouts come from the flow and from the ECO script.
