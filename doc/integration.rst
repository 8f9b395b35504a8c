========================
Petalite-NPD integration
========================

Petalite-NPD is delivered as one flat hard block, ``petalite``, with 13 two-port SRAM macros and
39,306 cells from synthesis in a die of 2,817.12 x 1,878.66 um. The core is inset by 16.80 um at
the west and east edges and by 11.34 um at the south and north edges. Signals are routed on
Metal1 to Metal5, and TopMetal1 and TopMetal2 carry only the supply grid. Every figure in this
guide up to the chapter on the derivative with two butterflies comes from the release build of
commit d0f1cf2 (run record of 27 December 2026, Antenna margin of the routing stages, section
Release build).


Outline and pins
================

The block's origin is its south-west corner. Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, at least two routing tracks from its
neighbour. Pins on the west edge are on Metal3, and pins on the north and south edges are on
Metal2. The east edge has no pins. The table is written by ``scripts/integration_pins.tcl`` from
the routed database. Positions are the pin centres, counted along the edge from the south-west
corner (y on the west edge, x on the north and south edges).

.. list-table::
   :header-rows: 1
   :widths: 10 26 7 7 10 24 16

   * - Side
     - Port
     - Width
     - Dir
     - Layer
     - Position (um)
     - Pin (um)
   * - west
     - ``s_sample_tdata[31:0]``
     - 32
     - in
     - Metal3
     - 866.04 to 1011.36
     - 0.72 x 0.20
   * - west
     - ``s_sample_tready``
     - 1
     - out
     - Metal3
     - 890.40
     - 0.72 x 0.20
   * - west
     - ``s_sample_tuser[12:0]``
     - 13
     - in
     - Metal3
     - 891.24 to 901.32
     - 0.72 x 0.20
   * - west
     - ``s_sample_tvalid``
     - 1
     - in
     - Metal3
     - 902.16
     - 0.72 x 0.20
   * - west
     - ``core_rst_n``
     - 1
     - in
     - Metal3
     - 957.60
     - 0.72 x 0.20
   * - west
     - ``core_clk``
     - 1
     - in
     - Metal3
     - 1012.20
     - 0.72 x 0.20
   * - north
     - ``s_axi_wdata[31:0]``
     - 32
     - in
     - Metal2
     - 201.60 to 431.04
     - 0.20 x 0.72
   * - north
     - ``axi_rst_n``
     - 1
     - in
     - Metal2
     - 223.68
     - 0.20 x 0.72
   * - north
     - ``s_axi_rdata[31:0]``
     - 32
     - out
     - Metal2
     - 231.36 to 449.28
     - 0.20 x 0.72
   * - north
     - ``s_axi_rvalid``
     - 1
     - out
     - Metal2
     - 237.12
     - 0.20 x 0.72
   * - north
     - ``s_axi_wstrb[3:0]``
     - 4
     - in
     - Metal2
     - 240.96 to 308.16
     - 0.20 x 0.72
   * - north
     - ``s_axi_bvalid``
     - 1
     - out
     - Metal2
     - 252.48
     - 0.20 x 0.72
   * - north
     - ``s_axi_rready``
     - 1
     - in
     - Metal2
     - 255.36
     - 0.20 x 0.72
   * - north
     - ``s_axi_bready``
     - 1
     - in
     - Metal2
     - 257.28
     - 0.20 x 0.72
   * - north
     - ``occasion_strobe``
     - 1
     - in
     - Metal2
     - 260.16
     - 0.20 x 0.72
   * - north
     - ``irq``
     - 1
     - out
     - Metal2
     - 268.80
     - 0.20 x 0.72
   * - north
     - ``axi_clk``
     - 1
     - in
     - Metal2
     - 273.60
     - 0.20 x 0.72
   * - north
     - ``s_axi_arready``
     - 1
     - out
     - Metal2
     - 278.40
     - 0.20 x 0.72
   * - north
     - ``s_axi_arvalid``
     - 1
     - in
     - Metal2
     - 279.36
     - 0.20 x 0.72
   * - north
     - ``s_axi_bresp[1:0]``
     - 2
     - out
     - Metal2
     - 280.32 to 281.28
     - 0.20 x 0.72
   * - north
     - ``s_axi_wready``
     - 1
     - out
     - Metal2
     - 282.24
     - 0.20 x 0.72
   * - north
     - ``s_axi_wvalid``
     - 1
     - in
     - Metal2
     - 283.20
     - 0.20 x 0.72
   * - north
     - ``s_axi_awready``
     - 1
     - out
     - Metal2
     - 284.16
     - 0.20 x 0.72
   * - north
     - ``s_axi_araddr[11:0]``
     - 12
     - in
     - Metal2
     - 285.12 to 320.64
     - 0.20 x 0.72
   * - north
     - ``s_axi_awaddr[11:0]``
     - 12
     - in
     - Metal2
     - 286.08 to 318.72
     - 0.20 x 0.72
   * - north
     - ``s_axi_awvalid``
     - 1
     - in
     - Metal2
     - 288.00
     - 0.20 x 0.72
   * - north
     - ``s_axi_rresp[1:0]``
     - 2
     - out
     - Metal2
     - 306.24 to 442.56
     - 0.20 x 0.72
   * - north
     - ``m_report_tdata[31:0]``
     - 32
     - out
     - Metal2
     - 432.00 to 465.60
     - 0.20 x 0.72
   * - north
     - ``m_report_tvalid``
     - 1
     - out
     - Metal2
     - 438.72
     - 0.20 x 0.72
   * - north
     - ``m_report_tready``
     - 1
     - in
     - Metal2
     - 450.24
     - 0.20 x 0.72
   * - south
     - ``scan_out[7:0]``
     - 8
     - out
     - Metal2
     - 37.44 to 44.16
     - 0.20 x 0.72
   * - south
     - ``scan_en``
     - 1
     - in
     - Metal2
     - 45.12
     - 0.20 x 0.72
   * - south
     - ``scan_in[7:0]``
     - 8
     - in
     - Metal2
     - 46.08 to 52.80
     - 0.20 x 0.72
   * - south
     - ``test_mode``
     - 1
     - in
     - Metal2
     - 229.44
     - 0.20 x 0.72

