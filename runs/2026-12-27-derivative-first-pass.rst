Derivative petalite_b2, first pass
==================================

The derivative with two butterflies was taken from its first synthesis to detailed routing with
``CONFIG=petalite_b2``. The RTL freeze is commit 2c9b675. The pass was ``make signoff
CONFIG=petalite_b2 THREADS=12`` in a clean clone, first of 2c9b675 and then of 35f1a01 after the
global-route fault below. It stopped in the first repair round after detailed routing, so the
derivative has no final layout, GDS, views, ECO or sign-off verdict yet. Every figure below is
from that clone's build folder unless the text names another run.

Released configurations
-----------------------

The released block keeps ``BUTTERFLIES`` = 1 when ``PETALITE_BUTTERFLIES`` is not defined. Its
1_synth.v from 47f6d8e and from 2c9b675 is byte-identical to release 1.2's (sha256 f7bea6be...).
The flow that CI runs, at 12 threads in a clean clone of 2c9b675, gives 2_1_floorplan, 2_2_scan,
2_floorplan, 3_1_global_place, 3_2_scan_chains and 3_3_resize byte-identical to release 1.2's.
3_place differs in one cell::

    this build:   - _44459_ sg13g2_a22oi_1 + PLACED ( 863520 1326780 ) N ;
    release 1.2:  - _44459_ sg13g2_a22oi_1 + PLACED ( 863520 1326780 ) FN ;

Detailed placement of the same 3_3_resize at 12 threads gave release 1.2's database in release
1.2's own checkout, also with the new ``flow/settings.tcl``, and the orientation above in four
checkouts of 47f6d8e and 2c9b675, with and without a ``build`` link to release 1.2's folder. The
scripts that detailed placement reads are the same in all of them, so the difference comes from
outside the committed scripts, and it was not traced. A build from the same checkout repeats
exactly. Release 1.3 builds and signs off the released configurations again.

The released ECO now includes ``petalite_eco.limits.toml`` (60 ps of hold uncertainty, 0.8 ns
transition). ``signoff run signoff/petalite_eco.toml`` on release 1.2's ECO database, in release
1.2's checkout with this configuration, first failed only its record check, because that
checkout's runs/signoff.csv predates the record that the release build wrote (11,412 excepted
endpoints against 11,414). With the release build's runs/signoff.csv it gave::

    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults

The worst slew is 0.7228 ns at the slow corner, against the 0.8 ns limit.

Synthesis and placement
-----------------------

