======================
Petalite-NPD interface
======================

The block has a sample stream on the west edge, a report stream, the occasion
strobe, the interrupt and an AXI4-Lite slave on the north edge, and the test
ports on the south edge. Every output comes straight from a flip-flop, and no
path runs combinationally from an input to an output.


Ports
=====

Budgets are the external delay as a share of the port's clock period, counted
from the mean clock arrival at the block's registers of that clock. The minimum external delay
is 0 for every port. ``integration.rst`` gives them in nanoseconds.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 8 40

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and notes
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - Core clock, 117.5 MHz, or 125 MHz in the production revision's faster grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``s_sample_tvalid``
     - in
     - 1
     - core
     - west
     - 65%
   * - ``s_sample_tready``
     - out
     - 1
     - core
     - west
     - 65%
   * - ``s_sample_tdata``
     - in
     - 32
     - core
     - west
     - 65%. I = [31:16], Q = [15:0], two's complement
   * - ``s_sample_tuser``
     - in
     - 13
     - core
     - west
     - 65%. Sector [12:11], antenna [10:9], tone [8:3], symbol [2:0]
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - AXI clock, 58.75 MHz (62.5 MHz at the 125 MHz grade), ``core_clk`` divided by 2, rising
       edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI reset, active low
   * - ``m_report_tvalid``
     - out
     - 1
     - core
     - north
     - 45%
   * - ``m_report_tready``
     - in
     - 1
     - core
     - north
     - 45%
   * - ``m_report_tdata``
     - out
     - 32
     - core
     - north
     - 45%. Report word
   * - ``occasion_strobe``
     - in
     - 1
     - core
     - north
     - 50%. One-cycle pulse
   * - ``irq``
     - out
     - 1
     - core
     - north
     - 50%. Level, active high
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - axi
     - north
     - 40%
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi
     - north
     - 40%. Byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - axi
     - north
     - 40%
   * - ``s_axi_wdata``
     - in
     - 32
     - axi
     - north
     - 40%
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi
     - north
     - 40%
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - axi
     - north
     - 40%
   * - ``s_axi_bresp``
     - out
     - 2
     - axi
     - north
     - 40%. 00 OKAY, 10 SLVERR
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - axi
     - north
     - 40%
   * - ``s_axi_araddr``
     - in
     - 12
     - axi
     - north
     - 40%. Byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - axi
     - north
     - 40%
   * - ``s_axi_rdata``
     - out
     - 32
     - axi
     - north
     - 40%
   * - ``s_axi_rresp``
     - out
     - 2
     - axi
     - north
     - 40%. 00 OKAY, 10 SLVERR
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - Scan enable and test enable of every clock gate. 0 in operation
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Bypasses the reset synchronizers. 0 in operation
   * - ``scan_in``
     - in
     - 8
     - shift
     - south
     - Chain inputs. Chain 7 is clocked by ``axi_clk``, the others by
       ``core_clk``
   * - ``scan_out``
     - out
     - 8
     - shift
     - south
     - Chain outputs
   * - ``VDD``, ``VSS``
     - inout
     -
     -
     - top
     - Supply, TopMetal2 straps

The test-port budgets are set in the ``shift`` constraints. The AXI slave has
no protection signals, no IDs and one transaction at a time.


Sample stream
=============

A sample is transferred at a rising ``core_clk`` edge where ``s_sample_tvalid``
and ``s_sample_tready`` are both high. The block reads ``s_sample_tdata`` and
``s_sample_tuser`` only at a transfer. ``s_sample_tready`` comes from a
flip-flop, and a small skid buffer holds a sample accepted while the block is
already stopping, so an accepted sample is never lost.

