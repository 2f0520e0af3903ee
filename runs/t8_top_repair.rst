Top timing repair
=================

Run T8 took the top from floorplan to GDS at the 58% outline with the tile of
run T5, from the scripts of commit b027d94 (its scan enable nets renamed once, below). Run T7 was its trial: the clock
stage alone, on run T4's placement, to judge the changes of the flow's own
mode. Run F9 is ``signoff run`` on T8 with a copy of ``signoff/ccf_top.toml``
whose ``[files]`` name T8's netlist, database and GDS. It ended ``SIGNOFF FAIL`` with 25 checks passed, on clocks and record, with slack, electrical and mutants open. ``runs/signoff.csv`` was then rewritten from its report, with the stream window's two figures added. Flow figures are at SS
with 5% derate and 28 ps of setup uncertainty. Func figures from the flow are
read with ``scan_en`` held at 0.

Cause
-----

Run F8 missed setup by 94.3 ps on 76 endpoints and hold by 32.4 ps at FF on
201, with 62 pins over 320 ps of slew, although the clock stage repairs setup
and hold. Three causes were found in the reports.

- The flow's own mode timed ``scan_en`` into the hclk flops against
  ``set_max_delay 941 -ignore_clock_latency``, while the port's input delay
  counts from the core clock's mean arrival (about 650 ps). Those paths, which
  exist in neither sign-off mode, stood at -516 ps and took the repair's
  effort. The same mode left the core reset's hold into its synchronizer
  untimed, which shift mode times from the port (-71.6 ps in F8).
- The leaf split copies clock gates and joins each copy's ENA and SE to the
  original's nets, and no repair followed it. The enable of the column 3
  broadcast data gate had 63 fF on a NOR2x2 and 478 ps of slew::

      4   63.2270    0.2681    0.0773    1.1356 v u_broadcast/_1080_/Y (NOR2x2_ASAP7_75t_SL)
                     0.4784    0.1418    1.2774 v u_broadcast/g_column[3].u_data_gate/u_icg/ENA

- Nothing was repaired after the clock stage. At global route the worst path
  was the lane 3 multiplier of calibration channel 0, whose cells stand in
  the channels beside the first tile column, 120 um from its level registers
  (``level_q[8]`` to ``partial_q[34]``, -177.7 ps).

Fix
---

- The flow's mode leaves out ``scan_en`` to hclk and times the reset's hold
  from the port. T7's clock-tree database, read with these constraints, gave
  a worst setup of -53.5 ps in the flow's mode (T6's clock stage ended at
  -236.5 ps) and +10.6 ps of hold at the reset synchronizer.
- The clock stage builds buffer trees for ``scan_en`` (201 BUFx4 at 24 loads,
  then 9) and ``test_mode``, in place of 188 repair buffers in chains, and
  repairs the nets again after the gate copies (282 buffers in 256 nets). It
  repairs setup with a 30 ps margin and hold with 20 ps (8,335 hold buffers).
- The route stage splits in two sessions: the global route, then repair on
  its parasitics (setup with ``scan_en`` low at a 10 ps margin, hold with it
  free), the incremental global route and detailed routing. In the session of
  the full global route, repair had not ended after 20 minutes; from the
  written database it took four.

