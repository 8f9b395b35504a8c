Derivative petalite_b2, full pass from the tree stage
=====================================================

The first pass (2026-12-27-derivative-first-pass) stopped in its first repair round, and its
databases from 4_cts on predated the tree fix 6820169. This pass builds the derivative again from
its 3_place, in the first pass's clone updated to the commits named below, at 10 threads up to
the repair round and 8 threads from there:

- ``make route CONFIG=petalite_b2 THREADS=10`` from 4_cts, first at 3a6f7a9, then with the repair
  changes 4c609b6, a742127 and 21e7ae3 from 5_route on;
- ``make signoff-built CONFIG=petalite_b2 THREADS=8 SIGNOFF_ARGS=--record`` at 21e7ae3, which
  finishes the base, builds the ECO ``petalite_b2_eco`` with its views, runs sign-off on both and
  the own checks on both databases;
- ``signoff run --release`` on both configurations.

The synthesized netlist and 3_place are the first pass's. The changes after 3_place touch only
the routing stages, so the earlier databases were kept. make remade the three floorplan stages
once, after ``flow/settings.tcl`` changed, and was stopped in global placement. Every figure
below comes from this clone's build folder unless the text names another run.

Tree, global and detailed routing
---------------------------------

With 6820169 the tree stage no longer moves gated loads onto core taps, and it builds a slightly
different tree from the same 3_place.

=============  =====  =====  =====  ======  ========================  ====================
stage, slow    mean   min    max    spread  setup WNS / TNS at 8.0 ns  hold slow / fast
=============  =====  =====  =====  ======  ========================  ====================
4_cts          2.875  2.691  3.064  0.373   -0.018 / -0.034           +0.065 / +0.032
5_1_grt        2.999  2.781  3.184  0.403   -0.892 / -10.752          -0.083 / -0.053
5_route        2.803  2.540  3.194  0.654   -1.818 (extracted)        +0.041 / -0.087
5_3_repair     2.935  2.714  3.252  0.538   -3.244 / -128.062         +0.016 / +0.002
=============  =====  =====  =====  ======  ========================  ====================

Global routing took 715 s with no overflow and detailed routing 1,853 s, with 0 violations and 79
diodes. The routed core spread is 0.654 ns against 0.737 ns in the first pass, and hold on the
first extraction is now -0.087 ns at worst (first pass -0.160 ns).

The routed spread has one main cause. The branch from ``wire31006`` in the band at (1,931, 1,100)
to ``clkbuf_3_7__f_core_clk`` at (2,172, 1,297), in the gap north of transform memories 2 and 3,
routed 1,478 um for 434 um straight, 1,204 um of it on Metal5 round memory 2's west end. Bank 3,
transform memory 3 and part of butterfly 1 hang behind it and come 0.16 to 0.24 ns after the core
mean (bank 3 ``forward_address[8]`` +0.241 ns). The latest register, butterfly 1
``real_partial[24]``, is 0.392 ns late behind ``clkbuf_3_3__f_u_search.butterfly_clk[1]``, whose
net routed 743 um for 246 um. The first pass had the same branch at 1,439 um.

The first repair round
----------------------

The first round's incremental global route stalled as in the first pass: it turned off clock
non-default rules one net at a time on one thread (``GRT-0273``) and was stopped after 12 minutes
with three rules off. Two trials from this 5_route, run side by side, located the cause:

- The first round's placement-estimate pass repaired hold on estimates of every net, the clock
  nets included, which show the tree stage's arrivals. It found 475 endpoints under the margin
  just after the extracted pass had cleared them, and added 661 of the round's 1,582 hold buffers.
  With that pass left to a later round, the round changed 1,689 cells and rerouted 3,111 nets
  instead of 2,350 and 4,320. The incremental route still stalled in the same way.
