Antenna margin of the routing stages
====================================

The release build of e25d75c passes sign-off's antenna check and the flow's ``check_antennas``
on both databases, but the own antenna probe at a cumulative ratio of 200 flags two gates on
both: 201.3 near (2105.6, 1251.8) um and 200.1 near (644.5, 1321.4) um. The figures below come
from that build's databases and GDS (base and ECO), read with ``scripts/antenna_compare.py``,
``check_antennas -verbose -net`` and a scratch copy of the probe's deck whose Ant.b limit was
lowered to 100 so that it lists the gates under 200 too. The probe itself, its deck and its
limit were not changed.

The two gates
-------------

=====================  ==============================  ==============================
                       ``_70907_/A1``                  ``clock_balance_delay23894/A``
=====================  ==============================  ==============================
cell                   mux2_2 (bank 3 read address)    buf_2 (clock delay buffer)
net                    ``net23623``                    ``net23797`` (``core_clk`` tree)
driver                 ``max_length23634`` (buf_4)     ``wire23808`` (buf_16)
other loads            ``detour_1521513/A`` (buf_4)    ``clkbuf_3_3__f_core_clk/A``
routed length (um)     M2 7, M3 90, M4 215, M5 68      M3 167, M4 215, M5 149
driver joins at        Metal5                          Metal5
diodes on the net      none                            none
=====================  ==============================  ==============================

In both nets the Metal4 wire reaches the gates through Metal3 before the driver's diffusion
joins through Metal5, so the gates collect the charge of Metal1 to Metal4 alone. The per-layer
ratios of the deck and of OpenROAD's checker on ``_70907_/A1``::

    deck (Ant.b_Metal4): m1_ratio 2.270  m2_ratio 0.645  m3_ratio 8.333  m4_ratio 190.031  sum_m1_m4 201.279
    check_antennas:      Metal2 PAR 0.65  Metal3 PAR 8.33  Metal4 PAR 190.03  CAR 199.01 (required 200.00)
                         Metal5 CAR 224.15 (required 28272.00, diffusion joined)

The routed wires give the same ratio on every layer in both checkers. The deck also counts the
Metal1 inside the cell's own input pin, which OpenROAD's checker leaves out, since the kit's LEF
gives the pins no partial metal area. That Metal1 is all of the difference.

Ten highest gates
-----------------

``scripts/antenna_compare.py`` takes the deck's ten highest gates, finds the pin under each and
prints the checker's cumulative ratio on the layers that no diffusion reaches yet. The base and
the ECO give the same ten, and the same figures:

=============================================  ========  ======  ======  ==========  ===========
pin                                            cell      deck    router  difference  deck Metal1
=============================================  ========  ======  ======  ==========  ===========
``_70907_/A1``                                 mux2_2    201.28  199.01  2.27        2.27
``clock_balance_delay23894/A``                 buf_2     200.08  199.39  0.69        0.69
``u_magnitude_gate.u_gate/GATE`` (normalizer)  slgcp_1   198.31  197.10  1.21        1.21
``place18697/A``                               buf_2     197.68  196.99  0.69        0.69
``wire23045/A`` (``cell_id[1]``)               buf_2     197.57  196.88  0.69        0.69
``_70957_/A1``                                 mux2_2    197.53  195.26  2.27        2.27
``g_bank[1].product_real[16]`` D               sdfrbp_1  196.87  195.92  0.95        0.95
``_42322_/A``                                  inv_1     194.54  194.11  0.43        0.43
``wire26220/A``                                buf_4     193.68  193.10  0.58        0.59
``wire22335/A``                                buf_4     193.45  192.86  0.59        0.59
=============================================  ========  ======  ======  ==========  ===========

In the kit's LEF, the Metal1 of an input pin comes to at most 4.3 of a ratio of 200 on the 54
cells of this layout (a22oi_1 ``A1``), and 7.5 on any cell of the kit (sighold). The deck listed
443 gates over 100 on the base and 450 on the ECO.

Cause
-----

Three things come together:

- The routed repair (``repair_routed_antennas`` in flow/antennas.tcl, after detailed routing, in
  each repair round and in the ECO) stopped as soon as ``check_antennas`` found nothing, at the
  kit's limit of 200 and with no margin. The gates above end between 192.9 and 199.4 in the
  checker's model, just under the limit, since each routing stage repairs a net only up to it.
- The checker's model lies 0.4 to 2.3 under the deck on this layout, because it leaves out the
  pins' own Metal1.
- A ratio margin does not help on routed nets. On 5_4_repair.odb of the base,
  ``repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10`` found 0 violations, and
  so did margins of 5, 60 and 95. The global-routing stage's margin of 10% is applied to the
  global routes, which detailed routing then changes.

Nothing routes a net again after the last repair. The two gates passed the checker at every
stage and the probe failed on the GDS.

Fix
---

``repair_routed_antennas`` now lowers every routing layer's cumulative ratio to 90% of the kit's
(``route_antenna_margin``, 10) for as long as it repairs. ``check_antennas`` and
``repair_antennas`` both act on the lower limit, which covers the pins' Metal1 on every cell of
the kit with room to spare. The kit's limits are put back before the database is written, and
the stage's antenna report lists the nets left within the margin. The same procedure serves
detailed routing, both repair rounds and the ECO. On 5_4_repair.odb of the e25d75c build the
lower limit found 36 nets and ``repair_antennas`` added 41 diodes in one round, where
``-ratio_margin`` had found none.

