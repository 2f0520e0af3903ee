Clean build of the current RTL
==============================

Run C15 builds both levels of the current RTL (that of commit 7404907) from
an empty build folder, in a fresh clone of commit 9855aa7 on a new machine
whose cache held no earlier build: ``make -k signoff THREADS=8
TOP_THREADS=8 SIGNOFF_JOBS=6``, started on 2026-12-31 at 15:24 UTC, with
the top's synthesis run beside it by ``make -f flow/level.mk LEVEL=ccf_top
synth THREADS=8`` (it reads no tile view; done at 15:25). The top's
flow is that of run C14 (commit 8bd843c); the commits between change
documents only.

Tile
----

The tile repeats run C12 at the same thread count: every stage read the
same figures (3,688 hold buffers, setup +12.7 ps and hold +7.7 ps after the
clock tree, 8,031 um2; 47 cells added and one resized by the post-route
repair; setup +22.1 ps and hold +9.5 ps on the final extraction), and the
layout picture drawn from its routed database by ``flow/layout_boxes.py``
and ``flow/layout_image.py`` is byte for byte ``runs/ccf_tile_layout.png``
of C12. Each stage took about half of C12's time on this machine.

.. list-table:: Stages of the tile
   :header-rows: 1

   * - stage
     - ended (UTC)
   * - synthesis
     - 15:25
   * - global and detailed placement
     - 15:33
   * - clock tree
     - 15:41
   * - global route and its repair
     - 15:51
   * - detailed route (48 min; C12 86 min)
     - 16:39
   * - post-route repair and its route
     - 17:17
   * - extraction, GDS, views
     - 17:21

The tile's sign-off ran beside the top's build, ``-j 6``, 1,821 s::

    SIGNOFF OPEN ccf_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``slack`` (30 of 30), ``electrical``, ``drc``, ``lvs``, ``ir``, ``power``
and ``record`` (18 of 18, against the figures that C12 wrote) pass;
``mutants`` reads 25 of 30 caught (one more proved equivalent, one set
aside), against a bar of 26, open on its row in ``signoff/pending``.

Own checks on this tile (``make -k check-scan-tile check-views-tile
THREADS=2`` in the same clone): the scan shift of both chains passes (``2
passed, 0 failed``) and ``check views: ccf_tile PASS``.

Top
---

.. list-table:: Stages of the top
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - floorplan, power grid
     - 17:22
     -
   * - global placement
     - 17:31
     - 2 partial blockages over the row channels removed after it
   * - detailed placement
     - 17:32
     -
   * - clock tree
     - 17:47
     - as C14: 8,455 hold buffers, setup -445.1 ps (``scan_en`` to
       clock-gate SE pins, left free in the flow), hold +12.0 ps,
       178,548 um2 with the tiles
   * - global route
     - 17:54
     - as C14: no overflow on any layer (M6 5.68% used, M7 6.45%), wire
       945,052 um; setup -165.4 ps, hold -8.1 ps
   * - repair after global route
     - 17:58
     - 335 buffers for slew and capacitance, 382 hold buffers; after the
       incremental route setup -75.1 ps in the ``clk`` group
       (``u_calibrate`` channel 0 lane 3 ``partial_q[70]``; the calibration
       memories' ``wd_in`` -60.8 ps; the collector's column-2 clock-gate
       enables -56.9 ps; the ``stall`` input of tiles 0 and 1 -38.6 ps),
       -175.0 ps with the ``scan_en`` paths, hold +7.6 ps
   * - detailed route
     - 19:04
     - 66 min; 14,531 violations after the first pass, 2,182, 1,117, 52, 9
       and 9 after the next five, 0 after the seventh; no antenna
       violation; 262,661 filler cells

The first round of the post-route repair (``flow/eco.tcl``) read the
route's extraction at 19:07: setup -183.5 ps at SS and hold -25.0 ps at FF
(with ``scan_en`` held), 9 slew violations. It then:

- added 72 stages to the macro clock trees (the grid memories were up to
  142.2 ps early at SS, the calibration memories about 89 ps, tiles 8, 10
  and 11 60 to 77 ps), after which setup read -93.7 ps and hold -14.0 ps;
- found 59 of 610 registers at ports more than 30 ps from the registers'
  mean (up to 49.0 ps) and moved 58 of them to earlier leaves, 44.9 ps
  expected after (``u_broadcast`` column 0 ``valid_q`` stays there);
- repaired setup, hold and slew: 790 cells added and 118 resized, and its
  session read setup -1.4 ps at SS and hold +20.0 ps at FF on the new
  nets unextracted, with no slew or capacitance violation.

Its route of every signal net ran from 19:13 to 20:19 (62 min): 14,070
violations after the first pass, then 2,148, 1,079, 25, 3, 3 and 0.

On the first round's extraction (20:21) the second round read setup
-41.7 ps at SS (tns -186.7 ps; the worst endpoints the calibration's
channel 0 lane 3 ``partial_q`` bits, -35.7 ps on ``partial_q[70]`` in the
stage's report), hold +24.2 ps at SS and +14.7 ps at FF, and no slew or
capacitance violation. It removed 2 macro clock stages, split no wire (none
above 151 um on a failing path), added 13 cells, resized 25 and removed 2,
after which its session read setup +14.4 ps at SS on the new nets
unextracted. 61 nets lost their wires and 74,550 kept them; its route began
at 20:29 and was running when this record was written.

Layout picture
--------------

``runs/ccf_top_layout.png`` was drawn from this top's route-stage
database (after detailed routing, before the post-route repair) by
``flow/layout_boxes.py`` and ``flow/layout_image.py``, width 1000.

Not run
-------

The rest of the top's build (the second round's routed result, the third
repair round, final extraction, GDS and views), the top's
sign-off and the top's own checks (scan shift, layout targets, flat timing,
clock skew, views) have not been run or read in this run. A build started
again in the same clone resumes from the last stage whose database was
written, since each stage's stamp holds the hash of its inputs.

