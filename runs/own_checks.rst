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
   * - flow checks after global placement
     - a constraint on a port name that matches nothing; the ``clu_*``
       output delays removed; one calibration memory moved onto another;
       the first run before ``global_connect``
     - "2 constraints match nothing", "47 unconstrained endpoints",
       "macros overlap", "supply pin ... is unconnected"
   * - ``flow/check_floorplan.py``
     - ``clk`` moved to the north edge of the tile
     - failed "on the south edge" and "middle of the south edge"
   * - ``tests/check_stall_copies.py``
     - the synthesized top with ``stall_east_q`` renamed away
     - ``FAIL  stall_east_q: 0 flop(s)`` and exit 1

The bench itself failed with BENCH FAIL on an ``expect.hex`` with one bit
flipped.
