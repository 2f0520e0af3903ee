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

Outcome: the tile signs off (``SIGNOFF PASS``); the top does not
(``SIGNOFF FAIL ccf_top``, failed slack and record on one test port path,
``scan_out[16]`` from tile 8, -191.6 ps at SS; mutants open on their
``tool:`` row), and the own flat setup check fails on the same path. The
run spanned two working periods; the second resumed the same build folder
(below), so it is not one ``make signoff`` command.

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
     - 03:44 of the next day
     - started again at 02:26 (see below); 78 min
     - on the first round's extraction -82.7 ps at SS (``scan_out[16]``),
       hold +18.5 ps at SS and +12.6 ps at FF; 1 macro clock stage removed
       (tile 9); 8 long wires split on that path (51.4 to 140.4 um), 13
       cells added, 15 resized, 1 removed; session setup after repair
       +20.1 ps at SS (C8: +20.4); 43 nets lose their wires, 71,689 keep
       them. The router's first run stopped after 1,063 s with DRT-1231 on
       ``u_regs/framing_errors[7]$_SDFF_PN0_/SE`` (the same stop as in the
       first part); the stage took that net's wires and ran the router again
       in the same session: 861 markers after its first pass, 284 after the
       fourth, and still 284 after 64 passes (3,186 s)
   * - repair, round 3, with its extraction
     - 04:46, with the views
     - 62 min to its database
     - on the second round's extraction -188.7 ps at SS on ``scan_out[16]``,
       hold +18.3 ps at SS and +12.9 ps at FF; 0 wires over 151 um to
       split, 4 cells resized, 8 nets routed again; its router, in a
       session of its own, began with 196 markers after the first pass and
       ended with 0 after three (2,931 s)
   * - top final, GDS and views
     - 04:46
     - 
     - views at SS, TT and FF; ``check views: ccf_top PASS``
   * - top sign-off, ``signoff run signoff/ccf_top.toml -j 8``
     - 06:21
     - 95 min (DRC 5,640 s)
     - every group passes but slack (34 of 36: output setup in func mode at
       SS -191.6 ps and at TT -55.4 ps, both on ``g_tile[8].u_tile/scan_out[0]``
       to ``scan_out[16]``, the only one of 111 endpoints) and mutants (open,
       its ``tool:`` row: 25 of 30 caught, the same five survivors); the
       record group fails on the same figure (setup -0.19155 ns, recorded
       0.020444). ``SIGNOFF FAIL ccf_top (not signed off): 27 passed;
       failed: slack, record; open: mutants``
   * - own checks of the top
     - 05:56
     - 
     - scan shift (25 chains) passes; layout targets pass (tile 57.45%,
       outline 598.806 x 374.760 um); flat setup at SS in func mode fails at
       -181.8 ps (the same path), with the stall into every tile at
       +28.6 ps; flat shift setup +489.1 ps; flat hold at FF +6.5 ps in
       both modes; clock spread 94.8 ps at SS and 83.5 ps at FF; the views
       check of the top passes

The working period of the first part ended while the second round's
router ran. In the next one the build folder was still in the machine's
cache. ``make -k signoff`` in the same clone began the stage again from the
start of the first round, because the two first rounds were one recipe, and
was stopped after a minute. The second round's last command was then run
alone, as the recipe has it (a make file that includes ``flow/level.mk`` and
names that command, so that every setting came from the top's
configuration), on the first round's database and extraction from the first
part. The rest of ``make signoff`` was run as its recipe runs it, from the
same clone: the tile's sign-off (with ``-j 2``, beside the second round),
``make -k ccf_top-views``, then the top's sign-off beside the top's own
checks. Commit cf81d46 gives the first round a target of its own, so that a
stop in the second round resumes there.

The tile's sign-off of this part: ``SIGNOFF PASS`` for ``ccf_tile``, the
lock compared (2 of 2) and every other group passing, 5,011 s with two jobs
beside the top's router.

What it showed
--------------

* The port-register step of the first round holds: the top's clocks group
  passes, where C7 failed its port skew at 55.2 ps (TT) and 59.0 ps (FF).
* The only setup miss of the top is the test port path from tile 8, which a
  share joined ahead of the tile chain leaves as a tile output straight to
  its port. The second round's splits made it worse: the session read
  +20.1 ps after them, the extraction of the route -188.7 ps, through 18
  buffers of about 19 ps each. Commits cda9451 (shares joined around the
  tile chains, run A1) and 2326cdc (second round splits only above 151 um)
  answer the two causes.
* A router run again in the session where it stopped with DRT-1231 did not
  converge, and a router in a session of its own on the same database did.
  Commit cf81d46 runs each detailed route of the repair in a session of its
  own.

The run repeats C8's first round on a clean build: the same macro clock
stages, the same port registers moved and left, and the same test port
path ``scan_out[16]`` from tile 8 left for the second round's wire splits.
Each stage of the top ran 1.5 to 2 times as long as in C7 on this machine,
with the same thread counts.

Sign-off figures of the top (from its log and its folder):

::

    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 5640 s   (456 of the die's 2280 windows)
    PASS  ir           2 of 2 items passed           (0.86% VDD, 0.96% VSS)
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  slack        34 of 36 items passed
            fail output_setup/func/SS: -0.19155 ns (at least 0), g_tile[8].u_tile/scan_out[0] to scan_out[16]
            fail output_setup/func/TT: -0.055432 ns (at least 0), same path
    figures: die_area_um2=2.2441e+05 power_mw=132.59 setup_slack_ns=-0.19155 hold_slack_ns=0.013064

Hold in func mode from the timing reports: +19.6 ps at SS, +18.3 ps at TT,
+13.1 ps at FF.

A weakness seen in the logs and not fixed: the repair sessions' read of
the flow's own extraction names 6 nets or pins that it cannot find (355
``STA-1650`` warnings up to the second round), all on clock gates that the
tree builder cloned with the hierarchy divider inside the instance name
(``clone_1_u_collect/u_control_gate/u_icg``, ``clonenet_1_u_calibrate/data_clk[4]``
and four more). The repair's timing therefore lacks part of the
parasitics of those clock nets. Sign-off extracts on its own and does not
read this file.

The own checks that read no top layout ran afterwards in the same clone
(``make -k THREADS=2 TOP_THREADS=2 check-xcheck check-overfill
check-scan-tile check-views-tile check-mutants``, 06:20 to 07:11, beside
other runs), and all passed: ``XCHECK PASS``; ``OVERFILL PASS`` (the forced
third push trips the collector's assertion, the control run passes); the
tile's scan shift ``2 passed, 0 failed``; ``check views: ccf_tile PASS``
(margins beyond the views at SS 20.1 ps); ``MUTANT PROOFS PASS``. Of the
own checks, only flat setup at SS in func mode fails on C9.

The figures of the first part's round 2 row read
``routing at 02:10`` before; that run was stopped and is replaced by the one
above.