Within one sector, the 960 samples of a group arrive in symbol-major order:
all 192 (antenna, tone) pairs of symbol 0 in any order, then symbol 1, and so
on to symbol 4. The sectors may interleave freely. A sector's group ends with
its 960th counted sample since the strobe or since the end of its previous
group, and the groups are numbered j = 0 to 4R - 1. The block does not check
the order, and a stream that breaks it gives wrong sums.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sample
     - Outcome
   * - Any, while the core is in reset
     - Not accepted (``s_sample_tready`` = 0)
   * - Any, before the first strobe after a core reset
     - Accepted and discarded
   * - Sector 3, tone above 47 or symbol above 4
     - Accepted and discarded, not counted
   * - Sector whose post-group work is running
     - Waits, with ``s_sample_tready`` low. Samples of other sectors wait
       behind it.
   * - Sector that has received its 4R groups in this occasion
     - Discarded until the next strobe, without waiting.
   * - Symbol 1 to 4, d = 1 to 3 samples after a sample of the same sector,
       antenna and tone (d = 1 is the next sample)
     - Waits until the earlier sum has been written. With the stream valid in
       every cycle, ``s_sample_tready`` is low for 4 - d cycles.
   * - Any, transferred at edge S + 1, where S is the ``core_clk`` edge
       that samples ``occasion_strobe`` high
     - Held one cycle at S + 2, the edge at which the units act on the
       strobe. With no other wait running, ``s_sample_tready`` is low in the
       cycle after S + 2. A sample transferred at S + 2 does not wait.
   * - Any other
     - Counted and summed

A sector's post-group work is its energy pass, its flag pass and, from group 1
on, its pair job. The hop accumulator serves one sector's pair job at a time,
the lowest sector first. ``s_sample_tready`` stays low for at most 886 core
cycles at a time, far below the 164,500 cycles between groups. That bound
holds with the work of all three sectors queued at once. It is made of up to 8
cycles before the first energy read, 192 energy reads, 69 cycles through the
flag pass to the first pair job, two pair jobs of 204 cycles, 200 cycles of the
third sector's job before its samples move, and up to 9 cycles in which search
reads hold back a pair job. The bin sweep after a strobe never delays the
stream, because a sector's first pair job needs 1,920 of its samples.

A sample transferred at or before the ``core_clk`` edge that samples
``occasion_strobe`` high belongs to the previous occasion. The units act on the
strobe two edges later, and samples of the previous occasion that are then
still waiting in the skid buffer are dropped. A sample transferred at the next
edge or later belongs to the new occasion.


Report stream
=============

``m_report_tvalid`` stays high until the report is accepted, and
``m_report_tdata`` is stable while it is high. A report is transferred at a
rising ``core_clk`` edge where both ``m_report_tvalid`` and
``m_report_tready`` are high. The report word is defined in the
specification (Detector and report word).

Each occasion gives exactly 144 reports, in the order sector 0 candidates 0 to
47, then sector 1 and sector 2. The queue holds 4 reports. You may hold
``m_report_tready`` low for any time, and the search then stalls without
losing a report. The response time given in the specification holds only
while ``m_report_tready`` stays high.

The search and response times depend on the configuration. Ports, registers
and the identity register are the same in both. The measured figures come
from the bench's workload run (``+test=workload``) in sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Search, at most
     - Search, measured
     - Response, at most
     - Response, measured
   * - ``petalite``, one butterfly (released)
     - 560 cycles
     - 448 cycles
     - 117,500 cycles
     - 65,010 cycles
   * - ``petalite_b2``, two butterflies
     - 330 cycles
     - 224 cycles
     - 48,000 cycles
     - 32,754 cycles

The response is counted in ``core_clk`` cycles from the last sample of the
last symbol group to the transfer of the 144th report.

Reports of an abandoned occasion that were queued before the strobe are still
delivered, ahead of any report of the new occasion. After a strobe that meets a
full queue, exactly those 4 reports of the old occasion are delivered. They do not count in
REPORTS and do not set IRQ_STATUS.DONE. A core reset empties the queue and
drops ``m_report_tvalid`` at once, even in the middle of a handshake.


Occasion strobe
===============