Pin placement follows the logic, so the bits of a bus are not in order along the edge and
other pins sit between them. Take the exact position of each bit from the LEF. Reach each pin
from outside the outline on its own layer.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Clock
     - Port
     - Period
     - Source
   * - ``core_clk``
     - ``core_clk``, west
     - 8.5106 ns (117.5 MHz)
     - Chip clock
   * - ``axi_clk``
     - ``axi_clk``, north
     - 17.0212 ns (58.75 MHz)
     - ``core_clk`` divided by 2 outside the block, rising edges aligned
   * - Shift clock
     - both ports
     - 40 ns (25 MHz)
     - Tester, in the ``shift`` mode, same edge on both ports

The production revision also comes as a 125 MHz grade: ``core_clk`` at 8.0 ns and ``axi_clk`` at
16.0 ns in the ``func`` mode, with the same shift clock and the same port budgets in ns. It is the
same layout, signed off a second time with these periods (``signoff/petalite_eco_125.toml``).

The constraints declare ``axi_clk`` as a clock generated from ``core_clk`` on its own port, so
every path between the two domains is timed as a synchronous path with both ports at the same
arrival. Any skew that the chip adds between the two ports therefore comes off the slack of
those paths. The block leaves the following room at the ports, from the worst of the three
corners:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - ``axi_clk`` at its port, against ``core_clk``
     - Allowed skew
     - Limited by
   * - Later
     - 0.170 ns
     - Hold from ``core_clk`` to ``axi_clk``, fast corner
   * - Earlier
     - 0.187 ns
     - Hold from ``axi_clk`` to ``core_clk``, fast corner

Both figures are the hold slack between the domains in the base revision's views, and already
include its 40 ps hold uncertainty. The production lot's revision, with 60 ps, leaves 0.151 ns
later and 0.167 ns earlier, also at the fast corner.

The chip's tree must treat each clock port as a sink with the block's own insertion delay. The
table gives the mean arrival at the block's registers of each clock, from the port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean insertion delay
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, 5,609 registers
     - 2.445 ns
     - 1.522 ns
     - 1.017 ns
   * - ``axi_clk``, 128 registers
     - 2.348 ns
     - 1.500 ns
     - 1.044 ns

The tree keeps every port register within 0.300 ns (``core_clk``) or 0.340 ns (``axi_clk``) of
its clock's mean. At the slow corner the port registers of ``core_clk`` lie within 0.142 ns of
it and those of ``axi_clk`` within 0.137 ns. Both clocks must run while either reset is asserted.


Port budgets
============

Each budget is the external delay allowed at the port, as a share of its clock's period at
117.5 MHz. The 125 MHz grade keeps the same budgets in ns. In the
block's own constraints it counts from the mean clock arrival at the registers of that clock,
so the insertion delay cancels. Every minimum external delay is 0. The constraints assume a
sg13g2_buf_4 driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 10 12 14

   * - Interface
     - Ports
     - Clock
     - Budget
     - ``func`` (ns)
     - ``shift`` (ns)
   * - Sample stream
     - ``s_sample_*``
     - ``core_clk``
     - 65%
     - 5.532
     - 20.0
   * - Report stream
     - ``m_report_*``
     - ``core_clk``
     - 45%
     - 3.830
     - 20.0
   * - Strobe, interrupt
     - ``occasion_strobe``, ``irq``
     - ``core_clk``
     - 50%
     - 4.255
     - 20.0
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 40%
     - 6.808
     - 20.0
   * - Scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 50%
     - 4.255
     - 20.0
   * - Scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 50%
     - 8.511
     - 20.0

