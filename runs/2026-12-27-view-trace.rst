Views against sign-off on one setup path
========================================

In the release 1.2 build of commit d0f1cf2, the hand-off views read some setup endpoints of the
functional mode worse than sign-off's own timing at the slow corner. The accumulator's saved
operands read up to 0.257 ns worse and the butterfly's early sums up to 0.369 ns
(``views_check/correlation_func.txt`` and the slack listings beside it). This record traces one
of them, ``u_hop_accumulator.real_save[27]$_DFF_PN0_/D``, launched by
``u_hop_accumulator.operand_previous[30]$_DFF_PN0_``. The views give it 0.5887 ns and sign-off's
sta.tsv 0.8456 ns, which is the 0.257 ns of the correlation table. Nothing in the build, the flow
or sign-off was changed.

What was compared
-----------------

Each side was timed in an OpenSTA session of its own at 2 threads and reported with
``report_checks -path_delay max -to <pin> -format full_clock_expanded -fields {slew cap
input_pins fanout} -digits 4``:

- The views as ``scripts/correlation.tcl`` times them, in ``sta``: 6_final.v,
  6_final_slow.spef, petalite_func_slow.sdc and the kit's slow cell Liberty
  (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, from ``flow/settings.tcl``). The
  session gave 0.588725 ns, the figure of ``slacks_func_slow_flow.txt``.
- Sign-off's inputs as its timing log lists them (``timing/func/slow_1p08V_125C/sta.tcl``), in
  ``openroad``: 6_final.odb (byte-identical to sign-off's layout/final.odb), sign-off's own
  parasitics/slow_1p08V_125C.spef, the source constraints/petalite_func.sdc of the d0f1cf2
  checkout with the clock tree marked built, propagated clocks and on-chip variation, and the
  ORFS platform's cell Liberty (``/opt/orfs/flow/platforms/ihp-sg13g2/lib``). The session gave
  0.845552 ns, the figure of sign-off's sta.tsv. Sign-off's own script was not copied or run
  again.

The two reports were then paired arc by arc, and each input was swapped on its own between the
two sides. The scripts and reports are in /var/cache/petalite-trace (path_report.tcl,
run_combos.sh, compare_arcs.py, spef_nets.py, views_slow.rpt, source_slow.rpt, arcs_slow.txt,
spef_nets_slow.txt).

Arc by arc
----------

Both reports follow the same cells on both clock branches and on the data path, which leave the
common clock path after ``clkbuf_0_core_clk``. Times are in ns, and a negative effect makes the
views worse.

===============================================  ========  =======  ==========  ==============
part of the check                                sign-off  views    difference  effect on slack
===============================================  ========  =======  ==========  ==============
launch clock, port to ``operand_previous[30]``   2.4907    2.5137   +0.0230     -0.0230
data, CLK to D, 27 cell arcs and their wires     6.8926    7.1112   +0.2186     -0.2186
capture clock, port to ``real_save[27]``         2.2547    2.2278   -0.0269     -0.0269
clock uncertainty                                0.2550    0.2550   0           0
clock reconvergence pessimism removal            0.0704    0.0832   +0.0128     +0.0128
library setup time                               0.3518    0.3530   +0.0012     -0.0012
slack                                            0.8456    0.5887               -0.2569
===============================================  ========  =======  ==========  ==============

Every cell arc differs, and the wires hardly at all. On the data path the cell arcs add 0.216 ns
and the wire arcs 0.002 ns. Each cell is 0.003 to 0.015 ns slower in the views, and the loads
that the report shows are larger. The 27 data-path loads add up to 552.7 fF in the views and
529.3 fF in sign-off, the launch clock's 733.9 and 721.4 fF. On the capture clock it is the
other way round (732.2 against 747.9 fF), so the capture edge arrives earlier in the views. Two
lines of each report::

    views:     8    0.0893    0.5681    0.6204    3.7674 ^ fanout23119/X (sg13g2_buf_1)
    sign-off:  8    0.0870    0.5535    0.6094    3.7304 ^ fanout23119/X (sg13g2_buf_1)
    views:                              0.0832   10.5666   clock reconvergence pessimism
    sign-off:                           0.0704   10.5807   clock reconvergence pessimism

The pessimism removal is the late minus the early arrival at ``clkbuf_0_core_clk/X`` (0.7453
against 0.6621 ns in the views, 0.7392 against 0.6688 ns in sign-off). It grows in the views
because their late and early clock arrivals lie further apart.

Parasitics and constraints
--------------------------

The parasitics are the same. All 56 nets of the path have the same total capacitance and
resistance in 6_final_slow.spef and in sign-off's slow SPEF (``net23108``, driven by
``fanout23119``, has 64.907 fF and 583.8 ohm in both). The flow scales the nominal extraction by
1.12 with ``adjust_rc``, and sign-off writes it unscaled under ``*C_UNIT 1.12 PF``. Both extract
with the same rules file, because the platform's rcx_patterns.rules is a link to the kit's
IHP_rcx_patterns.rules, and with the same cut resistances. The fanout23119 load of 89.3 fF
against 87.0 fF is therefore 2.3 fF of pin capacitance on its 8 loads.