Each rising ``core_clk`` edge that samples ``occasion_strobe`` high is one
strobe, so drive it high for exactly one cycle. A two-cycle pulse gives two
strobes, and the second abandons the occasion that the first started. The
edge after the one that samples the strobe loads the shadow registers, and the
units act on the strobe at the edge after that, two edges after the sampling
edge. What a strobe does is described in the specification (Occasion
control).


Registers
=========

The address is a 12-bit byte address and the data are 32 bits. OCCASION and
THRESHOLDS live in the ``axi_clk`` domain and take effect at the next strobe.
The registers from 0x010 to 0x024 (the core registers) live in the
``core_clk`` domain and are read directly from the core flip-flops. A read
returns a core register as it stood just before the ``axi_clk`` edge that
asserts ``s_axi_rvalid``.

.. list-table::
   :header-rows: 1
   :widths: 8 13 9 20 8 11 31

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - [31:0]
     - ID
     - RO
     - 0x4E505244
     - Constant
   * - 0x004
     - OCCASION
     - [2:0]
     - LOG2_REPETITIONS
     - RW
     - 0, AXI
     - L, with R = 2^L repetitions (4R groups per sector)
   * -
     -
     - [12:8]
     - PRODUCT_SHIFT
     - RW
     - 0, AXI
     - Product rounding shift, recommended 9 + L
   * -
     -
     - [24:16]
     - CELL_ID
     - RW
     - 0, AXI
     - Cell identity, the hopping sequence's initial value
   * - 0x008
     - THRESHOLDS
     - [7:0]
     - INTERFERER
     - RW
     - 0, AXI
     - Interferer threshold T_i, Q4.4, 0 turns flagging off
   * -
     -
     - [15:8]
     - DETECT
     - RW
     - 0, AXI
     - Detect threshold T_d, Q4.4
   * - 0x010
     - IRQ_ENABLE
     - [0]
     - DONE
     - RW
     - 0, core
     - Enables IRQ_STATUS.DONE onto ``irq``
   * -
     -
     - [1]
     - ERROR
     - RW
     - 0, core
     - Enables IRQ_STATUS.ERROR onto ``irq``
   * - 0x014
     - IRQ_STATUS
     - [0]
     - DONE
     - RW1C
     - 0, core
     - Set when the 144th report of the occasion is transferred
   * -
     -
     - [1]
     - ERROR
     - RW1C
     - 0, core
     - Set when a strobe abandons an occasion
   * - 0x018
     - STATUS
     - [0]
     - ACTIVE
     - RO
     - 0, core
     - A strobe has been taken since the core reset
   * -
     -
     - [1]
     - OPEN
     - RO
     - 0, core
     - An occasion has started and is not complete
   * - 0x01C
     - ABANDONED
     - [15:0]
     - COUNT
     - RO
     - 0, core
     - Occasions abandoned since the core reset, saturating at 65,535
   * - 0x020
     - REPORTS
     - [7:0]
     - COUNT
     - RO
     - 0, core
     - Reports of the current occasion transferred, 0 to 144
   * - 0x024
     - FLAGGED
     - [15:0]
     - COUNT
     - RO
     - 0, core
     - Tones flagged in the current occasion over all sectors, saturating at
       65,535

The reset column gives the value and the reset that sets it (AXI for
``axi_rst_n``, core for ``core_rst_n``). The AXI reset clears OCCASION and
THRESHOLDS 6 ``axi_clk`` cycles after it is asserted. Bits not listed read 0
and ignore writes. A taken strobe clears REPORTS and FLAGGED and sets
STATUS.ACTIVE and STATUS.OPEN. The 144th transfer clears STATUS.OPEN. FLAGGED
can saturate because an occasion at R = 128 can flag up to 512 groups x 144
tones = 73,728 tones. Only a core reset clears ABANDONED. Reads have no side
effects.