.. list-table::
   :header-rows: 1

   * - figure
     - T6 / F8
     - T8 / F9
   * - setup after the clock stage (flow, placement parasitics)
     - -236.5 ps (SE pins)
     - -3.9 ps
   * - setup at global route, func
     - -154.1 ps
     - -177.7 ps before repair, -43.5 ps after
   * - hold at global route, flow
     - -36.2 ps
     - -8.9 ps before repair, +12.1 ps after
   * - global-route overflow
     - 15
     - 38 (35 of them one net along a strap row over tile 4)
   * - detailed route
     - 0 markers after 4 passes, 79 min
     - 0 markers, 69 min, 20.0 GB peak
   * - sign-off setup, func SS
     - -94.3 ps, 76 endpoints, 2.82 ns
     - -96.4 ps, 25 endpoints, 1.19 ns
   * - sign-off hold, func FF
     - -32.4 ps, 201 endpoints
     - -17.4 ps, 41 endpoints (SS -3.8 ps, TT -13.9 ps)
   * - sign-off hold, shift SS
     - -71.6 ps
     - -3.8 ps (``scan_in[3]`` to a calibration register's SI)
   * - slew over 320 ps, SS
     - 62 pins, worst 668 ps
     - 12 pins, worst 403 ps (``u_collect/place8358/A``), one pin over
       23.04 fF
   * - port skew (clocks)
     - pass
     - fail at FF, 47.4 ps against 47.05 (2 of 209 port registers)
   * - macros
     - fail (T3's LEF in T4's floorplan)
     - pass
   * - ir (static, TT)
     - 0.51%
     - 0.82% VDD, 0.87% VSS (power over the stream, tiles at 1.515 mW)
   * - routing, lvs
     - pass
     - pass
   * - drc
     - pass
     - pass, 456 windows
   * - mutants
     - fail (no pending rows in the copy)
     - open (``tool:`` row)

What is left
------------

The setup misses are now led by the stall into the grid memories
(``stall_east_q`` to ``u_correct/g_bank[0].u_sram/u_ram/addr_in[6]``,
-96.4 ps, and 15 more address pins of banks 0 and 1), then the collector's
output gate enable (-45.8 ps), the stall into tile 11 (-36.5 ps), table writes
into calibration memories (-18.1 ps) and calibration gate 4's enable
(-8.7 ps). No multiplier path is among them. The memory paths come from the
macro clock trees: they are aligned on placement estimates, and after routing
the grid memory 0 clock pin arrived at 514.5 ps against 633.3 ps estimated,
with the registers' mean at 648.7 ps (654.7 estimated). Global-route
parasitics give 577.2 ps there, about half of the difference. Run T9 counted
the macros' stages again on them in the route's repair session (commit
3486dd3): ten stages were added, but the resizer's next repair then stopped
with ``[ERROR EST-0104] inconsistent parasitics state``, also when the new
stages were routed first, so the recount was taken out again. A count on
extracted parasitics after routing, in the post-route stage, is needed. The hold misses at FF are
scan paths inside the broadcast registers
(``u_broadcast/g_column[0].data_q[5]`` to ``data_q[7]``'s SI, -17.4 ps), and
the slew misses are on collector and calibration nets whose routed wires are
longer than the global route's estimate. Both need the post-route repair
stage, which is not yet part of the flow.

The own checks on T8, with each tile's SPEF by instance, agree: flat setup
-96.4 ps at SS in func (71 endpoints), the stall into the tiles' clock-gate
enables -75.6 ps (T6: -34.6 ps), hold -23.2 ps at FF (88 endpoints), shift
setup +480.7 ps. The ``clk`` latency spreads 198.6 ps at SS, from grid memory
0 (514.5 ps) to a calibration register (713.1 ps), and 142.4 ps at FF (T6:
172.1 and 105.0 ps). The spread grew with the earlier macro clocks.

Run T9 repeated T8 from its placement with the clock stage's setup repair
holding ``scan_en`` low and 20% slew and capacitance margins at global route
(commit a394958). Global route after repair gave -30.2 ps in func (T8:
-43.5), detailed routing ended with no marker, and run F10, ``signoff run
--only slack,clocks,electrical`` on it, gave setup -82.6 ps at SS on 33
endpoints (1.09 ns, again led by ``stall_east_q`` into grid memory 0), hold
-8.3 ps at FF on 15 endpoints and none at SS, two pins over 320 ps (326 ps at
most) and no capacitance miss, and clocks passed, port skew included. Its
other checks were not run.

Other runs
----------

Run W1 is ``signoff run --only power`` on the tile of run T5 with the power
window of commit 738bf1d: over the workload's stream (32,234 to 38,014 ns of
the run) the tile draws 3.06 mW at TT, against 1.515 mW averaged over the
whole run in F7. ``tests/unit_power.py`` gives its units:

.. list-table::
   :header-rows: 1

   * - unit
     - total (mW)
     - leakage (mW)
   * - capture
     - 1.066
     - 0.016
   * - seeds
     - 0.293
     - 0.067
   * - sums
     - 0.274
     - 0.044
   * - pairing
     - 0.072
     - 0.027
   * - record buffer
     - 0.034
     - 0.003
   * - tile control
     - 0.006
     - 0.000
   * - clock tree
     - 0.792
     - 0.007
   * - repair and port buffers
     - 0.523
     - 0.004
   * - tile
     - 3.059
     - 0.168

Run W2 is the same check on the top of run T8, with each tile counted at
W1's figure: 132.26 mW at TT. Its units are in the specification (Power).

Run E1 tried ``flow/eco.tcl``, a post-route repair stage that is not yet part
of the flow, on the routed tile of run T5 with sign-off's SPEF, a 40 ps setup
margin and 20 ps of hold margin. It reads the SPEF from a file, repairs slew,
capacitance, setup (sizing only, with ``scan_en`` low) and hold, places the
new and resized cells with every other cell locked, and then destroys every
signal wire and routes again from the guides. A router run that kept the
unchanged nets' wires did keep them, but took the same time and memory as a
full route and stopped later with DRT-1231 on a kept net. With everything
routed again (72 minutes, 15.6 GB) ``signoff run --only timing,routing,drc``
passed every check it ran: setup +22.2 ps at SS (+32.6 before), hold +17.5 ps
at FF (+6.5 before), no slew or capacitance violation, no router marker, DRC
on 36 of 121 windows. On the top each such round costs another full detailed
route (about 70 minutes and 20 GB).

Run M1 repeated ``signoff run --only mutants`` on the top with signoff 1.6d:
25 of 30 caught (2 others proved equivalent) against a bar of 26, and 18 of 20
control mutants, as before, so the ``tool:`` row stays.

Not checked
-----------

T8's routed database was patched once before extraction: 210 nets of the
``scan_en`` tree carried their buffer's name (``insert_buffer`` appends the
same number to both), which stopped sign-off's netlist reader, and those nets
were renamed with a suffix. Commit 5c2390b names them apart in the flow. F9
counted each tile at the tile's whole-run power of run F7 (1.515 mW), not at
the stream window's. Power at SS was not run on T8.