- With every non-default rule taken off (416 nets) and ``-allow_congestion``, the incremental route
  ended 3 minutes later with 202 overflowed gcells. 182 of them lie between x = 2,059 and 2,318 um
  and y = 1,123 and 1,577 um, in and north of the gap between transform memories 2 and 3, and 17
  in the gap west of memory 2. Detailed routing then went from 15,205 violations to 4 in 64
  iterations, the four being shorts of one net to the Metal5 supply straps over memory 2.

The gap between memories 2 and 3 (x = 2,142 to 2,262 um, y = 1,124 to 1,397 um) holds 1,374 cells
with 22,898 um2 of its 32,760 um2 in 5_route, most of them repeaters, and all the band's traffic to
banks 2 and 3 crosses it. Part of butterfly 1 was placed north of the memories, in the gaps
between banks 2 and 3 (``imag_digits[1]`` at y = 1,295 um, others up to y = 1,522 um).

4c609b6 takes hold off the first round's estimate pass, and for the derivative only
(``reroute_without_clock_rules`` in ``flow/settings_petalite_b2.tcl``) clears the non-default
rules and allows overflow in the incremental route of each round and of the ECO. The antenna round
after such a route then stopped detailed routing with ``DRT-0352`` (congested guides), and a742127
takes the congestion mark off the guides before each such detailed route (311 guides in the first
round's antenna round). The round then ended in 1,502 s with 33 diodes and 8 router violations,
which are the same four Metal5 shorts to the supply straps over memory 2, each listed twice. They
lie on the net from ``wire35365`` in the gap to butterfly 1's ``difference_imag[14]`` at
(2,148, 1,280), just north of memory 2.

The rerouted nets cost setup. On the round's own extraction the worst path at 8.0 ns went from
-1.818 to -3.244 ns, with 181 failing endpoints and TNS -128.06 ns, the worst of them in
butterfly 1::

    imag_digits[1]/Q   3 pins   HPWL 247 um   routed 2,042 um (Metal3 1,372)
    wire35836/X        2 pins   HPWL 821 um   routed 1,611 um
    wire34648/X        2 pins   HPWL 916 um   routed 1,727 um (Metal5 1,130)
    wire35570/X        2 pins   HPWL 900 um   routed 1,638 um
    wire33421/X        2 pins   HPWL 676 um   routed 2,288 um (Metal5 1,472)

Each of those wires costs 0.5 to 0.7 ns at the slow corner. The flip-flop ``imag_digits[1]``
drives 0.357 pF at 1.134 ns of slew.

The second repair round added 367 and then 514 hold buffers and changed 1,870 cells, and its
incremental route again ended with overflow. Detailed routing stood at 22,504 violations after the
first iteration and 948 after 16, and at the tenth 856 of its 1,066 violations were Metal4
shorts to the supply pins of banks 2 and 3 (x = 1,900 to 2,450 um, y = 1,400 to 1,600 um): the
global route had sent nets over the banks. The round was stopped, and 21e7ae3 has the derivative
keep its first round's routes (``REPAIR_ROUNDS`` = 1), so that its base has no hold repair on the
first round's estimates.

Final database
--------------

``6_final`` (fill, 55.5 s) reads the same as 5_3_repair::

    6_final slow: setup WNS -3.244 ns, TNS -128.062 ns, hold WNS 0.016 ns
    6_final fast: setup WNS 1.467 ns, TNS 0.000 ns, hold WNS 0.002 ns
    6_final slow core_clk: 6301 registers, insertion mean 2.935 ns, min 2.714, max 3.252,
      spread 0.538 ns; port registers within +0.220 ns of the mean
    6_final: worst clock slew 0.242 ns at sram_clock_buffer_u_search_g_memory_2__u_memory_u_macro/A

The routed layout is in doc/petalite_b2_layout.png.

The ECO
-------

``petalite_b2_eco`` came from ``eco/eco.tcl`` on the base's 5_4_repair (the first round's routes),
in two rounds. The first round put 195 buffers at drivers over the 0.8 ns limit, which took the
335 transition misses to none, and added 313 delay cells for hold: 690 cells added or resized
and 1,487 nets routed again. Its reroute through the gap took setup at 8.0 ns from -2.425 ns on
estimates to -6.876 ns on the round's own extraction, which the second round (152 cells, 466
nets) did not bring back. The ECO's own timing at 117.5 MHz::

    6_final func slow: setup WNS -6.972 ns, TNS -117.776 ns, hold WNS 0.097 ns
    6_final func fast: setup WNS 1.821 ns, TNS 0.000 ns, hold WNS 0.048 ns
    6_final func slow: 19 pins over their transition limit

