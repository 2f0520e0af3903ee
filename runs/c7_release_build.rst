Clean build for release, third attempt
======================================

Run C7 is ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in a
fresh clone of commit 717884c with an empty build folder, started on
2026-12-28 at 10:51 UTC. Commit 717884c lets ``make signoff`` run the
tile's sign-off beside the top's build. The first 34 minutes ran beside
``.ci/run`` on another clone of the same commit (``ci: 7 passed, 0
failed``).

.. list-table:: Parts of run C7
   :header-rows: 1

   * - part
     - ended (UTC)
     - wall time
     - result
   * - tile, synthesis to views
     - 11:54
     - 63 min (C6: 63, C4: 38 without CI beside it)
     - routed database byte for byte that of runs C4 and C6
   * - tile sign-off, beside the top's build
     - 12:19
     - 25 min
     - ``SIGNOFF PASS ccf_tile: 27 passed``, the record included (18 of
       18 items)
   * - top, synthesis to placement
     - 12:08
     - 14 min
     - placed database byte for byte that of C6
   * - top, clock tree
     - 12:21
     - 13 min
     - 31,789 cells mirrored (C6: 31,788)
   * - top, route
     - 13:15
     - 54 min (C6: 62)
     - 0 router markers; global-route setup after repair -169.9 ps at SS,
       as in C6; detailed routing 39.2 min
   * - repair, round 1, with its extraction
     - 14:00
     - 45 min (C6: 66)
     - as in C6: 64 macro clock stages added, 1,138 cells added and 29
       resized, session setup +5.6 ps at SS and hold +20.0 ps at FF after
       repair; every signal net routed again in 2,302 s, 0 router markers
   * - repair, round 2, with its extraction
     - 14:38
     - 38 min
     - as C6's round 2 by hand: 1 stage added and 5 removed, 12 cells
       added, 20 resized, 5 removed, no wire split; session setup +1.6 ps
       at SS, hold +11.6 ps at FF; 59 nets routed again in 1,949 s, 0
       router markers
   * - repair, round 3, with its extraction
     - 15:13
     - 35 min
     - 0 cells added, 10 resized, no wire split (none above 151 um);
       session setup -33.7 ps at SS with the tiles' 35 ps extra margin,
       on tile 10's ``scan_in[1]`` (about +1.3 ps without that margin);
       17 nets routed again in 1,678 s, 0 router markers
   * - top, final, GDS and views
     - 15:18
     - 5 min
     - netlist, SPEF, GDS, LEF and Liberty at SS, TT and FF
   * - top sign-off and own checks beside it
     - running at 16:00
     - started 15:18
     - see below

The top's three repair rounds and its route routed with no router marker,
and every part up to the views ran from the empty build folder in one
``make`` command, 4 h 27 min from the start. The top's wall time from
synthesis to views was 3 h 24 min, about 1 h 30 min less than the five
hours estimated from C6: its route and first repair round took 54 and 45
minutes here against 62 and 66 in C6.

Verdicts read at 16:00 UTC
--------------------------

The run is not a release. The top's sign-off had passed 25 groups and
failed one when this record was written; drc, mutants, record and levels
were still running, and the run was then stopped with the working period.

* ``FAIL clocks 14 of 16 items passed``::

      fail port_skew/func/TT/clk: 0.055158 ns (at most 0.04705),
        u_calibrate/g_channel[1].g_lane[2].partial_q[32]$_DFF_P_/CLK at 0.5484, mean 0.4933;
        3 of 209 port registers over
      fail port_skew/func/FF/clk: 0.059024 ns (at most 0.04705), same register at 0.4624,
        mean 0.4034; 3 of 209 port registers over

  The register is the first flop of scan chain 22 (``scan_in[22]`` on its
  SI pin). Its clock passes, after the gate ``u_calibrate/g_gate[3]`` and
  five tree buffers, two BUFx4 delay stages ahead of its leaf buffer
  (``clkbuf_leaf_56_u_calibrate/data_clk[3]_delay553`` and ``_delay554``).
  The tree builder put them there: it balanced latency for ``clk`` with 110
  delay buffers (CTS-0036 in the clock-tree log). The flow does not
  measure port-register skew after the tree, and a port register that
  shares a delayed leaf with core registers is not kept off it. Run C5,
  from another tree, read 36.0 ps here. Not fixed in this run.
* The own check ``check-flat-slow-func`` fails: setup -20.6 ps on one
  endpoint, ``scan_in[21]`` to tile 10's
  ``u_capture/data_q[22]`` SI pin, the path of finding E8. The third round
  held the tile's pin to the 35 ps margin and read -33.7 ps there, but
  split no wire (none above 151 um) and resized only, so the margin did not
  buy the slack that flat timing needs on this tree.
* ``check-flat-fast-func`` passes (hold +6.5 ps, stall +169.2 ps),
  ``check-flat-slow-shift`` passes (setup +465.0 ps), xcheck, overfill and
  the tile's scan shift pass. The other own checks had not reported.
* Passing groups of the top's sign-off at 16:00 included slack (36 of 36),
  electrical, corners, lvs, ir, power, routing, gatesim and rtl.

CI: ``.ci/run`` on a clean clone of 717884c passed (``ci: 7 passed, 0
failed``, 34 min).

What is left for a release
--------------------------

* Port-register skew: measure the port registers' clock arrival against
  the mean after the tree, at TT and FF, and keep them off leaves behind the
  tree builder's delay stages, or move them to another leaf, before the
  first repair.
* Flat setup on the test port path into tile 10: the third round's margin
  does not make the repair move this path on every tree.
* A clean build now takes about 4 h 30 min to the views and about
  an hour more for the top's sign-off, so a release run fits one working
  period only if it starts at once.