In the ``shift`` mode ``scan_en`` and ``test_mode`` are held by case analysis, and the two resets are bounded as described under
Resets. The sample stream leaves only 35% of the period inside the block, so drive it from
flip-flops placed close to the west edge.

The chip sees these budgets against the clock at the block's pins. The standalone constraints
of each corner add the latency of a register near the mean to every input delay and take it
from every output delay, the late latency for ``-max`` and the early one for ``-min``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Latency early / late (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 2.298 / 2.590
     - 1.429 / 1.614
     - 0.953 / 1.080
   * - ``axi_clk``
     - 2.216 / 2.497
     - 1.413 / 1.600
     - 0.982 / 1.118

For example, the slow-corner file lets ``s_sample_tvalid`` arrive up to 8.1221 ns (5.5320 +
2.5901) after the ``core_clk`` edge at the block's pin, and no earlier than 2.2981 ns after it.
The production lot's files carry their own latencies, which differ from these by at most 1.2 ps.


Resets
======

``core_rst_n`` and ``axi_rst_n`` are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on its own clock, so you can assert and release it at any time
relative to the clocks. The constraints treat both as asynchronous inputs. Inside the block each
is bounded to one ``core_clk`` period from the port to every flip-flop it clears, and has no
hold check, so the chip's reset network needs no timing against the clocks. It must be free of
glitches.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - Released domain
   * - ``core_rst_n``
     - 4 ``axi_clk`` cycles (8 ``core_clk`` cycles)
     - The core leaves reset at ``core_clk`` edge 2 after the release and takes a strobe from
       edge 3 on.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - The AXI slave leaves reset at ``axi_clk`` edge 2 after the release and accepts transfers
       from edge 3 on. OCCASION and THRESHOLDS are then 0.

A reset shorter than its minimum leaves the block in an unspecified state until a reset of
full length. At power-up, use this sequence:

1. Start both clocks, with ``scan_en`` and ``test_mode`` at 0.
2. Hold both resets low for at least 8 ``axi_clk`` cycles.
3. Release both, in either order.
4. Program OCCASION and THRESHOLDS over AXI4-Lite.
5. Send the first ``occasion_strobe``, a pulse of exactly one ``core_clk`` cycle.

Tie or drive ``scan_en`` and ``test_mode`` to 0 in operation. With ``test_mode`` high the reset
synchronizers are bypassed and each reset port clears its flip-flops directly. In the ``shift``
mode the tester changes the resets only between shifts, and each is bounded to half a shift
period. What each reset does alone and with the other is given in the interface description
(Resets).


Supplies
========

``VDD`` and ``VSS`` are the block's horizontal TopMetal2 straps, and the block has no ring. The
SRAM array supply is tied to ``VDD`` inside the block. The supply is 1.20 V nominal, 1.08 V at
the slow corner and 1.32 V at the fast one. The straps are 4 um wide and run from x = 16.80 um
to 2,800.32 um, with ``VDD`` and ``VSS`` alternating every 50.40 um. The table is written by the
same script as the pin table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 10 20 14 14 12

   * - Net
     - Layer
     - Straps
     - Width (um)
     - x (um)
     - First y (um)
     - Last y (um)
     - Pitch (um)
   * - ``VDD``
     - TopMetal2
     - 18
     - 4.00
     - 16.80 to 2800.32
     - 86.94
     - 1800.54
     - 100.80
   * - ``VSS``
     - TopMetal2
     - 19
     - 4.00
     - 16.80 to 2800.32
     - 36.54
     - 1850.94
     - 100.80

TopMetal2 is the top layer, so the chip cannot reach the straps by vias from above. Connect each
strap on TopMetal2 itself, either with the chip's own straps laid along the same centre lines
across the block, or with TopMetal2 stubs to the strap ends at the west and east edges. Every
chip wire next to a strap must keep the kit's TopMetal2 spacing, and a wire wider than 5 um needs
5 um to a parallel neighbour over a run longer than 50 um.

The block's static drop budget is 2.5% of the supply, and the block takes all of it from these
pins inward. The chip's grid must bring the supply to the straps with its own drop on top. The
sign-off run measured 0.096% (1.15 mV) inside the block with the workload's activity
(23.89 mW).


Routing keep-outs
=================

The block uses every layer from Metal1 to TopMetal2, so no chip wire may cross it except the
TopMetal2 supply connections. The LEF obstructs all seven routing layers from the origin to
x = 2,810.065 um, which is the extent of the layout. The 7.055 um strip between there and the east
edge is open in the LEF and empty in the layout, so a chip router may use it as it would use
space outside the block. Keep chip cells and wires clear of the pins' tracks just outside the
west, north and south edges, which the pin connections need.


Antennas
========

The LEF gives each signal pin the antenna areas behind it inside the block, written by
``flow/antenna_lef.tcl``. ``ANTENNAGATEAREA`` is the gate area of the cells that the pin's net
reaches (the 118 inputs that reach a gate, 0.18 to 1.45 um2, each an input buffer or a first
register), taken from the kit's LEFs, and ``ANTENNADIFFAREA`` the diffusion of the 84 outputs'
drivers (0.30 to 0.71 um2). ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` give, layer
by layer, the metal and cut area of the pin's routed net inside the block, so that your antenna
check can add the block's own wire to the chip's. The metal area sums the wire's segments, patches
and via pads, so overlaps are counted twice and the figure is slightly above the drawn area. The
nine inputs that the logic does not read (``s_axi_wdata[31:25]``, ``s_sample_tdata[0]`` and
``s_sample_tdata[16]``) end at their pins and carry no area.

Inside the block, sign-off's antenna check passes. The kit's SRAM inputs already hold 4.7 to 87
times their gate area in metal inside the macro, which the router's antenna check does not count,
so the flow reads the SRAMs from run-time copies of their LEFs whose input gate areas are lowered
to leave that share free (``flow/sram_antennas.tcl``), and its antenna repair puts diodes where the
routed metal would take a gate over the limit. The own check ``check-antenna-probe`` runs a
stricter copy of the kit's antenna deck, in which a diode protects a metal level only where it
joins the net at that level, on each revision's GDS, and fails above a cumulative ratio of 200.
Run the same deck on the chip's GDS, where the block's nets join the chip's.


Views
=====

Each revision has its own views, written by the flow into its build folder. They are derived as
follows:

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - View
     - File
     - One per
     - Derived by
   * - GDS
     - ``6_final.gds``
     - revision
     - KLayout stream-out of the final DEF, with the SRAM layouts merged
   * - LEF
     - ``petalite.lef``
     - revision
     - OpenROAD abstract of the final database, with every used layer obstructed over the
       layout's extent, and the antenna areas behind each signal pin
   * - Netlist
     - ``6_final.v``
     - revision
     - Verilog of the final database with scan, without fill cells or supply pins
   * - SPEF
     - ``6_final_slow.spef``, ``_typ``, ``_fast``
     - corner
     - OpenRCX with the platform's rules and the technology LEF's via resistance, coupling and
       ground capacitance scaled by 1.12, 1.00 and 0.88
   * - Liberty
     - ``petalite_slow.lib``, ``_typ``, ``_fast``
     - corner
     - OpenSTA timing model of the routed block at that corner, in the ``func`` mode, without
       the port drivers
   * - SDC
     - ``petalite_func_slow.sdc`` and so on
     - mode and corner
     - ``flow/write_sdc.tcl`` on the routed block at that corner

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The kit
characterizes its SRAMs for the fast corner at -55 C, and the fast views use those figures as
they are. The Liberty models cover only the ``func`` mode. Time the ``shift`` mode with the
netlist, the SPEF and the ``shift`` constraints.

The block's own constraints set port delays against a register's clock pin, through SDC
procedures of the sign-off installation that are not delivered. The standalone SDC of each mode and corner holds the same
constraints with those delays turned into plain numbers against the clock at the block's pins,
as in the latency table above. Clocks, uncertainty, derates, port environment, transition limit,
case analysis and exceptions are as in the source. Use the file of the corner that you time.
On the release build, ``make views-check`` loaded the views of each revision as you would: the
LEF after the kit's technology and cell LEFs, each Liberty against the ports of the netlist, and
the netlist with the SPEF and the standalone SDC of every mode and corner. It fails on a negative
worst setup or hold slack. The production revision's views are also timed with the 125 MHz
grade's standalone SDCs (``petalite_func125_slow.sdc`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack, setup / hold (ns)
     - Slow
     - Typical
     - Fast
   * - Base, ``func``
     - 0.515 / 0.187
     - 1.738 / 0.104
     - 2.108 / 0.067
   * - Base, ``shift``
     - 14.579 / 0.187
     - 16.729 / 0.104
     - 17.940 / 0.067
   * - Production, ``func``
     - 0.528 / 0.171
     - 1.737 / 0.087
     - 2.109 / 0.051
   * - Production, ``shift``
     - 14.586 / 0.171
     - 16.745 / 0.087
     - 17.954 / 0.051
   * - Production, ``func`` at 125 MHz
     - 0.017 / 0.171
     - 1.227 / 0.087
     - 1.599 / 0.051

Which cell Liberty each figure comes from. The delivered views, and every figure in the table
above, are timed with the kit's current standard-cell Liberty, revision 0.1.4 of 4 November 2025.
Sign-off's figures come from the flow platform's copy, revision 0.1.3 of 13 June 2025, whose pin
capacitance ranges are flat, so the views read more pessimistically than sign-off. Timed again
with revision 0.1.3 and nothing else changed (runs/2026-12-27-liberty-revisions.rst), the same
views give (setup / hold, ns):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Revision 0.1.3, setup / hold (ns)
     - Slow
     - Typical
     - Fast
   * - Base, ``func``
     - 0.699 / 0.238
     - 1.762 / 0.141
     - 2.127 / 0.085
   * - Base, ``shift``
     - 14.590 / 0.238
     - 16.754 / 0.141
     - 17.959 / 0.085
   * - Production, ``func``
     - 0.707 / 0.215
     - 1.762 / 0.124
     - 2.128 / 0.065
   * - Production, ``shift``
     - 14.598 / 0.215
     - 16.773 / 0.124
     - 17.976 / 0.065
   * - Production, ``func`` at 125 MHz
     - 0.197 / 0.215
     - 1.251 / 0.124
     - 1.617 / 0.065

Sign-off gives 0.699 / 0.238, 1.777 / 0.141 and 2.139 / 0.085 ns for the base's ``func`` at the
same corners, 0.707 / 0.215, 1.777 / 0.124 and 2.139 / 0.065 ns for the production revision, and
0.197 ns of setup at the slow corner for the grade: with revision 0.1.3 the views match sign-off
at the slow corner within 1 ps, and lie 0.011 to 0.016 ns of setup under it at typical and fast,
which was not traced. Revision 0.1.4 costs 0.18 ns of setup at the slow corner,
0.02 to 0.03 ns at typical and fast, and 0.014 to 0.051 ns of hold. The revision's pin
capacitance ranges are the cause: OpenSTA loads late arcs at the top of a range and early arcs at
its bottom (runs/2026-12-27-view-trace.rst, on one path). Both revisions keep setup and hold at
zero or more in every view, and the 117.5 MHz revisions keep the 0.27 ns setup floor at the slow
corner with revision 0.1.4 too. Time the block with the revision of the cell Liberty that the
rest of your chip uses; ``make views-check`` prints both beside each view.
``make -f scripts/views.mk views-sdc-check``, which times each standalone SDC beside its source,
matched every standalone file of both revisions to its source within 0.1 ps.


Revisions and lots
==================

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 14 14 18

   * - Lot
     - Revision
     - Constraints
     - Hold uncertainty
     - Max transition
     - Views
   * - Engineering
     - ``petalite``
     - ``petalite_func``, ``petalite_shift``
     - 40 ps
     - 1.2 ns
     - ``build/petalite``
   * - Production
     - ``petalite_eco``
     - ``petalite_eco_func``, ``petalite_eco_shift``
     - 60 ps
     - 0.8 ns
     - ``build/petalite_eco``
   * - Production, 125 MHz
     - ``petalite_eco``
     - ``petalite_eco_func`` with ``CORE_PERIOD=8.0``, ``petalite_eco_shift``
     - 60 ps
     - 0.8 ns
     - ``build/petalite_eco``, with the ``petalite_func125_*`` standalone SDCs

Both revisions have a setup uncertainty of 255 ps and 5% on-chip variation on cells and nets,
early and late, and sign-off checks each against its own limits. The ECO revision is built on the
routed base database by sizing cells and adding buffers and delay cells. Sign-off holds it to
the base revision's ports, pins, pin order, outline, clock tree and logic, so you can
exchange the two without changing the chip floorplan. Use every view of a lot from its own
revision, and never time one revision's netlist with the other's SPEF or constraints. Re-time
the chip with the Liberty, the SPEF and the standalone constraints of the revision you build.


Derivative with two butterflies
===============================

The derivative is the same block built with two butterflies (``CONFIG=petalite_b2``). It holds 15
two-port SRAM macros and 46,506 cells from synthesis in a die of 2,981.76 x 1,988.28 um, with the
core inset as in the released block, by 16.80 um at the west and east edges and by 11.34 um at the
south and north edges. Signals are routed on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry
only the supply grid. It comes in two revisions, each with its own views: ``petalite_b2`` is the
base revision, and ``petalite_b2_eco`` is its hold and transition ECO, with 60 ps of hold
uncertainty and a 0.8 ns transition limit as in the released ECO revision. There is no 125 MHz
grade. Ports, register map, resets, the LEF's antenna data and the rules for connecting to the
block are those of the released block, and the chapters above apply wherever this one gives no
other figure.

Every figure in this chapter comes from the build of d72ab63's scripts (run record
runs/2026-12-27-derivative-floorplan.rst). Sign-off passes on both revisions of that build, also
with ``--release``. The later build of c243144's scripts, placed timing-driven, fails sign-off's
clock slew check, so this chapter stays on the earlier build. The derivative is not released yet, and the base revision's delivered views
fall under the specification's setup floor at the slow corner (Views, below).
``python3 scripts/integration_figures.py BUILD --config petalite_b2`` prints every figure of this
chapter from a build folder, and fails if a report is missing.


