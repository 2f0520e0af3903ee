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
`doc/design_review.rst`.

![Placed top level](runs/ccf_top_place.png)

The picture shows the placed top (run P1, `make pictures`): twelve tiles in three rows of four,
the calibration SRAMs in the west strip, the grid SRAMs in the east strip and
the empty keep-out in the northeast corner.

## Status

The design is not signed off. RTL, model and testbench are complete, and
both levels have been taken through placement at 941 ps. Scan insertion, the
clock trees, routing, GDS and a full `signoff run` are the next work.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS | 941 ps | placed WNS (ideal clocks): tile +105.2 ps, top -39.7 ps | P1 |
| sustained input rate | 1000 beats per 1000 cycles | 1000 | bench B1, `test=workload` |
| frame latency without backpressure | at most 96 cycles | 44 | bench B1 |
| bench on RTL | every run passes | 9 of 9 runs pass | bench B1 |
| mutants caught (all, control) | 85%, 70% | top 25 of 30 (open), 17 of 20; tile 27 of 30, 19 of 20 | bench B1 |
| tiles (`N_TILES`) | 12 to 16, nearest 404,000 cells | 12 (whole design about 630,000 cells) | S1 |
| tile cells after synthesis | planned 48,000 | 47,897 | S1 |
| top's own cells after synthesis | planned 40,000 | 54,830 | S1 |
| outline | 1.6:1 | 617.4 x 386.1 um (1.60:1) | P1 |
| keep-out | 15% W x 25% H, empty | 92.6 x 96.5 um, placement and routing blockage | P1 |
| tile utilization | 58% | 48% at placement (before scan and clock tree) | P1 |
| hold at FF, skew, IR drop, DRC, LVS | see limits | not yet run | |

Runs S1 and P1 were made from the sources of commit f176d57, and bench B1
figures from the CI run of the landing commit (the mutant and coverage
figures from the runs record). The runs are recorded in `runs/`. What is open
stands in `signoff/pending`.

## Building and testing

The project needs the tools of its machine image: `signoff` (the sign-off
command, which judges every level), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs the Debian packages
that are missing and then runs the test command:

    make ci

It runs the model's self-test and the check of every committed case against
the model, the four-state simulation after reset, `signoff run --only
lock,design,bench,mutants` at both levels, the tile through global placement
with its floorplan checks, and `signoff run --early` on the placed tile and on
the synthesized top.

The flow runs one level's stages with `make ccf_tile-place` or
`make ccf_top-place`. Each stage saves a database under `build/LEVEL/` and
reruns only when the content of its inputs changes.

## Checks of the project's own

| check | command | stands for |
|---|---|---|
| model and cases | `python3 tests/test_model.py` | hand-worked arithmetic and the committed expectations |
| four-state run after reset | `python3 tests/xcheck.py` | no control output unknown after reset |
| floorplan and settings | `make -f flow/level.mk LEVEL=ccf_tile check` | utilization, keep-out, pin sides, macro orientation, routing layers |
| stall copies | `python3 tests/check_stall_copies.py build/ccf_top/1_synth/ccf_top.v` | the three stall registers kept apart in synthesis |

Each was seen to fail once on a bad input (runs record, Own checks).
