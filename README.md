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
`doc/design_review.rst`. The RTL is frozen at commit 14f1acc (specification,
section RTL freeze).

![Top level after routing](runs/ccf_top_layout.png)

The picture shows the top of run C9, after the three rounds of the
post-route repair, at the 58% outline (drawn by `make pictures`): twelve tiles in three rows of four in index order, the
calibration SRAMs in the west strip, the grid SRAMs in the east strip and the
empty keep-out in the northeast corner.

## Status

The design is not signed off, and release 1.0 is not declared: `make
signoff` has not yet passed as one command from an empty build folder.

Three faults were mended at the ports of `ccf_top`: an S seed on a tile
border is now paired over its whole window, through the exchange of border C
seeds and C sums between neighbouring tiles (new tile ports on all four
edges, a ring register stage, and pairing over 36 towers); `s_axis_tready`
is 0 while the input unit is in reset; and a write whose data phase a bus
reset cuts has no effect. Each has a test in the testbench that fails on the
RTL before the mend. The tile now synthesizes to 57,980 cells and 7,083 um2
(47,897 and 5,942 before; run S2), so its outline at 58% utilization grows,
and the die with it: the die area goal is 259,800 um2 for that outline
(224,800 um2 before the change).

The tile of the current RTL is built and routed (run C12, from an empty
build folder). Its repair at global route keeps margins of 20 ps and 20%,
and a post-route repair round on its extraction sizes for setup and repairs
slew and hold. Its sign-off gives `SIGNOFF OPEN ccf_tile (not signed off): 26
passed; open: mutants`, the mutants open on their row in `signoff/pending`
(25 of 30): setup +22.1 ps at SS, hold +9.5 ps at FF, DRC, LVS, IR, slew
and the record of `runs/signoff.csv` clean (the record was rewritten from
this run's first sign-off, which failed it on the figures of the tile
before the exchange). Run C11
before it failed setup by 21.5 ps and slew on 38 to 53 pins.

No top of the current RTL has been routed to the end or signed off. The
top of run C12, built on that tile, stopped in the repair after global
route (GRT-0228), with global-route overflow on M2 to M7, 4,544 of it on M6
along the channel between tile rows 0 and 1, where 16,089 cells of the
strips' logic had gathered. Run C13 routed C12's clock tree again with M6
and M7 keeping back 0.1 of their capacity instead of 0.3, and setup repair
at global route without buffer removal (commit a329db6): overflow 2,956,
2,942 of it on M6 in the same channel, and the repair ran through (setup
-98.6 ps at SS, scan_en held). Its detailed route fell from 23,205
violations after the first pass to 499 after the sixth, and was stopped
there. Run P2 held the
row channels to 20% in global placement (commit 8bd843c): 4,229 cells in
that channel instead of 11,329 after global placement, six times fewer
overcrowded M6 gcells, and global-route setup -165.4 ps against -220.6 on
the clock tree that followed. The top was started again from that
placement (run C14): its global route has no overflow on any layer, and
setup read -75.1 ps after the repair that follows it; its detailed route
had not ended when this was written (runs record, Top global route over
the row channel). The top's
figures below, of runs C1 to C9, T and F, describe the design before the
exchange.

Run C9, `make -k signoff THREADS=8 TOP_THREADS=14 SIGNOFF_JOBS=8` from an
empty build folder at commit 0383fbf, ran over two working periods; the
second resumed the same build folder in the top's second repair round (runs
record, Clean build for release, fourth attempt). The tile signed off
again (`SIGNOFF PASS`). The top gave `SIGNOFF FAIL ccf_top (not signed off):
27 passed; failed: slack, record; open: mutants`: every group passes, the
clocks group with the port registers that C7 failed among them, DRC, LVS,
routing and IR (0.86% VDD, 0.96% VSS) too, except output setup on one test
port path, from tile 8's scan output to `scan_out[16]`, -191.6 ps at SS and
-55.4 ps at TT; the record group fails on the same figure, and the own flat
setup check at SS reads -181.8 ps there. The path has a tile output driving
its port across the die, which the second repair round's short splits made
worse (-82.7 ps before them, -188.7 ps on the extraction after them).

Three commits after C9 answer what it showed, and a clean build of them has
not yet been run: scan shares joined around their tile chains, so that every
scan port meets a top flop (cda9451; run A1 on C9's floorplan gave every
scan output +9.9 ps or more at the clock tree, `scan_out[16]` +35.1 ps, and
the scan shift of 25 chains passed); each detailed route of the repair in a
session of its own, with DRT-1231 retried in a new session (cf81d46; in
C9 the retry in the same session kept 284 markers, and the third round's own
session cleared them); and the second round splitting only wires above
151 um (2326cdc).

Before the exchange, the tile was implemented at the specification's 58% utilization (108.05 x
108.54 um, signals on M2 to M5) and passes every sign-off check (`SIGNOFF
PASS`, the record included), in run F7, in run C1, and in run C4, which
built it from an empty build folder and signed it off at commit 84d868e.

