Third repair round without short splits
=======================================

Run C5 repeats the third round of the post-route repair, and the stages
after it, on the database of run C4's second round, with the third round's
split length at 151 um (``ECO3_SPLIT_LENGTH``, commit 5646d4d). It ran in a
fresh clone of that commit whose build folder is a copy of C4's, so that
make started again at ``build/ccf_top/8_eco3``: every earlier stage's stamp
held, and the tile's views, written again from the copied files, came out
byte for byte as C4's. The command was ``make ccf_top-gds ccf_top-views
THREADS=8``, from 00:49 to 01:51 UTC on 2026-12-28.

.. list-table:: Third round, C4 against C5
   :header-rows: 1

   * - figure
     - C4 (split length 40 um)
     - C5 (split length 151 um)
   * - session before repair, with the tiles' margin
     - -21.0 ps (tile 8 scan_in[0]), tile 10 scan_in[1] -2.7 ps
     - the same
   * - long wires split
     - 3 (57.5 to 84.4 um, all on the path into tile 10)
     - 0
   * - cells added, resized
     - 4, 17
     - 1, 17
   * - nets routed again, router markers
     - 35, 0
     - 32, 0
   * - flat setup at SS, func (``make check-flat-slow-func``)
     - -25.8 ps, scan_in[21] into tile 10
     - +10.9 ps, the same path; the stall into the tiles +31.6 ps
   * - sign-off setup at SS, func
     - -5.0 ps, the same path
     - see below

Own checks on C5
----------------

Run in the clone of C5 on its final files, by their make targets:

- ``check-flat-slow-func`` +10.9 ps (stall +31.6 ps), ``check-flat-fast-func``
  hold +6.5 ps, ``check-flat-slow-shift`` setup +469.1 ps,
  ``check-flat-fast-shift`` hold +6.5 ps: pass.
- ``check-skew-slow`` 86.9 ps and ``check-skew-fast`` 83.8 ps of ``clk``
  latency spread over every register of the top and the tiles: pass.
- ``check-scan-top``: 25 chains of 25 shift; ``check-targets``: every item
  passes (outline 1.5978:1, keep-out empty, tile utilization 57.45%, 17
  channels of 9.720 to 9.882 um, SLVT 22.59% in the tile, 16.92% in the
  top's own cells, 22.00% in all).
- ``check-xcheck``, ``check-overfill``, ``check-scan-tile`` and
  ``check-views-tile`` (tile margins beyond its views 20.1 ps at SS,
  14.5 ps at TT and 11.4 ps at FF): pass.
- ``check-mutants``: ``MUTANT PROOFS PASS`` in 31 minutes on two threads.

Sign-off of C5
--------------

``signoff run signoff/ccf_top.toml -j 7 --record`` in the clone of C5,
with the locked limits beside it, from 01:51 to 03:11 UTC (DRC 4,706 s,
mutants 3,136 s), ended ``SIGNOFF FAIL ccf_top: 27 passed; failed: levels;
open: mutants``::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed (456 of 2280 windows)
    OPEN  mutants      1 of 2 items passed: 25 of 30 caught, the tool: row
    FAIL  levels       fail ccf_tile: no run of its own has judged this GDS

- Setup +20.4 ps in func mode at SS
  (u_calibrate/g_channel[0].g_lane[3].gain_q[7] to partial_q[32]); hold
  +15.4 ps at FF; shift setup +469.1 ps, shift hold +15.4 ps at FF.
- Port skew of ``clk`` 36.0 ps at SS against 47.05; clock pin slew 22.9 ps
  at TT; worst data slew 274.1 ps at SS against 320.
- IR drop 0.88% on VDD and 0.91% on VSS; LVS by trace and routing pass.

The levels group judges each hardened block by a sign-off run of its own
on the same GDS. The copied build folder of C5 held no
``build/signoff/ccf_tile`` when the run began (the tile's folder of C4 was
copied in 34 minutes later), so the group found none. For the same reason
the power group counted each tile by its Liberty view alone and recorded
95.84 mW. Both were run again once the tile's folder of C4 (commit
84d868e, ``SIGNOFF PASS``, the same tile GDS) was in place:
``signoff run signoff/ccf_top.toml --only levels,power --record``, whose
result is below. ``--only power,ir`` on the same files gave 132.55 mW at
TT with each tile at 3.059 mW, and IR 0.88% and 0.91%.

That run, from 03:11 to 03:16 UTC, passed both: ``PASS levels 1 of 1``
and ``PASS power 4 of 4`` with 132.55 mW at TT, each tile at 3.059 mW, and
wrote that figure to ``runs/signoff.csv``. The top's rows of that file
are C5's: 16 figures from the full run and power from this one.
