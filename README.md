# Khiva-CCF

Khiva-CCF is the cluster finder of a dual-readout calorimeter trigger, built as
an ASAP7 hard macro. Each frame of 12 x 16 towers arrives as 48 beats of four
towers on a 128-bit AXI4-Stream. The top level calibrates every sample from
eight 64x28 SRAMs and broadcasts each beat to twelve identical hardened tiles
(`ccf_tile`). Each tile seeds and sums its own 4 x 4 towers in both maps,
exchanges the C seeds and C sums of its border towers with its eight
neighbours, and pairs each S seed with the strongest C seed of its 3 x 3
window. The top collects the clusters, corrects each
through a 32 x 32 grid held in four 256x32 SRAMs, and sends one 64-bit word per
cluster. Thresholds, tables and counters sit behind AHB-Lite. The core clock
is 941 ps at SS (0.63 V, 100 C), and the AHB-Lite clock runs at 250 MHz.

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their tests in
`doc/design_review.rst`. The RTL is that of commit 7404907 (specification,
section RTL freeze).

![Top level after detailed routing](runs/ccf_top_layout.png)

The picture shows the top of the current RTL after detailed routing and
before its post-route repair, from run C15 (commit 9855aa7), drawn by
`flow/layout_boxes.py` and `flow/layout_image.py` from the route stage's
database (`make pictures` draws it from the last repair round's): twelve
tiles in three rows of four in index order, the calibration SRAMs and their
logic in the west strip, the grid SRAMs in the east strip, the strips'
logic along the row channels, and the empty keep-out in the northeast
corner. `runs/ccf_tile_layout.png` shows the routed tile, 117.83 x
118.26 um, of runs C12, C15 and C16.

## Status

The design is not signed off, and release 1.0 is not declared. No top of
the current RTL has been laid out to the end here.

- Run X1 built commit 5d066f6 from a clean checkout and ran `make signoff`
  on two other machines. Of its result only the items that failed outside
  `signoff/pending` are known here, the same on both: the clock-pin slew
  of `u_regs/tbl_we$_SDFF_PN0_` at TT, 110.48 ps against 60 ps in both
  modes (1 of 4,739 register clock pins), and three record figures of the
  top, the frame latency (61 cycles against 44 recorded) and the core and
  die areas (about 257,110 and 259,370 um2 against 222,310 and 224,409). Its
  other figures and its databases are not here.
  - The record's three rows were written again from this tree
    (`runs/c17_release_build.rst`).
  - On the top's clock tree of run C17 that register, and a calibration
    `partial_q` register, stand alone on the net of a clock repeater 102
    and 123 um away. Each post-route repair round now gives a register
    whose clock pin reads over 60 ps of slew at SS on its extraction a
    copy of its driver, or a buffer, beside it (`ECO_CLOCK_SLEW`). That
    step has run only on a tile's extraction, not on a top, so whether
    the item now passes is not known.

- Tile: run C12 at commit 2a55046 laid out the tile of the current RTL,
  and runs C15 (commit 9855aa7) and C16 (commit 9cf63ed) repeated it
  exactly from an empty build folder. Its sign-off reads `SIGNOFF OPEN
  ccf_tile (not signed off): 26 passed; open: mutants`: setup +22.1 ps at
  SS, hold +9.5 ps at FF, slew, DRC, LVS, IR, power and the record pass, and
  the mutants stand open on their row in `signoff/pending` (25 of 30 caught
  against a bar of 26).
- Run C17 (commit 5d066f6) did not repeat that tile: its detailed route
  differed (10,224 violations after the first pass against 10,067), its
  repair's router stopped twice with DRT-1231 before a third run ended
  clean, and its sign-off read `SIGNOFF FAIL ccf_tile (not signed off): 24
  passed; failed: slack, record; open: mutants`, setup -13.9 ps at SS on
  14 endpoints. So the flow's tile is not the same on every run at a fixed
  thread count, and a clean build can give a tile that misses setup.
- Top: run C15 (commit 9855aa7) built the top of the current RTL on that
  tile from an empty build folder through the first of the three
  post-route repair rounds. Global route had no overflow on any layer.
  Detailed route ended with no violation and no antenna violation
  (pictured above), and on its extraction setup read -183.5 ps at SS and
  hold -25.0 ps at FF. The first repair round (macro clock stages,
  registers at ports, setup, hold and slew) routed every signal net again
  with no violation; on its extraction setup read -41.7 ps at SS (the
  calibration's channel 0 lane 3 partial sums) and hold +24.2 ps at SS and
  +14.7 ps at FF, with no slew or capacitance violation. The second round
  was routing when this was written; its session read setup +14.4 ps after
  its repair. The third round, GDS, views, sign-off and the own checks of
  this top have not been run, so the top of the current RTL has no
  finished layout and no sign-off.
- Run C16 (commit 9cf63ed) built both levels again from an empty build
  folder. The tile repeated C12 and its sign-off read the same; the top
  read C15's figures through the clock tree and global route and had not
  ended its detailed route when recorded. Run C17's top, on C17's tile,
  had ended its global route and was in detailed route when recorded. So C15 stays the top of the current
  RTL that went furthest here.
- The last finished layout of the top here is that of run C9, at commit 0383fbf,
  on the tile before the exchange between tiles. It predates the RTL of
  commit 7404907 and so still has the three faults that it mends: an S seed
  on a tile border is paired only within its own tile; a write whose data
  phase is cut by `hresetn` writes `hwdata` into the register; and a beat
  offered as the core reset reaches the input unit is taken and lost. Its
  sign-off read `SIGNOFF FAIL ccf_top (not signed off): 27 passed; failed:
  slack, record; open: mutants`, the one miss being output setup from tile
  8's scan output to `scan_out[16]`, -191.6 ps at SS and -55.4 ps at TT.
  The last top that met every timing target is older still: run C5, at
  commit 5646d4d.

| target | required | current RTL (that of commit 7404907) | last finished top, before the mends |
|---|---|---|---|
| core clock at SS, setup | 941 ps, WNS >= 0 | tile +22.1 ps (C12, C15, C16), but -13.9 ps in C17's sign-off; top not finished: -41.7 ps on the extraction after the first repair round (C15) | top -191.6 ps, flat -181.8 ps (C9); top +20.4 ps, flat +10.9 ps (C5) |
| hold at FF | WNS >= 0 | tile +9.5 ps (C12, C15, C16), +9.8 ps in C17's sign-off; top not finished: +14.7 ps on the extraction after the first repair round (C15) | top +13.1 ps, flat +6.5 ps (C9); top +15.4 ps, flat +6.5 ps (C5) |
| scan shift mode (100 MHz) | setup and hold met | tile: sign-off's slack group passes in shift mode (C12); top not measured | flat +489.1 ps setup, +6.5 ps hold (C9) |
| sustained input rate | 1000 beats per 1000 cycles | 1000 (bench, `test=workload`, CI of this tree) | 1000 |
| frame latency without backpressure | at most 96 cycles | full frames 61; frames ended by an early `s_axis_tlast` 79, or 95 with 16 tiles (B2, commit 2a55046) | 44 (C5, sign-off record) |
| mutants caught (all, control) | 85%, 70% | tile 25 of 30, top 24 of 30, both open (CI of this tree; top again in M5) | tile 28 of 30, 19 of 20 (pass); top 25 of 30, 18 of 20 (C5) |
| coverage of lines and branches | 90% | tile 100%, 100%; top 100%, 100% (CI of this tree) | the same (C5) |
| tiles (`N_TILES`) | 12 to 16, nearest 404,000 cells | 12; 57,556 synthesized cells a tile (C12) | 12; about 687,000 cells placed in all (S1) |
| outline | 1.6:1, at most 259,800 um2 | 643.84 x 402.84 um (1.598:1), 259,365 um2, from CI's top floorplan on the placed tile | 598.81 x 374.76 um, 224,410 um2 (C9) |
| keep-out | 15% W x 25% H, no cell or signal wire | checked by CI's top floorplan (blockages, no cell); no routed top | 89.8 x 93.7 um, no cell and no signal wire, via or pin (C9, own check) |
| tile utilization | 58% | 58.9% after routing (8,058 of 13,681 um2, the flow's report, C12); own check not run | 57.45% (C9, own check) |
| channels between tiles | at most 10 um | 9.18 to 9.61 um, CI's top floorplan | 9.72 to 9.88 um (T4) |
| SLVT share | at most 32% | not measured | tile 22.6%, top's own cells 16.9%, whole design 22.0% (C5, own check) |
| clock skew, top and tiles | 100 ps | not measured | 94.8 ps at SS, 83.5 ps at FF (C9, own check); sign-off's port skew passed (C9) |
| static IR drop | 3% (1% tile, 2% top) | tile passes its 1% (C12 sign-off); top not measured | top 0.86% VDD, 0.96% VSS (C9) |
| power over the workload's stream | reported | tile 3.37 mW at TT (C12); top not measured | top 132.59 mW at TT (C9) |
| DRC, LVS | no error beyond a stock block's | tile clean (C12 sign-off); top not measured | top clean: DRC on 456 windows, LVS, 0 router markers (C9) |

Runs and their commits: C12 2a55046 (tile), C15 9855aa7, C16 9cf63ed, C17 and X1 5d066f6, M5 9855aa7, B2
2a55046, C9 0383fbf, C5 5646d4d, T4 9ccd43a, S1 f176d57; "CI of this tree"
is `.ci/run` on a clean clone of commit 33e954a with an empty HOME (`ci:
10 passed, 0 failed`); the commits after it change only documents and run
records. Each run is recorded in `runs/`. What is open stands in
`signoff/pending`.

## Building and testing

The project needs the tools of its machine image: `signoff` (the sign-off
command, which judges every level), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and its Python module, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs the
Debian packages that are missing and then runs the test command:

    make ci

It runs the model's self-test and the check of every committed case against
the model, the four-state simulation after reset, the queue overfill
check, `signoff run --only
lock,design,bench,mutants` and `signoff run --only coverage` at both levels,
the tile through global placement with its floorplan and scan checks, the
top's floorplan on an abstract of the placed tile with its floorplan checks,
and `signoff run --early` on the placed tile and on the synthesized top. At four threads on
this machine it took 49 minutes (commit 33e954a, beside the top's build),
most of it in the mutant runs (22 minutes for the top and 10 for the
tile), so it misses the aim of 20 minutes; coverage takes about a minute
and a half a level.

The flow runs one level's stages with `make ccf_tile-STAGE` or
`make ccf_top-STAGE` (synth, floorplan, pdn, global, place, cts, route,
eco, final, gds, views, handoff). The eco stage, the post-route repair, runs
in two rounds at the tile, each routing again only the nets that it
changes, and in three rounds at the top. Each stage saves a database under
`build/LEVEL/` and reruns only when the content of its inputs changes. The
top reads the routed tile's views. `make handoff` builds the GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels under
`build/LEVEL/handoff/`.

`make -k signoff` rebuilds both levels to GDS, runs `signoff run` on the tile
beside the top's build and then on the top, and runs the project's own
checks below one at a time, beside the top's sign-off. From an empty build
folder at eight threads, the tile of the current RTL took 1 h 57 min to
its views and its sign-off 30 min beside the top on the machine of run
C15, and 2 h 57 min and 37 min on the slower machine of run C16 (4 h 14 min
to the views in run C17 on that kind of machine, whose repair's router
stopped twice with DRT-1231); on C15's,
the top took 37 min from the tile's views to the start of its detailed
route, which took 66 min, and the first repair round 75 min, while on
C16's the detailed route's first pass alone took 51 min. A whole build of
the current top has not been timed. On the machine of run C9, the top before the mends took about
7.5 h, and its sign-off 95 min, most of it in DRC. `TOP_THREADS` sets the
top's thread count apart from `THREADS`; at 14 the top's detailed routing
took 7 to 17% less time than at 8 (run C6).

## Checks of the project's own

| check | command | stands for | last result |
|---|---|---|---|
| model and cases | `python3 tests/test_model.py` | hand-worked arithmetic and the committed expectations | pass (CI) |
| four-state run after reset | `python3 tests/xcheck.py` | no control output unknown after reset | pass (CI) |
| queue overfill | `python3 tests/overfill.py` | a forced third push into the collector's full two-entry queue trips the RTL assertion that no record is overwritten; the same traffic unforced fills the queue and passes | pass (CI) |
| tile floorplan and settings | `make -f flow/level.mk LEVEL=ccf_tile check` | on the tile after global placement: the utilization setting of 58%, placed utilization from 1 point below to 3 points above that setting over its growth (58% / 1.117 = 51.9%), the neighbour ports on the edges that face their neighbours, each output at the place of the input it drives on the next tile, every other pin on the south edge, signals and clock up to M6, supply straps and pins on M6, both chains | pass (CI) |
| top floorplan and settings | `make -f flow/level.mk LEVEL=ccf_top ci-floorplan` | the top's floorplan on an abstract of the placed tile: 1.6:1 outline, the northeast keep-out of 15% by 25% with no cell and with a placement blockage and routing blockages on M1 to M7, input stream pins west, output stream pins east below the keep-out, bus, clock, reset and test pins south, channels of at most 10 um, calibration memories west of the array and grid memories east under the keep-out, both R0, signals and clock up to M7. The top's supply straps and chains are not built at this stage. | pass (CI) |
| stall copies | `python3 tests/check_stall_copies.py build/ccf_top/1_synth/ccf_top.v` | the three stall registers kept apart in synthesis | pass (CI) |
| scan shift | `make check-scan-tile check-scan-top` | every chain of both levels shifts, with its traced length | not run on the current RTL's layout; passed on the final netlists of the tile and the top of run C9 (commit 0383fbf, before the mends) |
| layout targets | `make check-targets` | outline, keep-out, tile utilization, channels, pin edges, SLVT share, clock-path slew | not run on the current RTL's layout; passed on run C9 (tile utilization 57.45%); the clock-path slew item does not apply, since no SDC sets `set_max_transition -clock_path` |
| flat timing | `make check-flat-slow-func` (and `-slow-shift`, `-fast-func`, `-fast-shift`) | setup at SS and hold at FF across the hierarchy, each tile's SPEF by instance, the stall to every tile clock-gate enable | not run on the current RTL's layout; on the top of run C9 (before the mends) func setup fails at -181.8 ps on `scan_out[16]` (stall +28.6 ps), func and shift hold +6.5 ps, shift setup +489.1 ps |
| clock skew | `make check-skew-slow check-skew-fast` | spread of `clk` latency over every register of the top and the tiles, at most 100 ps | not run on the current RTL's layout; passed on the top of C9: 94.8 ps at SS, 83.5 ps at FF |
| Liberty views against the layout | `make check-views-tile check-views-top` | each view's setup, hold, clock-to-output and clock tree arcs against the level's own timing at SS, TT and FF | not run on the current RTL's layout; passed at SS, TT and FF on the tile and the top of run C9 (margin beyond the tile's views at SS 20.1 ps) |
| power by unit | `make power-units` | sign-off's per-instance power summed by unit, every instance in a unit and the sum equal to sign-off's total | not run on the current RTL; passed on the tile of runs W1 and W3, on the top of C2 at SS (run W4) and on the top of C3 at TT (run F17), each with the tile's folder of its corner |
| surviving mutants | `make check-mutants` | equivalence of the top's mutants 3, 9, 15 and 16 on the units that hold them, under the specification's input rules | pass on the current RTL, 40 minutes on three threads (tile-bank proof 2,417 s, shared by 3 and 16); survivors 24 and 25 are argued in `signoff/pending`, not proved |

Each was seen to fail once on a bad input (runs record, Own checks).
