Runs
====

Each row is one run that decided something. Runs S1, P1 and B1 were made from
the sources of commit f176d57 with ideal clocks. The later runs name their
commit. Figures are at SS (0.63 V, 100 C) with the 941 ps clock, 28 ps of
setup uncertainty and 5% derate, and hold at FF with 8 ps. A figure from the
flow's own reports uses its estimated or extracted parasitics; a figure from
``signoff run`` uses sign-off's own extraction.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - ``ccf_tile``
     - synthesis
     -
     -
     - not run
     - not run
     - not run
     - 5,942 (47,897 cells)
     - `Cell counts and N_TILES <s1_cell_counts.rst>`_
   * - S1
     - ``ccf_top``
     - synthesis
     -
     -
     - not run
     - not run
     - not run
     - 6,591 own (54,830 own cells)
     - `Cell counts and N_TILES <s1_cell_counts.rst>`_
   * - P1
     - ``ccf_tile``
     - detailed placement
     - +105.2
     - 0
     - not run
     - not run
     - not run
     - 5,891 cells, 48% of 12,332 core
     - `Placement of both levels <p1_placement.rst>`_
   * - P1
     - ``ccf_top``
     - detailed placement
     - -39.7
     - -164.8
     - not run
     - not run
     - not run
     - 160,277 with macros, 68%
     - `Placement of both levels <p1_placement.rst>`_
   * - B1
     - ``ccf_top``, ``ccf_tile``
     - RTL bench
     -
     -
     -
     -
     -
     -
     - `Testbench and mutants <b1_bench.rst>`_
   * - R1
     - ``ccf_tile``
     - GDS and views (d24c2e5)
     - +13.5 extracted
     - 0
     - +6.0 at FF
     - 0
     - 0 router markers
     - 6,639 cells, 54% of 12,332 core
     - `Tile to GDS <r1_tile_layout.rst>`_
   * - F1
     - ``ccf_tile``
     - ``signoff run``, every check (d24c2e5, RTL 14f1acc)
     - +13.5
     - 0
     - +6.0
     - 0
     - 0 beyond a stock block's
     - 6,591 cells, die 12,573
     - `Sign-off runs <f_signoff.rst>`_
   * - T1
     - ``ccf_top``
     - clock tree and repair, six attempts (d24c2e5)
     - -432.6 flow mode, -151.4 on a tile's ``stall``
     - see record
     - +2.1 at FF
     - not run
     - not run
     - 161,801 with macros, 69%
     - `Top to GDS <t1_top_layout.rst>`_
   * - F2
     - ``ccf_top``
     - ``signoff run`` on the clock-tree database (d24c2e5)
     - not extracted
     -
     - not extracted
     - 15,141 at global route
     - not run
     - 8,309 cells, 238,246 die
     - `Sign-off runs <f_signoff.rst>`_
   * - T2
     - ``ccf_top``
     - detailed routing, stopped in its 32nd pass (45e27d7)
     - -678.7 at global route
     - -780.2 ns flow mode
     - -254.8
     - 6,299 at global route
     - 4 router markers when stopped
     - 161,104 with macros, 68% (placement)
     - `Top through detailed routing <t2_top_route.rst>`_
   * - V2
     - ``ccf_top``
     - GDS (bded757)
     - -200.9 at global route
     - -332.9 ns flow mode
     - -106.4
     - 4,304 at global route
     - 6 router markers
     - 161,591 with macros, 68%
     - `Top through detailed routing <t2_top_route.rst>`_
   * - F3
     - ``ccf_tile``
     - ``signoff run`` on the GDS streamed again (bded757)
     - +13.5
     - 0
     - +6.0
     - 0
     - 0 beyond a stock block's
     - 6,591 cells, die 12,573
     - `Sign-off runs <f_signoff.rst>`_
   * - F4
     - ``ccf_top``
     - ``signoff run`` on the routed top of run V2 (bded757)
     - -83.0
     - -2.33 ns (81 endpoints)
     - -165.8 at FF
     - 
     - 6 router markers; 1,088 in 4 rules on 484 of 2,418 windows
     - 8,099 own cells, die 238,250
     - `Sign-off runs <f_signoff.rst>`_
   * - T3
     - ``ccf_tile``
     - GDS and views at 58%, signals on M2 to M5 (95d0b5c)
     - -6.8
     - -7.1
     - +7.7
     - 0
     - 0 router markers
     - 6,620 cells, 57.6% of 11,495 core
     - `Tile at 58% on M2 to M5 <t3_tile_58.rst>`_
   * - F5
     - ``ccf_tile``
     - ``signoff run`` on the tile of run T3 (95d0b5c)
     - -6.8
     - 
     - +7.7
     - 0
     - 0 beyond a stock block's
     - die 11,728
     - `Tile at 58% on M2 to M5 <t3_tile_58.rst>`_
   * - T4
     - ``ccf_top``
     - global route at the 58% outline (9ccd43a and a power grid script not committed), against the tile of T3
     - -136.4 (func)
     - -48.9 ns (flow)
     - -40.3 (flow)
     - 44
     - not run
     - die 224,410
     - `Top at the 58% outline <t4_top_outline.rst>`_
   * - T5
     - ``ccf_tile``
     - T3's placement, clock tree balanced by groups (cfd60dd)
     - +32.6
     - 0
     - +6.5
     - 0
     - 0 router markers
     - 6,604 cells, 57.45% of 11,495 core
     - `Tile at 58% on M2 to M5 <t3_tile_58.rst>`_
   * - F6
     - ``ccf_tile``
     - ``signoff run`` on the tile of run T5
     - +32.6
     - 0
     - +6.5
     - 0
     - 0 beyond a stock block's
     - die 11,728
     - `Sign-off runs <f_signoff.rst>`_
   * - F7
     - ``ccf_tile``
     - ``signoff run`` on the tile of run T5, record from F6 (SIGNOFF PASS)
     - +32.6
     - 0
     - +6.5
     - 0
     - 0 beyond a stock block's
     - die 11,728
     - `Sign-off runs <f_signoff.rst>`_
   * - T6
     - ``ccf_top``
     - T4's placement, clock tree against the tile of T5, routed; figures at
       global route, and -124.1 and -39.5 in the flow's mode extracted
     - -154.1 (func)
     - -29.4 ns (flow)
     - -36.2 (flow)
     - 15
     - 0 router markers after 4 passes
     - die 224,410
     - `Top at the 58% outline <t4_top_outline.rst>`_
   * - F8
     - ``ccf_top``
     - ``signoff run`` on the routed top of run T6 (copy of the configuration naming T6's files)
     - -94.3
     - -2.82 ns (76 endpoints)
     - -39.5 at SS, -32.4 at FF
     - 15
     - 0 router markers; 0 DRC beyond a stock block's on 456 of 2,280 windows
     - die 224,409
     - `Sign-off runs <f_signoff.rst>`_
   * - T7
     - ``ccf_top``
     - clock stage alone on T4's placement (trial of T8's clock stage)
     - -53.5 (flow, placement parasitics)
     -
     - +8.2 (flow)
     - not run
     - not run
     - die 224,410
     - `Top timing repair <t8_top_repair.rst>`_
   * - T8
     - ``ccf_top``
     - floorplan to GDS (scripts of b027d94); figures at global route after
       repair, func
     - -43.5
     - -14.8 ns (flow)
     - +12.1 (flow)
     - 38
     - 0 router markers
     - die 224,410
     - `Top timing repair <t8_top_repair.rst>`_
   * - F9
     - ``ccf_top``
     - ``signoff run`` on the routed top of run T8 (copy of the configuration naming T8's files)
     - -96.4
     - -1.19 ns (25 endpoints)
     - -17.4 at FF, -3.8 at SS
     - 38
     - 0 router markers; DRC on 456 windows, routing and LVS pass
     - die 224,410
     - `Top timing repair <t8_top_repair.rst>`_
   * - T9
     - ``ccf_top``
     - T8's placement, clock stage and route of a394958; figures at global route after repair, func
     - -30.2
     - 
     - +7.6 (flow)
     - not read
     - 0 router markers
     - die 224,410
     - `Top timing repair <t8_top_repair.rst>`_
   * - F10
     - ``ccf_top``
     - ``signoff run --only slack,clocks,electrical`` on the routed top of run T9
     - -82.6
     - -1.09 ns (33 endpoints)
     - -8.3 at FF, met at SS
     - 
     - not run
     - die 224,410
     - `Top timing repair <t8_top_repair.rst>`_
   * - E2
     - ``ccf_top``
     - ``flow/eco.tcl`` (commit 5ec63dc's steps) on the routed top of run T9, with its patch routed again with every signal wire destroyed; figures from the repair's session, func, new nets unextracted
     - -26.7
     - -53.8
     - +20.0 at FF (flow)
     - 
     - see the record
     - 732 cells added
     - `Post-route repair of the top <e2_post_route.rst>`_
   * - F11
     - ``ccf_top``
     - ``signoff run --only slack,clocks,electrical`` on the top of run E2 (copy of the configuration naming E2's files)
     - -2.1
     - -0.002 ns (1 endpoint)
     - +6.5 at FF, +14.3 at SS
     - 
     - not run
     - die 224,410
     - `Post-route repair of the top <e2_post_route.rst>`_
   * - E2c
     - ``ccf_top``
     - second round of the post-route repair on run E2 (long wires split, hold margin 10 ps, unchanged nets keeping their wires)
     - 
     - 
     - 
     - 
     - 0 router markers
     - 9 cells added
     - `Post-route repair of the top <e2_post_route.rst>`_
   * - F12
     - ``ccf_top``
     - ``signoff run --only slack,clocks,electrical`` on the top of run E2c
     - +10.9
     - 0
     - +12.2
     - 
     - not run
     - die 224,410
     - `Post-route repair of the top <e2_post_route.rst>`_
   * - F13
     - ``ccf_top``
     - ``signoff run`` on the top of run E2c with every check but drc, mutants and record; stopped for memory after 16 checks
     - +10.9
     - 
     - +12.2
     - 
     - not run
     - die 224,410
     - `Post-route repair of the top <e2_post_route.rst>`_
   * - F14
     - ``ccf_top``
     - ``signoff run --only`` routing, lvs, power, ir, clocks, sdc, constrained, exceptions, levels, goals, faults on the top of run E2c
     - 
     - 
     - 
     - 
     - routing and LVS pass; DRC not run
     - IR 0.91%
     - `Post-route repair of the top <e2_post_route.rst>`_
   * - W1
     - ``ccf_tile``
     - ``signoff run --only power`` on the tile of run T5, power over the workload's stream
     -
     -
     -
     -
     -
     - 3.06 mW at TT
     - `Top timing repair <t8_top_repair.rst>`_
   * - W2
     - ``ccf_top``
     - ``signoff run --only power`` on the top of run T8 with each tile at W1's figure
     -
     -
     -
     -
     -
     - 132.26 mW at TT
     - `Top timing repair <t8_top_repair.rst>`_
   * - W3
     - ``ccf_tile``
     - ``signoff run --only power`` on the tile of run T5 with ``[power] corner = "SS"`` (a copy of the configuration)
     -
     -
     -
     -
     -
     - 3.561 mW at SS, 1.202 mW of it leakage
     - `Post-route repair of the top <e2_post_route.rst>`_
   * - E1
     - ``ccf_tile``
     - ``flow/eco.tcl`` on the routed tile of run T5, then ``signoff run --only timing,routing,drc``
     - +22.2
     - 0
     - +17.5 at FF
     - 0
     - 0 router markers; DRC on 36 of 121 windows
     - 60% after the repair's hold buffers
     - `Top timing repair <t8_top_repair.rst>`_
   * - C1
     - ``ccf_tile``
     - ``make signoff-ccf_tile THREADS=8`` in a clean clone of commit 3769f77 with an empty build folder
     - +32.6
     - 0
     - +6.5 at FF
     - 
     - 0 router markers; DRC passes
     - 57.45% (die 11,728)
     - `Clean rebuild of the tile <c1_clean_tile.rst>`_
   * - V9
     - ``ccf_tile``
     - ``tests/tile_covered.py``: tile 2 extracted with the top's M6 and M7 wires of run E2c over it
     - +32.6
     - 0
     - +6.5 at FF
     -
     -
     - port arcs and clock arrivals moved by at most 0.8 ps
     - `Tile under the top's wires <v9_tile_covered.rst>`_
   * - C2
     - ``ccf_top``
     - ``make ccf_top-gds ccf_top-views THREADS=8`` in the clean clone of run C1, brought to commit e1e4c7e: route and both rounds of the post-route repair as one stage
     - -13.9 flat (2 test-port endpoints)
     - -16.8 flat
     - +6.5 flat at FF
     - 
     - 0 router markers in each route; DRC not run
     - die 224,410
     - `Clean build of the top <c2_clean_top.rst>`_
   * - F15
     - ``ccf_top``
     - ``signoff run --only slack,clocks,electrical`` on the top of run C2
     - +16.8
     - 0
     - +10.1
     - 
     - not run
     - port skew 44.8 ps, clock skew 95.2 ps
     - `Clean build of the top <c2_clean_top.rst>`_
   * - F16
     - ``ccf_top``
     - ``signoff run signoff/ccf_top.toml -j 8 --record`` on the top of run C2: SIGNOFF OPEN, 28 passed, mutants open
     - +16.8
     - 0
     - +10.1
     -
     - DRC, LVS and routing pass; IR 0.97%
     - die 224,410
     - `Clean build of the top <c2_clean_top.rst>`_
   * - W4
     - ``ccf_top``
     - ``signoff run --only power`` on the top of run C2 at SS, each tile at W3's figure
     - 
     - 
     - 
     - 
     - 
     - 132.24 mW at SS
     - `Clean build of the top <c2_clean_top.rst>`_
   * - W5
     - ``ccf_top``
     - ``signoff run --only power`` on the top of run C2 at TT, each tile at its own run's figure
     - 
     - 
     - 
     - 
     - 
     - 132.57 mW at TT
     - `Clean build of the top <c2_clean_top.rst>`_
   * - M1
     - ``ccf_top``
     - ``signoff run --only mutants`` at commit 115249c
     -
     -
     -
     -
     -
     - 25 of 30, 18 of 20 caught
     - `Top timing repair <t8_top_repair.rst>`_
   * - M2
     - ``ccf_top``
     - ``signoff run --only mutants -j 4`` at commit e1e4c7e, signoff 1.6d
     -
     -
     -
     -
     -
     - 25 of 30, 18 of 20 caught; the same five survivors
     - `Third round of the post-route repair <c3_third_round.rst>`_
   * - M3
     - ``ccf_top``
     - ``signoff run --only mutants -j 4`` at commit 0383fbf, signoff 1.6d, 1,097 s
     -
     -
     -
     -
     -
     - 25 of 30, 18 of 20 caught; the same five survivors (2, 8, 12, 15, 16)
     - `Registers at ports and chains that join ahead <c8_port_registers.rst>`_
   * - C3
     - ``ccf_top``
     - ``make ccf_top-gds ccf_top-views THREADS=8`` in the clean clone of run C2, brought to commit 1e2bd7a: the third round of the post-route repair
     - +1.1 flat
     - 0 flat
     - +6.5 flat at FF
     -
     - 0 router markers
     - die 224,410
     - `Third round of the post-route repair <c3_third_round.rst>`_
   * - F17
     - ``ccf_top``
     - ``signoff run signoff/ccf_top.toml -j 7 --record`` on the top of run C3: SIGNOFF OPEN, 28 passed, mutants open
     - +20.2
     - 0
     - +10.0
     -
     - DRC, LVS and routing pass; IR 0.97%
     - die 224,410
     - `Third round of the post-route repair <c3_third_round.rst>`_
   * - H1
     - both
     - ``make handoff THREADS=4`` in the clone of run C3
     -
     -
     -
     -
     -
     - hand-off sets of both levels
     - `Hand-off views <h1_handoff.rst>`_
   * - C4
     - both
     - ``make -k signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of commit 09537da with an empty build folder, started again after a stop at commit 84d868e; the top's sign-off stopped after 11 minutes
     - tile +32.6; top -5.0 at sign-off, -25.8 flat
     - 0
     - tile +6.5 at FF
     -
     - tile DRC passes; top 0 router markers in every route
     - tile 11,728
     - `Clean build for release <c4_release_build.rst>`_
   * - C5
     - ``ccf_top``
     - ``make ccf_top-gds ccf_top-views THREADS=8`` at commit 5646d4d on a copy of C4's build folder (third repair round and after), then ``signoff run signoff/ccf_top.toml -j 7 --record`` and the own checks
     - +20.4 (flat +10.9)
     - 0
     - +15.4 at FF (flat +6.5)
     -
     - DRC on 456 windows and LVS pass; 0 router markers
     - die 224,410
     - `Third repair round without short splits <c5_third_round_no_split.rst>`_
   * - C6
     - both
     - ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in a fresh clone of commit 3432d2f with an empty build folder; the top's second repair round stopped on a name clash, and the run was stopped
     - tile +32.6; top +1.6 in the second round's session (fixed script, by hand)
     - 0
     - tile +6.5 at FF
     -
     - tile DRC passes; top 0 router markers in the route and the first round
     - tile 11,728
     - `Clean build for release, second attempt <c6_release_build.rst>`_
   * - C7
     - both
     - ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in a fresh clone of commit 717884c with an empty build folder; stopped during the top's sign-off with the working period
     - tile +32.6; top sign-off slack group passes, flat -20.6 (own check)
     - 0
     - tile +6.5 at FF; flat +6.5 at FF
     -
     - tile DRC passes; top routing and LVS pass, 0 router markers; top port skew 55.2 ps at TT and 59.0 ps at FF against 47.05 (fail)
     - tile 11,728
     - `Clean build for release, third attempt <c7_release_build.rst>`_
   * - C8
     - ``ccf_top``
     - ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in a clone of commit cbd17f1, with the tile and the top's first three stages copied from C7; lost with the machine in the third repair round
     - top +20.4 in the second round's session
     -
     - top +17.5 in the second round's session
     -
     - 0 router markers in the route and the first two rounds
     -
     - `Registers at ports and chains that join ahead <c8_port_registers.rst>`_
   * - C9
     - both
     - ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in a fresh clone of commit 0383fbf with an empty build folder, over two working periods: the second resumed the build folder at the second repair round, run alone, then the rest of the recipe (tile sign-off, top views, top sign-off beside the top's own checks)
     - tile +32.6; top -191.6 at SS, -55.4 at TT (``scan_out[16]`` from tile 8, the only miss of 111 endpoints); flat -181.8 (own check, same path)
     - -191.6 (one endpoint)
     - tile +6.5 at FF; top +13.1 at FF; flat +6.5 at FF
     -
     - tile passes; top DRC (456 windows), LVS and routing pass, 0 router markers after the third round (284 after the second); ``SIGNOFF FAIL ccf_top``: slack, record; mutants open
     - tile 11,728; top die 224,410
     - `Clean build for release, fourth attempt <c9_release_build.rst>`_
   * - A1
     - ``ccf_top``
     - C9's synthesis, floorplan and grid with the stitching of commit cda9451 (shares around the tile chains): global placement to the clock tree, then global route
     - scan outputs +9.9 or more at the clock tree on placement estimates (``scan_out[16]`` +35.1; C9 -87.3)
     -
     - +51.4 at SS from a scan input
     - 10 edges on M6 (C9: 5)
     - not routed
     -
     - `Scan shares joined around the tile chains <a1_around_stitching.rst>`_

   * - D1
     - ``ccf_top``
     - ``flow/eco_route.tcl`` and the recipe's loop of commit cf81d46 on C9's second-round patch, which stops with DRT-1231
     -
     -
     -
     -
     - run 1 stops with DRT-1231 (status 3); run 2, in a new session, ends with 0 router markers after four passes
     -
     - `Router started again in a session of its own <d1_route_retry.rst>`_
   * - C10
     - both
     - ``make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8`` in a fresh clone of commit 09059c4 with an empty build folder; stopped in the tile's detailed route with the working period, and its build folder was gone in the next, so it was not continued
     -
     -
     -
     -
     -
     -
     - none (no result)
   * - S2
     - ``ccf_tile``
     - synthesis of three forms of pairing over the whole window (commits of the mend)
     -
     -
     - not run
     - not run
     - not run
     - second ring 9,702 (80,012 cells); exchange, all pairs 8,079 (66,441); exchange, rows of three 7,083 (57,980)
     - `Pairing over the whole window <s2_pairing_window.rst>`_
   * - T10
     - ``ccf_tile``
     - the exchange with all-pairs pairing (commit 076f241), floorplan to the clock tree at six threads; stopped in global routing
     - +54.7 after the clock tree
     - 0
     - +6.2 at FF
     - not run
     - not run
     - 9,084 cells, 58% of a 124.74 um core
     - `Pairing over the whole window <s2_pairing_window.rst>`_
   * - T11
     - ``ccf_tile``
     - the exchange with pairing by rows of three (commit 2775d16), floorplan to global route at six threads; stopped in detailed route with the working period
     - +4.5 after the clock tree, -4.3 at global route
     -
     - +1.7 after the clock tree, +10.0 at global route
     - 0
     - not run
     - 8,211 cells, 60% of a 116.80 um core after the clock tree
     - `Pairing over the whole window <s2_pairing_window.rst>`_
   * - C11
     - ``ccf_tile``
     - the exchange (commit 07445d0), clean build to sign-off at eight threads; the top stopped in its clock tree stage
     - -21.5 extracted, -21.472 in sign-off (setup, func, SS)
     - -117.3 extracted, -139.8 in sign-off
     - +4.6 extracted; sign-off's hold passed
     - 0
     - 0 router markers; sign-off's drc not read
     - 8,183, 60%
     - `Clean build for release with the tile exchange <c11_release_build.rst>`_
   * - T12
     - ``ccf_tile``
     - the clock tree stage on C11's placed tile with HB cells freed for hold repair, four threads
     - +12.7 after the clock tree
     -
     - +7.7 at FF
     - not run
     - not run
     - 8,031, 59%, 3,688 hold buffers
     - `Clean build for release with the tile exchange <c11_release_build.rst>`_
   * - B2
     - ``ccf_top``
     - RTL bench (2a55046), frames ended early with 12 and with 16 tiles
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Latency of frames ended early <b2_early_latency.rst>`_
   * - C12
     - ``ccf_tile``
     - margins at global route and the post-route repair (commits 0ae7c71, 2a55046), clean build to sign-off at eight threads
     - +22.1 extracted, +22.133 in sign-off
     - 0
     - +9.5 extracted, +9.453 in sign-off
     - 0
     - 0 router markers; sign-off's drc passed
     - 8,058, 59%
     - `Tile build with margins at global route and a post-route repair <c12_tile_build.rst>`_
   * - C12
     - ``ccf_top``
     - on C12's tile, at eight threads beside the tile's sign-off; stopped with GRT-0228 in the repair after global route
     - -284.3 after the clock tree (scan_en paths), -225.0 at global route
     -
     - +18.4 after the clock tree
     - 4,741 (4,544 on M6)
     - not run
     - 178,447 after the clock tree, with the tiles
     - `Tile build with margins at global route and a post-route repair <c12_tile_build.rst>`_
   * - C13
     - ``ccf_top``
     - C12's clock tree routed again with 0.1 kept back on M6 and M7 and setup repair without buffer removal (commit a329db6), eight threads; stopped in the detailed route's seventh pass
     - -220.6 at global route; -98.6 after its repair (scan_en held)
     -
     - -32.8 at global route; met with 20 ps margin after its repair
     - 2,956 (2,942 on M6); congestion report 5 edges
     - 23,205 violations after the first pass, 499 after the sixth
     - as C12
     - `Top global route over the row channel <c13_top_route.rst>`_
   * - P2
     - ``ccf_top``
     - C12's power grid with the row channels held to 20% in global placement (commit 8bd843c), to global route at four threads
     - -74.0 after the clock tree's repair, -165.4 at global route
     -
     - -8.1 at global route
     - no congestion report; 248 gcells with more than nine M6 guides (C13: 1,513)
     - not run
     - 178,548 after the clock tree, with the tiles
     - `Top global route over the row channel <c13_top_route.rst>`_
   * - M4
     - ``ccf_top``
     - ``signoff run --only mutants -j 3`` at commit 0be5fe3, signoff 1.6d, 1,694 s
     -
     -
     -
     -
     -
     - 24 of 30 caught, 0 proved equivalent; the same six survivors
     - `Top global route over the row channel <c13_top_route.rst>`_
   * - C14
     - ``ccf_top``
     - ``make -f flow/level.mk LEVEL=ccf_top views THREADS=8`` at commit 8bd843c on C12's tile, from the power grid on, started 08:48; in detailed route from 09:31, and ended there with the working period; its build folder was not kept
     - -165.4 at global route; -75.1 after its repair (scan_en held)
     -
     - -8.1 at global route; +7.6 after its repair
     - 0 on every layer
     - not reached
     - 178,548 after the clock tree, with the tiles
     - `Top global route over the row channel <c13_top_route.rst>`_
   * - M5
     - ``ccf_top``
     - ``signoff run --only mutants -j 4`` at commit 9855aa7 (RTL of 7404907), signoff 1.6d, 1,327 s
     -
     -
     -
     -
     -
     - 24 of 30 caught, 0 proved equivalent; the same six survivors (3, 9, 15, 16, 24, 25)
     - this table
   * - C15
     - ``ccf_tile``
     - ``make -k signoff THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 9855aa7 with an empty build folder, to sign-off; repeats C12 stage by stage
     - +22.1 extracted; sign-off's slack passed (30 of 30)
     - 0
     - +9.5 extracted
     - 0
     - 0 router markers; sign-off's drc passed
     - 8,058, 59%
     - `Clean build of the current RTL <c15_release_build.rst>`_
   * - C15
     - ``ccf_top``
     - the same make, on C15's tile; detailed route ended at 19:04, the first post-route repair round at 20:19; in the second round's route when recorded
     - -183.5 on the route's extraction; -41.7 on the first repair round's extraction (scan_en held)
     - -186.7 after the first round
     - -25.0 at FF on the route's extraction; +14.7 at FF after the first round
     - 0 on every layer
     - 0 router markers after the route's seventh pass and the first round's seventh (14,531 and 14,070 after their first passes); no antenna violation
     - 178,548 after the clock tree, with the tiles
     - `Clean build of the current RTL <c15_release_build.rst>`_
   * - C16
     - ``ccf_tile``
     - ``make -k signoff THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 9cf63ed with an empty build folder, to sign-off; repeats C12 and C15 stage by stage
     - +22.1 extracted; sign-off's slack passed (30 of 30)
     - 0
     - +9.5 extracted
     - 0
     - 0 router markers; sign-off's drc passed
     - 8,058, 59%
     - `Clean build of the current RTL, again <c16_release_build.rst>`_
   * - C16
     - ``ccf_top``
     - the same make, on C16's tile; clock tree and global route as C15; in detailed route's second pass when recorded
     - -165.4 at global route
     - -200.0 at global route
     - -8.1 at global route; +7.6 after its repair
     - 0 on every layer
     - 14,352 after the detailed route's first pass (C15 14,531); not ended
     - 178,548 after the clock tree, with the tiles
     - `Clean build of the current RTL, again <c16_release_build.rst>`_
   * - X1
     - ``ccf_top``
     - ``make signoff`` on a clean checkout of commit 5d066f6, on two other machines; only its failing items outside ``signoff/pending`` are known here
     -
     -
     -
     -
     -
     - core 257,110, die 259,370 (its record items)
     - `Clean build of commit 5d066f6, and the items of run X1 <c17_release_build.rst>`_
   * - C17
     - ``ccf_tile``
     - ``make -k signoff THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 5d066f6 with an empty build folder; as C12 through the clock tree, then a different detailed route
     - -23.4 on the route's extraction; -13.9 on the final extraction and in sign-off (slack and record failed)
     - -85.2 final
     - +8.8 final, +9.8 in sign-off
     - 0
     - 10,224 after the detailed route's first pass (C12 10,067); the repair's router stopped twice with DRT-1231, the third run ended with 0 markers
     - 8,058, 59%
     - `Clean build of commit 5d066f6, and the items of run X1 <c17_release_build.rst>`_
   * - C17
     - ``ccf_top``
     - the same make, on C17's tile; in detailed route when recorded
     - -164.2 at global route
     - -583.4 at global route
     - -10.5 at global route
     - 0 on every layer
     - not ended
     - 178,589 after the clock tree, with the tiles
     - `Clean build of commit 5d066f6, and the items of run X1 <c17_release_build.rst>`_

The picture ``ccf_top_layout.png`` was drawn by ``flow/layout_boxes.py`` and
``flow/layout_image.py`` (width 1000) from the top of run C15 after detailed
routing, ``build/ccf_top/8_route/ccf_top.odb``, before the post-route
repair; the picture of the top of run C9 is that of commit 09059c4. The pictures ``ccf_top_place.png`` and ``ccf_tile_place.png`` were made by
``flow/layout_boxes.py`` and ``flow/layout_image.py`` from the placed
databases of run P1, and ``ccf_tile_layout.png`` by ``make pictures`` from the
routed tile of run C12; the same commands on the routed tile of run C15 drew
it byte for byte.
