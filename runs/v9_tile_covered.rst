Tile under the top's wires
==========================

The tile is extracted and signed off alone, and the top sees it only through
its Liberty views, so the coupling of the top's M6 and M7 wires over a tile
to the tile's own nets was counted at neither level. Run V9 extracted one
tile with those wires over it and timed it against its own extraction. It
read the routed top of run E2c and the routed tile of run T5, with the
checkout at commit 0f9224a, by this command::

    python3 tests/tile_covered.py --top build/exp/e2/c/ccf_top.odb --out build/exp/v9/run

The run took 365 s at two threads, and no session used more than 1.2 GB.

Method
------

Tile 2 (``g_tile[2].u_tile``) has the most top wiring over it: 26,476 um on
M7 and 782 um on M6 from 271 top nets. Tiles 3, 0 and 1 follow with 24,183,
20,301 and 20,247 um. The row of tiles 8 to 11 has less than 800 um each,
almost all of it on M6.

Every piece of a top net over tile 2 was copied into the tile's database as
a routed wire of its own net (``top_wire_1`` to ``top_wire_271``), in the
tile's coordinates and with the top's rectangle, cut at the tile's edge.
Every such wire is 32 nm wide, the layers' default width. The top's six M7
supply straps over the tile were added to the tile's VDD and VSS nets, since
they meet the tile's M6 straps through V6. The top's vias and its M8 straps
were left out. The copy was extracted with the flow's command and rules file
(``extract_parasitics`` with ``rcx_patterns.rules`` and its default corner).
The same commands on the unchanged tile write the tile's own SPEF again, with
only its date line changed.

The extraction writes an empty ``*CONN`` section for each net without pins,
and OpenSTA stops on it::

    [ERROR STA-1670] /var/cache/khiva-ccf/build/exp/v9/run/covered.spef line 2733075, syntax error

The script therefore takes out those 271 lines, and stops if their count
differs from the number of top nets.

Each corner and extraction was timed in func mode with ``flow/sdc/ccf_tile.sdc``
in two sessions. The slack session declares the tree built, so that the port
budgets count from the registers' mean clock arrival as in sign-off. OpenSTA
cannot take those budgets off again, so the second session leaves them on the
ideal edge and removes them. It then reads the clock arrivals and the port
arcs without derate or uncertainty, as the Liberty views carry them. The
tile's own slack figures are those of its sign-off (``runs/signoff.csv``):
setup +32.576 ps at SS and hold +6.546 ps at FF.

Results
-------

The extraction found 271 more nets, 845 more resistor segments and 323 more
coupling capacitors::

    [INFO RCX-0045] Extract 51357 nets, 445672 rsegs, 445672 caps, 621686 ccs     (own)
    [INFO RCX-0045] Extract 51628 nets, 446517 rsegs, 446820 caps, 622009 ccs     (covered)

The covered SPEF holds 542 coupling capacitors between the top's own wires
and 219 fewer between tile nets than the tile's own. None joins a top wire to
a tile net, because each such coupling stays under the extractor's threshold
and is grounded at both nets::

    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.

It shows as a capacitance change on 10,369 of the tile's 51,357 nets,
+48.4 fF in all and at most +0.32 fF on one net (``net1816``). The 816 clock
nets gained 4.7 fF, at most 0.125 fF on ``clk``. The top's wires carry
3,689.5 fF over the tile.

.. list-table:: Tile 2 with its own extraction and with the top's wires over it (ps)
   :header-rows: 1

   * - figure
     - SS own
     - SS covered
     - FF own
     - FF covered
   * - setup WNS
     - 32.576
     - 32.582
     - 258.358
     - 257.945
   * - hold WNS
     - 24.420
     - 24.455
     - 6.546
     - 6.533
   * - earliest clock arrival at a flop
     - 232.280
     - 232.711
     - 135.832
     - 136.041
   * - latest clock arrival at a flop
     - 274.036
     - 274.445
     - 164.053
     - 164.215
   * - largest change of one flop's clock arrival
     -
     - +0.522
     -
     - +0.260
   * - earliest clock to output
     - 348.864
     - 349.198
     - 199.536
     - 199.690
   * - latest clock to output
     - 465.919
     - 466.689
     - 260.830
     - 261.203
   * - largest change of a clock to output
     -
     - +0.770 (``scan_out[1]``)
     -
     - +0.388 (``scan_out[1]``)
   * - largest input setup
     - 202.886
     - 202.861
     - 102.325
     - 102.505
   * - largest input hold
     - 173.621
     - 173.913
     - 113.202
     - 113.341
   * - largest change of an input setup
     -
     - -0.367 (``tile_id[3]``)
     -
     - +0.180 (``stall``)
   * - largest change of an input hold
     -
     - +0.318 (``tile_id[3]``)
     -
     - +0.158 (``tile_id[3]``)

TNS stayed 0 in every case, and the worst endpoints did not move. No figure
moved by more than 0.8 ps, and the spread of the flops' clock arrivals
narrowed by 0.02 ps at SS and 0.05 ps at FF. The top's wires therefore leave
the tile's timing and its views within a picosecond of the tile's own
figures.

The script stops when no top wire lands on the tile. With ``--layers M8``,
where the top has only supply straps, it stopped as intended::

    tile covered: cover stopped with exit 1 (Error: tile_covered.tcl, 493 tile covered: no top wire on M8 lands on g_tile[0].u_tile), see /var/cache/khiva-ccf/build/exp/v9/bad_layer/cover.log

It also stops when the extraction writes no coupling between the top's wires
and the tile's nets. Its ``coupling`` function, called with the tile's own
SPEF for both extractions and no top nets, stopped with::

    tile covered: build/ccf_tile/9_final/ccf_tile.spef holds no coupling between the top's wires and the tile's nets

An earlier trial with ``--layers M5`` did not fail. The top's M5 wires reach
the tile's pins inside its box, so 140 pieces of 133 nets landed on tile 0.

Not covered
-----------

- No crosstalk was computed. Couplings under 0.1 fF are grounded by the
  extraction, and OpenSTA counts every coupling as grounded, so a switching
  top wire adds no delay here.
- The top's own extraction reads the tile as its abstract. How much load the
  tile's shapes add to the top's wires over it was not measured.
- Only tile 2 was covered. Tiles 0, 1 and 3 to 7 carry 66% to 89% of its
  top wiring.
- The top's vias over the tile and its M8 straps were not added.
- Every tile of E2c stands in R0, so the script's handling of other
  orientations has not been exercised.
- TT, shift mode and ``signoff run`` on the covered tile were not run.
