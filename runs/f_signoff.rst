Sign-off runs
=============

F1: the tile
------------

``signoff run signoff/ccf_tile.toml --record -j 4`` on the routed tile of
commit d24c2e5 (RTL of commit 14f1acc) ended with ``SIGNOFF PASS ccf_tile: 26
passed``. Its figures are in ``runs/signoff.csv``; the main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS, TT, FF (ps)
     - +13.5, +197.0, +274.5
   * - hold slack, func at FF, TT, SS (ps)
     - +6.0, +12.8, +24.4
   * - setup slack, shift at SS (ps)
     - +5,496.3
   * - clock latency at SS, skew, port skew (ps)
     - 247.1, 40.8, 15.8
   * - clock-pin slew (ps)
     - 24.7
   * - power in the workload (mW)
     - 1.56, of which clock 0.84 and leakage 0.22
   * - static IR drop
     - 0.40% (2.8 mV)
   * - router markers, DRC beyond a stock block's
     - 0, 0 (36 of 144 windows)
   * - mutants (all, control)
     - 93.3%, 95.0%
   * - coverage (lines, branches)
     - 100%, 100%

Two earlier runs of the tile failed: one on the GDS that lacked the router's
patches (``lvs`` item ``gds/wires``, 59,425 shapes, and ``drc``), and one in
``gatesim``, where the design's assertions fired in the first cycle of a run
from a random state (``ccf_regs.sv:408: Assertion failed ... table_one_hot``).
The testbench now holds the assertions off until both resets have reached
every register. A third failed only in ``record``, which had no row yet.

F2: the top on its clock-tree database
--------------------------------------

The top is not routed, so ``signoff run`` was run on its clock-tree
database of commit d24c2e5 through a copy of ``signoff/ccf_top.toml`` with
``files.odb`` set to ``build/ccf_top/7_cts/ccf_top.odb`` and no GDS. It ended
with ``SIGNOFF FAIL``: 12 checks passed (lock, design, bench, coverage,
gatesim, size, structure, crossings, placement, macros, levels, goals), and
the checks that need extraction, routing or a GDS failed with "extraction
found no routed net" or "no files.gds". Three failures are not about
routing:

- ``equiv``: the 24 tile scan inputs that the chains rewire differed. With
  them held at 0 together with ``scan_en``, ``--only equiv`` passed.
- ``rtl``: ``hreadyout``, ``hresp`` and 69 registers of ``u_ahb_slave``
  differ from the RTL and its 32 ``bus_wdata`` registers are unmatched. The
  cause is not found.
- ``mutants``: 25 of 30, against a bar of 26.

Each stands in ``signoff/pending``.

F3: the tile on its GDS streamed again
--------------------------------------

The tile's GDS was streamed again from the same DEF when the top's flow ran,
and the stream carries its own date, so the file no longer matched the one
that run F1 passed. ``signoff run signoff/ccf_tile.toml --record -j 4`` on
commit bded757 (same netlist and database as F1) ended with ``SIGNOFF PASS
ccf_tile: 26 passed``, with the same figures as F1.

F4: the routed top
------------------

