Clean build for release
=======================

Run C4 is ``make -k signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of
commit 09537da with an empty build folder, started on 2026-12-27 at 18:13
UTC. It was stopped in the first round of the top's post-route repair at
the end of a working period, and the same command was started again in the
same folder at 21:34 UTC, after ``git pull`` to commit 50c4e3e and, at
21:38, to commit 84d868e. Those commits change the top Makefile's
``signoff`` target (the top's sign-off beside the own checks), add the
own check ``tests/overfill.py`` and change documents; no flow script,
constraint, RTL or bench file changed. The second start reran the tile's
sign-off (``SIGNOFF PASS ccf_tile: 27 passed``, the record included, in
17 min) and went on from the post-route repair, the first stage that had
not ended.

The top of C4 misses setup by 5.0 ps at sign-off and by 25.8 ps in flat
timing, on the test port path into tile 10, and the run was stopped 11
minutes into the top's sign-off. It is not a release.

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

Post-route repair and after
---------------------------

.. list-table:: Parts of run C4 after the second start
   :header-rows: 1

   * - part
     - ended (UTC)
     - wall time
     - result
   * - tile sign-off, again
     - 21:58
     - 17 min
     - ``SIGNOFF PASS ccf_tile: 27 passed``
   * - repair, round 1
     - 23:04
     - 66 min
     - 864 cells added, 34 resized; every signal net routed again, 0
       router markers; its session read setup -26.5 ps at SS after repair
       (run C2: +19.7 ps)
   * - repair, round 2
     - 23:48
     - 44 min
     - 8 long wires split, 16 cells added, 12 resized; 39 nets routed
       again, 0 router markers
   * - repair, round 3
     - 00:34
     - 46 min
     - 3 long wires split, 4 cells added, 17 resized; 35 nets routed
       again, 0 router markers
   * - final, GDS, views
     - 00:38
     - 4 min
     -
   * - top sign-off, beside the own checks
     - stopped at 00:49
     - 11 min
     - ``FAIL slack``: setup in func mode at SS -5.0 ps, scan_in[21] to
       g_tile[10].u_tile/scan_in[1], 1 of 12,081 endpoints. The 21 groups
       that had ended before the stop passed (among them electrical,
       clocks, power, equiv, rtl, bench, gatesim, crossings and sdc);
       DRC, routing, IR, mutants and the record had not ended.

The own checks that had ended before the stop passed: ``check-xcheck``
and ``check-overfill``. Flat setup in func mode at SS
(``tests/flat_timing.tcl``, run by hand beside them on the same files) read
-25.8 ps on one endpoint, the same path into tile 10, and +31.6 ps on the
stall into the tiles.

Cause
-----

The first round's repair ended at -26.5 ps in its session, where run C2's
had reached +19.7 ps, with u_input/frame_end_q the worst endpoint. The
second round therefore had paths within its 20 ps margin to split, and
split eight wires of 54.6 to 142.4 um, four of them on the test port path
from scan_in[21] into tile 10 (run C2's second round had split none). The
third round's session read that path at -2.7 ps before its own repair,
with the tiles' margin, and split three more wires of 57.5 to 84.4 um on
it. On the result the path passes through 13 buffers from the port to the
tile's pin, the port's input buffer included, 320 ps in all, where run C3's
had 10 and 297 ps.

The resizer's own figure is that a buffer on a wire shorter than 151 um
adds delay (RSZ-0065, printed in each round's log), and the split length of
the second and third rounds is 40 um. The third round now splits only
above 151 um (``ECO3_SPLIT_LENGTH``), which leaves the first two rounds and
their stamps as they are. Run C5 tries that on C4's second-round database.

Run W6 is ``signoff run --only power`` on C4's tile with ``[power] corner =
"SS"`` (a copy of the configuration): 3.5606 mW over the stream window, as
in run W3.