Outline and pins
----------------

The derivative has the released block's 211 signal pins, in the same 34 groups with the same
edges, layers and directions. Each pin is a 0.20 x 0.72 um rectangle on the die edge, at least two
routing tracks from its neighbour. Pin placement follows the logic, so every group sits at another
position along its edge than in the released block. Take the exact position of each bit from the
derivative's LEF. The ECO revision's LEF has the same pins at the same places as the base's.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 46 26

   * - Edge
     - Layer
     - Pins
     - Ports
     - Pin centres (um)
   * - west
     - Metal3
     - 49
     - ``s_sample_*``, ``core_clk``, ``core_rst_n``
     - y = 921.48 to 1,067.64
   * - north
     - Metal2
     - 144
     - ``s_axi_*``, ``m_report_*``, ``axi_clk``, ``axi_rst_n``, ``occasion_strobe``, ``irq``
     - x = 38.40 to 613.44
   * - south
     - Metal2
     - 18
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - x = 37.44 to 554.88
   * - east
     - none
     - 0
     - none
     - none

The LEF obstructs all seven routing layers from the origin to x = 2,966.545 um, the extent of the
layout. The 15.215 um strip between there and the east edge is open in the LEF and empty in the
layout, as the released block's strip is.


Clocks
------

The derivative has the released block's clocks and constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Clock
     - Port
     - Period
     - Source
   * - ``core_clk``
     - ``core_clk``, west
     - 8.5106 ns (117.5 MHz)
     - Chip clock
   * - ``axi_clk``
     - ``axi_clk``, north
     - 17.0212 ns (58.75 MHz)
     - ``core_clk`` divided by 2 outside the block, rising edges aligned
   * - Shift clock
     - both ports
     - 40 ns (25 MHz)
     - Tester, in the ``shift`` mode, same edge on both ports

