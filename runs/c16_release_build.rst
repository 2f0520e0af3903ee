Clean build of the current RTL, again
=====================================

Run C16 builds both levels of the current RTL (that of commit 7404907) from
an empty build folder once more, in a fresh clone of commit 9cf63ed on a
machine whose cache held no earlier build: ``make -k signoff THREADS=8
TOP_THREADS=8 SIGNOFF_JOBS=6``, started on 2026-12-31 at 22:23 UTC, with the top's synthesis run beside it by ``make -f
flow/level.mk LEVEL=ccf_top synth THREADS=8``. The flow is that of run C15;
the commits between 9855aa7 and 9cf63ed change documents and run records
only.

Tile
----

The tile repeats runs C12 and C15 at the same thread count: 3,688 hold
buffers, setup +12.7 ps and hold +7.7 ps after the clock tree, 8,031 um2;
47 cells added and one resized by the post-route repair; setup +22.1 ps and
hold +9.5 ps on the final extraction. The layout picture drawn from its
routed database by ``flow/layout_boxes.py`` and ``flow/layout_image.py``
(width 500) is byte for byte ``runs/ccf_tile_layout.png``. This machine
took about 1.5 times C15's time on the tile.

.. list-table:: Stages of the tile
   :header-rows: 1

   * - stage
     - ended (UTC)
   * - synthesis
     - 22:24
   * - global and detailed placement
     - 22:31
   * - clock tree
     - 22:41
   * - global route and its repair
     - 22:59
   * - detailed route (77 min; C15 48 min)
     - 00:17
   * - post-route repair and its route
     - 01:15
   * - extraction, GDS, views
     - 01:20

The tile's sign-off ran beside the top's build, ``-j 6``, 2,226 s::

    SIGNOFF OPEN ccf_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``slack`` (30 of 30), ``electrical``, ``drc``, ``lvs``, ``ir``, ``power``
and ``record`` (18 of 18) pass; ``mutants`` reads 25 of 30 caught (one
more proved equivalent, one set aside), against a bar of 26, open on its
row in ``signoff/pending``. The record's figures are those of C12 and C15
(setup 0.022133 ns, hold 0.009453 ns, 3.373 mW, cell area 8,007.3 um2).

Own checks on this tile (``make -k check-scan-tile check-views-tile
THREADS=2`` in the same clone, beside the top's detailed route): the scan
shift of both chains passes (``2 passed, 0 failed``) and ``check views:
ccf_tile PASS`` (SS, TT and FF).

Top
---

.. list-table:: Stages of the top
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - floorplan, power grid
     - 01:20
     -
   * - global and detailed placement
     - 01:30
     -
   * - clock tree
     - 01:49
     - as C14 and C15: 8,455 hold buffers, setup -445.1 ps (``scan_en``
       left free), hold +12.0 ps, 178,548 um2 with the tiles
   * - global route
     - 01:59
     - no overflow on any layer, 945,095 um of wire (GRT-0018); as C15:
       setup -165.4 ps, hold -8.1 ps
   * - repair after global route
     - 02:04
     - as C15: hold +7.6 ps
   * - detailed route
     - not ended
     - began at 02:04; its first pass took 51 min and left 14,352
       violations (C15 recorded 14,531 after its first pass, so this route
       does not repeat C15's exactly); in its second pass at 03:58, the
       last line that its log had written

Not run
-------

The clock tree, global route and repair after it read the same figures as
C15; the detailed route's first pass did not. This machine took about 1.5
times C15's time on the tile and about twice C15's on the top's detailed
route, and the build was still in the route's second pass when this record was
written; it ends with the working period.

Not reached or not run in this run: the end of the top's detailed route,
the three post-route repair rounds, final extraction, GDS and views of the
top, the top's sign-off and the top's own checks (scan shift, layout
targets, flat timing, clock skew, views). C15 remains the run that took the
top of the current RTL furthest.