``signoff run signoff/ccf_top.toml --record -j 10`` on the routed top of run
V2 (commit bded757, with the tile of run F3) took 54 minutes and
ended with ``SIGNOFF FAIL ccf_top (not signed off): 13 passed``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, gatesim, size, equiv, structure, crossings, placement, macros, levels, goals
     - pass
   * - rtl, grid, power, parasitics, corners, sdc, constrained, exceptions, record
     - every item passed; each failed on its stale row in ``signoff/pending``
   * - slack
     - setup -83.0 ps in func at SS (``u_collect/g_column[3].ready_q[0]`` to its first gate's enable, 81 of 12,078 endpoints), hold -165.8 ps at FF in both modes (426 endpoints, mostly scan inputs in calibration lane 2)
   * - clocks
     - port skew 172 ps against 47 ps, clock-pin slew up to 201.6 ps at TT against 60 ps (244 pins)
   * - electrical
     - slew over 320 ps on 380 pins at SS, capacitance over 92.2 fF on 4 pins
   * - ir
     - 8.64% on VDD and 9.86% on VSS against 2%, at the calibration memories
   * - routing, lvs
     - 6 router markers on M7 between signal nets and the supply's via stacks over the tiles, one short of VDD to three nets
   * - mutants
     - 25 of 30 against 26 (18 of 20 control), the five survivors argued equivalent
   * - drc
     - on 484 of 2,418 windows, 772 markers of M6.W.2 (M6 wider than 640 nm), 160 of M7.W.2, 152 of V7.M7.EN.1 and 4 of M7.AUX.3, where the supply's stacked vias land

The rows of run F2 for rtl, grid, power, parasitics, corners, sdc,
constrained, exceptions and record were removed after the run, and the
run's figures were written to ``runs/signoff.csv``. The top's power in the
workload is 82.3 mW with the twelve tiles. No timing repair ran after the clock tree, so the slack, clock and
electrical figures are those of the tree and the route alone.

F5 to F7: the tile at 58%
-------------------------

``signoff run signoff/ccf_tile.toml -j 4`` on the tile of run T3 (run F5)
failed ``slack`` (setup -6.8 ps at SS) and ``record``. On the tile of run T5
(commit cfd60dd), run F6 failed only ``record``, whose figures were those of
F3. ``runs/signoff.csv`` was then rewritten from F6's report by
``tests/signoff_csv.py``, and run F7 on the same tile ended with ``SIGNOFF
PASS ccf_tile: 27 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - F7
   * - setup slack, func at SS, TT, FF (ps)
     - +32.6, +182.7, +260.6
   * - hold slack, func at FF, TT, SS (ps)
     - +6.5, +13.9, +24.4
   * - setup slack, shift at SS (ps)
     - +5,478.1
   * - clock latency at SS, skew, port skew (ps)
     - 255.3, 28.4, 7.9
   * - clock-pin slew (ps)
     - 25.4
   * - power in the workload (mW)
     - 1.51, of which clock 0.80 and leakage 0.21
   * - static IR drop
     - 0.18% (1.3 mV)
   * - utilization of the core
     - 57.4%
   * - router markers, DRC beyond a stock block's
     - 0, 0
   * - mutants (all, control)
     - 93.3%, 95.0%
   * - coverage (lines, branches)
     - 100%, 100%

F8: the top at the 58% outline
-------------------------------

``signoff run`` on the routed top of run T6 ended with ``SIGNOFF FAIL``, 25
checks passed. It ran with a copy of
``signoff/ccf_top.toml`` whose ``[files]`` name T6's netlist, database and
GDS (``build/exp/t6_signoff.toml``, not committed), and the tile of run T5.
Against F4 on the routed top of V2:

.. list-table::
   :header-rows: 1

   * - check
     - F4 (V2)
     - F8 (T6)
   * - slack, setup func SS
     - -83.0 ps, 81 endpoints
     - -94.3 ps, 76 endpoints (``u_calibrate/valid_q[5]`` to the column 3
       broadcast data gate's ENA)
   * - slack, hold func FF
     - -165.8 ps, 426 endpoints
     - -32.4 ps, 201 endpoints (SS -39.5 ps, ``u_regs/command_wdata[3]``
       to a collector register's SI)
   * - slack, hold shift
     - -165.8 ps
     - -71.6 ps at SS (``rst_n`` to ``u_core_reset_sync/stage1``)
   * - clocks (port skew, clock-pin slew)
     - fail, 172 ps and 201.6 ps
     - pass
   * - electrical
     - 380 slew pins, 4 capacitance
     - 62 slew pins at SS, worst 668 ps on the ENA of a clock gate's copy
       (``clone_1_u_collect/u_control_gate``)
   * - ir
     - fail, 8.64% and 9.86%
     - pass, 0.51% (3.6 mV)
   * - routing, lvs
     - 6 router markers, one short
     - pass
   * - macros
     - pass
     - fail: the tile's LEF differs from the one the layout was made with
       (T6 kept T4's floorplan, made with the tile of T3)
   * - drc
     - fail, 1,088 markers in 4 rules on 484 windows
     - pass, on 456 of the die's 2,280 windows
   * - goals (die area at most 224,800 um2)
     - not set
     - pass, 224,409 um2
   * - power, grid, equiv, rtl, crossings, gatesim, bench
     - pass
     - pass
   * - mutants
     - open (tool: row)
     - fail, as in F4; the copy of the configuration has no pending rows
   * - record
     - pass
     - fail against F4's figures; ``runs/signoff.csv`` was then rewritten
       from F8's report

The slew misses come from the clock-tree stage's leaf split, which copies a
clock gate to serve registers away from it and joins the copy's ENA and SE to
the original's nets without buffering them. The ``macros`` miss belongs to
the experiment, which reused T4's placement; a run from the floorplan reads
the tile's present LEF.

Own checks on T6, with each tile's SPEF by instance: ``clk`` latency spreads
172.1 ps at SS and 105.0 ps at FF over the top's and the tiles' registers
(V2: 276.6 and 228.3); each tile's own registers spread 28.4 ps at SS. Flat
setup at SS in func is -94.3 ps (95 endpoints), and the stall reaches the
tiles' clock-gate enables with -34.6 ps (V2: -20.6). Hold at FF is -32.4 ps (216 endpoints).
