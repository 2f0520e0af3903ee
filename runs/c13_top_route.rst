Top global route over the row channel
=====================================

Run C13 takes the top of run C12 (the same synthesis, floorplan, placement
and clock tree, on C12's routed tile) on from its clock tree, after the
two causes of C12's stop were read and answered in commit a329db6:
``make -f flow/level.mk LEVEL=ccf_top route THREADS=8``, started on
2026-12-31 at 05:23 UTC. The scratch runs that decided the change ran on
C12's databases at four threads, through a make file that includes
``flow/level.mk``, with the route scripts' commands.

Where C12's overflow lay
------------------------

C12's global route ended with 4,741 overflow, 4,544 of it on M6. Its
congestion report put 416 overflowed edges, all horizontal, in the row
channel between tile rows 0 and 1 (y 137 to 150 um), most of them between
x 320 and 360 um and at the crossings with the column channels. Counted
from the guides that the global route wrote into the database:

- M6 guides in the 13.7 um band around that channel: about 86,000
  gcells (up to 21 guides on one gcell), against about 24,000 around the
  channel between rows 1 and 2;
- standard cells in that channel: 16,089 (5,226 of the calibration,
  3,023 repair buffers, 2,262 of the correction, 1,585 of the collection,
  1,517 of the register block), against 5,673 in the channel between
  rows 1 and 2;
- the neighbour exchange adds the diagonal nets, whose output drives the
  facing tile and the diagonal one: ``south_sum[622]`` of tile 0 ends on
  tile 4 straight across the channel and on tile 5 24 um to the east, so
  each diagonal bit runs along the channel at a crossing.

The nets that run along the channel are laid on M6, the only horizontal
layer above the cells' own wiring, and M6 and M7 had the same 0.3 of their
capacity kept back as the layers that reach the cell pins.

.. list-table:: Global route of C12's clock tree, four threads
   :header-rows: 1

   * - variant
     - congestion report
     - setup at SS (scan_en free)
     - hold at FF
   * - C12: 0.3 on M2 to M7, resistance-aware
     - 416 edges
     - -204.0 ps (C12's own route, eight threads)
     - -20.4 ps
   * - A: 0.3 on M2 to M5, 0.1 on M6 and M7, resistance-aware
     - 5 edges
     - -220.6 ps
     - -32.8 ps
   * - B: 0.3 on M2 to M7, not resistance-aware
     - 416 edges
     - -427.8 ps
     - -61.6 ps
   * - C: as A, not resistance-aware
     - 5 edges
     - -386.8 ps
     - -40.5 ps

The congestion report counts the two-dimensional route. Run C13's own
global route (variant A, eight threads) gave, by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2089456        299992           14.36%             0 /  0 /  0
    M3             2468154        238014            9.64%             0 /  0 /  0
    M4             1869073        198417           10.62%             0 /  0 /  0
    M5             1725357         80662            4.68%             2 /  0 / 14
    M6             3091092        179496            5.81%            12 /  0 / 2942
    M7             5829411        421493            7.23%             0 /  0 /  0
    Total         17072543       1418074            8.31%            14 /  0 / 2956

so the layer assignment still puts more on M6 in that channel than it
holds (1,513 gcells with more than nine M6 guides, about 1,100 of them in
the channel between rows 0 and 1 and 290 in the one between rows 1 and 2).

The stop in the repair
----------------------

The repair session (``flow/route_top_detail.tcl``) stopped in C12 with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (273, 335) usage=65535 limit=3300

A scratch copy of the session on variant A's database stopped the same way
at another edge, (366, 252), again in the first iteration of setup repair,
whose first move is buffer removal. The same session with
``-skip_buffer_removal`` ran through: repair_design inserted 426 buffers in
351 nets, setup repair left -108.9 ps with its 10 ps margin (14 endpoints),
hold repair inserted 728 buffers to a 20 ps margin, and the report after
the incremental route read, with ``scan_en`` held at 0:

.. list-table:: Worst setup endpoints after the repair at global route
   :header-rows: 1

   * - endpoint
     - slack at SS
     - what the path shows
   * - ``u_input/u_data_gate/u_icg/ENA``
     - -98.6 ps
     - from ``s_axis_tvalid``; the gate's clock pin is 320 ps ahead of
       the registers' mean, and two buffers of 75 ps each carry the port
       to the input unit
   * - ``u_input/frame_end_q`` D
     - -91.1 ps
     - from ``s_axis_tvalid``; the register stands at (285, 153), in the
       channel between rows 0 and 1, 250 um from the input unit's logic
       at x 31 um
   * - ``s_axis_tready``
     - -69.9 ps
     - from ``u_core_reset_sync/stage2``, placed at (288, 33) in a column
       channel, through six buffers (330 ps) to the input unit's gate
       that holds the port at 0 in reset, then to the west edge
   * - ``u_collect/u_out_gate/u_icg/ENA``
     - -67.6 ps
     -
   * - ``u_correct`` scan input of ``c_part_q[15]``
     - -64.3 ps
     -
   * - calibration lane 3 of channel 0, ``partial_q``
     - -50.3 ps and less
     -

Run C13's own repair session gave the same figures.

Both changes are in commit a329db6: ``ROUTE_UPPER_ADJUSTMENT = M6-M7 0.1``
for the top, read by the global route, its repair session and the
post-route repair's incremental route (``flow/eco.tcl``), and
``-skip_buffer_removal`` in the setup repair at global route. The tile does
not set the adjustment, so its commands are the same, but ``flow/eco.tcl``
is an input of the tile's post-route repair stage, which a build of the tile
therefore runs again. ``.ci/run`` on a clean clone of a329db6 with an empty
HOME, THREADS=3 and CI_JOBS=3, beside the route, passed (``ci: 10 passed,
0 failed``).

Detailed route of C13
---------------------

The detailed route began at 06:04 on the repaired database. Its first
pass took 55 min at eight threads and left 23,205 violations (most on M2
to M4: shorts, end-of-line keep-outs and spacing); the second 4,829, the
fourth 1,451, the fifth 643 and the sixth 499 (08:47). The run was stopped
there, in its seventh pass, since the top is now built from run P2's
placement (run C14, ``make -f flow/level.mk LEVEL=ccf_top views THREADS=8``
at commit 8bd843c from 08:48, on C12's tile, from the power grid on). C13
was not extracted, repaired after routing or signed off.

Row channels held to 20% in global placement (run P2)
-----------------------------------------------------

Run P2 asks whether the logic in the channel, rather than the layer
settings, is what the nets along it come from. On C12's power-grid database
two partial placement blockages were laid over the row channels (the
array's width, from the top of one tile row to the bottom of the next), at
a maximum density of 20%, and the top's global stage, placement stage,
clock-tree stage and a global route with C13's settings ran on it at four
threads with the stages' own environments. Detailed placement stopped
(DPL-0036) while the blockages stood, since it takes them for whole ones;
they were removed after global placement, as the flow now does.

.. list-table:: C12 and C13 against P2
   :header-rows: 1

   * - figure
     - C12 placement (C13 route)
     - P2
   * - cells in the channel between rows 0 and 1 after global placement
     - 11,329
     - 4,229
   * - cells in the channel between rows 1 and 2 after global placement
     - 4,479
     - 1,967
   * - cells in the south strip, the column channels, the west and the
       east strip after global placement
     - 612, 2,880, 24,496, 12,214
     - 7,468, 8,144, 31,365, 15,855
   * - setup left by the repair after the clock tree (30 ps margin,
       scan_en held)
     - -67.8 ps
     - -74.0 ps
   * - hold buffers after the clock tree
     - 8,622
     - 8,455
   * - global route: gcells with more than 9 (more than 12) M6 guides
     - 1,513 (422), the most 24
     - 248 (9), the most 15
   * - M6 guides in the band around the channel between rows 0 and 1
     - 99,572
     - 74,347
   * - global route: setup at SS, hold at FF (scan_en free)
     - -220.6 ps, -32.8 ps
     - -165.4 ps, -8.1 ps

P2's global route wrote no congestion report, which the router writes only
when its two-dimensional route overflows. Commit 8bd843c makes the limit
part of the flow (``ROW_CHANNEL_DENSITY = 20`` for the top):
``flow/pdn_top.tcl`` lays the blockages, and ``flow/channel_clear.tcl``
removes them after global placement and stops if it finds none, which it
did when run a second time on a cleared database. P2 was not routed in
detail, and its repair after global route was not run.

Run C14
-------

Run C14 (commit 8bd843c, eight threads, from 08:48) gave the same clock
tree as P2 (setup -445.1 ps with ``scan_en`` free, hold +12.0 ps, 8,455
hold buffers, 178,548 um2 with the tiles) and a global route with no
overflow on any layer (M2 16.3%, M3 11.2%, M4 9.9%, M5 5.4%, M6 5.7%, M7
6.5% of their resources), setup -165.4 ps and hold -8.1 ps. Its repair
inserted 335 buffers for slew, capacitance and length, took setup to
-21.1 ps in its session (``u_input/u_data_gate/u_icg/ENA``) and added 380
hold buffers; after the incremental route the report read setup -75.1 ps
with ``scan_en`` held (calibration lane 3 of channel 0, ``partial_q[70]``;
then ``u_regs/tbl_grid_en[3]`` at -69.8 ps) and hold +7.6 ps. Its detailed
route began at 09:31 and had not ended when this record was written.

Mutants tried again (run M4)
----------------------------

``signoff run signoff/ccf_top.toml --only mutants -j 3`` at commit 0be5fe3
(the RTL of commit 7404907), signoff 1.6d, 1,694 s: ``OPEN mutants``, 24 of 30
caught (80%, against 85%), 0 others proved equivalent; the same six
survivors (3, 9, 15, 16, 24 and 25) and the same two control survivors (104
and 109) as the CI run. The ``tool:`` row in ``signoff/pending`` stays.
