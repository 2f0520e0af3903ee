Testbench and mutants
=====================

The testbench ``ccf_top_tb`` has nine runs, scored word by word against the
reference model's expectations in ``tests/cases``. It was run through
``signoff run signoff/ccf_top.toml --only lock,design,bench,mutants`` and the
same for ``signoff/ccf_tile.toml``, where the tile is tested as it stands in
the top (``dut.g_tile[0].u_tile``, all twelve copies exercised).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - ``input_beats_per_kcycle`` (``test=workload``)
     - 1000
     - 1000
   * - ``frame_latency_cycles``, largest over the runs without backpressure
     - 96
     - 44
   * - bench runs passing
     - all
     - 9 of 9 at both levels
   * - simulation time of the nine runs
     - 40 s
     - 30 to 35 s on a loaded machine

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - wall time
   * - ``ccf_top``, first bench
     - 20 of 30
     - 16 of 20
     - 1,023 s
   * - ``ccf_top``, after the new review frames
     - 25 of 30 (bar 26)
     - 17 of 20
     - 832 s
   * - ``ccf_tile``, first bench
     - 23 of 30
     - 19 of 20
     - 269 s
   * - ``ccf_tile``, after the new review frames
     - 27 of 30
     - 19 of 20
     - 299 s

The survivors of the first draw were answered with frames in the ``review``
case: seed sums placed exactly on a step of the grid weight, two C seeds two
towers apart in an S seed's window in three orders in every tile, and C sums
larger than a seed's on towers that are not seeds. The ``random`` run now
writes thresholds as soon as the previous frame has started, so frames meet
back to back, and ``test=reset_min`` checks the reset bypass in test mode.

Five survivors remain at the top. Four are in the tile's bank selection and
bank enables, and one is a clock-gate enable term that only saves power. The
bank of a frame is read once, one cycle after its last beat, and the next
frame's beats for that tile arrive at least 24 cycles later, so the second
bank changes no output in any test. These stand in ``signoff/pending``.

Coverage, run once on the top, reached 99.7% of lines and 98.9% of branches.
The two points not reached are the default of the AHB slave's state case and
a stall during the insertion of zero beats after an early ``s_axis_tlast``,
which no run produces yet.
