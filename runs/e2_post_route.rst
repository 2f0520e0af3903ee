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
