Clean build of the top
======================

Run C2 built the top through make, from the empty build folder of run C1 in
a clean clone. The tile and the top's stages up to the clock tree were built
at commit 3769f77. The clone was then brought to commit e1e4c7e, whose
changes touch only the stages from the post-route repair on, and the rest
was built with::

    make ccf_top-gds ccf_top-views THREADS=8

beside ``make -k signoff-ccf_tile check-xcheck check-scan-tile
check-views-tile check-mutants THREADS=4 SIGNOFF_JOBS=5``. Every stage took
its inputs from the clone alone. It is the first run of the two-round
post-route repair as one stage of the flow (runs E2 and E2c ran its steps by
script). Its sign-off is run F16, below.

Stages
------

.. list-table:: Stages of run C2 on 2026-12-27, eight threads
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis to clock tree
     - 47 min (earlier, at 3769f77)
     -
   * - route
     - 96 min, detailed route 77 min, 20.0 GB
     - 0 router markers
   * - post-route repair, extraction
     - 2 min
     -
   * - round 1
     - 84 min, detailed route 77 min (every signal net), 21.4 GB
     - 59 macro clock stages added; 830 cells added, 41 resized; 0 markers
   * - extraction of round 1
     - 2 min
     -
   * - round 2
     - 54 min, detailed route 47 min (35 nets, 71,897 kept)
     - 1 stage added and 2 removed; 0 wires split; 7 cells added, 15
       resized; 0 markers
   * - final, GDS, views
     - 5 min
     -

The make took 4 h 03 min and peaked at 21.9 GB. In round 1 the recount found
the grid memories 103 to 118 ps early at SS and the calibration memories 70
to 85 ps, against 117.9 ps and the 50 stages of run E2 on T9's route. The
repair's own session read::

    eco: before repair
    slow  setup   -84.8 ps  tns   -1274.7 ps  hold    -9.6 ps  hold tns      -9.6 ps
    fast  setup   145.0 ps  tns       0.0 ps  hold   -10.2 ps  hold tns     -59.6 ps
    eco: after repair, new nets unextracted
    slow  setup    19.7 ps  tns       0.0 ps  hold    33.0 ps  hold tns       0.0 ps

On round 1's extraction every macro stood within 37.5 ps of the registers'
mean at either corner (tile 7 17.2 ps late at SS, grid memory 3 18.0 ps late
at FF), and setup read -81.9 ps on one register, ``u_input/framing_error_q``,
after the full reroute. Sizing took it to
+16.7 ps in the session, and no path within the 20 ps margin had a wire over
40 um, so nothing was split.

Own checks on the top of C2
---------------------------

The top's own checks were run on the final netlists and SPEF of C2. The flat
timing and skew runs were started as make's recipes by hand, three at a
time, because the first ``make -k -j2`` of them raced (see below).

.. list-table::
   :header-rows: 1

   * - check
     - C2
     - E2c
   * - flat setup at SS, func
     - -13.9 ps on 2 endpoints (fail); stall +2.2 ps
     - +1.1 ps; stall +1.1 ps
   * - flat hold at FF, func
     - +6.5 ps; stall +169.1 ps
     - +6.5 ps
   * - flat setup at SS, shift
     - +462.8 ps
     - +470.1 ps
   * - flat hold at FF, shift
     - +6.5 ps
     - +6.5 ps
   * - ``clk`` spread over the top and the tiles
     - 95.2 ps at SS (609.6 to 704.7), 87.0 ps at FF
     - 87.9 ps, 83.3 ps
   * - scan shift of the top's 25 chains
     - pass
     - pass
   * - layout targets
     - pass (0 failed)
     - pass
   * - views against the layout
     - pass at SS, TT and FF; margins 52.5, 52.1 and 43.2 ps at SS
     - not run

Both flat misses are test-port paths in func mode into a tile's first scan
flop, ``scan_in[16]`` to tile 8 and ``scan_in[21]`` to tile 10::

    g_tile[8].u_tile/u_capture/store_threshold[43]$_DFF_P_/SI  1517.51 1531.39  -13.88 (VIOLATED)
    g_tile[10].u_tile/u_capture/data_q[22]$_DFF_P_/SI          1507.78 1510.75   -2.96 (VIOLATED)

The repair's sessions time the tiles through their Liberty views, which
carry no derate. The tile's views check gives 20.1 ps at SS as the most that
the 5% derates add beyond the view on a tile input, so a path into a tile
that the session reads within its 20 ps margin can miss flat by up to that
much. The cause is recorded as finding E8 in the design review. Sign-off
itself reads the tile through the same views.

The first ``make -k -j2`` of the own checks started two recursive makes of the
top at once (one for check-targets, one for the rest). Both rewrote the
synthesis stamp, one of them deleted it on a failed move, and synthesis ran
again. Its netlist was byte for byte the old one, and the floorplan's stamp
computed from it was unchanged, so no later stage was touched. The top
Makefile now runs its targets one at a time under ``-j``.

Power of the top of C2
----------------------

Runs W4 and W5 are ``signoff run --only power`` on the top of C2, at SS with
the tile at its SS figure of run W3 (3.5606 mW, given as ``macro_mw``), and at
TT with the tile's own run. W4 gave 132.24 mW at SS, of which the units are
in the specification, section Power.

Sign-off of the top of C2
-------------------------

Run F16 is ``signoff run signoff/ccf_top.toml -j 8 --record`` in the clone
of C2, with the locked limits copied beside it so that the lock check
compares them. It took 57 minutes (DRC 3,392 s, mutants 1,955 s) and
15.6 GB::

    OPEN  mutants      1 of 2 items passed, 1955 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3392 s
    SIGNOFF OPEN ccf_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, run F9 (top of T8) against run F16 (top of C2)
   :header-rows: 1

   * - figure
     - F9
     - F16
   * - setup at SS
     - -96.4 ps
     - +16.8 ps
   * - hold at FF
     - -17.4 ps
     - +10.1 ps
   * - port skew
     - 47.4 ps
     - 44.8 ps (limit 47.05)
   * - IR drop, worse rail
     - 0.87% (tiles at 1.515 mW)
     - 0.97% (tiles at 3.06 mW)
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - power at TT
     - 113.7 mW
     - 132.57 mW
   * - verdict
     - FAIL
     - OPEN on mutants alone

The mutants item is the ``tool:`` row of ``signoff/pending``; the check's
proofs of the five survivors stopped at their CPU limit again, and
``make check-mutants`` proved them equivalent in this clone. ``--record``
wrote the figures to ``runs/signoff.csv``, so the record item was not
compared. The tile's sign-off in this clone passed every check, the record
included, but ran without the lock beside it; its lock was checked alone
afterwards and passed.

What was not run
----------------

``make signoff`` did not run as one command: its parts ran as the make
targets, recipes and sign-off commands above. No run was made at release
bars (``--release``).
