Post-route repair of the top
============================

Run E2 applied the post-route repair (``flow/eco.tcl``, specification,
section Post-route repair) to the routed top of run T9, with T9's own
extraction (``9_final/ccf_top.spef``) and the tile views of run T5. Its
repair session is E2a; E2b is the detailed route of E2a's patch with every
signal wire destroyed, by a script equal to the stage's routing part
(``build/exp/e2/route_all.tcl``). Run F11 is ``signoff run --only
slack,clocks,electrical`` on E2b with a copy of ``signoff/ccf_top.toml``
whose ``[files]`` name E2b's database and GDS. Flow figures are at SS with 5%
derate and 28 ps of setup uncertainty, setup with ``scan_en`` held at 0.

Cause
-----

The macro clock trees are counted on placement estimates in the clock stage,
and after routing their pins arrive early. On T9 sign-off's worst path (run
F10) was the stall into grid memory 0, launched at 726 ps and captured at
the memory's clock pin at 479 ps::

     1   25.1644    0.0479    0.0379    1.4168 ^ macro_clock_20/Y (BUFx8_ASAP7_75t_L)
                    0.0363    0.0028    1.4196 ^ u_correct/g_bank[0].u_sram/u_ram/clk (fakeram7_256x32)
   ...
                                       -0.0826   slack (VIOLATED)

The repair session read the same worst path on T9's extraction
(``u_correct/g_bank[0].u_sram/u_ram/addr_in[6]``, -82.55 ps), so its timing
agrees with sign-off's before any change.

Fix
---

The recount, on the extracted arrivals, found the grid memories 117 to
131 ps early at SS (61 to 67 ps at FF), the calibration memories 45 to 60 ps
(23 to 29 ps), and the tiles from 15 ps late to 67 ps early::

    eco: u_correct/g_bank\[0\].u_sram/u_ram         131.1 ps early at slow,    66.6 ps at fast, +5 stages
    eco: g_tile\[11\].u_tile                         67.2 ps early at slow,    33.9 ps at fast, +3 stages
    eco: g_tile\[7\].u_tile                         -14.7 ps early at slow,   -20.9 ps at fast, -1 stages
    eco: macro clock recount, 50 stages added, 1 removed; macro registers up to 131.1 ps from the registers' mean before, 31.2 ps expected after

``repair_design`` then inserted 42 buffers (39 slew and one capacitance
violation with the 20% margins), setup sizing and hold repair (631 endpoints
under the 20 ps margin at FF) brought the patch to 732 new cells, 36 resized
and one removed. In the session, with the new nets unextracted, the worst
setup moved from the grid memories to port paths:

.. list-table::
   :header-rows: 1

   * - figure (flow, func, SS)
     - T9, before
     - E2a, after repair
   * - worst setup
     - -82.55 ps (grid memory 0 address)
     - -26.72 ps (``scan_in[21]`` to tile 10's ``scan_in[1]``)
   * - next
     - -77.69 ps (tile 10's ``scan_in[1]``)
     - -14.69 ps (``s_axis_tvalid`` to ``u_input/frame_end_q``)
   * - hold at FF
     - -8.3 ps
     - +20.0 ps
   * - slew and capacitance violations
     - 2, 0
     - 0, 0

Routing and sign-off
--------------------

E2a routed first with the unchanged nets keeping their wires: 3,376
markers after the first pass, 217 after the second, then DRT-1231 in the
third on ``u_calibrate/g_channel\[0\].g_lane\[1\].level_q\[1\]$_SDFF_PP0_/SI``,
a net that had kept its wires. The stage took that net's wires and began the
route again, and the run was stopped there. E2b destroyed every
signal wire of E2a's patch and routed from the guides: 18,732 markers after
the first pass, 2,282 after the third, none at the end, 141 minutes and
18.6 GB peak, with two malloc arenas (run T9's route of the same top took 72
minutes without that setting).

Sign-off on E2b (run F11, slack, clocks and electrical only):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - T9 / F10
     - E2b / F11
   * - setup, func SS
     - -82.6 ps, 33 endpoints
     - -2.1 ps, 1 endpoint (``scan_in[21]`` to tile 10's ``scan_in[1]``)
   * - setup, func TT and FF
     - 
     - +89.3 ps, +134.1 ps
   * - hold, func and shift
     - -8.3 ps at FF, 15 endpoints
     - +14.3 ps SS, +13.4 ps TT, +6.5 ps FF
   * - setup, shift SS
     - 
     - +470.1 ps
   * - slew and capacitance (electrical)
     - 2 pins over 320 ps
     - pass
   * - clocks (port skew, clock slew)
     - pass
     - pass, port skew 44.2 ps against 47.05, clock slew 22.9 ps

The one miss is a test port in func mode, which the locked limits time with
40% of the period::

                              0.3764    1.0598 v input external delay
     1    2.5186    0.0163    0.0042    1.0641 v scan_in[21] (in)
     1    7.7215    0.0113    0.0182    1.0823 v input187/Y (BUFx12f_ASAP7_75t_SL)
     2   27.8706    0.0123    0.0315    1.1138 v wire12281/Y (BUFx16f_ASAP7_75t_SL)
     1    7.7217    0.0266    0.1204    1.2342 v wire12280/Y (BUFx16f_ASAP7_75t_SL)
     1    2.4548    0.0115    0.0320    1.2662 v wire12279/Y (BUFx16f_ASAP7_75t_SL)
     1   26.2341    0.0122    0.0205    1.2867 v wire21743/Y (BUFx16f_ASAP7_75t_SL)
     1    7.7223    0.0210    0.0924    1.3791 v wire12857/Y (BUFx12f_ASAP7_75t_SL)
                    0.0340    0.0095    1.3886 v g_tile[10].u_tile/scan_in[1] (ccf_tile)

Two segments take 120 and 92 ps, over 142 and 115 um between their buffers.
Sizing cannot shorten them, and the stage's setup repair does not buffer.

The own checks on E2b, with each tile's SPEF by instance, gave a ``clk``
latency spread of 86.0 ps at SS and 83.7 ps at FF (T8: 198.6 and 142.4 ps),
and flat setup at SS of -29.2 ps on two scan inputs timed in func mode
(``g_tile[10].u_tile/u_capture/data_q[22]`` SI behind ``scan_in[21]``, and
``u_calibrate/g_channel[1].g_lane[1].partial_q[15]`` SI at -8.4 ps), with
the stall into every tile clock-gate enable at +0.4 ps and flat hold at FF
+6.5 ps. The flat path into tile 10 is 27 ps worse than sign-off's reading of
it through the tile's view.

A second recount (run E2c, the stage's recount on E2b's own extraction)
found every memory within 12.1 ps of its aim at SS and every tile within
15.9 ps at either corner, and added a single stage (tile 5)::

    eco: macro clock recount, 1 stages added, 0 removed; macro registers up to 35.1 ps from the registers' mean before, 31.6 ps expected after

Second round
------------

Run E2c repeated the stage on E2b with its own extraction, with a hold margin
of 10 ps, the unchanged nets keeping their wires, and wires over 40 um on
paths within the setup margin split by a buffer at their middle
(``build/exp/e2/eco_split.tcl``, the committed ``flow/eco.tcl`` before the
split became its setting ``ECO_SPLIT_LENGTH``)::

    eco: split wire12857/Y to g_tile\[10\].u_tile/scan_in[1], 68.5 um, at (378.4, 229.6)
    eco: split wire21743/Y to wire12857/A, 115.6 um, at (357.2, 169.3)
    eco: split wire12281/Y to wire12280/A, 142.4 um, at (283.9, 79.2)
    eco: split input187/Y to wire12281/A, 54.6 um, at (250.2, 13.6)
    eco: 9 cells added, 7 resized, 0 removed
    eco: 24 nets lose their wires, 9 new nets, 71794 nets keep their wires

The route kept 71,794 nets' wires, took 54 minutes with 18.4 GB peak and
ended with no marker, without DRT-1231. Sign-off's slack, clocks and
electrical checks on it (run F12) passed every item but the pending row,
which now describes nothing that fails::

    FAIL  slack        36 of 37 items passed, 153 s
            fail pending/*: nothing fails under the pending row ccf_top:slack: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.010919 hold_slack_ns=0.012215

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - T9 / F10
     - E2b / F11
     - E2c / F12
   * - setup, func SS
     - -82.6 ps, 33 endpoints
     - -2.1 ps, 1 endpoint
     - +10.9 ps
   * - hold, worst corner
     - -8.3 ps at FF
     - +6.5 ps at FF
     - +12.2 ps
   * - electrical, clocks
     - fail, pass
     - pass, pass
     - pass, pass

The own checks on E2c all passed: flat setup at SS +1.1 ps in func (the stall
into every tile clock-gate enable +1.1 ps) and +470.1 ps in shift, flat hold
at FF +6.5 ps in both modes, and a ``clk`` latency spread of 87.9 ps at SS and
83.3 ps at FF.

Run F13 was ``signoff run`` on E2c with every check but drc, mutants and
record; the kernel stopped it for memory after 16 of them (a flat-timing run
beside it). Lock, size, design, placement, structure, crossings, equiv,
bench, coverage, grid, macros, parasitics, electrical, corners, gatesim and
rtl passed; slack failed only on the pending row that F12 had asked to
remove, which was still in the file when F13 began. Run F14 took the checks
that F13 had not reached: routing (no router violation), LVS by trace, IR
(0.91%, against 2.0%), power, clocks, sdc, constrained and exceptions passed.
Its levels check failed because no sign-off run of the tile had judged the
tile's GDS in this build folder, so its power counts each tile only at its
Liberty view (95.8 mW, not a figure of the design), and its goals check found
no bench or area figure in a run without those checks.

Not checked
-----------

F11 left out DRC, routing, LVS, IR, power, the gate-level bench and the
rest, so E2b is not signed off. DRC was not run on E2c. The stage in its committed form (with the
review's changes E1 to E3 and E7) has been run only on the tile, up to
detailed routing, and not through make on the top. The shift-mode flat
timing was not run on E2b; it was stopped to free memory.

Other runs
----------

Run W3 is ``signoff run --only power`` on the tile of run T5 with a copy of
``signoff/ccf_tile.toml`` that sets ``[power] corner = "SS"``. Over the
stream window the tile takes 3.561 mW at SS, 1.202 mW of it leakage, against
3.059 mW and 0.168 mW at TT (run W1). The split by unit, from ``tests/unit_power.py``,
is in the specification, section Power.