The tree is deeper than the released block's, and each clock reaches the registers 0.6 to 0.7 ns
later at the slow corner. Treat each clock port as a sink with the insertion delay below, which is
the mean arrival at the block's registers from the port, measured by sign-off with cell Liberty
revision 0.1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean insertion delay
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, 6,301 registers, base
     - 3.076 ns
     - 1.915 ns
     - 1.282 ns
   * - ``core_clk``, ECO
     - 3.075 ns
     - 1.915 ns
     - 1.282 ns
   * - ``axi_clk``, 128 registers, base
     - 3.078 ns
     - 1.973 ns
     - 1.379 ns
   * - ``axi_clk``, ECO
     - 3.078 ns
     - 1.974 ns
     - 1.380 ns

In the flow's report of the final layout (revision 0.1.4), the port registers of ``core_clk`` lie
within 0.131 ns of its mean at the slow corner, and those of ``axi_clk`` within 0.134 ns. The
standalone constraints of each corner count the port delays from the clock at the block's pins,
through the latency of a register near the mean, which the flow measures with revision 0.1.4.
Each port's window opens at the early latency and closes at the late one:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Latency early / late (ns)
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, base
     - 2.893 / 3.257
     - 1.795 / 2.034
     - 1.200 / 1.363
   * - ``core_clk``, ECO
     - 2.888 / 3.261
     - 1.794 / 2.035
     - 1.200 / 1.362
   * - ``axi_clk``, base
     - 2.917 / 3.284
     - 1.865 / 2.110
     - 1.300 / 1.478
   * - ``axi_clk``, ECO
     - 2.917 / 3.284
     - 1.866 / 2.110
     - 1.301 / 1.479

