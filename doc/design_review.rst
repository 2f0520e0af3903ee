Khiva-CCF design review
=======================

The plan was reviewed against the requirements before design work, and a
second reading of the plan added six cases (D1 to D6). Cases L1 to L3 came
from the layout of both levels and changed the architecture in the same way,
so they are kept here too. Cases C1 to C8 came from timing closure of the
top, and cases V1 to V9 from a review of the changed layer plan, power grid
and clock structure against the requirements, read on the routed top of run
T8. Cases E1 to E7 came from a review of the post-route repair stage and its
macro clock recount, read on run E2, case E8 from the own flat timing
of the clean build C2, case E9 from the top's sign-off of the clean
build C7, and cases E10 to E12 from the clean build C9. Cases N1 to N13
came from two reviews of the pairing over the whole window: N1 to N5 of a
plan with a second ring of C samples in every tile, which was dropped, and
N6 to N13 of the exchange between neighbouring tiles that replaced it. Each
row gives the
failing case, its severity, the fix in the design or the reason for none, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=review`` and so on).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - test
   * - R1
     - Beat 5 is read at address 5, the beat counter moves to 6 and the stall
       rises. The macro latches its address on every edge, so the frozen
       read returns word 6, or X with the chip enable low, and towers 20 to
       23 are calibrated with the words of towers 24 to 27.
     - serious
     - Reads issue from a stage register. While frozen, each memory keeps
       its chip enable high and is addressed with the address whose data is
       on ``rd_out``, selected by the local stall copy.
     - ``test=backpressure`` and ``test=review`` with bursty
       ``m_axis_tready``, scored word by word; the freeze assertion in
       ``ccf_sram_cal`` and ``ccf_sram_grid``.
   * - R2
     - The kit's 256x32 model ORs each write into the old word, so a word
       written as gain 1.0 and pedestal 0 over an all-ones start reads back
       as gain 65,535 and pedestal 4,095.
     - serious
     - The project's own models of both macros replace the word on a write,
       return the old word in a write cycle and give X after an edge with
       the chip enable low. signoff uses them as the macro models.
     - ``test=ahb``: write, read back, rewrite with cleared bits and read
       again, on both tables. Sign-off's gate-level runs of it on the
       synthesized and final netlists from all ones and three random starts
       pass (run F17).
   * - R3
     - With ``s_axis_tready`` driven by a stall copy, the stall was high in
       reset and held every clock gate shut, so synchronous resets never
       reached the pipeline.
     - serious
     - The stall copies reset to 0, ``s_axis_tready`` is a register of its
       own and every clock-gate enable of a group with a reset includes the
       reset.
     - ``test=core_reset`` (core reset in mid-frame) and the four-state
       Icarus run after reset. Sign-off's gate-level runs of it on the
       synthesized and final netlists from all ones and three random starts
       pass (run F17).
   * - R4
     - A core reset between the acknowledge and the bus side's sample of
       the response returns OKAY with reset data, or loses a write.
     - serious
     - The response register has no reset and holds until the next command.
       The core acts only on a request that rises after its reset ended,
       and the bus side ends a pending access with ERROR when it sees the
       core in reset. The interface description gives each outcome.
     - ``test=core_reset``: core reset stepped through every core cycle of
       a counter read and of a table write. ``test=reset_start``: an access
       at each ``hclk`` edge after a core reset.
   * - R5
     - Two neighbours can never both be seeds and a 2 x 2 quadrant is all
       neighbours, so a tile has at most four S seeds. A selection of four
       and a dropped-seed counter could never act.
     - serious
     - No selection and no counter. Records leave in scan order, and the
       specification states the bound.
     - Seed-bound assertion in the tile; checkerboard frame in
       ``test=review`` and ``test=workload``.
   * - R6
     - 376 ps to the tile pin, 537 ps inside and 28 ps of uncertainty fill
       the period, so skew between levels and derate give about -125 ps in
       flat timing while each level passes alone.
     - serious
     - The top delivers every tile input, ``stall`` included, within 250 ps
       of its launching edge and captures every tile output within 250 ps
       of the pin. The tile is closed against 376 ps on every port.
     - Flat timing across both levels at SS, including ``stall_q`` to every
       tile clock-gate enable (``make check-flat-slow-func``): on the top of
       run C3 setup +1.1 ps, stall +27.4 ps.
   * - R7
     - The banks, input register, thresholds and registered sums give at
       least 4,900 tile flops, and 3,900 um2 of cells in an 86 x 61 um
       outline is 74%, not 58%.
     - serious
     - The tile outline and the die are derived from the first synthesis.
     - Flop count and area of the first synthesis and placement (runs
       record, sections Cell counts and Placement); the floorplan check on
       utilization in CI.
   * - R8
     - An S seed at global (3, 3) with C seeds of sum 40,000 at (4, 4) in
       tile 5 and 1,000 at (2, 2) in tile 0 is paired with (2, 2).
     - serious
     - Neighbouring tiles exchange the C seed flags and C sums of their
       border towers, and each S seed is paired over its whole window
       (specification, section Pairing).
     - ``test=review``: this frame and frames with an S seed on each border
       position of a tile and a stronger C seed across the border, scored
       word by word against the model.
   * - R9
     - At 64 records a frame the collector is busy every cycle, so one lost
       cycle per tile switch grows the backlog until tile records are
       overwritten.
     - minor
     - The collectors switch tiles and frames without a lost cycle. An
       assertion in the tile checks that no record is overwritten.
     - ``test=workload`` with four clusters in every tile of the dense
       frames, at 1000 input beats per 1000 cycles.
   * - R10
     - ``m_axis_tready`` registered before use sends a word twice or halves
       the rate.
     - minor
     - ``m_axis_tready`` drives the output register's enable directly.
     - ``test=workload`` (ready held high) and ``test=review`` (ready
       toggling every cycle).
   * - R11
     - The largest 3 x 3 sum is 589,779, so the grid index never exceeds 17
       and a clamp could never act.
     - minor
     - No clamp. The specification states the bound.
     - ``test=review``: largest-sum frame in the ``review`` case; coverage
       of ``ccf_correct`` (every line and branch reached in the one
       coverage run).
   * - R12
     - A stage has about 760 ps of logic after the derate, not 800, and the
       tile clock pins' centroid lies below the array centre.
     - minor
     - Both taken into the plan.
     - Placed timing at SS (runs record, section Placement), and the clock
       skew check over the top and the tiles on the top of run C3: 95.1 ps
       at SS, 87.0 ps at FF.
   * - R13
     - The planned cell counts were read as ceilings.
     - none
     - Not a fault. The planned size is twice each level's estimate, and
       the size check allows 1.5 times it.
     - signoff size check.
   * - R14
     - Checkers bound inside the design break the testbench rule and vanish
       at gate level.
     - serious
     - Testbench checkers attach only to the top's ports. Inner properties
       are assertions inside the RTL modules.
     - ``signoff run --only bench``, and sign-off's gate-level runs of
       every bench run on the synthesized and final netlists (run F17).
       ``tests/overfill.py`` (in CI) forces a third push into the
       collector's full two-entry queue and sees the RTL assertion that no
       record is overwritten fail in Verilator; the same traffic unforced
       passes.
   * - R15
     - Synthesis merges the three stall copies, which have one next state.
     - minor
     - The copies are kept apart in synthesis.
     - ``tests/check_stall_copies.py`` on the synthesized top, in CI.
   * - R16
     - M8 straps cannot meet the tiles' M6 straps, because both layers run
       horizontally.
     - minor
     - The vertical M9 straps join the tile straps by stacked vias.
     - The unconnected-supply check of the flow after global placement, in
       CI, and sign-off's grid and IR checks on the routed top (run F17).
   * - D1
     - A core reset alone after beat 30 leaves the external deframer in
       mid-frame. Without a rule every later frame stays shifted, or tile
       rows 1 to 3 never complete and frames mix.
     - serious
     - An early ``s_axis_tlast`` ends the frame with inserted zero beats, a
       missing one discards beats through the next ``s_axis_tlast``, and
       the block is aligned again at the next frame boundary.
     - ``test=framing`` and ``test=core_reset``, scored against the model.
   * - D2
     - With ``RUN`` cleared and the pipeline empty, a table access can meet
       a beat that ``s_axis_tready`` still accepts, or a partial frame can
       keep the pipeline busy for ever.
     - serious
     - After ``RUN`` is cleared the input takes beats through the frame's
       last beat and then holds ``s_axis_tready`` low. Tables are served
       only when the core is idle.
     - ``test=ahb`` (``RUN`` cleared in mid-frame, table access while a
       frame is in flight); ``test=insert_stall`` (``RUN`` cleared while
       zero beats are inserted, while beats are discarded and at random
       points of a stream).
   * - D3
     - With the FIFO full and ``m_axis_tready`` low, the stall holds the
       memory address at the last word read, so a table access while idle
       reaches that word.
     - serious
     - A granted table access overrides the frozen-address selection in
       both memory wrappers.
     - ``test=ahb``: table write and read while the stall is up.
   * - D4
     - The core reset opens the clock gate of the response register, which
       then loads reset data over a read result already acknowledged.
     - serious
     - The response register is gated by its load enable alone, and its
       load is blocked during reset.
     - ``test=core_reset``: core reset stepped through a read.
   * - D5
     - A bus reset clears the command while the core is still carrying it
       out, so a table write lands at a wrong address.
     - serious
     - Command and data registers have no reset and change only while the
       acknowledge is low. The bus reset clears only the request, and its
       minimum length covers the acknowledge falling.
     - ``test=bus_reset`` and ``test=reset_min``.
   * - D6
     - A threshold write during a stall changes a frame that was already
       accepted, because tiles latch thresholds when beat 0 reaches them.
     - serious
     - Thresholds are copied into an active pair when beat 0 is accepted
       into I0, and the tiles are driven from that pair.
     - ``test=ahb``: threshold write while a frame is stalled.
   * - L1
     - The top's global routing overflows in cells over the tiles: the
       tiles' abstract blocks M1 to M6, M7 runs vertically and M8 and M9
       carry power, so each horizontal net (broadcast lanes, cluster ports)
       must pass a channel of 10 um.
     - serious
     - The tile's abstract blocks M1 to M5 whole and on M6 only the
       tile's own shapes, so top nets cross the tiles on M6 between the
       tile's supply straps.
     - Top global routing (runs record, Top to GDS); run F17: routing
       passes on the top of run C3 (no open, short or rule marker).
   * - L2
     - The tree builder puts the tiles and memories on its macro tree and
       delays every register branch by the tiles' insertion delay, up to
       1.5 ns at SS, and clocks the grid memories 370 ps after their
       address flops.
     - serious
     - The tiles and memories get trees of their own, aligned with the
       mean of the top's registers.
     - Top clock tree stage (runs record, Top to GDS); run F17: clocks
       pass, and the own clock skew check gives 95.1 ps at SS on run C3.
   * - L3
     - A table read crosses the die from a calibration memory to the
       response register in one cycle and misses by 55 ps after the tree.
     - moderate
     - The table word is registered beside the memories, and a table
       access takes one more core cycle.
     - ``test=ahb`` (table reads), top timing.
   * - C1
     - The flow's own mode timed scan_en into the hclk flops against a bound
       that ignores clock latency while the port's budget counts the core
       clock's mean latency (-516 ps), and left the core reset's hold into
       its synchronizer untimed, so repair after the tree spent itself on
       paths that neither sign-off mode has and missed one that shift mode
       has (-71.6 ps in run F8).
     - serious
     - The flow's mode leaves out scan_en to hclk and times the reset's
       hold from the port as shift mode does.
     - Run T8: shift hold at the synchronizer met in run F9, and in run
       F17 (hold +10.0 ps at FF in shift mode).
   * - C2
     - The leaf split copies a clock gate and joins the copy's ENA and SE to
       the original's nets unbuffered (668 ps of slew in run F8).
     - serious
     - The top's nets are repaired again after the split, and scan_en and
       test_mode get buffer trees by place.
     - Run F9: 12 pins over 320 ps, none on a gate's ENA or SE. Run F17:
       electrical passes on the top of run C3.
   * - C3
     - insert_buffer gives a buffer and its new net the same name, so the
       netlist of the scan enable tree cannot be read and its nets lose
       their parasitics.
     - serious
     - The buffer tree names the two with different stems.
     - Run F9 (rtl, structure, equiv and parasitics pass on run T8, whose
       210 nets were renamed once), and again in run F17.
   * - C4
     - Repair on global-route parasitics in the session of the full global
       route had not ended after 20 minutes.
     - moderate
     - The repair runs in a session of its own from the written database
       (four minutes).
     - Run T8, route stage.
   * - C5
     - The calibration logic of lane 3 of channel 0 stands in the channels
       beside the first tile column, 120 um from its level registers, and
       its multiplier paths missed by 177.7 ps at global route.
     - serious
     - Repair at global route buffers the long nets (-5.4 ps there). The
       placement itself is unchanged.
     - Run F9 (no multiplier path among the setup misses); run F17: setup
       +20.2 ps, and flat timing on run C3 reads lane 3's multiplier
       registers at +23.2 ps or more. The placement stays open as a
       floorplan matter.
   * - C6
     - The top's FF view held the arrival at a tile's clock pin as its
       falling clock tree minimum, without the tile's own tree (127.2 ps).
     - moderate
     - The views' tree arcs are rewritten from the clock latency with the
       blocks' own trees.
     - ``make check-views-top`` on the top's hand-off build.
   * - C7
     - Power was averaged over the whole workload run, of whose 40,896
       cycles the beats fill 6,144.
     - moderate
     - The workload prints its stream's window and power is taken over it.
     - Runs F9, W1 and F17 (power over the stream window).
   * - C8
     - Clock gates are clocked early in the tree, so paths into their
       enables lose up to 330 ps (run F8).
     - serious
     - Repair after the tree and at global route, with the gate copies
       buffered, takes most of them. Two remain.
     - Run F9: u_collect/u_out_gate -45.8 ps and calibration gate 4
       -8.7 ps among 25 misses (76 in run F8). Run F17 passes setup, and
       flat timing on run C3 reads the gate enables at +22.6 ps
       (u_output/g_entry[3]) and more; the clock structure stays open,
       see V3.
   * - V1
     - The macro trees are aligned on placement estimates, and after
       routing the tiles' and memories' clock pins came 30 to 120 ps early
       (grid memory 0 at 514.5 ps against a register mean of 648.7 ps at
       SS), so setup from stall_east_q to the grid memories' addresses
       misses by 96.4 ps and the flat clock spread is 159 ps at SS.
     - serious
     - The post-route repair counts the macro stages again on extracted
       parasitics (specification, section Post-route repair): on the top
       of run T9 it added 50 stages and took one out, and the grid
       memories' setup paths met in its session (run E2).
     - Run F11 on the repaired top of run E2: setup -2.1 ps on one test
       port path (E4), no memory or tile path among the misses; run F12
       after the second round: slack, clocks and electrical pass, and again
       in run F17 on the top of run C3.
   * - V2
     - The register target is the 90th percentile of the leaves, the tree
       builder adds delay buffers between gated and free branches, and the
       macro root hangs on the clock port, so the insertion delay is large
       and the macro paths share only the port, with no reconvergence
       credit against derate (about 56 ps on the stall to tile 11).
     - serious
     - Open.
     - Run F9 (setup into tile 11's stall passes there, flat -36.5 ps).
   * - V3
     - Balancing stages are added below the clock gates, so a gate is
       clocked up to 343 ps ahead of its registers (broadcast column 0's
       data gate).
     - serious
     - Open. Stages shared by a gate's registers belong ahead of its clock
       pin.
     - Run F9.
   * - V4
     - No repair follows detailed routing, and 12 pins exceed 320 ps of
       slew and one 23.04 fF of load at SS.
     - moderate
     - Repair at global route takes 20% margins, and the post-route
       repair repairs slew and capacitance again on extracted parasitics
       with 20% margins (run E2).
     - Runs F11 and F17: electrical passes.
   * - V5
     - Clock gates on long leaf nets see up to 87.8 ps of clock slew at TT
       (u_regs/u_command_gate), since the leaf split counts only register
       clock pins.
     - moderate
     - Open.
     - Run F9: sign-off's clock slew items pass, so its limit does not
       reach these pins.
   * - V6
     - Setup repair after the tree timed scan_en paths that exist in
       neither sign-off mode.
     - minor
     - It holds scan_en low, as the route's repair does.
     - Run T9.
   * - V7
     - The specification aligns the macros at the slow corner, while the
       clock stage takes the worse of SS and FF with half the tile's window.
     - minor
     - The specification states the rule that the stage uses.
     - Specification, Clock trees.
   * - V8
     - Only the M5 pitch of the top's grid is derived. The M6 to M9 straps
       and the memory straps have no derivation against their share.
     - minor
     - The specification, section Power grid, derives each layer of the
       top's grid from the currents of run W2 and gives it a share of the
       top's 14 mV. The shares add up to 13.5 mV to a channel cell, 8.5 mV
       to a memory pin and 6.0 mV to a tile's M6 strap. No layer took more
       than its share in run F14, where the M7 straps over the memories
       reached theirs. In run F9 an M6 strap in a row channel took 2.0 mV
       against 1.5 mV. The grid is unchanged.
     - ``tests/grid_drop.py`` on run F14 (worst path 6.39 mV on VSS) and
       on run F16 with every tile at its figure (6.80 mV on VSS; tile path
       1.98 mV, of which 1.43 mV on VDD along a tile's M6 strap, above that
       row's 1.0 mV), and sign-off's IR check in run F16 (0.89% on VDD,
       0.97% on VSS).
   * - V9
     - No level times the tile under the top's M6 and M7 wires, so their
       coupling to the tile's clock tree is counted by neither level.
     - minor
     - None needed. Tile 2, which has the most top wiring over it (27.3 mm
       on M6 and M7), was extracted with the top's wires and M7 straps over
       it. Every coupling to the tile's nets stays under the extractor's
       0.1 fF threshold and is grounded, which adds 48.4 fF over 10,369
       nets and 4.7 fF to the clock nets.
     - Run V9 (``tests/tile_covered.py`` on the top of run E2c): setup
       +32.58 ps at SS, hold +6.53 ps at FF, flop clock arrivals moved by
       at most 0.52 ps and port arcs by at most 0.77 ps. Crosstalk, the
       other tiles and the tile's load on the top's wires are not counted.
   * - E1
     - Under make the stage passed ``ECO_KEEP_WIRES`` empty, since the
       top's configuration did not set it, and the script's test of it
       would stop with a Tcl error after the whole repair, so no database
       would be written.
     - serious
     - The configuration sets it to 0, and the script reads both of its
       switches with ``string is true -strict``.
     - Runs C2 and C3: the stage ran through make with the switch at 0 in
       the first round and 1 in the later ones.
   * - E2
     - The SDC was read before the SPEF, so the port budgets in the
       repair counted from a reference register chosen on arrivals
       without wires, while sign-off reads its extraction first.
     - moderate
     - The stage sources the SDC again after the SPEF. The final stage's
       own reports keep the old order, and sign-off is not affected.
     - The tile's session moved fast setup from 258.4 to 260.9 ps with it.
   * - E3
     - The clock-gate copies' nets (``clonenet_1_u_collect/control_clk``
       and two more) and their gates' pins do not come back from the SPEF
       by name (STA-1650), so their registers enter the registers' mean
       without wires, and setup repair could copy more gates.
     - moderate
     - Setup repair in the stage takes ``-skip_gate_cloning``. The cause of
       the lost names is in the SPEF that the flow writes: each copy's
       output net (``clonenet_1_u_calibrate/data_clk[4]`` and the like)
       and the copy itself (``clone_1_u_calibrate/g_gate[4].u_gate/u_icg``)
       keep the slash of the source's name unescaped in the name map,
       while the tree nets below are written with ``\/``, so the reader
       looks for them in an instance that does not exist.
       The nets are the short roots from each copy to its first tree
       buffer. Renaming the copies and their nets without the slash where
       they are made is not done, and the stage does not stop on an
       unannotated net.
     - Open for the names; run E2 (77 warnings a corner), read in the SPEF
       of run E2c. Sign-off extracts its own parasitics and is not
       affected, but the own flat timing and skew checks read the flow's
       SPEF and take those roots without wires.
   * - E4
     - The tiles' ``scan_in`` pins carry unconditional setup arcs, so in
       func mode ``scan_in[21]`` to tile 10's ``scan_in[1]`` stays at
       -26.7 ps after the repair, which holding ``scan_en`` low cannot
       remove.
     - moderate
     - Kept timed: the locked limits give the test ports a 40% budget in
       func mode. The stage's second round splits wires over 40 um on the
       paths within its setup margin, four of them on this path.
     - Run F12: setup +10.9 ps at SS on the top of run E2c; run F17 on the
       top of run C3: +20.2 ps, and flat timing of this path +1.1 ps
       (run C3, finding E8).
   * - E5
     - The recount's expected spread (31.2 ps) is arithmetic, and no step
       measures each macro against the mean again on the repaired and
       extracted top.
     - minor
     - A second recount, on the extraction of the repaired and rerouted
       top, found every memory within 12.1 ps of its aim at SS and every
       tile within 15.9 ps at either corner, and added one stage (tile 5).
       The stage itself does not repeat that measurement.
     - Run E2c (the recount's session); the own clock skew check passes
       on E2 (86.0 ps at SS, 83.7 ps at FF) and on C3 (95.1 ps, 87.0 ps).
   * - E6
     - The comments of the configuration, the script and the make file
       said that only the changed nets are routed again, while the stage
       routes every signal net.
     - minor
     - Reworded.
     - Not a run.
   * - E7
     - Without kept wires a DRT-1231 retry would repeat the same full
       route up to three times.
     - minor
     - The retry runs only with kept wires; otherwise the stop ends the
       stage.
     - Not run.
   * - E8
     - The post-route repair times the tiles through their Liberty views,
       which carry no derate, while the tile's views check finds that the
       5% derates add up to 20.1 ps at SS beyond the view on a tile input.
       A path into a tile that the repair reads within its 20 ps margin can
       therefore miss in flat timing: on the top of run C2 the test ports
       ``scan_in[16]`` and ``scan_in[21]`` into the first scan flops of tiles
       8 and 10 miss by 13.9 and 3.0 ps at SS in func mode.
     - moderate
     - A third repair round holds each tile's clock pin to a setup
       uncertainty 35 ps above the clock's, which covers the 33.4 ps by
       which flat timing read the worse path beyond the repair's session
       (specification, section Post-route repair).
     - Run C3: ``make check-flat-slow-func`` passes (+1.1 ps, stall
       +27.4 ps), against -13.9 ps on 2 endpoints on the top of run C2.
       Run C7: the margin did not hold on another tree; flat setup
       -20.6 ps on ``scan_in[21]`` into tile 10, because the share drove the
       tile's early-clocked, hold-buffered scan input. Every top share now
       joins ahead of its tile chain (specification, section Chain order),
       so that no test port drives a tile's scan input; run C8 built that
       top but was lost before its flat timing.
   * - E9
     - The tree builder may put delay stages ahead of a leaf buffer that
       also clocks a register at a port, and no step measures the port
       registers after the tree. On the top of run C7 the first flop of
       scan chain 22 stood 55.2 ps (TT) and 59.0 ps (FF) from the
       registers' mean at sign-off, against 47.05 ps.
     - moderate
     - The first post-route repair round moves each register at a port
       that stands more than 30 ps from the registers' mean at SS or FF:
       a late one onto an earlier buffer of its branch, an early one behind
       delay stages (specification, section Post-route repair).
     - Run C8's first round moved six registers, that one among them, and
       named three that it left. The top's sign-off of run C9, a clean
       build with the step, passes its clocks group.
   * - E10
     - A tile's scan output that drives its port directly carries the
       tile's 428 ps from clock pin to scan output into the port budget.
       On the top of run C9, whose shares all joined ahead of the tile
       chains, sign-off's output setup failed on ``scan_out[16]`` from
       tile 8, -191.6 ps at SS and -55.4 ps at TT.
     - major
     - Every share joins around its tile chain, half ahead and half
       behind, so that each scan port meets a top flop (specification,
       section on scan chains).
     - Run A1, at the clock tree and global route only: every scan output
       +9.9 ps or more at SS on placement estimates, scan shift of the 25
       chains passes. Sign-off of a build with the change has not been run.
   * - E11
     - The second repair round split wires from 40 um, where a buffer adds
       more delay than the split saves, and its session reads the split
       nets without wire. On the top of run C9 it read the
       ``scan_out[16]`` path at +20.1 ps after eight splits, and the
       extraction of its route at -188.7 ps (-82.7 ps before).
     - moderate
     - The second round splits only above 151 um, as the third does
       (``ECO_SPLIT_LENGTH``).
     - Not run.
   * - E12
     - After a DRT-1231 stop the repair ran the router again in the same
       session. On the top of run C9 that run kept 284 markers through 64
       passes; the third round's router, in a session of its own on the
       same database, ended with none.
     - major
     - Each detailed route of the repair runs in a session of its own
       (``flow/eco_route.tcl``), and a DRT-1231 stop starts a new session
       on the database that the stopped run wrote, at most three runs.
     - Run D1 on C9's second-round patch (0 router markers after the new session); the make loop was tried with a
       stand-in router that stops twice, always, or fails.
   * - N1
     - A second ring of C samples gives tile (1, 1) the C values of tower
       rows 2 and 9 and columns 2 and 9, outside the one-tower halo that the
       requirements give a tile.
     - serious
     - Plan dropped. Each tile keeps its one-tower halo and the neighbours
       exchange their border towers' C seeds and sums.
     - Specification, section Tile capture; the tile synthesis of the
       exchange.
   * - N2
     - With the second ring the synthesized tile grew from 47,897 to 80,012
       cells and from 5,942 to 9,702 um2 (banks, C seeds and C sums for 36
       towers, pairing over 36 towers), above the tile's cell limit of
       72,000 and far above the die area goal.
     - serious
     - Plan dropped, as for N1.
     - Trial synthesis of both plans.
   * - N3
     - The later start of the upper tile rows leaves the Latency section's
       derivation, the chain lengths and the power figures stale.
     - minor
     - Latency derivation updated for the exchange. Chain lengths and power
       follow from the next build.
     - ``test=workload`` (latency), scan shift, power run of the next
       build.
   * - N4
     - Tile (1, 0) takes no tower from beat 0, yet latched its thresholds
       "when it captures beat 0"; the start beat read likewise.
     - minor
     - The specification counts beats received, not captured.
     - None needed beyond the text; the start shows at the ports only as
       latency.
   * - N5
     - An S seed at (3, 3) with C seeds of equal sums at (2, 4) and (4, 2)
       gives the same word whichever is chosen, so the tie rule cannot be
       seen at the ports.
     - minor
     - The specification says that only the sum leaves the tile.
     - None at the ports.
   * - N6
     - With 16 tiles and an early ``s_axis_tlast`` at index 0, tile rows 2
       and 3 are ready 16 cycles after the inserted beat 63, and their
       empty records reach the final collector 8 cycles later. By the
       plan's count the last word leaves 99 cycles after the early beat
       (98 at index 1, 97 at index 2), above the limit of 96.
     - minor
     - None needed. Measured at the ports with 16 tiles, the last word
       leaves at most 95 cycles after the early beat at index 0 (92 to 94
       at indices 1 to 3), within the limit. With 12 tiles the same frames
       take at most 79 cycles.
     - Run B2, ``test=framing`` with frames ended at index 0 to 3, with
       16 and with 12 tiles.
   * - N7
     - A neighbour value runs from one tile's register to the next tile's
       across a 10 um channel, with no logic. Two tile clock trees that stand
       about 32 ps apart at FF leave such a path short of hold.
     - serious
     - The tile's constraints give the ring inputs a minimum input delay of
       -40 ps, so each tile adds the missing hold delay inside itself.
     - Hold at FF in the top's sign-off and in flat timing across the
       tiles. Not yet run on a layout with the exchange.
   * - N8
     - West and east tile pins on M4 lie off the top's M4 tracks when the
       tile rows stand on a step of whole row pairs only (118.26 um is
       2,463.75 tracks).
     - minor
     - Tile rows stand on a step of 2.16 um, a whole number of row pairs
       and of M4 tracks.
     - The top's floorplan in CI on the placed tile's abstract.
   * - N9
     - The exchange adds 420 ring registers and pairing over 36 towers, so
       the tile at 58% utilization, and with it the die, outgrow the die
       area goal, which was derived from the tile before the change.
     - serious
     - None at 58% tile utilization. The outline is derived again from the
       new synthesis, and the die area stands as a listed miss with its
       figure.
     - Tile synthesis and the top's floorplan in CI; sign-off's goals on
       the next build.
   * - N10
     - "Ready two cycles after that row starts" can be read as the same edge
       at which the neighbour's registers load, so that the ring takes the
       previous frame's values.
     - minor
     - The specification gives the edges: the ring loads at the next
       enabled edge after the neighbour's second-stage registers load.
     - ``test=review``: the border frames differ from frame to frame, so a
       value of the previous frame changes the words.
   * - N11
     - The diagonal inputs cannot lie straight across a channel from their
       drivers, and one output drives two tiles.
     - minor
     - The diagonal inputs lie at the ends of their edges, next to the
       diagonal neighbour's outputs, and the top routes them through the
       channel crossing.
     - Routing of the top on the next build.
   * - N12
     - The top's M5 straps in the channels between tile rows cover some of
       the straight M5 paths between facing pins.
     - minor
     - None. The router steps those wires aside on M4 in the channel.
     - Routing and DRC of the top on the next build.
   * - N13
     - The interface description said that every tile pin is on the south
       edge and listed no neighbour port.
     - minor
     - The tile port table lists the neighbour ports, their sources and
       when they hold.
     - None needed beyond the text.
