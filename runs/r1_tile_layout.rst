Tile to GDS
===========

The tile was taken from synthesis to GDS with ``make ccf_tile-views``, at 8
threads: scan replacement before global placement, chain stitching after it,
repair and detailed placement, the clock tree with repair at SS and FF,
global routing with repair on its parasitics, detailed routing, filler,
extraction, GDS and the views at SS, TT and FF. Figures are from the flow's
own reports (``build/ccf_tile/*/reports.txt``) and, for the final row, from
the extracted SPEF. The sign-off figures are in the run record of the tile's
sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold WNS (ps)
     - utilization
     - notes
   * - placement, scan stitched
     - +77.7
     - not timed
     - 50%
     - 4,341 SDFH flops, chains of 2,170 and 2,171
   * - clock tree and repair
     - +43.6
     - +8.1
     - 54%
     - 922 clock buffers, 182 clock inverters, 2,983 hold buffers
   * - global route and repair
     - +6.9
     - +10.0
     - 54%
     - no overflow, M3 at 54% of its tracks
   * - detailed route, extracted
     - +13.5
     - +6.0
     - 54%
     - 0 router violations after 4 iterations (24 minutes, 16.6 GB)

The tree reaches the flops about 280 ps after the clock pin at SS, and the
tile's SS view carries 290 ps as the clock tree path of ``clk``. The setup
skew that ``report_clock_skew`` gives (183 ps) is between a flop and a
clock-gate pin, which sits at the head of its own subtree, not between two
flops.

Two runs failed before this one:

- Filler placement stopped with ``[ERROR DPL-0050] No fillers found for
  SLVTN``, because only LVT fillers were listed. Each threshold voltage now
  has its own fillers and decaps. The routed database is saved ahead of the
  filler since then.
- The first GDS lacked 59,425 wires and vias (sign-off's ``lvs`` item
  ``gds/wires``), because the DEF was written after ``extract_parasitics``,
  which drops the router's patches. The DEF and netlists are now written
  ahead of extraction, and ``lvs`` and ``drc`` then passed on the new GDS.

The tile's utilization after routing is 54%, below the specification's 58%.
The tile outline was fixed before scan and the clock tree were in, and it was
kept so that the top's floorplan did not move.