The paths between the two domains are timed as synchronous paths with both ports at the same
arrival, so any skew that the chip adds between the two clock ports comes off their hold slack.
The derivative leaves less room for it than the released block:

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - ``axi_clk`` at its port, against ``core_clk``
     - Base
     - ECO
     - Limited by
   * - Later
     - 0.107 ns
     - 0.086 ns
     - Hold from ``core_clk`` to ``axi_clk``, fast corner
   * - Earlier
     - 0.157 ns
     - 0.138 ns
     - Hold from ``axi_clk`` to ``core_clk``, fast corner

These figures are the hold slack between the domains in each revision's views with cell Liberty
revision 0.1.4, and already include the revision's hold uncertainty.


Port timing
-----------

The port budgets are those of the released block, as a share of each clock's period. Every
minimum external delay is 0, and the port environment (a sg13g2_buf_4 driving each input, 20 fF
on each output) is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 10 12 14

   * - Interface
     - Ports
     - Clock
     - Budget
     - ``func`` (ns)
     - ``shift`` (ns)
   * - Sample stream
     - ``s_sample_*``
     - ``core_clk``
     - 65%
     - 5.532
     - 20.0
   * - Report stream
     - ``m_report_*``
     - ``core_clk``
     - 45%
     - 3.830
     - 20.0
   * - Strobe, interrupt
     - ``occasion_strobe``, ``irq``
     - ``core_clk``
     - 50%
     - 4.256
     - 20.0
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 40%
     - 6.809
     - 20.0
   * - Scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 50%
     - 4.255
     - 20.0
   * - Scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 50%
     - 8.511
     - 20.0
   * - Resets
     - ``core_rst_n``, ``axi_rst_n``
     - none
     - bound
     - 8.5106
     - 20.0

