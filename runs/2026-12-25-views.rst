Hand-off views
==============

The base revision's views in build/petalite (the database that the rebuilt run of the sign-off
record of the same day was made from) were loaded as chip integration will load them, with the
scripts of this commit. Outputs went to build/views_trial, where the views of build/petalite were
linked, not copied. The constraints handed off so far were copies of constraints/petalite_*.sdc,
which source the sign-off SDC procedures to set port delays against a register's clock pin. Chip
integration has no such procedures, so ``flow/write_sdc.tcl`` now writes a standalone SDC for each
mode and corner with those delays turned into numbers against the clock at the block's pins.

The mean clock arrival moves from 2.713 ns at the slow corner to 1.157 ns at the fast one, so
one set of numbers can't stand for every corner, and the SDC is written per corner. OpenSTA
times a ``-max`` delay from the late arrival at the reference pin and a ``-min`` delay from the
early one, for inputs and outputs alike, without reconvergence credit. Adding that arrival to
the input delays and taking it from the output delays therefore times the same paths with the
same slack:

.. code-block:: text

   #   core_clk min  2.5547  u_hop_accumulator.g_bank[0].u_bank.real_word[11]$_DFF_PN0_/CLK
   #   core_clk max  2.8694  u_hop_accumulator.g_bank[0].u_bank.real_word[11]$_DFF_PN0_/CLK
   set_input_delay 8.4013 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {s_sample_tvalid}]
   set_output_delay 1.3859 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {irq}]

The typical corner had no SPEF and no Liberty. Both were made by ``flow/extract.tcl`` and
``flow/abstract.tcl`` unchanged, run on a copy of ``flow/settings.tcl`` that adds ``typ_libs``
(the kit's typ_1p20V_25C cell and SRAM Liberty) and ``typ 1.0`` to ``capacitance_scale``, since
the typical corner takes the platform's nominal extraction.

How it was run
--------------

``make -f scripts/views.mk views-sdc views-check views-sdc-check`` with ``RESULTS`` set to the
trial folder, ``-j2`` and two threads a session, from a copy of the tree with that settings
file. ``views-check`` loads the LEF after the kit's technology and cell LEFs in OpenROAD, each
Liberty in OpenSTA against the 211 ports of the netlist, and the netlist with the SPEF and the
standalone SDC of each mode and corner in OpenSTA. ``views-sdc-check`` times the same netlist
and SPEF with the source SDC in OpenROAD, after the LEFs, and compares the worst setup and hold
slack and the worst slack from or to every port.

.. code-block:: text

   views: 211 pins checked against 211 ports
   views: TopMetal2 obstructed over 99.61% of the outline
   views: petalite has arcs from axi_clk, core_clk on 195 pins
   views: 6452 drivers without parasitics, 0 of them with a load
   views: func_slow        setup    0.1185  hold    0.1804   source setup    0.1185  hold    0.1804  largest difference 0.0001

Every step passed. The standalone SDC matches its source in every mode and corner to 0.1 ps,
the rounding of the written numbers. The source had first been timed in plain OpenSTA, where its
worst slack came out up to 0.6 ps away from the standalone SDC's. There the procedures can't see the
LEF masters, counts the SRAM clock pins into the mean and picks another reference register. Timed in
OpenROAD after the LEFs, as in sign-off and in the generator, it picks the same register.

Figures
-------

Worst slack in ns, setup / hold. Sign-off's figures are those of build/signoff/petalite/report.json,
the whole run on the rebuilt database in the sign-off record of the same day.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Views (standalone SDC)
     - Source SDC, same views
     - Sign-off
   * - func, slow
     - +0.1185 / +0.1804
     - +0.1185 / +0.1804
     - +0.1344 / +0.2111
   * - func, typical
     - +1.7128 / +0.0965
     - +1.7128 / +0.0965
     - +1.7512 / +0.1197
   * - func, fast
     - +2.0700 / +0.0458
     - +2.0700 / +0.0458
     - +2.1059 / +0.0638
   * - shift, slow
     - +15.2408 / +0.1804
     - +15.2408 / +0.1804
     - +15.2298 / +0.2111
   * - shift, typical
     - +17.1324 / +0.0965
     - +17.1324 / +0.0965
     - +17.1562 / +0.1197
   * - shift, fast
     - +18.1308 / +0.0458
     - +18.1308 / +0.0458
     - +18.1959 / +0.0638

The views are 16 to 38 ps below sign-off in ``func``, and in ``shift`` everywhere but the slow
setup, because sign-off extracts its own
parasitics with the kit's OpenRCX rules and times with the platform's cell Liberty, while the
views carry the flow's extraction (the platform's rules, scaled by 1.12 and 0.88) and the kit's
Liberty. The views' figures equal the flow's own timing of the same database (+0.119 ns setup,
+0.180 / +0.046 ns hold). Between the domains the views leave a hold slack of 0.089 ns from
``core_clk`` to ``axi_clk`` and 0.193 ns the other way at the fast corner, which bounds the skew
that the chip may add between the two clock ports.

Failing inputs
--------------

Each check was shown to fail once, in build/views_trial/bad: a LEF without the ``irq`` pin
(``FAIL port irq has no pin``), a slow Liberty without the setup arc of ``s_sample_tvalid``
(``FAIL port s_sample_tvalid is timed in the netlist but has no setup arc``), a standalone SDC
naming a port ``irq_n`` (``FAIL read_sdc ...: Warning 366: ... port 'irq_n' not found``), a
timing table without its hold line (``FAIL ... has no hold slack``) and one port's setup slack
changed by 9.4 ps (``FAIL func_slow differs from its source by up to 0.0094 ns``). Each step
exited 1 and left no result file.

The generator was also run with ``eco/petalite_eco_func.sdc`` on the base database at the slow
corner, and wrote the ECO's hold uncertainty (0.0600) and transition limit (0.8000) with the same
410 port delays.

Not checked
-----------

The GDS is only checked to exist. The Liberty models are checked against the functional mode,
which is the only one they are characterized in. The ECO revision's views were not built yet and
were not loaded.