Sign-off
--------

``signoff run`` on both configurations, in the normal mode from ``make signoff-built`` with
``--record`` and with ``--release`` beside it (``-j 4`` and ``-j 5``). The release runs started
before the recording runs had written the derivative's rows, so their ``record`` check found
none. Every other check gave the same result in both modes::

    SIGNOFF FAIL petalite_b2 (not signed off): 25 passed; failed: routing, lvs, slack, electrical
    SIGNOFF FAIL petalite_b2 (--release): 25 passed; failed: routing, lvs, slack, electrical, record
    SIGNOFF FAIL petalite_b2_eco (not signed off): 26 passed; failed: routing, lvs, slack, electrical
    SIGNOFF FAIL petalite_b2_eco (--release): 26 passed; failed: routing, lvs, slack, electrical, record

===========  ====================================  ====================================
class        ``petalite_b2``                       ``petalite_b2_eco``
===========  ====================================  ====================================
routing      2 items: 4 Metal5 shorts of           2 items: the same net, 4 shorts at
             ``net35354`` to VDD and VSS at        x = 1,927 um
             x = 2,061 um over memory 2
lvs          1 item: that short joins VDD and      1 item: the same
             VSS to butterfly 1's
             ``difference_imag[14]`` input
slack        1 item: setup at slow in func,        2 items: setup at slow, -6.850 ns,
             -2.593 ns, 78 of 13,745 endpoints     77 endpoints, TNS -105.8 ns; setup at
             (77 in butterfly 1), TNS -65.97 ns    typical, -1.328 ns, 2 endpoints
electrical   12 items: slew at every corner in     12 items: slew over 0.8 ns at every
             both modes, 37 pins at slow, worst    corner in both modes, 19 pins at
             5.689 ns (``wire35708/A``);           slow, worst 4.809 ns; capacitance,
             capacitance, 2 pins, worst 381.6 fF   worst 491.1 fF on butterfly 1's
                                                   ``shared_digits[7]``
record       --release only: no row yet            --release only: no row yet
===========  ====================================  ====================================

=====================================  ==========================  ==========================
figure (sign-off)                      ``petalite_b2``             ``petalite_b2_eco``
=====================================  ==========================  ==========================
setup slow / typical / fast (ns)       -2.593 / +1.288 / +2.013    -6.850 / -1.328 / +1.899
hold slow / typical / fast (ns)        +0.074 / +0.053 / +0.039    +0.159 / +0.111 / +0.062
clock skew, latency (ns)               0.538, 2.936                0.537, 2.933
port skew (ns)                         0.220                       0.205
clock slew at typical (ps)             107.4                       111.8
power on the workload (mW)             22.99                       23.00
static drop                            0.111% (1.34 mV)            0.111% (1.34 mV)
utilization                            53.5%                       53.7%
placed cells                           68,613                      69,194
=====================================  ==========================  ==========================

Lock, design, bench (224 and 32,754 cycles), coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, antenna, power, IR, DRC (0 markers), corners,
parasitics, clocks, sdc, constrained, exceptions and the goals passed on the base, and the frozen
check on the ECO as well.