Each reset is bounded from its port to every flip-flop it clears, to one ``core_clk`` period in
the ``func`` mode and to half a shift period in the ``shift`` mode, and has no hold check. Beyond
these budgets the views leave the following slack at each group of ports, in the ``func`` mode
with cell Liberty revision 0.1.4. Each figure is the worst port of the group.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Setup / hold slack (ns)
     - Slow
     - Typical
     - Fast
   * - Sample stream, base
     - 0.552 / 0.743
     - 1.428 / 0.403
     - 1.922 / 0.215
   * - Sample stream, ECO
     - 0.548 / 0.719
     - 1.427 / 0.382
     - 1.923 / 0.196
   * - Report stream, base
     - 0.794 / 0.556
     - 2.185 / 0.311
     - 2.976 / 0.170
   * - Report stream, ECO
     - 0.790 / 0.531
     - 2.184 / 0.289
     - 2.978 / 0.150
   * - Strobe, interrupt, base
     - 2.189 / 0.528
     - 2.892 / 0.307
     - 3.280 / 0.194
   * - Strobe, interrupt, ECO
     - 2.186 / 0.513
     - 2.892 / 0.289
     - 3.281 / 0.173
   * - AXI4-Lite, base
     - 6.795 / 0.346
     - 7.980 / 0.193
     - 8.680 / 0.108
   * - AXI4-Lite, ECO
     - 6.794 / 0.326
     - 7.980 / 0.173
     - 8.680 / 0.088
   * - Scan chains 0 to 6, base
     - 1.158 / 0.460
     - 2.233 / 0.250
     - 2.816 / 0.122
   * - Scan chains 0 to 6, ECO
     - 1.155 / 0.437
     - 2.233 / 0.229
     - 2.817 / 0.103
   * - Scan chain 7, base
     - 6.120 / 0.971
     - 6.945 / 0.562
     - 7.392 / 0.322
   * - Scan chain 7, ECO
     - 6.120 / 0.951
     - 6.944 / 0.542
     - 7.391 / 0.302
   * - Resets, base
     - 7.727 / none
     - 8.065 / none
     - 8.244 / none
   * - Resets, ECO
     - 7.728 / none
     - 8.066 / none
     - 8.244 / none

With revision 0.1.3 the same ports read between 0.002 ns less and 0.147 ns more setup slack, and
0.016 to 0.051 ns more hold slack, in both revisions. The sample stream leaves the least setup
slack, so drive it from flip-flops close to the west edge. The unread inputs
(``s_axi_wdata[31:25]``, ``s_sample_tdata[0]`` and ``s_sample_tdata[16]``) and the constant outputs
(``s_axi_bresp[0]``, ``s_axi_rresp[0]``, ``s_axi_rdata[28]``, ``s_axi_rdata[29]`` and
``s_axi_rdata[31]``) have no timed path.


Supplies
--------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, as in the released block, and the block has no
ring. The straps are 4 um wide and run from x = 16.80 um to 2,964.96 um, with ``VDD`` and ``VSS``
alternating every 50.40 um.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 10 20 14 14 12

   * - Net
     - Layer
     - Straps
     - Width (um)
     - x (um)
     - First y (um)
     - Last y (um)
     - Pitch (um)
   * - ``VDD``
     - TopMetal2
     - 19
     - 4.00
     - 16.80 to 2964.96
     - 86.94
     - 1901.34
     - 100.80
   * - ``VSS``
     - TopMetal2
     - 20
     - 4.00
     - 16.80 to 2964.96
     - 36.54
     - 1951.74
     - 100.80

The grid below the pins is the released block's, over the larger core. Pitches are between
lines of the same net.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 16 32

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Lines, ``VDD`` / ``VSS``
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - 7.56
     - 260 / 261
     - Rails along the cell rows
   * - Metal5
     - horizontal
     - 2.00
     - 20.00
     - 58 / 58
     - Straps over the SRAMs, to their Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.00
     - 100.80
     - 29 / 29
     - Straps from the rails to TopMetal2
   * - TopMetal2
     - horizontal
     - 4.00
     - 100.80
     - 19 / 20
     - The block's supply pins

Connect the straps on TopMetal2 as described for the released block. The block's static drop
budget is 2.5% of the supply. Sign-off measured 0.129% (1.55 mV) inside the base revision and
0.128% (1.54 mV) inside the ECO revision, with the workload's activity (23.90 and 23.92 mW, cell
Liberty revision 0.1.3).


Views
-----

