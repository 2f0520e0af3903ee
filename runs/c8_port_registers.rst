Registers at ports and chains that join ahead
=============================================

Run C8 tried the two fixes for what run C7 left open: scan shares that join
every chain ahead of the tile's own chain (specification, section Chain
order), and a first post-route repair round that moves registers at ports
standing more than 30 ps from the registers' mean (specification, section
Post-route repair, step 2).

It was ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in a
clone of commit cbd17f1, started on 2026-12-28 at 17:21 UTC, with the tile's
build and the top's synthesis, floorplan and power grid copied from the
build folder of run C7 (the same commits for those stages). It is therefore
not a clean build. The machine stopped during the top's third repair round,
and the run's build folder and logs were lost with it. The figures below
were read from the run's logs while it ran; nothing after the second round
was seen.

.. list-table:: Parts of run C8, as read from its logs
   :header-rows: 1

   * - part
     - result
   * - tile views and tile sign-off
     - views written again (their inputs' dates were newer in the clone),
       the tile's sign-off ran beside the top's build; its verdict was not
       read before the stop
   * - top, scan stitch
     - all 25 chains join their top shares ahead of the tile chain
   * - top, clock tree
     - latency of ``clk`` at SS 633.3 to 679.0 ps, mean 651.1 (C7: 635.8
       to 669.4); setup after the tree -161.4 ps on the ``scan_en`` paths
       to clock-gate SE pins (C7: -149.0), which the route and the repair
       rounds handle as before
   * - top, route
     - 0 router markers
   * - repair, round 1
     - macro clock recount 54 stages; 586 registers at ports, 9 over 30 ps
       from the mean, 6 moved earlier (``u_input/ready_q``, 63.1 ps late at
       SS and 46.6 at FF before the move; ``partial_q[32]`` of lane 2 of
       channel 1, the register that failed C7's sign-off, 19.8 and 42.9;
       ``frame_start_q``, ``tbl_cal_en[1]``, ``partial_q[58]``,
       ``partial_q[12]``), 3 left where they were (named in the log: a
       column ``ready_q`` of the collector at 47.1 ps, whose nearest earlier
       buffer lies 85 um away; the core reset synchronizer's first stage at
       30.9 ps; ``tbl_cal_en[6]`` at 34.1 ps; none of the three is in the
       list of port registers that sign-off read on the top of C7); 788
       cells added; setup in the session after repair -82.9 ps at SS on
       ``scan_out[16]``, from tile 8's ``scan_out[0]`` (clock to output
       427.7 ps in the tile's view, about 445 ps of wire to the port; tile 8
       got two more macro clock stages in this round); detailed route in
       2,170 s, 0 router markers
   * - repair, round 2
     - -97.2 ps on ``scan_out[16]`` on the first round's extraction; 8 long
       wires on that path split (51 to 140 um), 13 cells added; setup in
       the session after repair +20.4 ps at SS, hold +17.5 ps; 24 nets
       routed again, 0 router markers
   * - repair, round 3
     - running when the machine stopped

What it showed
--------------

* The port-register step moves the register that failed C7's sign-off
  (from 59.0 ps at FF in C7's sign-off to an expected 42.9 ps before the
  move, and within 30 ps after it), and the rounds after it route clean.
* The test port path ``scan_out[16]`` from tile 8 missed by 97.2 ps after
  the first round, and the second round's splits recovered it in the
  session. Whether sign-off agrees was not seen.
* The first round's settings were exported by the top's configuration, so
  that the second round ran the step again (it moved nothing). The
  configuration now passes them to the first round only.

Not run or not read: the third round, the top's views, the top's sign-off,
the own checks and the tile's sign-off verdict of this run.

Mutants again
-------------

Run M3, ``signoff run signoff/ccf_top.toml --only mutants -j 4`` at commit
0383fbf under signoff 1.6d (1,097 s), drew the same mutants as M1 and M2
and left the same five survivors (2, 8, 12, 15 and 16; control 103 and
108): ``OPEN mutants``, 25 of 30 caught against 85%. The item stays on its
``tool:`` row, with ``make check-mutants`` standing in.
