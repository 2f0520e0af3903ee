Top at the 58% outline
======================

Run T4 took the top from synthesis to global routing at the outline that
follows from the tile of run T3 (108.05 x 108.54 um), with the power grid,
scan chains and clock-tree stage of this change. It was stopped at the start
of detailed routing to leave the machine's memory to a tile run, and run T6
went on from its placement. Figures are
from the flow's own reports at SS with 5% derate and 28 ps of setup
uncertainty, in the flow's own mode, in which ``scan_en`` and ``test_mode``
are free; func figures are read with ``scan_en`` held at 0.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run V2
     - run T4
   * - tile (um)
     - 111.94 x 112.32
     - 108.05 x 108.54
   * - die (um)
     - 617.06 x 386.10
     - 598.81 x 374.76
   * - die area (um2)
     - 238,246
     - 224,410 (goal 224,800)
   * - core utilization at placement
     - 68%
     - 68%

The keep-out's lower edge now falls on a row boundary (281.07 um). The first
global placement stopped in its supply check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (526.014um, 281.061um)
      - (526.122um, 281.079um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The rail at the top of the row below the keep-out lay half inside the
keep-out's obstructions, where no via of the grid may stand. That row now ends
at the keep-out as well.

Global routing
--------------

With the tile routed on M2 to M5, its abstract leaves M6 open between the
supply straps and all of M7 over the tiles.

.. list-table::
   :header-rows: 1

   * - layer
     - V2 overflow
     - T4 usage
     - T4 overflow
   * - M2
     - 105
     - 15.6%
     - 3
   * - M3 to M5
     - 109
     - 3.5 to 10.8%
     - 0
   * - M6
     - 333
     - 5.6%
     - 41
   * - M7
     - 3,757
     - 8.9%
     - 0
   * - all
     - 4,304
     - 9.2%
     - 44

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - V2 setup (func)
     - T4 setup (func)
     - T4 hold (flow)
   * - placement
     - not recorded
     - -65.1
     - not timed
   * - clock tree and repair
     - not recorded
     - -4.6 (flow, on a clock gate's SE)
     - +3.0
   * - global route, no repair
     - -200.9
     - -136.4
     - -40.3

The worst func endpoints at global route are clock-gate enables that are
clocked early in the tree: the broadcast data gate of column 3 (-136.4 ps)
and of column 2 (-97.8 ps), calibration gates 3 to 5 (-50 to -68 ps) and the
collector's output gate (-57.0 ps). On placement parasitics the column 3 path
starts at ``u_calibrate/valid_q[5]``, clocked at 711.6 ps behind four delay
buffers of its own gate, and ends at a gate clocked at 381.4 ps, with a
NOR2x2 driving four gates across the array (50.4 fF, 216.6 ps of slew)::

     4   50.4  216.6   71.9 1119.3 v u_broadcast/_1080_/Y (NOR2x2_ASAP7_75t_SL)
               316.8   83.1 1202.5 v u_broadcast/g_column[3].u_data_gate/u_icg/ENA

The calibration lane 3 registers of channel 0 follow at -40 to -62 ps. No
repair runs between the clock tree and detailed routing at the top, so these
are left to the post-route repair stage.

Clock tree
----------

At the clock-tree stage the top's own registers lie within 35.1 ps at SS
(648.5 to 683.6 ps) and 58.9 ps at FF. With the tiles (arrival at the pin
plus the view's clock tree paths) and the memories, the window is 100.9 ps at
SS and 87.4 ps at FF. Most of it is the tile's own window of run T3, 84.8 ps
at SS (203.2 to 288.0 ps), against 51.8 ps in run R1. The tile's tree is
balanced in run T5.

Run T6
------

Run T6 took T4's placement and rebuilt the clock tree against the tile of
run T5, whose views carry 215.4 to 255.9 ps of clock tree paths at SS. At the
clock-tree stage the window over the top's registers, the tiles and the
memories was 55.1 ps at SS and 69.3 ps at FF, against 100.9 and 87.4 in T4.
Global routing left 15 overflowing edges, and func setup on its parasitics
was -154.1 ps, on the calibration registers of channel 0, lane 3
(``partial_q[35]``), which T4 had at -62.4 ps. Detailed routing ended with no
marker after four passes in 76 minutes (peak 20.1 GB)::

    [INFO DRT-0199]   Number of violations = 13029.
    [INFO DRT-0199]   Number of violations = 1609.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

V2 had stood at six markers against the supply's via stacks after 64 passes.
On the flow's extracted parasitics, in its own mode, T6 has -124.1 ps of
setup and -39.5 ps of hold; no timing repair has run since the clock tree.

Power grid
----------

The grid of run F4 left DRC markers where its stacked vias landed. A stacked
via leaves, on each layer that it passes, a pad as large as the overlap of its
end layers: the M5-to-M8 stacks left M6 pads 1.5 um tall and the M9-to-tile-M6
stacks M7 pads 1.6 um wide, both over the 640 nm of M6.W.2 and M7.W.2, and the
M7 pads of the M5-to-M8 stacks were only as wide as their V7 cuts
(V7.M7.EN.1). The six router markers of V2 stood in every pass from the 10th
to the 60th: the pad columns closed 151 of the 1,749 M7 tracks across a tile,
over tile pins such as tile 5's ``stall`` at x 214.18 um. The new grid
(specification, section Power grid) joins only neighbouring layers that
each carry a strap of legal width, apart from the rails' vias to M5.

On F4's routed database with its supply wiring replaced by the new grid,
``signoff run --only ir`` read 0.56% on each net, and ``--only drc`` on the
same placement with the routing removed found no marker beyond a stock
block's, on the same 484 windows. On the top of run T6, sign-off run F8
passes ``ir`` and ``routing``.

Not run
-------

Detailed routing and extraction of T4 (T6 took its placement on), the clock window on
global-route parasitics, and flat timing. The strip fences tried for the
placement (next section) are not in the flow.

Strip fences
------------

Placement of T4, like V2's, leaves 8,672 calibration cells and 1,772 cells of
the register block in the channels, and the south strip nearly empty
(``u_regs`` 12 cells there). Fences for the strips' units were tried on V2's
floorplan. Global placement first refused them::

    [INFO GPL-0014] Region name: west_strip.
    [INFO GPL-0017] Fixed instances area:         9475.455 um^2
    [ERROR GPL-0301] Utilization 128.767 % exceeds 100%.

The placer counts the keep-out's placement blockage (8,748 um2 on the site
grid) as an obstruction of every region, wherever the region lies. Without
the blockage (the rows already end at the keep-out) the regions were placed,
but the placement of the cells outside the fences then stalled at an overflow
of 0.84 for 900 iterations and diverged in its timing-driven pass (overflow
0.90, wire length up to 3.1e7 um against 6.6e5), so the fences were left out.
