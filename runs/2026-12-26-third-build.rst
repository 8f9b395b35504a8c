Third build of release 1.1
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 301c1d1, with an
empty build folder, ended with exit status 0. It is the release build of release 1.1: the die at
release 1.0's outline (7e01a0b), antenna areas in the abstract (a568a5d), and the AXI root's delay
chain trimmed on the extracted wires of the second repair round (301c1d1). Afterwards, in the same
clone, ``make -f scripts/views.mk views-sdc-check`` compared the standalone constraints of both
revisions with their source, ``make power`` estimated the tree stage and the final databases, and
``signoff run --release`` ran on both configurations (below). ``make antenna-probe`` ran on the
base's GDS.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS petalite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS petalite_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_check: 122 added, 0 removed, 0 resized, 0 moved; 0.21%, limit 3.00%; PASS
   eco_check: frozen in the base: 13 SRAMs, 1600 clock cells, 76 clock gates, 5737 flops, 1677 clock nets

Every own check passed on both databases: scan shift (8 chains, 5,737 flops), four-state, hold
cells (2.99% base with 3,600 cells, 3.00% ECO with 3,607), outline (die 2,817.12 x 1,878.66 um,
1.500:1, 52.7%), TopMetal2 spacing, clock slew, clock insertion and bank forwarding (12 runs, every
case reached). The views checks of both revisions passed, and ``views-sdc-check`` matched all six
standalone files of each revision to their source within 0.1 ps. ``signoff/pending`` is empty.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME`` ran on both
configurations in the same clone, side by side, against the runs/signoff.csv that this run had
recorded (committed as it stands):

.. code-block:: text

   SIGNOFF PASS petalite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS petalite_eco: 31 passed; not applicable: rebuilt, levels, faults

Both passed every release bar, ``goals`` (power at most 30 mW) and ``record`` (17 of 17 figures
each) included.

The flow
--------

Up to the second repair round the run repeats the build of a568a5d exactly
(runs/2026-12-26-second-build.rst), as the thread count and the inputs of those stages are the
same. The second round then trimmed the AXI root:

.. code-block:: text

   axi root: 15 buffers, stage 0.111 ns slow, 0.050 ns fast; difference -0.178 ns slow, +0.006 ns fast; +1 buffers leave 0.067 ns at most
   axi root: difference -0.092 ns slow, +0.040 ns fast
   4_cts clock cells: 24 sg13g2_buf_16, 150 sg13g2_buf_2, 1025 sg13g2_buf_4, 382 sg13g2_buf_8, 76 sg13g2_slgcp_1; 1657 in all
   6_final slow core_clk: 5609 registers, insertion mean 2.701 ns, min 2.524, max 2.935, spread 0.411 ns
   6_final slow axi_clk: 128 registers, insertion mean 2.645 ns, min 2.592, max 2.708, spread 0.117 ns
   6_final fast core_clk: 5609 registers, insertion mean 1.118 ns, min 1.034, max 1.252, spread 0.218 ns
   6_final: worst clock slew 0.304 ns at sram_clock_buffer_u_ingress_g_sector_0__u_history_u_macro/A, 9114 clock pins
   6_final clock cells: 28 sg13g2_buf_16, 167 sg13g2_buf_2, 1025 sg13g2_buf_4, 379 sg13g2_buf_8, 76 sg13g2_slgcp_1; 1675 in all
   6_final slow: setup WNS -0.073 ns, TNS -0.073 ns, hold WNS 0.172 ns
   6_final fast: setup WNS 2.016 ns, TNS 0.000 ns, hold WNS 0.068 ns
   sram inputs: least margin 0.1079 ns at u_hop_accumulator.g_bank\[1\].u_bank.u_real.u_macro/B_DIN[6], against 0.5952 ns

The own clock-insertion check on the final databases:

.. code-block:: text

   slow core_clk: flip-flops 5609, mean 2.701 ns, 2.524 to 2.935 ns, spread 0.411 ns (limit 0.500 ns): ok
   slow core_clk: bank SRAMs 8, mean 2.793 ns, +0.092 ns from the flip-flops' mean
   slow core_clk: other SRAMs 5, mean 2.111 ns, -0.590 ns from the flip-flops' mean
   slow core_clk: port 175 registers, within 0.124 ns of the mean of all registers (window 0.300 ns): ok
   slow axi_clk: port 84 registers, within 0.063 ns of the mean of all registers (window 0.340 ns): ok
   slow: crossing means differ by 0.079 ns (limit 0.150 ns): ok
   fast core_clk: flip-flops 5609, mean 1.118 ns, 1.034 to 1.252 ns, spread 0.218 ns
   fast: crossing means differ by 0.052 ns (limit 0.150 ns): ok
   ECO: slow spread 0.407 ns, crossing means 0.077 ns (slow) and 0.052 ns (fast) apart: PASS

The flow's final setup miss of -0.073 ns at the slow corner is on
``u_hop_accumulator.sweep_active`` to bank 3's ``u_real`` ``A_MEN``, which the build of a568a5d
had at +0.087 ns before its second round took a different course. Sign-off reads the path at
+0.027 ns with its own extraction. The ECO repairs it (+0.055 ns in the ECO's own timing, +0.066
ns at sign-off).

Stage times on 8 threads, in seconds: synthesis 37, floorplan, scan and grid 9, global placement
262, scan chains, resize and detailed placement 67, clock tree 306, global routing 576, detailed
routing 1,460, repair round 1 with its extractions 1,373, round 2 and the rest 969; 84 minutes for
the base, 22 for the ECO.

Sign-off figures
----------------

Base, then ECO: setup slack +0.027 / +1.595 / +2.050 ns (slow, typical, fast), ECO +0.066 /
+1.595 / +2.050 ns; hold +0.224 / +0.143 / +0.084 ns with 40 ps, ECO +0.223 / +0.127 / +0.064 ns
with 60 ps; power on the workload 23.785 and 23.787 mW; IR drop 0.104% (1.25 mV); clock slew
108.62 and 108.35 ps at the typical corner; port registers within 0.124 ns of the mean at slow;
DRC 0, LVS match, antennas pass; 448 search and 65,010 response cycles. The SRAM inputs' worst
transition is bank 1's ``u_real`` ``B_DIN[6]``, 0.4873 ns against 0.5952 at slow. The ECO's worst
transition is 0.7126 ns at ``wire26219/A`` against 0.8.

Power by class, from sign-off's ``power/instances.tsv`` with the class list of each final database
(``scripts/power_breakdown.py``), in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - ECO
   * - Clock tree
     - 8.125
     - 8.119
   * - Flip-flops
     - 11.311
     - 11.309
   * - Repeaters
     - 1.485
     - 1.509
   * - Hold cells
     - 0.106
     - 0.106
   * - SRAMs
     - 1.979
     - 1.979
   * - Logic
     - 0.780
     - 0.765
   * - Total
     - 23.785
     - 23.787

The estimate with the workload's activity (``make power``) read 23.73 mW at 4_cts, 0.2% under
sign-off's figure, 24.53 mW on 6_final with placement estimates and 23.94 mW on 6_final with the
flow's typical extraction.

Antenna probe
-------------

``make antenna-probe`` on the base's GDS flagged the same six gates as on the build of a568a5d, all
inside SRAMs at their input pins: transform memory 0 (238.4 and 211.9), bank 2's ``u_imag``
(215.0), tone history 0 (210.0) and 2 (206.0), and bank 1's ``u_real`` (201.9), against the deck's
ratio of 200. They stand open.