Run C4, `make -k signoff` from an empty build folder, built the top, but
its post-route repair split short wires on the test port path into tile 10
and the top missed setup there by 5.0 ps at sign-off and by 25.8 ps in flat
timing. The third round now splits only wires above 151 um, the resizer's
own figure for the shortest wire that a buffer speeds up. Run C5 repeated
that round, final, GDS and views on C4's database of the second round
(commit 5646d4d, 62 min). Its full sign-off, `signoff run
signoff/ccf_top.toml -j 7 --record`, passes every group but two: setup
+20.4 ps at SS, hold +15.4 ps at FF, port skew 36.0 ps against 47.05, clock
pin slew 22.9 ps, DRC on 456 windows and LVS by trace clean, IR 0.88% VDD
and 0.91% VSS. The mutants stay open on their `tool:` row in
`signoff/pending` (25 of 30 caught against a bar of 26, the five survivors
proved equivalent by `make check-mutants`). The levels group failed
because the copied build folder of C5 held no sign-off folder of the tile
when the run began; it is the setup of that run and not of the design, and
is recorded with its rerun in the runs record, Third repair round without
short splits. Every own check passes on the top of C5: flat setup +10.9 ps
in func mode at SS, flat hold +6.5 ps at FF.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, setup | 941 ps, WNS >= 0 | current RTL: tile +22.1 ps; before the exchange: tile +32.6 ps, top +20.4 ps, flat +10.9 ps (own check) | C12; F7, C5 |
| hold at FF | WNS >= 0 | current RTL: tile +9.5 ps; before the exchange: tile +6.5 ps, top +15.4 ps, flat +6.5 ps | C12; F7, C5 |
| scan shift mode (100 MHz) | setup and hold met | tile +5,478 ps setup, +6.5 ps hold; top +469.1 ps setup, +15.4 ps hold | F7, C5 |
| sustained input rate | 1000 beats per 1000 cycles | 1000 | bench, `test=workload` |
| frame latency without backpressure | at most 96 cycles | full frames 61 (B2); frames ended by an early `s_axis_tlast` 79, or 95 with 16 tiles (B2) | B2, bench on the current RTL |
| mutants caught (all, control) | 85%, 70% | current RTL: tile 25 of 30, top 24 of 30 (both open, see `signoff/pending`); before the exchange: tile 28 of 30, 19 of 20 (pass), top 25 of 30, 18 of 20 | CI of the current tree; F7, C5 |
| coverage of lines and branches | 90% | tile 100%, 100%; top 100%, 100% | F7, C5 |
| tiles (`N_TILES`) | 12 to 16, nearest 404,000 cells | 12, about 687,000 cells placed in all | S1, own check |
| outline | 1.6:1, at most 259,800 um2 | current RTL, CI floorplan on the placed tile: 643.84 x 402.84 um (1.598:1), 259,365 um2; before the exchange between tiles 598.81 x 374.76 um, 224,410 um2 | CI, T8 floorplan |
| keep-out | 15% W x 25% H, no cell or signal wire | 89.8 x 93.7 um, no cell and no signal wire, via or pin | C5, own check |
| tile utilization | 58% | current RTL: 58.9% after routing (8,058 of 13,681 um2, flow report; own check not run); before the exchange 57.45% | C12; T5, own check |
| channels between tiles | at most 10 um | current RTL, CI floorplan: 9.18 to 9.61 um; before the exchange 9.72 to 9.88 um | CI, T4 floorplan |
| SLVT share | at most 32% | tile 22.6%, top's own cells 16.9%, whole design 22.0% | C5, own check |
| clock skew, top and tiles | 100 ps | 86.9 ps at SS, 83.8 ps at FF; port skew 36.0 ps against 47.05 | C5 (own check and sign-off) |
| static IR drop | 3% (1% tile, 2% top) | tile 0.24% VDD, 0.26% VSS; top 0.88% VDD, 0.91% VSS | C2 (tile sign-off beside it), C5 |
| power over the workload's stream | reported | current RTL, TT: tile 3.37 mW (C12). Before the exchange, TT: tile 3.06 mW, top 132.55 mW (C5); SS: tile 3.56 mW (W6, on C4's tile), top 132.24 mW (top of C2), each tile at its figure | C12; W1, C5, W6, W4 |
| DRC, LVS | no error beyond a stock block's | tile clean; top clean (DRC on 456 windows, LVS by trace, no router marker) | F7, C5 |

The runs are recorded in `runs/`, with the commit of each figure. What is
open stands in `signoff/pending`.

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
this machine it takes well over an hour, most of it in the mutant runs
(about 24 minutes for the top and 15 for the tile), so it misses the aim of
20 minutes; coverage adds about 2 minutes a level and the top's floorplan
check under a minute.

