Antennas on nets with an SRAM pin
=================================

The base built at 519d581 (runs/2026-12-29-reset-crossing-signoff.rst) passes sign-off's antenna
check and the flow's ``check_antennas``, but the own antenna probe at a cumulative ratio of 200
flags one gate, the input of ``place17921`` (buf_1) at 230.9. This record finds the cause on that
build's databases and GDS, gives the fix (5ede88f, then e2d1e90), and builds the base, its ECO
and the grade again with it.

The gate
--------

``net26540`` runs from ``wire26551`` (buf_4) to ``place17921/A`` and to ``B_ADDR[2]`` of bank 3's
imaginary SRAM (RM_IHPSG13_2P_512x32_c2_bm_bist), as 6_final.def routes it:

- the driver's Metal1 pin, Via1, 6 um of Metal2, Via2, 54 um of Metal3, then a Metal4 jumper of
  2.4 um over a gap in the Metal3;
- past the jumper, 117 um of Metal3, Via2, and a 75 um Metal2 trunk down to the gate;
- from the trunk's foot, Metal2 and Metal1 to the SRAM pin, a Metal2 port at the macro's edge.

The gate and the SRAM pin therefore share a piece of the net made of Metal1 to Metal3 that the
driver's diffusion reaches only through the jumper's Metal4.

What each model counts
----------------------

The probe's report (Ant.b_Metal3) and ``check_antennas -verbose -net net26540`` on 6_final.odb,
for ``place17921/A``, whose gate area is 0.1807 um2 (kit LEF)::

   deck:   m1_ratio 0.72  m2_ratio 164.65  m3_ratio 65.55  sum_m1_m3 230.91  has_diode 0
   router: Metal2 PAR 54.31  Metal3 PAR 76.83  CAR 131.14 (required 200)
           Metal4 CAR 132.96 (required 28272, diffusion joined)

Both see the driver's diffusion first at Metal4. They differ in what the piece below holds:

- The kit's LEF gives the SRAM input ``ANTENNAGATEAREA 0.20085 LAYER Metal3``: its gate joins
  the pin inside the macro at Metal3. The router's Metal2 figure, 54.31, fits the routed Metal2
  (16.4 um2) over 0.1807 plus 0.1250 um2, the lowered SRAM gate area of the database's LEF copy
  (flow/sram_antennas.tcl), within 2%: it shares the Metal2 with a gate that is not joined there.
- The LEF gives 13.08 um2 of Metal2 and 1.52 um2 of Metal3 inside the macro behind the pin
  (``ANTENNAPARTIALMETALAREA``), which the GDS has on the net and the router does not read. The
  deck's Metal2 is 164.65 x 0.1807 = 29.8 um2: 16.4 um2 routed plus the macro's 13.1. Its Metal3
  is 65.55 x (0.1807 + 0.2009) = 25.0 um2: 23.4 routed plus 1.5.

So the router's checker credits the SRAM's gate a level early and leaves out the macro's metal.
The reset-crossing sign-off record and the design review said that it credits a driver that
only a higher metal joins; on this gate it does not (Metal3 is checked against 200, with no diffusion). In the design's two SRAM masters,
ten inputs each join at Metal3 (two address bits of each port and the BIST pins); the others join
at Metal2, where only the inner metal is missing.

Fix
---

``macro_net_gates`` (flow/antennas.tcl) models the deck on every net that has an SRAM pin and a
cell input. It cuts the routed wire into shapes, joins them level by level through the vias made
by then, adds each cell pin's Metal1 and each SRAM pin's inner metal, joins each pin's gate and
diffusion at the level that the kit's LEF gives (the kit's LEFs are read, not the lowered copy),
and sums each cell input's ratio over the levels that no diffusion reaches.

The first form, 5ede88f, called it inside ``repair_routed_antennas`` in each round next to
``check_antennas``, joined a diode to each input over 180 and routed again in the same session.
Its build (clean clone of 5ede88f, databases of the build of 519d581 up to 5_1_grt.odb, ``make
signoff-built THREADS=10``) put ``gate_diode_0`` beside ``place17921/A`` in the first round of
detailed routing, and the model then read no input over 180. But the detailed route that
followed routed ``net26540`` again without the diode's pin: the routed wire ends at the buf_1's
pin, 6_final_fast.spef lists three pins of the net and not the diode, and every one of the 15
timing views of the base failed::

   # FAIL parasitics: wire26551/X drives a load but has none
   # FAIL parasitics: gate_diode_0/A drives a load but has none

The model's next check found the net routed and under 180, and did not look for pins that the
wire misses. That build was stopped at the views.

The form of e2d1e90 places the model's diodes where the flow already places new cells: each
repair round and each ECO round calls ``place_gate_diodes`` before its first detailed route, and
legalizes and routes the diodes with its own new cells, as the ECO of 7dd34ad did with its
listed diode. At the end of every routing stage the model checks every net of its kind, stops
on a net without a detailed route or on a pin that the routed wire does not reach (0 such pins
on the LVS-clean final databases of 519d581 and 9e7b759; on the 5_route.odb of the 5ede88f
build it found ``gate_diode_0/A``), and in the stages whose database the finish reads, the
second repair round and the ECO's second round, stops on an input over 200. Detailed routing
itself only reports the model's inputs, for the first repair round to mend. The ECO's list step
leaves the build for eco/diode_list.tcl.