Write strobes select byte lanes of OCCASION and THRESHOLDS. A write to
IRQ_ENABLE or IRQ_STATUS acts on bits [1:0] only when ``s_axi_wstrb[0]`` is 1.
Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Response
   * - Any address with addr[1:0] not 0
     - SLVERR, no effect, read data 0
   * - Read of an unmapped aligned address
     - OKAY, data 0
   * - Write to an unmapped aligned address or a read-only register
     - OKAY, ignored
   * - Read of a core register while the AXI side sees the core in reset
     - SLVERR, data 0
   * - Write to IRQ_ENABLE or IRQ_STATUS while the AXI side sees the core in
       reset
     - SLVERR, no effect (whatever the write strobes)
   * - Any other access
     - OKAY

The AXI side sees the core in reset through a two-flop synchronizer, from at
most 3 ``axi_clk`` cycles after ``core_rst_n`` falls until at most 4
``axi_clk`` cycles after it rises. Accesses to ID, OCCASION, THRESHOLDS and
unmapped addresses are served normally during a core reset.


AXI4-Lite slave
===============

The slave serves one transaction at a time. It takes a write's address and
data in either order, each on its own channel, and returns the write response
once it has both. While any part of a write is valid or taken, the slave
finishes that write before it starts a read. The slave commits to a read at an
``axi_clk`` edge where ``s_axi_arvalid`` is high and no part of a write is
valid or taken, and takes its address at the next edge. A write part that
appears after that edge waits until the read response has been transferred,
and the read does not see it. Each read returns one read response. A master
must not hold back the data of a write whose address it has sent until a read
completes.

A write to OCCASION or THRESHOLDS is in the register by the edge that asserts
``s_axi_bvalid``. A write to IRQ_ENABLE or IRQ_STATUS reaches the core as a
one-cycle pulse in the core cycle after the write, and ``irq`` reflects it
within 4 ``core_clk`` cycles of the edge that asserts ``s_axi_bvalid``. A read
accepted after a write's response has been transferred returns the register as
that write left it.

The slave accepts transfers whenever its own domain is out of reset, including
during a core reset. While the AXI domain is in reset, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are
low.


Interrupt
=========

``irq`` is a flip-flop that holds (IRQ_ENABLE.DONE and IRQ_STATUS.DONE) or
(IRQ_ENABLE.ERROR and IRQ_STATUS.ERROR), loaded at the same edge as the two
registers, so it changes together with the bit that causes it. It is a level
and stays high until software clears the status bit or the enable.
IRQ_STATUS.DONE is set by the transfer of the occasion's 144th report and
IRQ_STATUS.ERROR by a strobe that abandons an occasion. When a bit is set and
cleared in the same core cycle, the set wins and the bit stays 1. A core reset
clears both registers, so ``irq`` is low during the reset and stays low until
an enabled event occurs. An AXI reset does not change ``irq``.


Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Both clocks must run while either
reset is asserted. A release may come at any time relative to the clocks.
Edges below are counted from the fall or the release named, so edge 1 is the
first edge of the named clock after it.

Core reset alone
----------------

When ``core_rst_n`` falls, ``s_sample_tready``, ``m_report_tvalid`` and
``irq`` go low at once, and every core register, shadow register, counter,
pending group, job, search and queued report is cleared. The SRAM contents are
not cleared, and none is used before it is rewritten or swept. A strobe during
the reset is lost. The AXI domain keeps OCCASION and THRESHOLDS and goes on
serving transfers, with the core-register rules above.

The core leaves reset at ``core_clk`` edge 2. A strobe sampled at edge 1 or 2
is lost, and one sampled at edge 3 or later is taken. ``s_sample_tready`` rises
at edge 3, so the first sample can be transferred at edge 4, and the samples
are discarded until the first strobe. The core
has no occasion open, so its first strobe abandons nothing.

AXI reset alone
---------------

When ``axi_rst_n`` falls, the slave's handshake state clears at once and a
transfer in progress ends without a response. A write in progress may or may
not take effect. OCCASION and THRESHOLDS keep their values until
``axi_clk`` edge 6 after the fall and clear there. The core sees the AXI
domain in reset within 3 ``core_clk`` cycles of the fall and takes no shadow
load from then on. The core goes on with its occasion, its reports, its
registers and ``irq``.