``make synth CONFIG=petalite_b2`` gives 46,521 cells without buffers, 6,429 flip-flops and
15 macros (46,381 and 6,363 before the band's clock gates). The split by unit and the outline
derivation are in the specification. The outline derived from the gated netlist is 2,981.76 x
1,988.28 um, and a floorplan with it held fixed is byte-identical to the derived one.

==============================================  ===========  ===========  ===========
stage, slow corner at 8.0 ns (8 threads)        WNS (ns)     TNS (ns)     hold slow / fast (ns)
==============================================  ===========  ===========  ===========
3_place, before the band's clock gates          +0.226       0.000        -0.332 / -0.153
3_place, with the gates                         +0.103       0.000        -0.251 / -0.096
4_cts, with the gates                           +0.064       0.000        +0.044 / +0.032
==============================================  ===========  ===========  ===========

At 8.51 ns the placed setup slack is therefore at least +0.61 ns, well inside the 5% (-0.43 ns)
that the flow must reach before it goes on. No RTL change was needed for timing. The band's
paths have room (``scripts/band_paths.tcl`` on 3_place): capture to operand register across the
band +4.696 ns, write-back to the macros' data +5.260 ns, read data to capture +0.977 ns.

After the tree the core registers sit at a mean insertion of 2.937 ns (2.734 to 3.102, spread
0.367 ns) with 18 to 23 levels, and the worst clock slew is 0.362 ns, both at the slow corner
with placement parasitics. The power estimate on the bench's workload is 23.83 mW
(``make power CONFIG=petalite_b2``, typical corner, tree stage), against the 30 mW goal:

==============  ======  ===========
class           cells   power (mW)
==============  ======  ===========
clock tree      1,985   8.683
flip-flops      6,429   9.966
repeaters       15,483  1.835
hold cells      2,213   0.097
SRAMs           15      2.138
logic           39,066  1.106
total           65,191  23.826
==============  ======  ===========

Global routing fault
--------------------

In the build of 2c9b675 the global-route stage stopped::

    global route: before repair, setup WNS -3.187 ns slow, hold WNS -0.884 ns slow, -0.846 ns fast
    clock tree: 1 tree buffers driving more than 0.20 pF sized to sg13g2_buf_16
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 48 EST-0104

The -3.187 ns is one unrepaired net of 0.26 pF ahead of butterfly 1's ``difference_total[16]``,
which ``repair_design`` would buffer next. The fault is the swap: with the strengthening left out,
``repair_design`` ran, and with the swap made through ``replace_cell``, inside an incremental
route, or followed by a second full global route, it stopped with EST-0104 every time (trials
from the 8-thread build's 4_cts). 35f1a01 moves the strengthening after ``repair_timing``,
inside the incremental route that already follows the repair. The released flow swapped no
driver at this point in release 1.2's build. With the fix the stage ends at -0.502 ns setup,
TNS -11.610 ns, and hold -0.183 / -0.168 ns, with no overflow.

Detailed routing and the first repair round
-------------------------------------------

Detailed routing took 2,253 s and ended with 0 violations, 4,549,188 um of wire and 72 diodes
on routed wires. The routed clock tree came out wide::

    5_route slow core_clk: 6301 registers, insertion mean 2.868 ns, min 2.576, max 3.313, spread 0.737 ns
    5_route: worst clock slew 0.391 ns at clkbuf_3_7__f_core_clk/A

On the first extraction the repair round read -1.604 ns of setup at the slow corner at 8.0 ns,
and -0.148 / -0.160 ns of hold. It strengthened 26 nets over a slew limit, added 4,353 hold
buffers and changed 3,040 cells, and then
routed 5,520 nets again. The incremental global route of that reroute ran on one thread and
turned off clock non-default rules one net at a time::

    route repair: 3040 cells added or resized, 5520 nets routed again
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_0_core_clk_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_search.butterfly_clk\[1\]

The stage had run 54 minutes, about 33 of them in this route, when it was stopped with three
rules turned off. ``-allow_congestion`` on the
incremental route (e645774) did not change this: the same messages followed in the run started
from the same 5_route, and a3fe832 takes the argument back out. A trial from the same 5_route
that cleared all 441 non-default rules ahead of the incremental route ended that route after
15 minutes, but the detailed routing of the changed nets then stood at 21,864 violations after
36 minutes of its first iteration, so that is no way round either.

Sign-off on the routed database before repair
---------------------------------------------

To count the failing checks by class before the pass is complete, the first pass's 5_route.odb
was given fill and a GDS by ``flow/finish.tcl`` and ``flow/stream_gds.py`` in a scratch folder,
without the two repair rounds, and ``signoff run signoff/petalite_b2.toml`` and the own checks
were run on it. This is not the flow's final layout, so the timing and electrical figures show
what the repair rounds must mend, not a result.

===============  ======================================================================
class            failing items on the routed database before repair
===============  ======================================================================
slack            setup at slow in func: -0.955 ns, 24 of 13,745 endpoints, -11.24 ns in
                 all (butterfly 1 ``imag_digits[1]`` to ``real_vectors[53]``); hold in
                 func and shift at slow, typical and fast: -0.117, -0.129 and -0.142 ns,
                 10, 20 and 34 endpoints (``read_address`` to transform macro 3's
                 ``A_ADDR``); 7 items
electrical       slew at slow in func and shift, 9 pins over 1.2 ns (worst 1.629 ns,
                 butterfly 1 ``rotated_real[8]``); capacitance in func and shift, 2 pins
                 over 64 fF at slow and typical and 1 at fast (transform macro 1
                 ``A_DOUT[28]``, 90.3 fF); 8 items
clocks           clock slew at typical in func and shift, 7 of 6,429 pins over 150 ps
                 (worst 210 ps); 2 items
equiv            2 of 6,429 registers differ from the synthesized netlist:
                 butterfly 1 ``real_partial[25]`` and ``[26]``; 1 item
rtl              the same 2 registers differ from the RTL; 1 item
record           runs/signoff.csv has no row for ``petalite_b2`` yet; 1 item
===============  ======================================================================

The verdict was ``SIGNOFF FAIL petalite_b2 (not signed off): 24 passed; failed: equiv, rtl, slack,
clocks, electrical, record``. Lock, design, size, bench, structure, placement, antenna, crossings,
coverage, grid, parasitics, corners, macros, exceptions, constrained, sdc, gatesim, mutants,
power, routing, IR, LVS, DRC (0 markers) and the goals passed: search 224 and response 32,754
cycles, and 22.77 mW on the workload against 30 mW. The static drop is 0.074%. Of the own
checks, scan shift (8 chains, 6,429 flip-flops), four-state, hold cells (1.55% of cell area
before the repair rounds), outline, TopMetal2 spacing, clock slew, bank forwarding, the antenna
probe at 200 (no ratio over it) and the band routes passed, and clock insertion failed on a
spread of 0.737 ns against 0.500 ns.

The equivalence failure is a flow fault. The two registers are equivalent in 3_place and
differ from 4_cts on, and in 4_cts their clock pins hang on the free core tree::

    real_partial[25]: clkbuf_1_1__f_gated_clock_copy_23 <- clkbuf_leaf_172_core_clk_regs <- ... <- core_clk
    real_partial[24]: ... <- clkbuf_0_u_search.butterfly_clk[1] <- u_search.g_butterfly[1].g_gate.u_gate.u_gate

``rehang_blocked_loads`` (``flow/clock_balance.tcl``) hangs a clock load that its driver reaches
only round a macro on a tap of the core tree, and every tap lies ahead of the clock gates. It
took a buffer behind a copy of butterfly 1's gate onto such a tap, so the two registers behind
it lost their gate (the tree stage's log has ``clkbuf_1_1__f_gated_clock_copy_23/A hung on
clknet_leaf_172_core_clk_regs``). A tree-stage trial without the ``swap`` repair move failed in the
same way, which rules the repair moves out. 6820169 keeps loads behind a gate off the taps, where
they are treated like loads with no tap. With it the tree stage of the same 3_place passes
sign-off's equivalence check (6 of 6, ``--only equiv`` on 4_cts) at -0.018 ns of setup and
+0.065 / +0.032 ns of hold at 8.0 ns, and release 1.2's 4_cts rebuilds byte-identical from its
3_place in release 1.2's checkout. Every database of the first pass from 4_cts on predates the
fix.

Checks that ran
---------------

- ``make check-floorplan CONFIG=petalite_b2`` on 3_place: every item ok (15 macros R0 or MX,
  gaps 120 um, 51.6% utilization, 211 pins on their sides, 44 sample flip-flops within 60.9 um,
  8 chains holding all 6,429 scan flip-flops).
- ``make signoff-early CONFIG=petalite_b2``: 4 passed, 40,362 endpoints timed.
- ``make check-four-state`` and ``make check-bank-forwarding`` with ``CONFIG=petalite_b2``: PASS.
  The bank check builds the released configuration's bench, since the bank is the same.
- ``make check-band-routes`` on 5_route: all 1,344 routed signal nets on the transform macros stay
  between y = 727.0 and 1,260.9 um, the band between the transform macros. It fails on release
  1.2's database (two transform macros) and on a band narrowed by 200 um at each side.

Not reached
-----------

The second repair round, fill, GDS, the views, the ECO, sign-off of ``petalite_b2`` and
``petalite_b2_eco`` in either mode, and the own checks on the final databases were not run, so
no failing check can be counted by class yet, and core spread, port-register window, hold-cell
and ECO shares, sign-off power and drop have no final figures. The causes to work on first are
the routed clock spread (0.737 ns against 0.468 ns for release 1.2 at the same stage), which
sets the 4,353 hold buffers, and the incremental global route after a large repair round. The
pass has to be built again from the tree stage with 6820169.

The derivative was then built again from the tree stage with 6820169, through the final layout,
the ECO and sign-off of both revisions (2026-12-27-derivative-full-pass).
