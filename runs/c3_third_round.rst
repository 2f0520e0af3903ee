Third round of the post-route repair
====================================

Run C3 added the third round of the post-route repair to the top of run C2,
in the same clean clone, brought to commit 1e2bd7a. Only the new stage and
the stages after it ran::

    make ccf_top-gds ccf_top-views THREADS=8

Its sign-off is run F17, below, and the project's own checks ran on its final
netlists and SPEF.

Cause
-----

On the top of C2 flat timing across both levels missed setup at SS in func
mode on two test-port paths into a tile's first scan flop (finding E8 of the
design review)::

    g_tile[8].u_tile/u_capture/store_threshold[43]$_DFF_P_/SI  1517.51 1531.39  -13.88 (VIOLATED)
    g_tile[10].u_tile/u_capture/data_q[22]$_DFF_P_/SI          1507.78 1510.75   -2.96 (VIOLATED)

The repair's own session, on the same database and SPEF, read both at the
tile's pin through its view::

    Endpoint: g_tile[8].u_tile   ...   19.5   slack (MET)
    Endpoint: g_tile[10].u_tile  ...   25.8   slack (MET)

The two readings differ by 33.4 and 28.8 ps. Of that, 11.0 ps is the port
budget: the input delay counts from the mean clock arrival of the
registers, 699.2 ps in flat timing, where the tiles' flops count, and
688.2 ps in the session, which sees the tiles' clock pins. The rest, 22.4
and 17.6 ps, lies inside the tile, where the 5% derates act on the tile's
data path and clock tree while its view carries none (the tile's views
check gives up to 20.1 ps on the tile alone). The first path also ran
through two buffers that the second round had added for slew, whose nets
had no wire in that round's session.

Fix
---

A third round (``build/ccf_top/8_eco3``) runs ``flow/eco.tcl`` again on the
second round's extraction, without the macro clock count, with the second
round's margins and splits, and with ``flow/eco_tile_margin.sdc`` in place
of the level's constraints. That file sources them and sets each tile's
clock pin to a setup uncertainty of 28 + 35 ps, covering the 33.4 ps found
above. A pin's uncertainty replaces the clock's for both checks, so its
hold uncertainty is set to the clock's 8 ps. A probe on the top of C2
confirmed both: with the setup figure alone on the pins, the hold slack of
``scan_in[16]`` into tile 8 rose by exactly 8 ps.

The round's session read::

    eco: before repair
    slow  setup   -15.5 ps  tns     -35.4 ps  hold    31.4 ps  hold tns       0.0 ps
    eco: 4 long wires split
    eco: 4 cells added, 11 resized, 0 removed
    eco: after repair, new nets unextracted
    slow  setup     8.6 ps  tns       0.0 ps  hold    31.4 ps  hold tns       0.0 ps
    eco: 20 nets lose their wires, 4 new nets, 71919 nets keep their wires
    eco: 71943 nets routed, 0 unrouted, 0 router markers

Sizing (8 cells up, 8 swapped to SLVT) took tile 8's input from -15.5 to
+24.3 ps in the session. Tile 10's input stayed at -9.2 ps under sizing, and
the four segments of its path longer than 40 um (54.6 to 142.4 um) were
split by BUFx12f buffers, which left it at +8.6 ps.

.. list-table:: Stages of run C3 on 2026-12-27, eight threads
   :header-rows: 1

   * - stage
     - wall time
   * - extraction of the second round
     - 1.5 min
   * - third round, detailed route 37 min (20 nets, 71,919 kept)
     - 41 min, 21.2 GB
   * - final, GDS, views
     - 4 min

The make took 45 min 45 s.

Results
-------

.. list-table:: Own checks, top of run C2 against run C3
   :header-rows: 1

   * - check
     - C2
     - C3
   * - flat setup at SS, func
     - -13.9 ps on 2 endpoints (fail); stall +2.2 ps
     - +1.1 ps (tile 10's ``scan_in[1]`` path); stall +27.4 ps
   * - flat hold at FF, func
     - +6.5 ps; stall +169.1 ps
     - +6.5 ps; stall +170.2 ps
   * - flat setup at SS, shift
     - +462.8 ps
     - +462.8 ps
   * - flat hold at FF, shift
     - +6.5 ps
     - +6.5 ps
   * - ``clk`` spread over the top and the tiles
     - 95.2 ps at SS, 87.0 ps at FF
     - 95.1 ps at SS (609.6 to 704.7), 87.0 ps at FF
   * - scan shift of the top's 25 chains
     - pass
     - pass
   * - layout targets
     - pass
     - pass (0 failed)
   * - top views against the layout
     - pass; margins 52.5, 52.1 and 43.2 ps at SS
     - pass at SS, TT and FF; margins 52.4, 52.1 and 43.2 ps at SS

The flat run reads tile 10's path at +1.1 ps. The session's +8.6 ps, the
35 ps margin and the 28.8 ps gap of C2 predicted +14.8 ps, so the split
path came out 13.7 ps slower than its session read it. The four new nets
had no wire in the session, and the cut nets kept their whole extracted
networks; which of the two dominates was not examined. Tile 8's path reads
+27.5 ps.

Sign-off
--------

Run F17 is ``signoff run signoff/ccf_top.toml -j 7 --record`` in the clone,
with the locked limits beside it, started beside the own checks above. It
took 56 min 22 s, DRC 3,372 s of it, and ended::

    SIGNOFF OPEN ccf_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, run F16 (top of C2) against run F17 (top of C3)
   :header-rows: 1

   * - figure
     - F16
     - F17
   * - setup at SS, func
     - +16.8 ps
     - +20.2 ps (``s_axis_tlast`` to ``u_input/framing_error_q``)
   * - hold at FF
     - +10.1 ps
     - +10.0 ps
   * - port skew at FF, ``clk``
     - 44.8 ps
     - 44.8 ps against 47.05
   * - clock skew
     - 95.2 ps
     - 95.1 ps
   * - clock pin slew at TT
     -
     - 22.9 ps against 60
   * - IR drop, VDD and VSS
     - 0.89%, 0.97%
     - 0.89%, 0.97%
   * - power at TT
     - 132.57 mW
     - 132.57 mW, 100% of 228,916 pins annotated
   * - DRC, LVS, routing
     - pass
     - pass
   * - mutants
     - 25 of 30 (open)
     - 25 of 30 (open)

The mutants item is the ``tool:`` row of ``signoff/pending``. The same check
alone (run M2, ``signoff run --only mutants -j 4``, 1,011 s) drew the same
30 and 20 mutants and left the same five survivors, whose proofs stopped at
their limit again. ``--record`` wrote F17's figures to ``runs/signoff.csv``.
``make power-units`` on F17's power folder summed 132.568 mW by unit, equal
to sign-off's total.

What was not run
----------------

The tile was not built or signed off again: it is that of run C1, signed
off in this clone beside run C2. ``make check-mutants``, ``make
check-xcheck``, ``make check-scan-tile`` and ``make check-views-tile`` were
not run again, since their inputs did not change after C2's clone, where
they passed. ``make signoff`` did not run as one command. Power at SS was
not run on the top of C3.