Model against the deck
----------------------

On 6_final.odb of the build of 519d581, the model took 1.6 s over 568 nets. A copy of the probe's
deck with the Ant.b limit lowered to 100 (scratch, outside the repository) listed 423 gates on
the same GDS. Every cell input on those 568 nets that either lists over 100:

=====================  ========  ======  ======
input                  net       deck    model
=====================  ========  ======  ======
``place17921/A``       net26540  230.9   234.4
``place19321/A``       net26596  158.9   161.9
``place16629/A``       net26080  126.7   128.8
``place17932/A``       net26501  101.1   103.4
``place16572/A``       net26124  100.5   103.5
=====================  ========  ======  ======

The model reads 2.1 to 3.5 above the deck, most likely because it counts the overlaps of wire
ends and via pads twice; this was not checked shape by shape. Two more deck gates lay within 1.5 um of a flop's ``D`` pin on an SRAM data net, but they
are the flops' ``SCD`` inputs, on scan nets. On the derivative's final databases (build of
9e7b759, base and ECO) the model's highest input is ``max_length11217/A`` at 163.8; on the ECO of
7dd34ad, 161.9.

The stop was seen to fail once: ``repair_routed_antennas`` of e2d1e90 with no rounds and as a
last stage, on 5_4_repair.odb of the build of 519d581, in a scratch script that caught and
printed the error::

   detailed route: 0 diodes added on routed wires, 0 nets left within 10% of the limit, 0 over it
   gate antennas: 568 routed nets with an SRAM pin and a cell input, 1 inputs over 200.0, 0 pins that the wire does not reach
   gate antennas: place17921/A on net26540, cumulative ratio 234.4 at Metal3
   STOPPED: detailed route: 1 cell inputs on SRAM nets over the antenna limit

OpenROAD's checker, at the margin, found nothing there.

Build of e2d1e90
----------------

A clean clone of e2d1e90 took the databases of the build of 519d581 up to 5_1_grt.odb, whose
RTL and scripts are the same up to that stage, and ran ``make signoff-built THREADS=10
SIGNOFF_ARGS="--record -j 6"`` from detailed routing on. The model's lines in the stage logs::

   5_route     (report only)  gate antennas: place17921/A on net26540, cumulative ratio 234.4 at Metal3
   5_3_repair  (before route) gate antennas: gate_diode_0 at (2427.84, 1587.60) um in ROW_417, beside place17921/A
               (end)          gate antennas: 568 routed nets with an SRAM pin and a cell input, 0 inputs over 200.0, 0 pins that the wire does not reach
   5_4_repair  (before route) 0 inputs over 180.0; (end) 0 inputs over 200.0, 0 pins that the wire does not reach
   ECO, both rounds           0 inputs over 180.0 before the route; 0 over 200.0 and 0 unreached pins at the end

On the first repair round's database the model puts ``place17921/A`` under 100; its highest
input there is ``place19321/A`` at 161.9. OpenROAD's repair added 70, 7 and 3 diodes in the three
routing stages, and 1 in the ECO's first round. The flow's timing at 8.0 ns on 6_final: setup
+0.148 ns at slow, hold +0.231 / +0.069 ns (the build of 519d581: +0.146, +0.231 / +0.069).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Sign-off with ``--record``
     - Setup; hold at slow / typical / fast (ns)
   * - ``petalite``
     - SIGNOFF PASS (28 passed)
     - +0.705 / +1.640 / +2.052; +0.264 / +0.153 / +0.080
   * - ``petalite_eco``
     - SIGNOFF PASS (29 passed)
     - +0.706 / +1.640 / +2.052; +0.240 / +0.133 / +0.061
   * - ``petalite_eco_125``
     - SIGNOFF PASS (29 passed)
     - +0.196 / +1.129 / +1.542 at 8.0 ns; hold as the ECO

Clock slew at typical 97.4 ps, static IR drop 0.117% (0.125% for the grade), power 23.88 mW
(25.41 mW at 8.0 ns). The ECO added 95 cells: 85 buf_4, 2 buf_8 and 3 dlygate4sd3_1 in its first
round, 3 buf_4 and 1 dlygate4sd3_1 in its second, and one diode of its antenna repair, 0.17% of
the base's cells, none removed, resized or
moved, tree, flops and SRAMs in place (``eco_check``: PASS). Every own check passed on both
databases, among them::

   antenna probe: PASS (no ratio over 200)        (base, make own-checks)
   antenna probe: PASS (no ratio over 200)        (ECO, make own-checks on its database)
   clock_insertion: slow: crossing means differ by 0.032 ns (limit 0.150 ns): ok

The delivered views, kit Liberty, setup at slow / typical / fast: base +0.658 / +1.597 /
+2.020 ns, ECO +0.644 / +1.594 / +2.016 ns, grade +0.133 / +1.084 / +1.506 ns; hold at fast
+0.069 and +0.050 ns.

``signoff run --release``, each in a run of its own with its own ``--out``::

   SIGNOFF PASS petalite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS petalite_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS petalite_eco_125: 30 passed; not applicable: lock, rebuilt, levels, faults

Stage times at 10 threads: 5_route 1,300 s, repair rounds 687 s and 745 s, 6_final 68 s, ECO
rounds 760 s and 377 s.