The delivered views read setup -2.733 / +1.187 / +1.978 ns and hold +0.016 / +0.010 / +0.002 ns
on the base, and -6.972 / -1.419 / +1.821 ns and +0.097 / +0.069 / +0.048 ns on the ECO
(views-check). Over sign-off's 100 worst endpoints the base's views read setup 0.148 ns worse on
average at the slow corner, 0.290 ns at most, and hold 0.062 ns worse (views-correlation), the
Liberty difference of runs/2026-12-27-view-trace.rst.

Own checks
----------

On the base, scan shift (8 chains, 6,429 flip-flops), four-state, hold cells (1.98% of the cell
area), outline, TopMetal2 spacing, clock slew, bank forwarding, the antenna probe at 200 (no gate
flagged) and the band routes pass. Clock insertion fails on two figures::

    clock_insertion: slow core_clk: flip-flops 6301, mean 2.935 ns, 2.714 to 3.252 ns, spread 0.538 ns (limit 0.500 ns): FAIL
    clock_insertion: slow core_clk: port 175 registers, mean 2.930 ns, within 0.220 ns of the mean of all registers (window 0.300 ns): ok
    clock_insertion: slow: crossing means differ by 0.222 ns (limit 0.150 ns): FAIL

The crossing means are trimmed in the second repair round (``flow/axi_root.tcl``), which the
derivative does not run.

On the ECO the same checks pass and fail: hold cells 2.44%, spread 0.537 ns and crossing means
0.212 ns at the slow corner, and the antenna probe and the band routes pass. ``eco_check``
passes::

    eco_check: 68628 cells in the base, 69209 in the ECO (fill left out)
    eco_check: 581 added, 0 removed, 275 resized, 212 moved
    eco_check: added and moved 1.16% of the base's cells, limit 3.00%
    eco_check: frozen in the base: 15 SRAMs, 1894 clock cells, 112 clock gates, 6429 flops, 2004 clock nets

The ECO's views read setup 0.151 ns worse than sign-off on average over its 100 worst endpoints
at the slow corner.

``make signoff-built`` therefore ended with exit status 2. The recording runs wrote 15 figures
each for ``petalite_b2`` and ``petalite_b2_eco`` to runs/signoff.csv.

A trial for the next step
-------------------------

The same netlist was placed with 160 um between the columns in place of 120 um (``column_gap`` in
the derivative's settings, west band 537 um), in a scratch build at 12 threads up to global
routing. It was not routed further and is not committed.

==============================================  ===============  ===============
figure                                          120 um (pass)    160 um (trial)
==============================================  ===============  ===============
butterfly 1 registers north of the memories     290 of 503       143 of 503
cells in the gap between memories 2 and 3       1,158 (55%)      2,108 (55%)
setup at 8.0 ns, slow, 3_place                  +0.103           +0.118
setup at 8.0 ns, slow, 4_cts                    -0.018           -2.312
setup WNS / TNS at 8.0 ns, slow, 5_1_grt        -0.892 / -10.75  -0.412 / -1.73
hold slow / fast, 5_1_grt                       -0.083 / -0.053  -0.173 / -0.049
core spread, slow, 5_1_grt                      0.403            0.556
==============================================  ===============  ===============

The wider gap holds half as many of butterfly 1's registers north of the memories, and placement
fills it to the same density. Its tree stage missed setup on the clock-gate enables of both
butterflies from ``control_valid[6]``, which global routing repaired. Width alone does not settle
the gap, so the next step also keeps butterfly 1 and the repeaters out of it.

What this pass leaves open
--------------------------

The derivative's floorplan does not route. Its repair rounds and their timing fail in and round
the gap between transform memories 2 and 3, which carries the band's traffic to banks 2 and 3,
holds a repeater farm at 70% of its area, and takes part of butterfly 1 north of the memories. The
next job starts there: a wider gap or another way to banks 2 and 3, butterfly 1 kept inside the
band, and then the clock branch across the gap, before repair settings are judged again. The
``reroute_without_clock_rules`` and ``REPAIR_ROUNDS`` settings are workarounds for this pass and
go with that fix.
