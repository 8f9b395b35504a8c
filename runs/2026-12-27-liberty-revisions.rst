Release 1.2's views with both cell Liberty revisions
====================================================

The flow and the delivered views time with the kit's cell Liberty (revision 0.1.4 of
4 November 2025, ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``); sign-off's timing reads the
ORFS platform's copy (revision 0.1.3 of 13 June 2025, ``$FLOW_HOME/platforms/ihp-sg13g2/lib``).
The view trace (runs/2026-12-27-view-trace.rst) found the difference on the slow corner's setup
of the base's functional mode only. This record times the rest.

What was run
------------

Release 1.2's build folders (``/var/cache/petalite-rel23``, the build of d0f1cf2) were timed again
without any rebuild: each standalone SDC that the views deliver, with the final netlist and the
flow's SPEF of the same corner, once with each cell Liberty revision and the same SRAM views, in
an OpenSTA session of its own at 2 threads (``scripts/views_check.tcl``, step ``timing``, with
``LIBERTY_SET=kit`` and ``LIBERTY_SET=platform``; 30 sessions, all exited 0). The 125 MHz grade
is the ECO's ``func125`` mode. The script is the one that ``make views-check`` now runs for
every view (``platform_*.txt`` beside ``timing_*.txt``).

Worst slacks (ns)
-----------------

=============  =======  ======  ============  ================  ===========  ===============
configuration  mode     corner  setup, 0.1.4  setup, 0.1.3      hold, 0.1.4  hold, 0.1.3
=============  =======  ======  ============  ================  ===========  ===============
petalite       func     slow    0.5151        0.6993 (+0.184)   0.1869       0.2376 (+0.051)
petalite       func     typ     1.7376        1.7617 (+0.024)   0.1039       0.1409 (+0.037)
petalite       func     fast    2.1084        2.1271 (+0.019)   0.0666       0.0852 (+0.019)
petalite       shift    slow    14.5786       14.5904 (+0.012)  0.1869       0.2376 (+0.051)
petalite       shift    typ     16.7294       16.7540 (+0.025)  0.1039       0.1409 (+0.037)
petalite       shift    fast    17.9399       17.9592 (+0.019)  0.0666       0.0852 (+0.019)
petalite_eco   func     slow    0.5278        0.7074 (+0.180)   0.1709       0.2149 (+0.044)
petalite_eco   func     typ     1.7374        1.7615 (+0.024)   0.0872       0.1241 (+0.037)
petalite_eco   func     fast    2.1093        2.1279 (+0.019)   0.0507       0.0652 (+0.014)
petalite_eco   shift    slow    14.5860       14.5979 (+0.012)  0.1709       0.2149 (+0.044)
petalite_eco   shift    typ     16.7451       16.7733 (+0.028)  0.0872       0.1241 (+0.037)
petalite_eco   shift    fast    17.9543       17.9761 (+0.022)  0.0507       0.0652 (+0.014)
petalite_eco   func125  slow    0.0172        0.1968 (+0.180)   0.1709       0.2149 (+0.044)
petalite_eco   func125  typ     1.2268        1.2509 (+0.024)   0.0872       0.1241 (+0.037)
petalite_eco   func125  fast    1.5987        1.6173 (+0.019)   0.0507       0.0652 (+0.014)
=============  =======  ======  ============  ================  ===========  ===============

Reading
-------

- Revision 0.1.4 is the more pessimistic everywhere: by 0.18 ns of setup at the slow corner of
  the functional modes, 0.02 to 0.03 ns at typical and fast, and 0.014 to 0.051 ns of hold. The
  shift mode's setup differs by 0.012 to 0.028 ns, on paths with 14 to 18 ns to spare.
- Every delivered view of release 1.2 keeps setup and hold at or above zero with revision 0.1.4,
  and the 117.5 MHz configurations' slow setup stays above the 0.27 ns floor (0.515 and
  0.528 ns). The 125 MHz grade holds 0.017 ns of setup in its delivered views and 0.197 ns with
  revision 0.1.3.
- Which endpoint is worst was not compared between the revisions, only the worst slack of each
  view. How sign-off chooses its library was not looked into.
