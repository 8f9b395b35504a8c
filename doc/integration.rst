================================
Petalite-NPD integration notes
================================

Petalite-NPD is delivered as one flat hard block, ``petalite``, with about
39,800 cells and 13 SRAM macros on a 1.5:1 rectangle. The routed base
revision (``runs/2026-12-25-signoff-2.rst``) has a die of 2,784.96 x
1,855.98 um. The flow derives the outline from each netlist, so the LEF of each revision is the
reference for it. The block uses every layer up to TopMetal2, so no chip route
may cross it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 18 22 45

   * - Clock
     - Port, edge
     - Period
     - Source
   * - ``core_clk``
     - ``core_clk``, west
     - 8.5106 ns (117.5 MHz)
     - Chip clock
   * - ``axi_clk``
     - ``axi_clk``, north
     - 17.0213 ns (58.75 MHz)
     - ``core_clk`` divided by 2 outside the block, rising edges aligned with
       ``core_clk``
   * - Scan shift
     - both ports
     - 40 ns (25 MHz)
     - Tester, in mode ``shift``

The block times every crossing between the two clocks as a synchronous path
with the two ports at the same arrival, so the divider must keep the rising
edges aligned. Any skew that the chip adds between the two ports comes off the
slack of the crossing paths.

The chip's tree must treat each clock port as a sink with the block's own
insertion delay, measured from the port to the mean arrival at the block's
registers of that clock. The figures below come from the routed base revision
with extracted parasitics (``make final``, ``reports/6_final_clocks.txt``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow corner
     - Fast corner
   * - ``core_clk`` mean insertion delay, 5,609 registers
     - 2.712 ns
     - 1.156 ns
   * - ``axi_clk`` mean insertion delay, 128 registers
     - 2.744 ns
     - 1.248 ns
   * - Port registers, largest offset from the mean, ``core_clk`` /
       ``axi_clk``
     - -0.226 / -0.013 ns
     - -0.101 / -0.003 ns
   * - Worst clock slew
     - 0.289 ns
     -
   * - Allowed skew between the ``core_clk`` and ``axi_clk`` ports
     - not derived
     - not derived

The ``axi_clk`` root carries a chain of buf_16 delay buffers, which brings its
mean insertion to that of ``core_clk``. The clock pins of the tone-history and
transform SRAMs hang on buffers fed from a tree tap about 0.6 ns ahead of the
register mean at the slow corner, and the bank SRAMs are clocked at the mean
(all 26 SRAM clock pins: mean 2.576 ns slow, 1.103 ns fast). This affects only
the block's internal timing.

Both clocks must run while either reset is asserted.


Resets
======

``core_rst_n`` and ``axi_rst_n`` are active low. They may be asserted and
released at any time relative to the clocks, since the block synchronizes the
release in each domain. The constraints treat both as asynchronous inputs.
Their minimum lengths are 4 and 8 ``axi_clk`` cycles, and ``interface.rst``
gives the reasons and what each reset does alone and with the other. At power
up, hold both low for at least 8 ``axi_clk`` cycles with both clocks running,
then program OCCASION and THRESHOLDS before the first strobe.

Tie or drive ``test_mode`` and ``scan_en`` to 0 in operation. With
``test_mode`` high the reset synchronizers are bypassed and the reset ports act
directly on the flip-flops.


Port budgets
============

Each budget is the external delay allowed at the port, counted from the mean
clock arrival at the block's registers of its clock. The block keeps every
port register within 2% of the period or 300 ps, whichever is larger, of that
mean. The inside figure is what remains after the 255 ps setup
uncertainty. Every minimum external delay is 0. The constraints assume a
sg13g2_buf_4 driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 12 12 12

   * - Interface
     - Ports
     - Clock
     - External
     - External (ns)
     - Inside (ns)
   * - Sample stream
     - ``s_sample_*``
     - ``core_clk``
     - 65%
     - 5.53
     - 2.72
   * - Report stream
     - ``m_report_*``
     - ``core_clk``
     - 45%
     - 3.83
     - 4.43
   * - Strobe, interrupt
     - ``occasion_strobe``, ``irq``
     - ``core_clk``
     - 50%
     - 4.26
     - 4.00
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 40%
     - 6.81
     - 9.96
   * - Test
     - ``scan_*``, ``test_mode``
     - shift, 40 ns
     - set in the ``shift`` constraints
     -
     -

The sample stream leaves the front end only 35% of the period, so drive it
from flip-flops placed close to the block's west edge.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - Edge
     - Ports
     - Pins
     - Position
   * - West
     - ``core_clk``, ``core_rst_n``, ``s_sample_*``
     - 49
     - Mid-height
   * - North
     - ``axi_clk``, ``axi_rst_n``, ``m_report_*``, ``occasion_strobe``,
       ``irq``, ``s_axi_*``
     - 144
     - x from about 37 to 539 um
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - x from about 37 to 539 um
   * - East
     - none
     -
     -

The LEF gives each pin's layer and exact position. Both revisions have the
same pins at the same positions.


Supplies
========

``VDD`` and ``VSS`` are the block's horizontal TopMetal2 straps, which run
the full width of the block, 4 um wide, alternating every 50.4 um, with no
ring. The SRAM array supply is tied to ``VDD`` inside the block. The supply is
1.20 V nominal, 1.08 V at the slow corner and 1.32 V at the fast one. The block's sign-off
takes its whole static drop budget of 2.5% from these pins inward, so the
chip's grid must bring the supply to the straps with its own drop on top.

Connect the chip's grid to the strap ends at the east and west edges, or lay
the chip's TopMetal2 straps over them. A TopMetal2 wire wider than 5 um must
keep 5 um from any parallel neighbour over a run of more than 50 um, and this
holds for the chip's wires next to the block's straps too.


Deliverables
============

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - One per
   * - GDS
     - Full layout, SRAM cells merged
     - revision
   * - LEF
     - Outline, pins, obstructions up to TopMetal2
     - revision
   * - Liberty
     - Timing model of the ports
     - revision and corner
   * - Netlist
     - Verilog gate-level netlist with scan
     - revision
   * - SPEF
     - Extracted parasitics, max RC at the slow corner, min RC at the fast
     - revision and corner
   * - SDC
     - Constraints for ``func`` and ``shift``
     - mode

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit characterizes its SRAMs for the fast corner at -55 C,
and the block's fast views use those figures as they are.


Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 14 40

   * - Revision
     - Used on
     - Hold uncertainty
     - Max transition
     - Built by
   * - Base
     - Engineering lot
     - 40 ps
     - 1.2 ns
     - The flow from the frozen RTL
   * - ECO
     - Production lot
     - 60 ps
     - 0.8 ns
     - A script on the routed base database

Both revisions have a setup uncertainty of 255 ps and 5% on-chip variation, and
both are signed off at their own limits. The ECO keeps the clock tree, the
flip-flops and the SRAMs in place, adds or moves at most 3% of the instances,
keeps setup WNS non-negative at both corners and is proved equivalent to the
frozen RTL. The outline, the pins and the supply straps are the same, so you
can exchange the revisions without changing the chip floorplan. Re-time the
chip with the Liberty and SPEF of the revision you use.
