Closure of slew, SRAM load, outline and port window
====================================================

The last whole sign-off of the base revision (``runs/2026-12-25-signoff-2.rst``) failed on
electrical alone: 129 pins over the 1.2 ns slew limit at the slow corner, worst 1.831 ns at
``place17969/A``, and one SRAM read-data pin at 66.78 fF against its own 64 fF. The project's own
checks, tightened to the review's figures, also failed on that database:

.. code-block:: text

   outline: utilization FAIL, 54.3% (target 53% within 1 points)
   clock_insertion: slow core_clk: port 199 registers, mean 2.615 ns, 2.309 to 3.014 ns,
       within 0.399 ns of the mean (window 0.300 ns): FAIL

Causes
------

The worst slew nets were read on the routed database. Most were the captured history data of
sectors 0 and 1 (``a_captured``, ``b_captured``). These flops sit in the channel between tone
history 0 and 1, by the SRAMs' read-data pins, and their loads sit above tone history 1. No
vertical routing layer crosses an SRAM (Metal1 to Metal4 are obstructed and Metal5 runs
horizontally), so each route runs round the macro's side, up to 1,000 um against a Steiner
estimate of 400 um. Repair judged and buffered these nets on the estimate, and a scan flop, which
was on the don't-use list for sizing, drove the whole detour:

.. code-block:: text

   NET u_ingress.g_sector[1].a_captured[17] slew 1.830995 drv sg13g2_sdfrbp_1 (853,342)
       loads sg13g2_sdfrbp_1(888,343) sg13g2_buf_1(730,633) sg13g2_a21oi_1(748,637)

The rest were repair's own ``buf_1`` repeaters on long straight wires (636 um at 1.54 ns), for
which repair computed a default maximum wire length of 1,483 um (``RSZ-0065``). The SRAM pin drove
a wire to logic more than 100 um away. The flow's own extraction showed a second pin over its
limit, ``u_search.g_memory[1]`` ``A_DOUT[13]`` at 65.1 fF.

The outline came from allowances guessed before the first routed run (x 1.13 for scan, x 1.20 for
tree and repair), against a measured x 1.154 and x 1.265. The port window was lost at the two
ends of the scan chains that sign-off times as ports: the chain ends were ungated flops anywhere
in the core (bank 3's ``real_word[29]`` in the north-east, 0.40 ns late), and the flow's list of
port registers named the output registers by their Q pin, so that the tree stage never saw them.

Fixes
-----

- Resize (``flow/resize.tcl``): every SRAM read-data pin with a load more than 100 um away gets a
  ``buf_2`` at the pin (87 pins), and every net whose driver and loads lie on both sides of a
  macro within its width is split by a ``buf_4`` at the macro's side, level with the driver (293
  nets). ``repair_design`` then runs with a 400 um maximum wire length. A first try with 250 um
  added 4,074 buffers and left three unplaceable repeaters on column C's banks; 400 um added 1,804.
  Cells that repair leaves on a macro are now moved into the nearer column gap with those in
  blockages.
- Sizing may choose within the scan-flop family after scan replacement (13 flops became
  ``sdfrbp_2``).
- Global routing and the repair after routing also keep to 400 um.
- The repair after routing runs twice, each round on the extraction of the routes before it, and
  after ``repair_design`` it strengthens the driver of every net still over a slew or capacitance
  limit on the extracted wires (a ``buf_1`` becomes ``buf_4``, any other driver gets a ``buf_4``
  beside it).
- The hold margin on the extracted routes is 0.07 ns: the 0.12 ns margin left 0.064 ns at
  sign-off's fast corner, so the repair's estimates of its new nets cost 0.056 ns.
- Allowances are the measured ones: 0.154 for scan and 0.265 for tree, repair and hold. The core
  is 2,783.52 x 1,855.98 um and the die 2,817.12 x 1,878.66 um (5.292 mm2).
- Scan chains start and end on the ungated flop nearest their own scan port. The port registers'
  clock pins are found by instance, and the tree stage and each repair round delay early port
  registers and move late ungated ones onto an earlier tap, within 0.20 ns of the port registers'
  own mean.

The trial ran the committed flow of this change to global routing (``THREADS=4``), then detailed
routing and the repair rounds at ``THREADS=8``, into its own build folder. Its scan chains were
still stitched by the earlier rule, and the third repair round below stands in for the second
round of the final flow.

.. code-block:: text

   resize: 87 SRAM read-data pins buffered at the pin
   resize: 293 nets split at the side of a macro
   [INFO RSZ-0037] Found 1349 long wires.
   [INFO RSZ-0038] Inserted 1804 buffers in 1422 nets.
   global route: before repair, setup WNS -0.648 ns slow, hold WNS 0.016 ns slow, -0.036 ns fast
   route repair: before, setup WNS -0.324 ns slow, hold WNS -0.255 ns slow, -0.206 ns fast
   [INFO RSZ-0032] Inserted 846 hold buffers.
   route repair: 5095 hold buffers, 1 driving an SRAM pin with other loads, 3 driving more than 4 loads
   route repair: 3 nets over a slew or capacitance limit on the extracted routes strengthened

After the first round, sign-off (``--only`` timing, electrical and layout checks) found 4 slew
pins, worst 1.244 ns at an ``o21ai_1`` on 193 um, and two SRAM data inputs at 0.62 and 0.61 ns
against their 0.595 ns. A second round of plain repair did not mend them, since ``repair_design``
found them and judged its fixes on estimates. The strengthening step did.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless stated)
     - Before (signoff-2, rebuilt)
     - Trial, first round
     - Trial, strengthened
   * - Slew pins over limit
     - 129, worst 1.831 ns
     - 4, worst 1.244 ns
     - 0
   * - Capacitance pins over limit
     - 1, 66.78 fF
     - 0
     - 0
   * - Largest SRAM output load (flow extraction)
     - 67.0 fF
     - 21.7 fF
     - 21.7 fF
   * - Setup WNS, func (ns)
     - +0.134
     - +0.021
     - +0.017
   * - Hold WNS slow / typical / fast (ns)
     - +0.211 / +0.120 / +0.064
     - +0.240 / +0.135 / +0.048
     - +0.240 / +0.141 / +0.087
   * - Hold cells (own check)
     - 7,402, 6.06%
     - 5,095, 4.06%
     - 4.13%
   * - Utilization (own check)
     - 54.3%
     - 53.5%
     - 53.5%
   * - Port registers from their mean, slow (own check)
     - 0.399 ns
     - 0.391 ns
     - 0.179 ns
   * - Pins between 0.8 and 1.2 ns of slew (flow extraction)
     - 451
     - 157
     - 149

The strengthened trial's sign-off also failed ``parasitics`` on one net left unrouted: the port
alignment ran before the incremental global routing had started, so the router did not know of
its new clock nets. The alignment now runs after ``global_route -start_incremental``. With that
change the same round was run again on the second round's database, and sign-off passed corners,
parasitics, slack, clocks, electrical, routing and placement on it (``--only``, SIGNOFF PARTIAL,
7 passed): setup +0.017 ns, hold +0.087 ns at the fast corner, 0 pins over any slew or
capacitance limit.

Setup slack fell from +0.134 to +0.017 ns. The worst paths are the bank's response word into the
normalizer's buffer (104 pins) and a scan chain's end to ``scan_out[6]``, whose chain ended 2 mm
from its pin; the new chain-end rule takes that path away. The global-routing stage took 641 s
against 129 s, most of it in setup repair from -0.648 ns.
