Clean build for release
=======================

Run C4 is ``make -k signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of
commit 09537da with an empty build folder, started on 2026-12-27 at 18:13
UTC. Its flow, constraints, bench and checks are those of every later
commit up to the one that records it; only the documents and the top
Makefile's ``signoff`` target (which now runs the top's sign-off beside the
own checks) changed after it. The run was stopped in the first round of the
top's post-route repair, at the end of the working period. The same command
in the same folder goes on from the first stage that had not ended, the
post-route repair.

.. list-table:: Parts of run C4 that ended
   :header-rows: 1

   * - part
     - ended (UTC)
     - wall time
     - result
   * - tile, synthesis to views
     - 18:51
     - 38 min
     - final netlist byte for byte that of run C1
   * - tile sign-off
     - 19:08
     - 17 min
     - ``SIGNOFF PASS ccf_tile: 27 passed``, the record item included
       (every figure equal to ``runs/signoff.csv``)
   * - top, synthesis to placement
     - 19:17
     - 9 min
     - synthesized netlist and placed database byte for byte those of run C2
   * - top, clock tree
     - 19:26
     - 9 min
     - see below
   * - top, route
     - 20:34
     - 68 min
     - 0 router markers; at global route setup -180.4 ps at SS (run C2:
       -196.8 ps)

The clock tree stage does not repeat exactly. Its detailed placement
mirrored 31,787 cells where run C2's had mirrored 31,784, and the latest
top register's clock arrival at SS moved from 669.4 to 669.5 ps; every other
line of the stage's report is the same. Later stages therefore need not
repeat runs C2 and C3 exactly, and their figures are those that this run
gives when it ends.

The route therefore differs from that of run C2. The first repair round's
session read setup -75.2 ps at SS and hold -8.2 ps at FF before repair,
against -84.8 and -10.2 ps on C2.
