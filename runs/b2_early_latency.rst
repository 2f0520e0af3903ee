Latency of frames ended early
=============================

Run B2 measures the frame latency of frames ended by an early
``s_axis_tlast`` at index 0 to 3, with 12 and with 16 tiles, on the RTL of
commit 2a55046. By the plan's count such a frame with 16 tiles left its last
word up to 99 cycles after the early beat (design review, case N6), above
the limit of 96. Measured at the ports it leaves at most 95 cycles after it,
so the case needs no fix. Every figure is counted as in the specification's
Latency section, in ``clk`` edges from the edge that accepts the frame's
last beat (or its early beat) to the edge that transfers its last word, with
``m_axis_tready`` held at 1.

How it was run
--------------

The testbench was first run as the sign-off command runs it, which measures
full frames only::

    signoff run signoff/ccf_top.toml --only bench -j 3 --out build/b2_bench
    PASS  bench        15 of 15 items passed, 102 s
    figures: ... bench_frame_latency_cycles=61

The bench counts no latency for a frame that ends early, so it was then
built directly with Verilator (``verilator --binary --timing``, the files of
``designs/ccf_top.json``, its bench and the memory models in ``sim/``, with
a latch model of the kit's clock-gate cell), with a monitor bound into
``ccf_top_tb`` from outside the tree. The monitor follows the framing rules
at the ports and takes every frame's end, early ones included, by the same
edge count as the bench. For 16 tiles a copy of ``ccf_pkg`` with
``N_TILES`` = 16 replaced the package, also outside the tree. On full
frames the monitor gave the bench's own figure in every run (61, 42, 40 and
43), and 1,529 cycles under ``test=backpressure``.

The frames came from a script outside the tree on the functions of
``model/gen_cases.py`` and ran as ``+test=framing +case_root=...``, so the
bench streamed them one beat every cycle with ``RUN`` at 1 and scored every
word against the reference model. Five cases of 360 or 361 frames were run
at each size. Each holds at least 40 frames ended at each of the indices 0
to 3, of random, dense, zero and checkerboard content and of seeds beside
every tile border, with thresholds at 0 or random. Each is sent after a
pause of 12 to 78 idle cycles (the bench's threshold writes), right after a
full dense or checkerboard frame, or right after another early frame, and
one case at each index begins with the early frame after power-up. Every
run ended with ``BENCH PASS``. With 16 tiles the cases ``workload``,
``framing``, ``random`` and ``backpressure`` of ``python3 model/gen_cases.py
--tiles 16`` passed as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - frame latency (cycles)
     - 12 tiles
     - 16 tiles
   * - full frames (``test=workload``)
     - 61
     - 61
   * - early ``s_axis_tlast`` at index 0
     - 79
     - 95
   * - at index 1
     - 78
     - 94
   * - at index 2
     - 77
     - 93
   * - at index 3
     - 76
     - 92
   * - limit
     - 96
     - 96

Every early frame took exactly these cycles, whatever its content,
thresholds or what came before it. The insertion of zero beats sets the
pace, so the latency falls by one cycle for each index. The plan's count of
case N6 was 4 cycles high.

Not run
-------

Of the sign-off command only the bench group was run. The 16-tile RTL was
simulated only, not synthesized or laid out, and the bench's other runs
(``ahb``, ``core_reset``, ``bus_reset``, ``reset_min``, ``review``,
``insert_stall`` and ``reset_start``) were not made with it. No early frame
met output backpressure or a core reset in this run, and no netlist was
simulated. The monitor, the 16-tile package and the frame script are not
kept in the tree.
