Hand-off views
==============

Run H1 built the hand-off set of both levels with::

    make handoff THREADS=4

in the clean clone of runs C1 to C3 at commit 1e2bd7a, after run C3. The
layouts, views and SPEF already stood in the clone's build folder (tile of
run C1, top of run C3), so the make wrote the SDC of each mode at both
levels and copied the rest, in 3 min 37 s. Each Liberty view was written in
a session of its own corner, from the view mode of the level's SDC, which
leaves ``clk`` and ``hclk`` undriven (``flow/views.tcl``). The SDC files were
written by ``write_sdc`` (``flow/handoff_sdc.tcl``) and hold no ``source``
and no call of the flow's procedures. The content of each file is given in
the integration notes, section Hand-off views.

.. list-table:: ``build/ccf_top/handoff``, run H1
   :header-rows: 1

   * - file
     - bytes
   * - ``ccf_top.gds``
     - 193,783,738
   * - ``ccf_top.lef``
     - 58,442
   * - ``ccf_top_SS.lib``
     - 241,057
   * - ``ccf_top_TT.lib``
     - 240,712
   * - ``ccf_top_FF.lib``
     - 240,567
   * - ``ccf_top.v``
     - 22,795,875
   * - ``ccf_top.spef``
     - 104,314,886
   * - ``ccf_top_func.sdc``
     - 157,441
   * - ``ccf_top_shift.sdc``
     - 160,577

.. list-table:: ``build/ccf_tile/handoff``, run H1
   :header-rows: 1

   * - file
     - bytes
   * - ``ccf_tile.gds``
     - 66,001,812
   * - ``ccf_tile.lef``
     - 36,406
   * - ``ccf_tile_SS.lib``
     - 157,372
   * - ``ccf_tile_TT.lib``
     - 156,886
   * - ``ccf_tile_FF.lib``
     - 156,553
   * - ``ccf_tile.v``
     - 10,812,401
   * - ``ccf_tile.spef``
     - 76,215,523
   * - ``ccf_tile_func.sdc``
     - 99,684
   * - ``ccf_tile_shift.sdc``
     - 93,986

The views of the top passed the views check against the layout of C3 at SS,
TT and FF (``make ccf_top-check-views``, run C3), and those of the tile
against the layout of C1 (run C2's clone).

The top's set was read back in a fresh OpenSTA session of each mode, with
the kit's SS Liberty, the memories' views and the tile's SS view: the
netlist, the SPEF, then the mode's SDC by ``read_sdc`` alone. It read setup
+19.99 ps and hold +31.47 ps in func mode at SS, against sign-off's +20.2 and
+31.2 ps (run F17), and +729.6 and +51.5 ps in shift mode. The physical
cells (fill, tap and edge) have no Liberty and were read as black boxes.

What was not run
----------------

``make handoff`` was not run from an empty build folder: its layout stages
ran earlier in the same folder, in runs C1 to C3. No tool of a chip flow
but the timer read the set, the tile's SDC files were not read back, and
the TT and FF views were not read back. One SPEF serves all corners, since the kit has one extraction corner.