Trial
-----

The trial ran the flow of 4021104 from the e25d75c build's 5_1_grt.odb at 12 threads, through the
final report, and the probe on its GDS::

    detailed route: antenna repair round 1, 49 nets within 10% of the limit
    detailed route: antenna repair round 2, 1 nets within 10% of the limit
    detailed route: 56 diodes added on routed wires, 0 nets left within 10% of the limit, 0 over it
    (first repair round)  32 diodes added on routed wires, 0 nets left within 10% of the limit, 0 over it
    (second repair round)  1 diodes added on routed wires, 0 nets left within 10% of the limit, 0 over it
    antenna probe: .../antenna_probe/antenna.lyrdb, 0 gates flagged

The scratch deck with the limit at 100 puts the highest gate at 180.4 (``wire22565/A``, buf_4,
checker 179.86). Of the ten highest, nine are cell pins 0.54 to 0.72 over the checker, and one
(178.3) lies inside search memory 0, behind one of its input pins.

============================  ===========  ======================
                              e25d75c      trial of 4021104
============================  ===========  ======================
probe, gates over 200         2            0
highest deck ratio            201.3        180.4
diodes on the base            76           127
core spread, slow (ns)        0.390        0.368
setup WNS at 8.0 ns (flow)    +0.159       +0.004
hold WNS slow / fast (flow)   +0.201 /     +0.187 / +0.067
                              +0.063
5_route, 5_3 and 5_4 (s)      1,024, 810,  1,340, 1,584, 662
                              450
============================  ===========  ======================

The extra routing rounds cost about 22 minutes of the flow at 12 threads. The flow's setup slack
at 8.0 ns fell from +0.159 to +0.004 ns on the accumulator's saved operands
(``operand_previous[30]`` to ``imag_save[27]``). In the e25d75c build that path stood at
-0.002 ns before the second repair round, which resized one cell on it and ended at +0.159; in
the trial it stood at +0.004, and the round, which repairs setup below zero only, left it. The
ECO was not run on the trial.

Release build
-------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran in a clean clone of d0f1cf2 with an empty
build folder and an empty ``signoff/pending``, and ended with exit status 0. The databases up to
5_1_grt.odb are byte-identical to the e25d75c build's, and 5_route.odb and 6_final.odb to the
trial's, so the base is the trial's layout. ::

    SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS petalite_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_check: 68 added, 0 removed, 0 resized, 0 moved; 0.12%, limit 3.00%; PASS
    antenna probe: /work/rel23/build/checks/antenna_check/antenna.lyrdb, 0 gates flagged
    antenna probe: /work/rel23/build/checks_eco/antenna_check/antenna.lyrdb, 0 gates flagged

Every own check passed on both databases: scan shift, four-state, hold cells (1.98% and 1.99%),
outline, TopMetal2 spacing, clock slew, clock insertion, bank forwarding and the antenna probe at
200. The ECO's routed antenna repair added 1 diode, so the base holds 127 diodes and the ECO 128,
51 and 52 more than the e25d75c build.

=================================  ====================  ====================  ====================
slow / typical / fast (ns)         ``petalite``          ``petalite_eco``      ``petalite_eco_125``
=================================  ====================  ====================  ====================
setup, sign-off                    +0.699/+1.777/+2.139  +0.707/+1.777/+2.139  +0.197/+1.267/+1.628
hold, sign-off                     +0.238/+0.141/+0.085  +0.215/+0.124/+0.065  +0.215/+0.124/+0.065
setup, views                       +0.515/+1.738/+2.108  +0.528/+1.737/+2.109  +0.017/+1.227/+1.599
hold, views                        +0.187/+0.104/+0.067  +0.171/+0.087/+0.051  +0.171/+0.087/+0.051
core spread, slow (own check)      0.368                 0.372                 the ECO's
=================================  ====================  ====================  ====================

Against the e25d75c build, sign-off's setup and hold moved by at most 0.011 ns on every
configuration and corner, the grade's setup went from +0.186 to +0.197 ns, and power stayed at
23.89 mW (25.41 to 25.42 mW on the grade). The views' setup at the slow corner fell from 0.670
to 0.515 ns (base) and from 0.157 to 0.017 ns (grade), on the accumulator's saved operands, the
path that the trial left at +0.004 ns in the flow at 8.0 ns. Over sign-off's 100 worst setup
endpoints at the slow corner the views now read 0.026 ns worse on average and 0.257 ns at most,
against 0.015 and 0.030 ns, because those operands are now among them; in the e25d75c build the
same endpoint already read 0.241 ns worse in the views (0.735 against 0.976 ns). The cause of that
difference was not traced. Every standalone SDC matched its source within 0.1 ps.

``signoff run --release`` ran on the three configurations in the same clone, against the
runs/signoff.csv that the build recorded::

    SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS petalite_eco_125: 31 passed; not applicable: rebuilt, levels, faults

All three passed every release bar with nothing open. The own antenna probe's pending row was
cleared in d0f1cf2, ahead of this run.
