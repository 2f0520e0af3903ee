Clean build for release with the tile exchange
==============================================

Run C11 is ``make -k signoff THREADS=8 TOP_THREADS=11 SIGNOFF_JOBS=4`` in a
fresh clone of commit 07445d0 with an empty build folder, started on
2026-12-30 at 03:46 UTC. It is the first build past global route of the tile
that exchanges C seed flags and C sums with its neighbours. The working
period ended at about 07:25 with the tile's sign-off still running and the
top in its clock tree stage; the build folder was not kept, so the figures
below are those read from the logs and reports while the run was going, and
nothing of it can be read again.

Outcome: the tile does not sign off. Sign-off failed ``slack`` (setup) and
``electrical`` (slew); hold passed. The top was built on that tile, so its
stages were informative only, and it did not reach routing.

.. list-table:: Parts of run C11
   :header-rows: 1

   * - part
     - ended (UTC)
     - result
   * - tile, synthesis
     - 03:48
     - as run S2: 57,980 cells
   * - tile, placement
     - 04:01
     - 7,429 um2, 54% of the core
   * - tile, clock tree
     - 04:17
     - before hold repair -76 ps of hold on the ring inputs, whose minimum
       input delay is -40 ps; 6,996 hold buffers; setup +12.7 ps, hold
       +8.6 ps; 8,164 um2, 60%
   * - tile, global route and its repair
     - about 04:44
     - setup -5.1 ps, hold +8.9 ps, 0 overflow
   * - tile, detailed route
     - 06:33
     - 111 min at eight threads; 10,891 violations after the first pass,
       then 1,505, 831, 56, 8, and 0 at the end; peak memory 19.7 GB
   * - tile, extraction
     - 06:36
     - flow's own extraction: setup -21.5 ps, TNS -117.3 ps, hold +4.6 ps,
       8,183 um2 (60%), 67 slew violators
   * - tile, views
     - 06:41
     - one corner a session
   * - tile sign-off, ``-j 4``
     - not ended by 07:22
     - passed: lock, placement, size, structure, design, crossings, lvs,
       coverage, grid, rtl, parasitics, corners, routing, equiv, bench,
       exceptions, constrained, clocks, sdc. Failed: ``slack``, setup in
       mode func at SS -21.472 ps from ``u_capture/read_bank`` (QN) to
       ``u_sum_s/row_sum[123]``, 17 of 9,597 endpoints, TNS -139.8 ps;
       ``electrical``, slew over 320 ps on 38 pins at SS, 41 at TT and 53
       at FF, worst ``u_seed_s/_11483_/A`` at 361, 359 and 373 ps. Still
       running at 07:22: drc, ir, power, gatesim, mutants and the record
   * - top, synthesis to clock tree
     - not ended by 07:22
     - started at about 06:41 at eleven threads

Causes read in the reports of the routed tile:

- ``u_capture/read_bank`` takes its clock behind a control clock gate, with
  a latency of 322 ps at SS against 257 ps at the ``row_sum`` registers
  that capture its paths. It drives the bank select of the whole capture
  window, a fanout of two to one per window bit, through buffer trees of 43
  to 58 loads.
- The slew violators are those select nets and the seed-stage nets beside
  them, driven by BUFx6f and BUFx10 cells at about 50 fF, of which about
  24 fF is wire; their slew is set by the wire's resistance and reads worst
  at FF.
- Global route read the setup 16 ps better than the extraction, and the
  worst slews up to 17% lower.

Runs T12 and T13 started from the placed tile of this run, at four threads,
in a copy of the flow with the kit's HB delay cells freed for hold repair:

- T12, the clock tree stage: 3,688 hold buffers against 6,996, 8,031 um2
  (59%) against 8,164, setup +12.7 ps and hold +7.7 ps. Commit 1cba3e1
  frees the HB cells for hold repair alone, after the clock tree and at
  global route.
- T13, the same with the route stage's repair at global route given a
  setup margin of 20 ps and a slew margin of 20%: it ended with the
  working period before its global route reports were read, and no figure
  of it is kept.