The constraints that the path uses are the same too. Both sides time ``core_clk`` at 8.5106 ns
(sign-off writes it back as 8.510599) with propagated clocks, 0.255 ns of setup uncertainty, and
derates of 0.95 early and 1.05 late. The source sets the derates on cell and net delays and the
standalone SDC writes them without a type, which changed nothing here. Neither SDC holds a clock
latency command. Drive and load agree (``sg13g2_buf_4`` on every input, 20 fF on every output).
The port delays differ in form, against a register's clock pin in the source and as plain
numbers in the standalone SDC, but no port is on this path.

Cause
-----

The views and sign-off time with two revisions of the kit's cell Liberty. ``flow/settings.tcl``
gives the views (and the flow) the kit's library, revision 0.1.4 of 4 November 2025. Sign-off's
timing reads the ORFS platform's copy, revision 0.1.3 of 13 June 2025. The nominal pin
capacitances are the same in both, but revision 0.1.4 gives 392 of its 412 pin capacitance ranges
a real spread, where revision 0.1.3 sets each range's minimum and maximum to the nominal value::

    sg13g2_buf_1 A, 0.1.3:  rise_capacitance 0.00214982  rise_capacitance_range (0.00214982, 0.00214982)
    sg13g2_buf_1 A, 0.1.4:  rise_capacitance 0.00214982  rise_capacitance_range (0.00196024, 0.00228989)

Over the library, the median range runs from 9% under to 9% over the nominal value. OpenSTA loads a
late arc with the top of the range and an early arc with the bottom. In the views, the launch clock
and the data path therefore see heavier loads (4.4% more in total on the data path, wire included)
and the capture clock lighter ones (2.1% less), which is the difference on every arc in the table.
The delay tables of the two revisions differ only in the fifth significant digit. Swapping one
input at a time gives the following slacks for the endpoint (ns):

=====================================  =======================  ======================  ========
cell Liberty                           SPEF                     SDC                     slack
=====================================  =======================  ======================  ========
kit, 0.1.4 (views)                     flow                     standalone              0.588725
kit, 0.1.4                             sign-off                 standalone              0.588726
platform, 0.1.3                        flow                     standalone              0.845552
platform, 0.1.3                        sign-off                 standalone              0.845552
platform, 0.1.3 (sign-off)             sign-off                 source, as sign-off     0.845552
kit, 0.1.4, ranges removed             flow                     standalone              0.845525
=====================================  =======================  ======================  ========

The last row used a copy of the kit's library in the working folder with the range lines deleted.
Two more of the listed endpoints follow the change of library, with the flow's SPEF and the
standalone SDC. ``early_sum_imag[13]`` of butterfly 0 goes from 1.315874 to 1.684617 ns (sign-off
1.684615), and ``imag_save[16]`` from 1.189299 to 1.452017 ns (sign-off 1.452017). With the
platform's library, the views' setup slacks agree with sign-off's within 1 ps on all 18,032
endpoints that sign-off lists, apart from 309 on paths from an input port or to an output port,
which lie up to 0.023 ns either way.

A fix would go in the per-corner cell Liberty lists of ``flow/settings.tcl``, which the flow,
the views and ``scripts/correlation.tcl`` all read.

Not checked
-----------

Only the slow corner's setup in the functional mode of the base was traced. The kit's typical and
fast libraries carry the same ranges (392 of 412 with a spread, none in the platform's copies),
but the typical and fast differences, hold, the shift mode, the ECO and the 125 MHz grade were
not timed. The 0.023 ns left on the port paths was not traced. How sign-off chooses its library
was not looked into. The views' own listing has two endpoints fewer than sign-off's
(``_37651_/A_N`` and ``_37655_/A_N``, which appear with the platform's library), and the reason
was not traced. That OpenSTA takes the top of a range for late arcs and the bottom for early
ones is read from the reported loads, not from the tool's source.
