Tile at 58% on M2 to M5
=======================

Runs T3 and T5 re-implemented the tile at the outline that the specification
derives for 58% utilization (section Die outline at 58% tile utilization),
with its signals on M2 to M5 and its clock tree on M4 and M5, so that M6
holds only the tile's supply straps. Both ran from an empty build folder for
the tile at 8 threads; T5 restarted from T3's placement with the clock-tree
stage that balances the tile's register groups (specification, section Clock
trees). Figures are from the flow's reports at SS with 5% derate and 28 ps of
setup uncertainty, and from sign-off where named.

Routing on M2 to M5
-------------------

Global routing of T3 ended without overflow, so the M6 signal layer was
given up::

    M2              273121        145294           53.20%             0 /  0 /  0
    M3              372371        210555           56.54%             0 /  0 /  0
    M4              276730         63971           23.12%             0 /  0 /  0
    M5              266345         39743           14.92%             0 /  0 /  0

Detailed routing left 8,556 markers after its first pass against 7,741 in run
R1, and 917 after its second against 857, and ended clean after four passes. Its peak memory was 16.6 GB, as in
R1. The first attempt of T3 was stopped by the kernel for memory, with
other runs beside it, in its second pass.

The clock window
----------------

T3's registers were clocked over 203.2 to 288.0 ps at SS (the view's shortest
and longest clock tree paths), against 205.8 to 257.6 ps in R1. Almost every
register sits behind one of 52 clock gates, and the tree builder balances the
gates' subtrees only by whole delay buffers. The tile also missed setup by
6.8 ps on extracted parasitics, from ``u_capture/read_bank`` behind a late
gate (289.4 ps) to a ``u_sum_s`` register behind an early one (212.6 ps)::

                      289.4  289.4   clock network delay (propagated)
                10.4    0.0  289.4 ^ u_capture/read_bank$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                      212.6 1153.6   clock network delay (propagated)
                              -6.8   slack (VIOLATED)

T5 balances each gate's register group to the median group after the tree
is built. The path above gained 45.6 ps at the clock-tree stage, and the view's paths at SS
narrowed to 215.4 to 255.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - T3
     - T5
   * - tile (um)
     - 111.94 x 112.32
     - 108.05 x 108.54
     - 108.05 x 108.54
   * - core utilization after routing (check-targets)
     - 53.8%
     - 57.58%
     - 57.45%
   * - signal layers
     - M2 to M6
     - M2 to M5
     - M2 to M5
   * - setup, global route / extracted (ps)
     - +6.9 / +13.5
     - +0.9 / -6.8
     - +2.5 / +32.6
   * - hold, extracted (ps)
     - +6.0
     - +7.7
     - +6.5
   * - clock tree paths at SS, rise (ps)
     - 205.8 to 257.6
     - 203.2 to 288.0
     - 215.4 to 255.9
   * - clock tree paths at TT, rise (ps)
     - 153.4 to 192.4
     - 152.2 to 214.0
     - 159.7 to 191.8
   * - clock tree paths at FF, rise (ps)
     - 123.7 to 155.3
     - 123.3 to 171.7
     - 128.2 to 155.9
   * - detailed routing
     - 4 passes, 24 min
     - 4 passes, 51 min
     - 4 passes, 32 min
   * - sign-off
     - PASS (F3)
     - FAIL on slack and record (F5)
     - see the sign-off record

The tile's sign-off of T3 (run F5) passed 25 checks and failed ``slack``
(setup -6.8 ps at SS) and ``record`` (the die, core, setup and wire length
differ from the figures of run F3, as the outline changed).

Not run
-------

The top has not been routed against the tile of T5. The views' falling-edge
clock tree paths were not reviewed, since no register of the tile uses the
falling edge.