Each revision delivers the released block's set of views under the same file names, written by
the flow into ``build/petalite_b2`` and ``build/petalite_b2_eco``, and derived as described under
Views for the released block.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - View
     - File
     - One per
   * - GDS
     - ``6_final.gds``
     - revision
   * - LEF
     - ``petalite.lef``
     - revision
   * - Netlist
     - ``6_final.v``
     - revision
   * - SPEF
     - ``6_final_slow.spef``, ``_typ``, ``_fast``
     - corner
   * - Liberty
     - ``petalite_slow.lib``, ``_typ``, ``_fast``, ``func`` mode only
     - corner
   * - SDC
     - ``petalite_func_slow.sdc`` to ``petalite_shift_fast.sdc``
     - mode and corner

The flow and the delivered views time with the kit's current standard-cell Liberty, revision
0.1.4 of 4 November 2025. Sign-off reads the flow platform's copy, revision 0.1.3 of 13 June 2025.
``make views-check CONFIG=petalite_b2`` times each view with both revisions and prints them side by
side. The worst slacks of the views are (setup / hold, ns):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Revision 0.1.4
     - Slow
     - Typical
     - Fast
   * - Base, ``func``
     - 0.229 / 0.165
     - 1.428 / 0.101
     - 1.922 / 0.049
   * - Base, ``shift``
     - 12.708 / 0.165
     - 15.650 / 0.101
     - 17.218 / 0.049
   * - ECO, ``func``
     - 0.520 / 0.169
     - 1.427 / 0.090
     - 1.923 / 0.050
   * - ECO, ``shift``
     - 12.700 / 0.169
     - 15.649 / 0.090
     - 17.223 / 0.050

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Revision 0.1.3
     - Slow
     - Typical
     - Fast
   * - Base, ``func``
     - 0.480 / 0.237
     - 1.458 / 0.142
     - 1.945 / 0.079
   * - Base, ``shift``
     - 12.723 / 0.237
     - 15.677 / 0.142
     - 17.238 / 0.079
   * - ECO, ``func``
     - 0.578 / 0.217
     - 1.457 / 0.122
     - 1.946 / 0.059
   * - ECO, ``shift``
     - 12.716 / 0.217
     - 15.673 / 0.122
     - 17.243 / 0.059

Sign-off gives 0.480 / 0.237, 1.481 / 0.142 and 1.962 / 0.079 ns for the base's ``func`` mode,
and 0.578 / 0.217, 1.481 / 0.122 and 1.962 / 0.059 ns for the ECO revision. With revision 0.1.3
the views match sign-off at the slow corner and lie 0.016 to 0.024 ns of setup under it at typical
and fast. Every view of both revisions keeps setup and hold above zero. With revision 0.1.4,
however, the base revision's views keep only 0.229 ns of setup at the slow corner, under the
specification's floor of 0.27 ns, which the ECO revision's views keep (0.520 ns). Over sign-off's
100 worst setup endpoints at the slow corner, the views with revision 0.1.4 read 0.129 ns worse on
average and 0.251 ns at most on the base revision, and 0.056 ns and 0.236 ns on the ECO revision.
Time the block with the revision of the cell Liberty that the rest of your chip uses.
``make views-sdc-check CONFIG=petalite_b2`` matched every standalone SDC of both revisions to its
source within 0.1 ps.


Differences from the released block
-----------------------------------

The released figures are those of the chapters above.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Released block
     - Derivative
   * - Die
     - 2,817.12 x 1,878.66 um
     - 2,981.76 x 1,988.28 um, core inset unchanged
   * - Open strip at the east edge
     - 7.055 um
     - 15.215 um
   * - Butterflies and band
     - One butterfly in the 260 um channel between the transform macros
     - Two butterflies in a 492.61 um band between the transform macros' pin rows
   * - SRAM macros
     - 13
     - 15
   * - Cells from synthesis
     - 39,306
     - 46,506
   * - Pins
     - 211 pins in 34 groups
     - Same groups, edges, layers and pin size, at other positions
   * - Clocks
     - 117.5 MHz, and a 125 MHz grade
     - 117.5 MHz only
   * - Mean insertion at slow, ``core_clk`` / ``axi_clk``, revision 0.1.3
     - 2.445 / 2.348 ns
     - 3.076 / 3.078 ns (base)
   * - Allowed port skew, later / earlier, revision 0.1.4
     - 0.170 / 0.187 ns (base)
     - 0.107 / 0.157 ns (base), 0.086 / 0.138 ns (ECO)
   * - TopMetal2 straps, ``VDD`` / ``VSS``
     - 18 / 19
     - 19 / 20, same width and pitch
   * - Static drop, workload power
     - 0.096%, 23.89 mW
     - 0.129%, 23.90 mW (base)
   * - Views' setup at slow, base, revision 0.1.4
     - 0.515 ns
     - 0.229 ns
