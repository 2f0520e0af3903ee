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

![Top level after routing](runs/ccf_top_layout.png)

The picture shows the top of run E2c, after both rounds of the post-route
repair, at the 58% outline (drawn with `flow/layout_boxes.py` and
`flow/layout_image.py`, the commands of `make pictures`): twelve tiles in
three rows of four in index order, the calibration SRAMs in the west strip,
the grid SRAMs in the east strip and the empty keep-out in the northeast corner.

## Status

The design is not signed off. The tile is re-implemented at the
specification's 58% utilization (108.05 x 108.54 um, signals on M2 to M5) with
its clock tree balanced by gate groups (run T5), and passes every sign-off
check (`SIGNOFF PASS`, run F7). The top at the 58% outline (598.81 x 374.76
um, 224,410 um2 against the goal of 224,800) was taken from floorplan to GDS
in run T8, with repair after its clock tree and on global-route parasitics,
buffer trees for the test controls and a flow mode that times what sign-off
times. Its sign-off run F9 passes DRC, routing, IR drop, LVS by trace, power, macros,
equivalence, crossings, the gate-level bench and parasitics, and misses on
setup (-96.4 ps on 25 endpoints, mostly the stall into the grid memories,
whose clock trees arrive early after routing), hold (-17.4 ps at FF on 41 scan
paths), 12 slew pins and one capacitance pin, and port-register skew at FF
(47.4 ps against 47.05). DRC and routing pass, and mutants stay open as before. A repeat from T8's placement with the present scripts (run T9, checked only for slack, clocks and electrical in run F10) gave setup -82.6 ps on 33 endpoints, hold -8.3 ps at FF, two slew pins and passing clocks.

The top's flow now ends with a post-route repair stage (`make ccf_top-eco`)
in two rounds, each on extracted parasitics. The first counts the macro clock
trees again and repairs slew, setup and hold, and every signal net is routed
again. Applied to T9 (run E2) it added 50 delay stages to the macro clock
trees and 682 repair cells, and sign-off then read setup -2.1 ps on one
endpoint, the test port `scan_in[21]` into tile 10 (run F11). The second
round splits long wires on the remaining critical paths and routes only the
changed nets. On E2 (run E2c) it split four wires of that path, and
sign-off's slack, clocks and electrical checks passed: setup +10.9 ps at SS,
hold +12.2 ps at FF, port skew 43.8 ps against 47.05 (run F12).
On E2c the other checks that were run pass too, among them routing, LVS by
trace, IR drop (0.91%), equivalence, crossings, the gate-level bench and the
own flat timing and skew checks (runs F13 and F14); DRC was not run there.
E2 and E2c were built by scripts equal to the stage's steps, not by make,
and the two rounds have not yet run as one stage of the flow. What is still
open stands in `signoff/pending`.

The tile rebuilt from an empty
build folder (run C1) is byte for byte the tile of T5 and passes every
sign-off check but the record, whose tile rows are now rewritten. A clean
`make signoff` of the top from an empty build folder has not been run at
this commit.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, setup | 941 ps, WNS >= 0 | tile +32.6 ps; top +10.9 ps after both rounds of the post-route repair (F12; -2.1 ps after the first, F11; -96.4 ps in F9) | F7, F12 |
| hold at FF | WNS >= 0 | tile +6.5 ps; top +12.2 ps (F12; F9: -17.4 ps) | F7, F12 |
| scan shift mode (100 MHz) | setup and hold met | tile +5,478 ps setup, +6.5 ps hold; top +470.1 ps setup, +12.2 ps hold after the post-route repair (F12; F9: hold -17.4 ps) | F7, F12 |
| sustained input rate | 1000 beats per 1000 cycles | 1000 | bench, `test=workload` |
| frame latency without backpressure | at most 96 cycles | 44 | bench |
| mutants caught (all, control) | 85%, 70% | tile 28 of 30, 19 of 20 (pass); top 25 of 30, 18 of 20 (open, tool: the five survivors proved equivalent by `make check-mutants`) | F7, M1 |
| coverage of lines and branches | 90% | tile 100%, 100%; top 100%, 100% | F7, F9 |
| tiles (`N_TILES`) | 12 to 16, nearest 404,000 cells | 12, about 687,000 cells placed in all | S1, own check |
| outline | 1.6:1, at most 224,800 um2 | 598.81 x 374.76 um (1.598:1), 224,410 um2 | T8 floorplan |
| keep-out | 15% W x 25% H, no cell or signal wire | 89.8 x 93.7 um; no cell or signal wire checked on the routed top of V2 only | T4, own check |
| tile utilization | 58% | 57.45% after routing | T5, own check |
| channels between tiles | at most 10 um | 9.72 to 9.88 um | T4 floorplan |
| SLVT share | at most 32% | tile 22.5%, whole design 22.1% (V2) | own check |
| clock skew, top and tiles | 100 ps | 87.9 ps at SS, 83.3 ps at FF after the post-route repair (E2c; T8: 198.6, 142.4); port skew 43.8 ps against 47.05 (F12; F9: 47.4) | own check, F12 |
| static IR drop | 3% (1% tile, 2% top) | tile 0.18%; top 0.82% VDD, 0.87% VSS | F7, F9 |
| power over the workload's stream | reported | TT: tile 3.06 mW, top 132.3 mW with the tiles at that figure; SS: tile 3.56 mW (top not run) | W1, W2, W3 |
| DRC, LVS | no error beyond a stock block's | tile clean; top clean (DRC on 456 windows, LVS by trace, no router marker) | F7, F9 |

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
eco, final, gds, views, handoff). The eco stage, the post-route repair, runs
at the top only. Each stage saves a database under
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
| scan shift | `make check-scan-tile check-scan-top` | every chain of both levels shifts, with its traced length | pass (both final netlists, run V2 for the top) |
| layout targets | `make check-targets` | outline, keep-out, tile utilization, channels, pin edges, SLVT share, clock-path slew | tile utilization passes on the tile of T5 (57.45%); every other target passed on the routed top of V2, which is not at the new outline |
| flat timing | `make check-flat-slow-func` (and `-slow-shift`, `-fast-func`, `-fast-shift`) | setup at SS and hold at FF across the hierarchy, each tile's SPEF by instance, the stall to every tile clock-gate enable | pass on the top of E2c: func setup +1.1 ps, stall +1.1 ps, hold +6.5 ps; shift setup +470.1 ps, hold +6.5 ps (T8: setup -96.4, stall -75.6, hold -23.2) |
| clock skew | `make check-skew-slow check-skew-fast` | spread of `clk` latency over every register of the top and the tiles, at most 100 ps | pass on the top of E2c: 87.9 ps at SS, 83.3 ps at FF (T8: 198.6, 142.4) |
| Liberty views against the layout | `make check-views-tile check-views-top` | each view's setup, hold, clock-to-output and clock tree arcs against the level's own timing at SS, TT and FF | pass on the tile of R1 at every corner; on the top of V2, pass at SS, TT and FF with views written by the `flow/views.tcl` of commit ccd08db (the earlier FF view held 214.5 ps as the falling clock tree minimum against 341.7 ps in the layout) |
| power by unit | `make power-units` | sign-off's per-instance power summed by unit, every instance in a unit and the sum equal to sign-off's total | pass on the tile of run W1; needs both levels' sign-off folders from one `make signoff` |
| surviving mutants | `make check-mutants` | equivalence of the top's mutants 2, 8, 12, 15 and 16 on the units that hold them, under the specification's input rules | pass, 28 minutes on two threads |

Each was seen to fail once on a bad input (runs record, Own checks).
