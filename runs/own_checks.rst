Own checks
==========

Each check that the project writes was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - model compare (``model/ccf_model.py CASE``)
     - one digit changed in line 40 of the review case's ``expect.hex``
     - ``expect.hex: line 40: model ..., file ...`` and exit 1
   * - four-state run (``tests/xcheck.py``)
     - a copy of the RTL without the reset of ``held_valid_q`` in
       ``ccf_collect``
     - ``m_axis_tvalid`` unknown at 15,590 ns, exit 1
   * - queue overfill (``tests/overfill.py``)
     - a copy of the RTL with the assertion that no record is overwritten
       commented out in ``ccf_collect``
     - ``OVERFILL FAIL: the overfill run did not trip the assertion at
       ccf_collect.sv:146`` and exit 1
   * - flow checks after global placement
     - a constraint on a port name that matches nothing; the ``clu_*``
       output delays removed; one calibration memory moved onto another;
       the first run before ``global_connect``
     - "2 constraints match nothing", "47 unconstrained endpoints",
       "macros overlap", "supply pin ... is unconnected"
   * - ``flow/check_floorplan.py``
     - ``clk`` moved to the north edge of the tile
     - failed "on the south edge" and "middle of the south edge"
   * - ``flow/check_floorplan.py``, the top on the placed tile's abstract
       (``make -f flow/level.mk LEVEL=ccf_top ci-floorplan``)
     - ``FLOOR_KEEPOUT_WIDTH=0.10``, ``FLOOR_KEEPOUT_HEIGHT=0.30``,
       ``FLOOR_GRID_ORIENT=MY``, ``FLOOR_CAL_ORIENT=MX``,
       ``ROUTE_LAYERS=M2-M8`` and ``FLOOR_CHANNEL=12.0`` on the command line;
       a copy of the top's floorplan script with the streams' edges swapped
     - the keep-out's cells and blockages, "grid memories R0 (MY)",
       "calibration memories R0 (MX)", "up to M8, limit M7", "channels 11.61
       to 11.88 um" and both edge items failed, exit 2 each time
   * - ``flow/check_floorplan.py``, the tile's placed utilization and pins
     - a copy of the tile's floorplan script with a core 8% larger, through
       global placement; ``FLOOR_GROWTH=1.05`` and
       ``FLOOR_UTILIZATION=0.52`` against the placed tile; one neighbour pin
       moved by a track, pins on the wrong edge
     - "-1.9 points from 51.9%", "-1.6 points", the setting item and the
       band, the facing item and the edge items failed
   * - ``flow/abstract_lef.py``
     - an abstract with a signal pin inside the tile's outline
     - "signal pins away from the outline" and exit
   * - ``tests/check_stall_copies.py``
     - the synthesized top with ``stall_east_q`` renamed away
     - ``FAIL  stall_east_q: 0 flop(s)`` and exit 1

   * - scan shift simulation (``tests/scan_shift.py``)
     - ``--break 0`` on the tile's final netlist, ``--break 24`` on the top;
       a copy of the tile netlist with one ``SI`` pin tied low by ``sed``
     - ``FAIL chain 0 on clk: traced 2170 flops (2170 own), no shift of
       the pattern``; ``FAIL chain 24 on hclk: traced 97 flops``; ``FAIL
       trace: chain 1 ends nowhere after 4 flops`` and exit 1
   * - layout targets (``tests/check_targets.py``)
     - a copy of the top's database with a cell and an M3 wire moved into
       the keep-out and ``s_axis_tvalid`` on the east edge; ``--aspect
       1.5``, ``--channel 9.8``, ``--slvt 22``, ``--utilization 70``; an
       SDC copy with a ``-clock_path`` slew limit; a missing database
     - ``keep-out ... holds 1 cells``, ``holds 1 signal wire, via or pin
       shapes``, ``s_axis_.*: 130 of 131``, ``6.61% from 1.5:1``, ``17
       channels ... at most 9.8``, ``tile SLVT ... 22.47%``, ``tile
       utilization 53.84% ... of 70%``, ``clock-path slew limit set``,
       ``database ... exists``, each with exit 1

   * - flat timing (``tests/flat_timing.tcl``)
     - the top's SPEF read as the tile's (``-path {g_tile[0].u_tile}``); the
       kit's sequential Liberty in shift mode, whose clock gates pass no
       rising edge with ``SE`` held at 1
     - ``spef -path {g_tile[0].u_tile} leaves 285970 messages``; ``56597
       registers on the rise of clk see no rise edge``, each with exit 1
   * - clock skew (``tests/clock_skew.tcl``)
     - the placed top's netlist, before the clock tree
     - ``clk latency spreads 767.9 ps over the design, above 100.0 ps`` and
       exit 1
   * - Liberty views against the layout (``tests/check_views.py``)
     - a copy of the tile's SS view (run R1) with one hold arc moved by -3 ps
       and one clock-to-output table by +3 ps; a missing view; a missing
       netlist folder
     - both arcs reported outside their tolerance, and exit 1 in each case
   * - surviving mutants (``tests/mutants/run.py``)
     - on the current RTL, the front-frame proof of mutant 16 against a flipped
       data bit of broadcast column 1 (``rtl/ccf_broadcast.sv:52``), and the
       tile-bank proof of mutant 3 against a flipped north C sum bit
       (``rtl/ccf_tile.sv:188``); before the exchange between tiles, mutation
       8's proof against ``row_q != 2'(LAST_ROW)`` at
       ``rtl/ccf_collect.sv:73``, and each other proof against a caught
       mutant or a changed window
     - ``16 front_frame FAIL`` in 15 s (``gold_data == gate_data`` fails at
       step 8) and ``3 tile_bank FAIL`` in 11 s (``gold_north_sum ==
       gate_north_sum`` in the base case), each with ``MUTANT PROOFS FAIL``
       and exit 1; before the exchange ``8 collect_output FAIL`` (``clu_ready``
       differs at step 2) and the other proofs in 9 to 196 s
   * - sign-off figures (``tests/signoff_csv.py``)
     - a report without figures
     - ``has no setup_slack_ns, hold_slack_ns, die_area_um2`` and exit 1

The bench itself failed with BENCH FAIL on an ``expect.hex`` with one bit
flipped.
