Antennas on nets with an SRAM pin
=================================

The base built at 519d581 (runs/2026-12-29-reset-crossing-signoff.rst) passes sign-off's antenna
check and the flow's ``check_antennas``, but the own antenna probe at a cumulative ratio of 200
flags one gate, the input of ``place17921`` (buf_1) at 230.9. This record finds the cause on that
build's databases and GDS, gives the fix of 5ede88f, and builds the base, its ECO and the grade
again with it.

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
The earlier records said that it credits a driver that only a higher metal joins; on this gate it
does not (Metal3 is checked against 200, with no diffusion). In the design's two SRAM masters,
ten inputs each join at Metal3 (two address bits of each port and the BIST pins); the others join
at Metal2, where only the inner metal is missing.

Fix, 5ede88f
------------

``macro_net_gates`` (flow/antennas.tcl) models the deck on every net that has an SRAM pin and a
cell input. It cuts the routed wire into shapes, joins them level by level through the vias made
by then, adds each cell pin's Metal1 and each SRAM pin's inner metal, joins each pin's gate and
diffusion at the level that the kit's LEF gives (the kit's LEFs are read, not the lowered copy),
and sums each cell input's ratio over the levels that no diffusion reaches.
``repair_routed_antennas``, which detailed routing, both repair rounds and the ECO run, calls it
in each round next to ``check_antennas``: every input over 180 (the same 10% margin) gets a
diode on the nearest free site within 40 um (``add_gate_diodes``), its net's wire is dropped and
routed again through incremental global routing, and the stage stops with an error if an input
is left over 200 after the rounds. The ECO's list step leaves the build for eco/diode_list.tcl.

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

The model reads 2.1 to 3.5 above the deck: it counts the overlaps of wire ends and via pads
twice. Two more deck gates lay within 1.5 um of a flop's ``D`` pin on an SRAM data net, but they
are the flops' ``SCD`` inputs, on scan nets. On the derivative's final databases (build of
9e7b759, base and ECO) the model's highest input is ``max_length11217/A`` at 163.8; on the ECO of
7dd34ad, 161.9.

The stop was seen to fail once: ``repair_routed_antennas`` with no rounds, on 5_4_repair.odb of
the build of 519d581, in a scratch script that caught and printed the error::

   gate antennas: place17921/A on net26540, cumulative ratio 234.4 at Metal3
   detailed route: 0 diodes added on routed wires, 0 nets left within 10% of the limit, 0 over it; 1 cell inputs on SRAM nets within it, 1 over it
   STOPPED: detailed route: 1 cell inputs on SRAM nets over the antenna limit after 0 rounds

OpenROAD's checker, at the margin, found nothing there.
