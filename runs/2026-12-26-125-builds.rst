First builds of release 1.2: weak repeaters on the bank enables
===============================================================

Two ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` runs were started side by side in clean
clones: commit 0b1d0e1 (the flow at 8.0 ns, SRAM read registers at their pins, SRAM input
antennas) and commit 49531cd (the same with clock-gate copies and without the tree builder's
latency buffers). Both were stopped: 0b1d0e1 after its base was finished and while its ECO was
signed off, 49531cd in its first repair round after routing. Neither was judged by sign-off.

0b1d0e1
-------

Up to global routing the build repeated build/t1 (runs/2026-12-26-125-plan.rst) exactly. The first
extraction after detailed routing read -0.158 ns at 8.0 ns, and both repair rounds then made the
worst path much worse:

.. code-block:: text

   route repair: before, setup WNS -0.158 ns slow, hold WNS -0.030 ns slow, -0.066 ns fast   (round 1)
   route repair: before, setup WNS -1.727 ns slow, hold WNS 0.197 ns slow, 0.051 ns fast     (round 2)
   6_final slow: setup WNS -2.188 ns, TNS -5.325 ns, hold WNS 0.194 ns
       -2.188  u_hop_accumulator.sweep_active$_DFFE_PN0P_/Q -> u_hop_accumulator.g_bank[2].u_bank.u_imag.u_macro/A_MEN (106 pins)

Apart from the bank enables, the worst endpoints were bank 3's product register (-0.147 ns) and
the report stream's ready into the detector (-0.073 ns). ``sweep_active`` reaches the enables of all
eight bank SRAMs across the die. Traced on the first extraction, its path to bank 2's ``u_imag``
``A_MEN`` had 19 cells and +0.449 ns. After the first round it had 25: ``repair_design`` had put
seven buf_1 repeaters on it (``wire27479``, ``wire27368`` and others), each driving 70 to 140 fF
at 0.34 to 0.81 ns. The round runs ``repair_design`` a second time on placement estimates after
its setup repair, so nothing sized them up, and the second round repeated the pattern. At
117.5 MHz the base would have missed by about 1.7 ns.

49531cd
-------

The tree stage repeated build/t3 exactly (mean core insertion 2.493 ns at slow, setup +0.123 ns,
hold +0.042 ns). At global routing the worst path was the report stream's ready into the
detector's entry 2 (-0.241 ns, TNS -1.729 ns). The first extraction read -0.619 ns on the same
``sweep_active`` to ``A_MEN`` route, this time with two buf_1 repeaters from global routing
(``wire25597``, ``wire25560``) driving 190 fF each at 1.19 and 1.10 ns. The other endpoints were at
+0.112 ns or better.

Fix
---

``repair_design`` may no longer use buf_1 or buf_2 at global routing or in the repair rounds
(``weak_repeaters`` in flow/settings.tcl), and each round sizes up for setup once more after its
second ``repair_design``. The release build of c19c530 carries both.
