Clean build for release, second attempt
=======================================

Run C6 is ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in
a fresh clone of commit 3432d2f with an empty build folder, started on
2026-12-28 at 03:53 UTC. ``TOP_THREADS`` (flow/flow.mk, new in that commit)
gives the top's tools 14 threads and leaves the tile at 8, so that the tile
repeats its earlier result. The first 42 minutes ran beside ``.ci/run`` on
another clone at four threads.

The second round of the top's post-route repair stopped with a Tcl error,
and the run was stopped at 08:31 UTC. It is not a release.

.. list-table:: Parts of run C6
   :header-rows: 1

   * - part
     - ended (UTC)
     - wall time
     - result
   * - tile, synthesis to views
     - 04:56
     - 63 min (C4: 38, without CI beside it)
     - routed database and final netlist byte for byte those of run C4
   * - tile sign-off
     - 05:28
     - 32 min (C4: 17)
     - ``SIGNOFF PASS ccf_tile: 27 passed``, the record included
   * - top, synthesis to placement
     - 05:42
     - 14 min
     - synthesized netlist, global and detailed placement byte for byte
       those of runs C2 and C4, at 14 threads as at 8
   * - top, clock tree
     - 05:56
     - 14 min
     - 31,788 cells mirrored (C4: 31,787), so later stages differ from C4
   * - top, route
     - 06:58
     - 62 min (C4: 68)
     - 0 router markers; at global route after repair setup -169.9 ps at
       SS (C4: -180.4 ps); detailed routing 44.5 min (C5's route at 8
       threads: 53.7 min)
   * - repair, round 1, with its extraction
     - 08:04
     - 66 min (C4: 66)
     - 64 macro clock stages added, 1,138 cells added and 29 resized;
       its session read setup +5.6 ps at SS and hold +20.0 ps at FF after
       repair (C4: -26.5 ps); every signal net routed again in 3,317 s
       (C4 at 8 threads: 3,568 s), 0 router markers
   * - repair, round 2
     - stopped at 08:07
     - 3 min
     - ``Error: eco.tcl, 154 invalid command name "NULL"``

Fourteen threads took the top's detailed routing 7 to 17% faster than
eight, so the top's part of a clean build stays about five hours.

Cause of the stop
-----------------

The second round read setup -29.0 ps at SS before its repair
(u_input/framing_error_q) and began to count the macros' clock stages
again. Its first addition named the new stage
``<buffer>_delayeco1``, as the first round had named the first stage that
it put ahead of the same macro's clock buffer. The database makes no
instance under a name in use, ``dbInst_create`` gave NULL, and the next
command on it stopped the script. The Tcl trace of the same session, run
again on the same files in a scratch folder, reads::

    invalid command name "NULL"
        invoked from within
    "$inst findITerm A"
        (procedure "clock_buffer" line 4)
    ...
    "delay_stage $buffer eco[incr index]"

In runs C2 to C5 the second round added two stages or none, under names
that the first round had not given to the same buffer, so the clash did not
arise. Commit eebab91 takes each stage's number past the names in use; where
no name is in use, every name and so every result is as before.

``make -k`` then asked the top for its views, a second target of the same
level, and that make started the whole repair stage again from its first
round; it was stopped 24 minutes in. The top Makefile now asks each level
for its views alone, which hold its GDS (commit ac5b4f8).

Second round again, with the fix
--------------------------------

The second round with the fixed script was run by hand on C6's first-round
database and extraction, with the stage's own settings and 14 threads, in
a scratch folder. Its result is below; the third round, final, views and
sign-off were not run on it.

It ran from 08:42 to 09:20 UTC. The recount added one stage (tile 0, under
the next free name) and took five out, from calibration memories that the
first round had set 10.7 to 18.8 ps late at SS. The first round's
removal path had not run before, and it ran here without error. No wire
was split. The round added 12 cells, resized 20 and removed 5.

.. list-table:: Second round on C6's first round, fixed script
   :header-rows: 1

   * - figure
     - value
   * - session before repair, setup at SS
     - -29.0 ps (u_input/framing_error_q); tile 10 scan_in[1] +1.59 ps
   * - after the recount, largest macro offset from the registers' mean
     - 33.1 ps
   * - session after repair (new nets without wires), setup SS, hold FF
     - +1.6 ps, +11.6 ps
   * - nets routed again, nets keeping their wires
     - 59 (12 new), 72,146
   * - detailed routing
     - 1,905 s, 72,217 nets routed, 0 router markers