The slave leaves reset at ``axi_clk`` edge 2 after the release and accepts no
transfer before edge 3. A request presented in the first cycle after the
release is held by the master, as AXI requires, and is accepted later. The
core sees the AXI domain out of reset within 3 ``core_clk`` cycles after the
slave leaves reset. After an AXI reset the configuration is 0, so program it
before the next strobe.

Both resets
-----------

The resets may overlap in any way and be released in either order. While both
are asserted the whole block is cleared. Each domain follows the other's reset
also while it is in reset itself, so the rules above hold from the first edge
after either release. If the core leaves reset first and
takes a strobe while it still sees the AXI domain in reset, the occasion starts
with the shadow registers at their reset value of 0. If the AXI domain leaves
reset first, core-register accesses end with SLVERR until the AXI side sees the
core out of reset.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 22 63

   * - Reset
     - Minimum
     - Reason
   * - ``core_rst_n``
     - 4 ``axi_clk`` cycles (8 ``core_clk`` cycles)
     - The AXI side learns of a core reset through a two-flop synchronizer,
       which needs up to one cycle to its first edge and two stages. The
       fourth cycle is margin, so that every core reset is seen in the AXI
       domain and the core-register rules hold for it.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - The configuration clears at ``axi_clk`` edge 6 after the fall, once the
       core has blocked shadow loads (at most 3 ``core_clk`` cycles). Edge 6
       comes at most 6 cycles after the fall, and the reset must still be
       asserted there. The other two cycles are margin.

A reset shorter than its minimum leaves the block in an unspecified state until
a reset of full length.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI write (either channel) and read pending in the same cycle, the
       slave idle
     - The write is served first, then the read, which sees the write. This
       holds for any two addresses, the same one included.
   * - AXI read of a core register that the core updates at the edge that
       asserts ``s_axi_rvalid``
     - The value from before that edge. An update at an earlier core edge is
       seen.
   * - AXI write to OCCASION or THRESHOLDS and a strobe
     - A write whose ``s_axi_bvalid`` was asserted before the edge that
       samples the strobe is loaded. A write whose address and data are
       accepted after that edge applies from the next strobe. In between the
       order is free, and the write is loaded whole or not at all.
   * - Strobe during an occasion, for example with the report stream stalled
     - The occasion is abandoned (ABANDONED + 1, IRQ_STATUS.ERROR set), its
       pending work is dropped, its queued reports are still delivered, and the
       new occasion starts with a shadow load and a sweep.
   * - Strobe during the bin sweep
     - As above. The occasion being swept is abandoned and the sweep restarts
       at address 0.
   * - The 144th report transferred at or before the edge at which the units
       act on the strobe (two edges after the one that samples it)
     - The occasion is complete. IRQ_STATUS.DONE is set, nothing is
       abandoned, and REPORTS starts the new occasion at 0.
   * - Strobe while the core is in reset, or at edge 1 or 2 after its release
     - Lost.
   * - Strobe while the core sees the AXI domain in reset
     - The occasion starts and the shadow registers keep their values.
   * - Strobe within 3 ``core_clk`` cycles after ``axi_rst_n`` falls or after
       the AXI domain leaves reset
     - The shadow registers load the whole configuration or keep their
       values. The order is free.
   * - Pair jobs of two sectors pending at once
     - The lower sector is served first. Only the time at which
       ``s_sample_tready`` rises depends on it.
   * - Report handshake when ``core_rst_n`` falls
     - ``m_report_tvalid`` falls at once and the report is not transferred.
   * - AXI read of a core register in progress when ``core_rst_n`` falls, or
       accepted up to 3 ``axi_clk`` cycles after the fall
     - Any data, with OKAY or SLVERR.
   * - Write to IRQ_ENABLE or IRQ_STATUS overlapping the fall of
       ``core_rst_n``
     - OKAY or SLVERR, and no lasting effect, since the core reset clears
       both registers.
   * - AXI transfer in progress when ``axi_rst_n`` falls
     - Ends without a response. A write may or may not take effect.
