Clean build for release, fourth attempt
=======================================

Run C9 is ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in a
fresh clone of commit 0383fbf with an empty build folder, started on
2026-12-28 at 20:27 UTC, on a new machine whose cache held no build. It is
the first clean build with the scan shares joined ahead of the tile chains
and with the first repair round's port-register step, which that commit
limits to the first round. Run M3 (``signoff run --only mutants -j 4``,
until 20:46) and ``.ci/run`` on a clean clone of commit 074b17c (``ci: 7
passed, 0 failed``, 20:51 to 21:34) ran beside the tile's build.

.. list-table:: Parts of run C9
   :header-rows: 1

   * - part
     - ended (UTC)
     - wall time
     - result
   * - tile, synthesis to views
     - 21:51
     - 84 min (C7: 63, with CI beside it for 34 min)
     - views at SS, TT and FF, each written in a session of its own corner
   * - tile sign-off, beside the top's build
     - 22:17
     - 26 min
     - ``SIGNOFF PASS ccf_tile: 26 passed``, the record included (18 of
       18 items), setup +32.6 ps, hold +6.5 ps, 3.06 mW at TT; ``lock``
       was not applicable, since the clone had no locked limits beside it.
       ``signoff run --only lock`` in the same clone with the limits beside
       it then passed (2 of 2 items)
   * - top, synthesis to clock tree
     - 22:39
     - 48 min (C7: 27)
     - macro clock trees within 33.9 ps of the registers' mean after
       sizing (mean 654.2 ps at SS, 407.2 ps at FF); setup after the tree
       -161.4 ps on the ``scan_en`` paths to clock-gate SE pins, as in C8,
       hold +18.4 ps
   * - top, route
     - 00:04
     - 85 min (C7: 54)
     - 0 router markers; detailed routing 77.7 min (C7: 39.2) for
       19,056 violations after its first pass
   * - repair, round 1, with its extraction
     - 01:26
     - 82 min (C7: 45)
     - 54 macro clock stages added; 586 registers at ports, 9 over 30 ps
       from the mean, 6 moved earlier, 3 left (the core reset
       synchronizer's first stage at 30.8 ps, ``tbl_cal_en[6]`` at 34.4
       ps, a column ``ready_q`` of the collector at 47.2 ps, the figures of
       C8 within 0.3 ps); 777 cells added, 49 resized; session setup
       -79.0 ps at SS on ``scan_out[16]`` (tile 8), hold +21.4 ps at SS
       and +20.0 ps at FF; every signal net routed again in 4,364 s
       (C8: 2,170), 71,733 nets, 0 router markers
   * - repair, round 2, with its extraction
     - routing at 02:10
     - started 01:26
     - on the first round's extraction -82.7 ps at SS (``scan_out[16]``),
       hold +18.5 ps at SS and +12.6 ps at FF; 1 macro clock stage removed
       (tile 9); 8 long wires split on that path (69 to 140 um), 13 cells
       added, 15 resized, 1 removed; session setup after repair +20.1 ps
       at SS (C8: +20.4), hold unchanged; 43 nets lose their wires, 71,689
       keep them; the incremental detailed route was running when the run
       was stopped
   * - repair, round 3; top final, GDS and views; top sign-off and own
       checks
     - not reached
     -
     - the working period ended first

The run repeats C8's first round on a clean build: the same macro clock
stages, the same port registers moved and left, and the same test port
path ``scan_out[16]`` from tile 8 left for the second round's wire splits.
Each stage of the top ran 1.5 to 2 times as long as in C7 on this machine,
with the same thread counts. Estimated from those times (not measured),
the views would have come about 6 h 20 min after the start and the top's
sign-off about 80 minutes later (C5's took 80 minutes); the run was
stopped before them with the working period.

A weakness seen in the logs and not fixed: the repair sessions' read of
the flow's own extraction names 6 nets or pins that it cannot find (355
``STA-1650`` warnings up to the second round), all on clock gates that the
tree builder cloned with the hierarchy divider inside the instance name
(``clone_1_u_collect/u_control_gate/u_icg``, ``clonenet_1_u_calibrate/data_clk[4]``
and four more). The repair's timing therefore lacks part of the
parasitics of those clock nets. Sign-off extracts on its own and does not
read this file.

Not run or not read in C9: the top's third repair round, its views and
sign-off, and the own checks of the top. The build folder was left in the
machine's cache, so that ``make -k signoff`` in the same clone resumes from
the unfinished stage (each stage's stamp holds its inputs' content).
