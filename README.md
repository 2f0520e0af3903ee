# Khiva-CCF

Khiva-CCF is the cluster finder of a dual-readout calorimeter trigger, built as
an ASAP7 hard macro. Each frame of 12 x 16 towers arrives as 48 beats of four
towers on a 128-bit AXI4-Stream. The top level calibrates every sample from
eight 64x28 SRAMs and broadcasts each beat to twelve identical hardened tiles
(`ccf_tile`). Each tile seeds and sums its own 4 x 4 towers in both maps and
pairs each S seed with a C seed. The top collects the clusters, corrects each
through a 32 x 32 grid held in four 256x32 SRAMs, and sends one 64-bit word per
cluster. Thresholds, tables and counters sit behind AHB-Lite. The core clock
is 941 ps at SS (0.63 V, 100 C), and the AHB-Lite clock runs at 250 MHz.

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their tests in
`doc/design_review.rst`. The RTL is frozen at commit 14f1acc (specification,
section RTL freeze).

![Top level after its clock tree](runs/ccf_top_cts.png)

The picture shows the top after its clock tree and repair (run T1, drawn by
`flow/layout_boxes.py` and `flow/layout_image.py`): twelve tiles in three rows
of four, the calibration SRAMs in the west strip, the grid SRAMs in the east
strip and the empty keep-out in the northeast corner. `make pictures` draws
both levels from their routed databases.

## Status

The design is not signed off. The tile passes every sign-off check
(SIGNOFF PASS, run F1): setup +13.5 ps at SS and hold +6.0 ps at FF with
extracted parasitics in both modes, DRC, LVS by trace, IR drop 0.40%, the
bench on its final netlist, coverage and mutants. The top has been taken
through scan, its clock trees and repair (run T1), and `signoff run` on that
database (run F2) passes 12 checks and fails those that need routing. Its
global routing leaves an overflow of 15,141 edges, and detailed routing had
not finished when this was written. Setup at the top misses by up to 151 ps
after its tree (a tile's `stall` input, the calibration multipliers), and
the spread of clock latency over the top and the tiles is 333 ps against
100 ps, because the top's own tree is not balanced across its gated
branches. Every miss stands in `signoff/pending` with its figure.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, setup | 941 ps, WNS >= 0 | tile +13.5 ps (sign-off); top -151.4 ps after its tree, flow report (open) | F1, T1 |
| hold at FF | WNS >= 0 | tile +6.0 ps (sign-off); top +2.1 ps after its tree, flow report | F1, T1 |
| scan shift mode (100 MHz) | setup and hold met | tile +5,496 ps setup, +6.0 ps hold (sign-off) | F1 |
| sustained input rate | 1000 beats per 1000 cycles | 1000 | bench, `test=workload` |
| frame latency without backpressure | at most 96 cycles | 44 | bench |
| mutants caught (all, control) | 85%, 70% | tile 28 of 30, 19 of 20 (pass); top 25 of 30 (open), 18 of 20 | F1, CI |
| coverage of lines and branches | 90% | tile 100%, 100%; top 99.7%, 98.9% | F1, F2 |
| tiles (`N_TILES`) | 12 to 16, nearest 404,000 cells | 12, about 598,000 cells placed in all | S1, F2 |
| outline | 1.6:1 | 617.4 x 386.1 um (1.60:1) | F2 |
| keep-out | 15% W x 25% H, no cell or signal wire | 92.6 x 96.5 um, no cell inside on the clock-tree database; wires not yet judged | own check |
| tile utilization | 58% | 53.8% after routing (open) | own check |
| channels between tiles | at most 10 um | 9.88 um | own check |
| SLVT share | at most 32% | tile 22.5%, whole design 22.2% | own check |
| clock skew, top and tiles | 100 ps | 332.9 ps at SS over top and tiles (open) | own check |
| static IR drop | 3% (1% tile, 2% top) | tile 0.40%; top not judged, since the top is not routed | F1, T1 |
| DRC, LVS | no error beyond a stock block's | tile clean; top not judged, since the top is not routed | F1, T1 |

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
the model, the four-state simulation after reset, `signoff run --only
lock,design,bench,mutants` at both levels, the tile through global placement
with its floorplan and scan checks, and `signoff run --early` on the placed
tile and on the synthesized top.

The flow runs one level's stages with `make ccf_tile-STAGE` or
`make ccf_top-STAGE` (synth, floorplan, pdn, global, place, cts, route,
final, gds, views, handoff). Each stage saves a database under
`build/LEVEL/` and reruns only when the content of its inputs changes. The
top reads the routed tile's views. `make handoff` builds the GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels under
`build/LEVEL/handoff/`.

`make -k signoff` rebuilds both levels to GDS, runs `signoff run` on the tile
and then on the top, and runs the project's own checks below. It takes
several hours.

## Checks of the project's own

| check | command | stands for | last result |
|---|---|---|---|
| model and cases | `python3 tests/test_model.py` | hand-worked arithmetic and the committed expectations | pass (CI) |
| four-state run after reset | `python3 tests/xcheck.py` | no control output unknown after reset | pass (CI) |
| floorplan and settings | `make -f flow/level.mk LEVEL=ccf_tile check` | utilization, keep-out, pin sides, macro orientation, routing layers, chains | pass (CI) |
| stall copies | `python3 tests/check_stall_copies.py build/ccf_top/1_synth/ccf_top.v` | the three stall registers kept apart in synthesis | pass (CI) |
| scan shift | `make check-scan-tile check-scan-top` | every chain of both levels shifts, with its traced length | pass (tile final netlist, top clock-tree netlist) |
| layout targets | `make check-targets` | outline, keep-out, tile utilization, channels, pin edges, SLVT share, clock-path slew | fail: tile utilization 53.8%; top wires not judged |
| flat timing | `make check-flat-slow-func` (and `-slow-shift`, `-fast-func`, `-fast-shift`) | setup at SS and hold at FF across the hierarchy, each tile's SPEF by instance, the stall to every tile clock-gate enable | fail on the top's clock-tree netlist: setup -196.0 ps, hold -150.2 ps |
| clock skew | `make check-skew-slow check-skew-fast` | spread of `clk` latency over every register of the top and the tiles, at most 100 ps | fail: 332.9 ps |

Each was seen to fail once on a bad input (runs record, Own checks).
