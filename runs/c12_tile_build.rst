Tile build with margins at global route and a post-route repair
==============================================================

Run C12 builds the tile from an empty build folder at eight threads: ``make
ccf_tile-route THREADS=8`` at commit 0ae7c71, started on 2026-12-30 at
21:07 UTC, then ``make -k signoff THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6``
at commit 2a55046 from 23:25, which added the tile's post-route repair, its
extraction, views and sign-off, and built the top beside the tile's
sign-off. ``.ci/run`` on a clean clone of 2a55046 ran beside the tile's
build at three threads and passed (``ci: 10 passed, 0 failed``, 21:23 to
22:16).

It answers run C11, where the routed tile failed setup (-21.5 ps) and slew
(38 to 53 pins over 320 ps). Two changes:

- the repair at global route keeps a setup margin of 20 ps and a slew
  margin of 20%, the amounts by which global route read better than C11's
  extraction;
- a post-route repair in one round on the extraction of the routed tile
  (``flow/eco.tcl``): setup by sizing, then slew, capacitance and hold,
  each with a margin of 10 ps or 10%, and only the changed nets routed
  again.

Outcome: the tile passes every sign-off group but two. ``slack``,
``electrical``, ``drc``, ``lvs``, ``ir`` and ``power`` pass. ``record``
failed because ``runs/signoff.csv`` held the figures of the tile before
the exchange between tiles, and ``mutants`` stays open on its row in
``signoff/pending`` (25 of 30). The figures were then written to
``runs/signoff.csv`` by ``tests/signoff_csv.py``, and a second sign-off on
the same build, ``signoff run signoff/ccf_tile.toml -j 12 --out
build/signoff/ccf_tile_r2`` (01:58 to 02:33), gave ``SIGNOFF OPEN ccf_tile
(not signed off): 26 passed; open: mutants``, the record's 18 items
passing.

.. list-table:: Stages of run C12
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - placement
     - 21:15
     - as C11: 7,429 um2, 54%, setup -7.7 ps
   * - clock tree
     - 21:25
     - as T12: 3,688 hold buffers, setup +12.7 ps, hold +7.7 ps, 8,031 um2
       (59%)
   * - global route and repair
     - 21:39
     - 0 overflow (M2 58.5%, M3 54.9%, M4 43.2%, M5 14.6%); 5 slew and 1
       capacitance violations repaired with 11 buffers; setup repair to
       +20.0 ps (77 buffers, 189 cells resized), hold +9.0 ps
   * - detailed route
     - 23:05
     - 86 min; 10,067 violations after the first pass, 0 after the sixth
   * - post-route repair
     - 00:41
     - on the extraction: setup +2.0 ps at SS, hold +7.7 ps at FF, 19 slew
       violators and 1 capacitance violator. The repair added 47 cells and
       resized one: its session read setup +21.4 ps, hold +10.0 ps, no slew
       or capacitance violator. 49 nets lost their wires, 63,652 kept them.
       The router still went over the whole tile: 60 min, 17 violations
       after the third pass and 0 after the fourth
   * - extraction, views
     - 00:46
     - setup +22.1 ps, hold +9.5 ps, 8,058 um2 (59%) without filler
   * - sign-off, ``-j 6``
     - 01:29 (43 min)
     - ``SIGNOFF FAIL ccf_tile (not signed off): 25 passed; failed:
       record; open: mutants``; setup +22.133 ps, hold +9.453 ps, 3.373 mW
       at TT over the workload's stream, 57,556 synthesized cells,
       13,934 um2 die, wire 360,700 um

.. list-table:: Routed tile, before and after
   :header-rows: 1

   * - figure
     - C11
     - C12
   * - setup at SS (flow extraction)
     - -21.5 ps
     - +22.1 ps
   * - hold at FF
     - +4.6 ps
     - +9.5 ps
   * - sign-off ``slack``
     - fail, -21.472 ps
     - pass, +22.133 ps
   * - sign-off ``electrical``
     - fail, 38 to 53 pins over 320 ps
     - pass
   * - hold buffers after the clock tree
     - 6,996
     - 3,688
   * - cell area after routing
     - 8,183 um2, 60%
     - 8,058 um2, 59%

The eco route's router swept the whole tile although 49 nets had lost their
wires, so the repair round costs about an hour; that was not looked into.

The top beside it
-----------------

The top was built on this tile's views from 00:46. After its clock tree
(01:21) it read setup -284.3 ps on the ``scan_en`` paths to clock-gate SE
pins, which the repairs hold at 0, hold +18.4 ps. Its global route
(``ROUTE_ALLOW_CONGESTION``) ended with overflow on every layer from M2 to
M7, 4,544 of it on M6, where the tile's abstract opens its M6 between the
supply straps. The repair session of ``flow/route_top_detail.tcl`` then
found 199 slew violations and 438 long wires, began setup repair at
-225.0 ps (``u_regs/tbl_grid_en[3]``) and stopped with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (273, 335) usage=65535 limit=3300

The top was not routed in detail, so it has no sign-off. The cause of the
overflow on M6 and of the stop was not read further in this run.
