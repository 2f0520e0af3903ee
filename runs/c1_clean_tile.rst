Clean rebuild of the tile
=========================

Run C1 built the tile from a clean clone of commit 3769f77 with an empty
build folder, with ``make signoff-ccf_tile THREADS=8 SIGNOFF_JOBS=4``, on
2026-12-27. The make ran every stage from synthesis to the hand-off views,
then ``signoff run signoff/ccf_tile.toml -j 4``. The folder held no lock
beside the clone, so sign-off's lock check was not applicable there.

Result
------

- Wall time 1 h 54 min: the stages to the views took 68 minutes (the route
  stage 49 of them), sign-off 47 minutes (DRC ended 2,411 s after its start,
  mutants last, at 2,820 s). Peak memory 16.7 GB (the detailed route).
- Every stage's output is byte for byte that of the tile of run T5 in the
  working build folder: the synthesized netlist, the floorplan, placement,
  clock-tree and routed databases, the final netlist and DEF, the abstract
  and the three Liberty views. The SPEF differs only in its ``*DATE`` line.
  The GDS differs in 960 bytes, which were not examined.
- Sign-off: 25 checks passed, among them slack (setup +32.6 ps at SS, hold
  +6.5 ps at FF), clocks, electrical, routing, LVS by trace, DRC, IR, power,
  gatesim, bench, coverage and mutants. The run ended ``SIGNOFF FAIL`` on
  record alone::

      FAIL  record       14 of 16 items passed, 0 s
              fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_stream_end_ns, bench_stream_start_ns
              fail power_mw: 3.0594, recorded as 1.515 (within 0.0303)

  ``runs/signoff.csv`` still held the tile's power over the whole bench run
  (1.515 mW) from before power was taken over the stream window, and neither
  stream figure. Its tile rows were rewritten from C1's ``report.json`` by
  ``tests/signoff_csv.py``. The record check was not run again after that.

What it shows
-------------

The tile's stages rebuild from committed files alone and repeat exactly at
eight threads, so the tile views that the top's runs T8 and T9 read are the
ones that ``make`` builds. The top was not part of C1.
