Scan shares joined around the tile chains
=========================================

Run A1 tries the stitching of commit cda9451 on the top of run C9. It is a
copy of C9's clone (commit 0383fbf) with that commit's
``flow/scan_stitch_top.tcl`` and specification text applied, and with the
tile's build and the top's synthesis, floorplan and grid copied from C9's
build folder, so that only the stitching differs. It ran
``make -f flow/level.mk LEVEL=ccf_top THREADS=4 cts``, from global placement
(where the chains are stitched) to the clock tree, then the route recipe's
global route alone at 6 threads. It was not routed in detail.

Why
---

C9's sign-off failed its slack item on one path only, from tile 8's
``scan_out[0]`` to the port ``scan_out[16]``: -191.6 ps at SS and -55.4 ps
at TT (runs record, Clean build for release, fourth attempt). With every
share joined ahead of its tile chain, a tile's scan output drives its port
directly, and the tile's 427.7 ps from clock pin to scan output leaves about
351 ps of the port budget for some 610 um of wire from tile 8 to the scan
outputs at the south edge. In the stitching tried here, each share's first
half runs from ``scan_in[c]`` to the tile and its second half from the
tile to ``scan_out[c]``, so that every scan port meets a top flop.

What it gave
------------

Read by a session of OpenSTA on each level's clock-tree database with
placement estimates at SS, ``scan_en`` held low (the same script on both):

.. list-table::
   :header-rows: 1

   * - at the clock tree, SS
     - C9 (ahead)
     - A1 (around)
   * - worst scan output
     - ``scan_out[16]`` -87.3 ps
     - ``scan_out[8]`` +9.9 ps
   * - ``scan_out[16]``
     - -87.3 ps
     - +35.1 ps
   * - scan outputs that miss
     - 4 (16, 17, 19, 18: -87.3, -73.2, -11.4, -10.9 ps)
     - 0
   * - worst setup from a scan input
     - +40.4 ps
     - +53.0 ps
   * - hold from a scan input, SS
     - not read
     - +51.4 ps
   * - timing repair buffers after the tree
     - 13,160
     - 14,122
   * - global route: overflowed edges, wire
     - 5 on M6, 822,535 um
     - 10 on M6, 836,818 um

The stitcher's log puts chain 16 in the channel under row 2 (C9: the west
strip). ``python3 tests/scan_shift.py ccf_top`` on the netlist written from
A1's clock-tree database with the tile's final netlist of C9 gave
``25 passed, 0 failed`` (Verilator compile 678 s).

Not run or not read: A1's detailed route, its repair rounds, its extraction,
its sign-off and flat timing, and hold at FF. The figures above use
placement estimates; the route may move them by tens of ps, as C9's
``scan_out[16]`` went from -87.3 ps at the tree to -79.0 ps after the first
repair round's extraction. The next clean build at the commit with this
stitching is where it is read at sign-off.
