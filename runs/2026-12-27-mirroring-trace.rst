The released placement's one cell in the other orientation
==========================================================

The flow that CI runs gives the released block's 3_place with one cell in the other orientation
from release 1.2's (runs/2026-12-27-derivative-first-pass.rst)::

    release 1.2 (d0f1cf2):            - _44459_ sg13g2_a22oi_1 + PLACED ( 863520 1326780 ) FN ;
    later checkouts (47f6d8e, 2c9b675): - _44459_ sg13g2_a22oi_1 + PLACED ( 863520 1326780 ) N ;

This record traces it from the databases at hand, without a build of the released block.

Databases
---------

- Release 1.2's build folder (``/var/cache/petalite-rel23/petalite``) and the first pass's
  released placement (``/var/cache/petalite-b2pass/petalite``, 2c9b675) hold byte-identical
  3_3_resize.odb (sha256 d5bbe361...). Their 3_place.odb differ (67f56a81... and 1f6beb6b...),
  and the DEFs written from them differ in the line above only.
- The cell's five signal nets have 2 to 9 pins. Their half-perimeter wirelength is 201.078 um
  with the cell FN (release 1.2) and 201.171 um with it N, so the flip that release 1.2 kept
  gains 0.093 um.
- CI's run of d72ab63 in a clean clone (``.ci/run``, 4 threads) gave 2_floorplan, 3_1_global_place
  and 3_3_resize byte-identical to release 1.2's again, and 3_place with the cell N (sha256
  1f6beb6b..., as the first pass's).
- Both orientations come out of ``optimize_mirroring``, which ``flow/detail_place.tcl`` runs
  after ``detailed_placement``; the legalizer leaves the cell N.

Probe
-----

``flow/detail_place.tcl``'s steps up to ``optimize_mirroring`` were run on release 1.2's
3_3_resize.odb four times, in one checkout with the scripts of ba78390, at 2 threads, each in a session of its own. The runs differed only in
an environment variable that no script reads, ``PAD``, of 0, 3,000, 6,000 and 9,000 bytes
(``/var/cache/mirrorprobe``)::

    PAD     0 bytes: after legalization R0 (N), after mirroring MY (FN)
    PAD 3,000 bytes: after legalization R0 (N), after mirroring R0 (N)
    PAD 6,000 bytes: after legalization R0 (N), after mirroring MY (FN)
    PAD 9,000 bytes: after legalization R0 (N), after mirroring MY (FN)

What decides it
---------------

The legalized placement is the same in every run; the mirroring optimizer's decision for this
one cell, worth 0.093 um, changes with the size of the process's environment alone. The flow's
make exports the checkout's file list (``RTL_FILES``) and paths into every stage's environment,
so a checkout whose environment differs in size can turn this cell, and a build from one checkout
repeats exactly. The optimizer's source was not read, so which part of it depends on the memory
layout (the order in which it visits cells or nets, say) is not known. No other cell of the
released placement was seen to depend on it. The released configurations are built and signed
off again in the release 1.3 build, with whatever orientation that build's environment gives.