The flow runs one level's stages with `make ccf_tile-STAGE` or
`make ccf_top-STAGE` (synth, floorplan, pdn, global, place, cts, route,
eco, final, gds, views, handoff). The eco stage, the post-route repair, runs
in one round at the tile, where only the nets that it changes are routed
again, and in three rounds at the top. Each stage saves a database under
`build/LEVEL/` and reruns only when the content of its inputs changes. The
top reads the routed tile's views. `make handoff` builds the GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels under
`build/LEVEL/handoff/`.

`make -k signoff` rebuilds both levels to GDS, runs `signoff run` on the tile
and then on the top, and runs the project's own checks below one at a time,
beside the top's sign-off. From an empty build folder at eight threads it
takes about seven and a half hours: the tile 38 min and its sign-off 17 min
(run C4), the top about 5 h (runs C2 to C4), and its sign-off (56 to 80 min,
runs F17 and C5) beside the own checks (about 100 min). `TOP_THREADS` sets
the top's thread count apart from `THREADS`; at 14 the top's detailed
routing took 7 to 17% less time than at 8 (run C6).

## Checks of the project's own

| check | command | stands for | last result |
|---|---|---|---|
| model and cases | `python3 tests/test_model.py` | hand-worked arithmetic and the committed expectations | pass (CI) |
| four-state run after reset | `python3 tests/xcheck.py` | no control output unknown after reset | pass (CI) |
| queue overfill | `python3 tests/overfill.py` | a forced third push into the collector's full two-entry queue trips the RTL assertion that no record is overwritten; the same traffic unforced fills the queue and passes | pass (CI) |
| tile floorplan and settings | `make -f flow/level.mk LEVEL=ccf_tile check` | on the tile after global placement: the utilization setting of 58%, placed utilization from 1 point below to 3 points above that setting over its growth (58% / 1.117 = 51.9%), the neighbour ports on the edges that face their neighbours, each output at the place of the input it drives on the next tile, every other pin on the south edge, signals and clock up to M6, supply straps and pins on M6, both chains | pass (CI) |
| top floorplan and settings | `make -f flow/level.mk LEVEL=ccf_top ci-floorplan` | the top's floorplan on an abstract of the placed tile: 1.6:1 outline, the northeast keep-out of 15% by 25% with no cell and with a placement blockage and routing blockages on M1 to M7, input stream pins west, output stream pins east below the keep-out, bus, clock, reset and test pins south, channels of at most 10 um, calibration memories west of the array and grid memories east under the keep-out, both R0, signals and clock up to M7. The top's supply straps and chains are not built at this stage. | pass (CI) |
| stall copies | `python3 tests/check_stall_copies.py build/ccf_top/1_synth/ccf_top.v` | the three stall registers kept apart in synthesis | pass (CI) |
| scan shift | `make check-scan-tile check-scan-top` | every chain of both levels shifts, with its traced length | pass on the final netlists of the tile and the top of run C5 |
| layout targets | `make check-targets` | outline, keep-out, tile utilization, channels, pin edges, SLVT share, clock-path slew | pass on run C5 (tile utilization 57.45%); the clock-path slew item does not apply, since no SDC sets `set_max_transition -clock_path` |
| flat timing | `make check-flat-slow-func` (and `-slow-shift`, `-fast-func`, `-fast-shift`) | setup at SS and hold at FF across the hierarchy, each tile's SPEF by instance, the stall to every tile clock-gate enable | pass on the top of run C5: func setup +10.9 ps (stall +31.6 ps), func hold +6.5 ps, shift setup +469.1 ps, shift hold +6.5 ps; fails on run C4 (func setup -25.8 ps, runs record, Clean build for release) |
| clock skew | `make check-skew-slow check-skew-fast` | spread of `clk` latency over every register of the top and the tiles, at most 100 ps | pass on the top of C5: 86.9 ps at SS, 83.8 ps at FF |
| Liberty views against the layout | `make check-views-tile check-views-top` | each view's setup, hold, clock-to-output and clock tree arcs against the level's own timing at SS, TT and FF | pass at SS, TT and FF on the tile and the top of run C5; margins beyond the views at SS: tile 20.1 ps, top 50.2 ps on an input's setup |
| power by unit | `make power-units` | sign-off's per-instance power summed by unit, every instance in a unit and the sum equal to sign-off's total | pass on the tile of runs W1 and W3, on the top of C2 at SS (run W4) and on the top of C3 at TT (run F17), each with the tile's folder of its corner |
| surviving mutants | `make check-mutants` | equivalence of the top's mutants 3, 9, 15 and 16 on the units that hold them, under the specification's input rules | pass on the current RTL, 40 minutes on three threads (tile-bank proof 2,417 s, shared by 3 and 16); survivors 24 and 25 are argued in `signoff/pending`, not proved |

Each was seen to fail once on a bad input (runs record, Own checks).
