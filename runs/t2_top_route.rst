Top through detailed routing
============================

Two runs of the top followed run T1. Run T2 (commit 45e27d7) reached the
fifth detailed-routing pass and was stopped by the machine's memory limit.
Run V2 (commit bded757) changed the floorplan, the clock tree and global
routing after what T2 showed. Figures are from the flow's reports at SS with
5% derate and 28 ps of setup uncertainty; setup is given with ``scan_en`` held
at 0, since its paths in the flow's own mode exist in neither sign-off mode.

Global routing over the tiles
-----------------------------

With the tile's M6 opened (run T1), global routing still overflowed by
15,141 edges, 11,526 of them vertical in cells of zero capacity, all inside
the tiles and all on the rows of the tile's M6 supply straps::

    violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1

The tile's abstract listed each pair of straps as an obstruction as well as
a pin, and global routing takes away the M7 capacity above every M6
obstruction of a macro. A scratch design with 72 nets across the tiles
showed the rule: the M6 pins alone cost M7 nothing, one thin M6 obstruction
across a tile closed one row of M7, and layer adjustments did not change it.
The abstract now keeps the straps as pins only; pdngen makes the same 756
vias per supply to the tiles.

.. list-table::
   :header-rows: 1

   * - tile abstract
     - M7 resources
     - overflow (M7)
   * - straps as pins and obstructions
     - 3,599,943
     - 15,141 (11,401)
   * - straps as pins only (run T2)
     - 3,962,649
     - 6,299 (4,982)
   * - the same, tiles by index, resistance-aware (run V2)
     - 3,962,649
     - 4,304 (3,757)

What is left on M7 lies over the tile's own M6 signal wiring, mostly along
its pin edge. A scratch run with the tile's M6 obstructions removed left 55
edges on M7, so a tile routed on M2 to M5 would clear it.

Memory pins off the tracks
--------------------------

Pin access warned on every memory pin::

    [WARNING DRT-0419] No routing tracks pass through the center of Term
      u_correct/g_bank\[1\].u_sram/u_ram/addr_in[0]

The memories stood on row boundaries (0.27 um), and their M4 pins lie on a
0.048 um grid from the macro's origin. They now stand on a 2.16 um step, a
whole number of rows and of M4 tracks.

The bus slave's state
---------------------

``signoff run --only rtl`` on the clock-tree database failed::

    fail outputs: 2 of 101 outputs differ from the RTL: hreadyout, hresp
    fail registers: 69 of 4722 registers' next states differ from the RTL
    note: 3 registers of the final netlist have no partner: u_ahb_slave.state[3] ...

Synthesis had recoded ``u_ahb_slave.state`` to one-hot. The register has no
reset of its own (the bus reset is a term of its next state), so the check
found no start state that pairs the six one-hot bits with the RTL's three. A
side-by-side simulation of the RTL slave and the synthesized slave from all
64 one-hot codes agreed after the bus reset. Synthesis now keeps the
encoding of that register, and ``rtl`` passes, 7 of 7 items.

Repair on global-route parasitics
---------------------------------

Setup repair after global routing had not finished a pass after 30 minutes
(591 endpoints), since each change reroutes its nets at once. The top now
goes from global to detailed routing without it.

Timing after global routing
---------------------------

T2's global-route parasitics gave -678.7 ps setup (a scan input) and
-507.0 ps on a tile's ``bcast_data``, against about -150 ps on placement
parasitics. Three causes were found:

- Long nets went two to three times their length through the 10 um channels
  on M2 and M3 (46 and 36 ohm/um, against about 12 on M6 and M7), because
  the tile's own M6 wiring closes M7 over those rows.
- The floorplan sorted the tiles by name, so tiles 10 and 11 stood in the
  first row, and only one broadcast column fed a vertical stack of tiles.
- The scan chains hop up to 590 um between a port, a share of the top's
  flops and a tile's scan input, and SI is timed in func mode (the kit's
  SDFH has setup arcs on SI without a condition).

.. list-table::
   :header-rows: 1

   * - run
     - worst setup
     - scan input
     - tile ``bcast_data``
     - hold (flow)
     - TNS, flow mode
   * - T2, global route
     - -678.7
     - -678.7
     - -507.0
     - -254.8
     - -780.2 ns
   * - V2, global route
     - -200.9 (a tile's ``rst_n``)
     - -167.9
     - -80.6
     - -106.4
     - -332.9 ns

V2 places the tiles by index, balances the top's register tree (spread
211 ps to 88 ps at the clock tree, specification section Clock trees) and
routes globally with ``-resistance_aware``. The chains were left as they are.

Detailed routing
----------------

T2's detailed routing took 29 minutes for its first pass (11,942
violations), 36 for the second (1,905) and 6 for the third (126), and stood
at 4 shorts on M7 with the supply's via stacks from the 17th pass on::

    violation type: Short
        srcs: net:VDD net:u_collect/net15232
        bbox = (214.0160, 144.9470) - (214.0480, 145.2070) on Layer M7

It peaked at 21.6 GB. With V2's routing beside it, the machine's 47 GB ran
out in T2's 32nd pass and the kernel stopped it::

    Out of memory: Killed process 3418 (openroad.bin) total-vm:19959700kB

Two detailed routes of the top must not run at once.
