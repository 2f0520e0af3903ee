Clean build of commit 5d066f6, and the items of run X1
======================================================

Run X1
------

Run X1 is commit 5d066f6 built from a clean checkout and signed off with
``make signoff`` on two other machines. Of its result only the items that
failed outside ``signoff/pending`` are known here, the same on both
machines::

    ccf_top:clocks:slew/func/TT: 110.48 ps (at most 60), u_regs/tbl_we$_SDFF_PN0_/CLK; 1 of 4739 pins over
    ccf_top:clocks:slew/shift/TT: 110.48 ps (at most 60), u_regs/tbl_we$_SDFF_PN0_/CLK; 1 of 4739 pins over
    ccf_top:record:bench_frame_latency_cycles: 61, recorded as 44 (within 0.88)
    ccf_top:record:core_area_um2: 2.5711e+05, recorded as 2.2231e+05 (within 4.45e+03)
    ccf_top:record:die_area_um2: 2.5937e+05, recorded as 2.2441e+05 (within 4.49e+03)

Its other figures, its databases and its logs are not here.

Record
------

The top's rows of ``runs/signoff.csv`` were those of run C5, whose RTL
answered a full frame in 44 cycles and whose outline predates that of run
T4. Three rows were written again from this tree:

- ``bench_frame_latency_cycles`` 61, by ``signoff run
  signoff/ccf_top.toml --only bench --record -j 4`` (1 min 26 s; the
  bench's figures are those of the tile's rows: 1000 beats per 1000 cycles,
  stream from 32,234 to 38,014 ns);
- ``core_area_um2`` 257,109 and ``die_area_um2`` 259,365, by the same
  command with ``--only placement`` on the top's floorplan of this tree
  (CI's floorplan on the placed tile's abstract, ``make -f flow/level.mk
  LEVEL=ccf_top ci-floorplan``), in a scratch clone whose
  ``build/ccf_top/8_eco3/ccf_top.odb`` named that floorplan. No later stage
  changes the outline: 643.842 x 402.84 um die, 641.682 x 400.68 um core.
  That run's placement check failed (the floorplan's cells are unplaced),
  and its cell area (6,530.5 um2, the synthesized cells alone) was not
  taken.

The other rows of the top stay those of run C5; in run X1 none of them
failed the record.

Clock-pin slew
--------------

X1's databases are not here. Up to X1's commit no stage after the clock
tree read a register's clock-pin slew: the post-route repair's
``repair_design`` leaves clock nets alone. On the clock tree of run C17
below, the register of X1's item stands alone on the net of a clock
repeater 102 um away and reads 73.3 ps at TT on placement estimates, one
of two pins over 60 ps there (the other a calibration register); that is
taken here as
the cause of X1's figure, which is not proved, since C17's top and X1's
need not be the same.

Each post-route repair round now has a step for it (``flow/eco.tcl``,
``ECO_CLOCK_SLEW``, 60 ps at the slow corner for the top): a register
whose clock pin reads more than that on the round's extraction gets a copy
of its leaf driver beside it, fed from the driver's input, or a BUFx8
behind the driver where a copy would stretch by over 25 um an input net
that feeds other cells too; a driver left with no load is removed. For the
register of X1's item on C17's clock tree (below), the first round would
put a copy of its repeater beside it and remove the repeater. What the
last round itself changes is read only by sign-off, and the step has not
run on a top, so whether X1's item now passes is not known; it is not
listed in ``signoff/pending``.

Run C17
-------

Run C17 is ``make -k signoff THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` in a
fresh clone of commit 5d066f6 with an empty build folder, started on
2027-01-01 at 23:59 UTC, with the top's synthesis run beside it by ``make
-f flow/level.mk LEVEL=ccf_top synth THREADS=8``, on a machine of the same
kind as C16's.

The tile did not repeat runs C12, C15 and C16. Synthesis, placement and
the clock tree gave their figures (3,688 hold buffers, setup +12.7 ps and
hold +7.7 ps after the clock tree, 8,031 um2), but the detailed route
(00:36 to 02:02, 86 min) read 10,224 violations after its first pass
against C12's 10,067, and on its extraction setup read -23.4 ps at SS
(C12 +2.0 ps) and hold +6.2 ps at FF. The post-route repair added 43
cells (C12 47, and one resized). Its router stopped twice with DRT-1231
(``u_record/clu_data[36]$_DFF_P_/SI``, then ``clu_data[39]``, each without
an access point; 2,507 and 1,914 s), and its third run ended with no
marker (2,663 s). The final extraction reads setup -13.9 ps at SS (tns
-85.2 ps) and hold +8.8 ps at FF, 8,058 um2; views at 04:13.

The tile's sign-off ran beside the top's build, ``-j 6``, from 04:13 to
04:51::

    SIGNOFF FAIL ccf_tile (not signed off): 24 passed; failed: slack, record; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``slack`` failed on setup in func mode at SS, -13.9 ps from
``u_capture/read_bank$_DFF_P_`` to ``u_seed_c/seed_first[10]$_DFF_P_/D``,
14 of 9,597 endpoints missing by 85.2 ps in all; ``record`` on that setup
slack against C12's +22.1 ps. Hold read +9.8 ps, power 3.366 mW; DRC, IR,
power, clocks and gate-level simulation passed.

The top's stages on that tile:

.. list-table:: Stages of the top
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - synthesis (beside the tile)
     - 00:00
     -
   * - floorplan, power grid, global placement
     - about 04:20
     -
   * - detailed placement
     - about 04:27
     -
   * - clock tree
     - 04:48
     - 8,685 hold buffers, setup -436.9 ps (``scan_en`` left free), hold
       +11.7 ps, 178,589 um2 with the tiles (C16 8,455, -445.1 ps,
       +12.0 ps, 178,548 um2: the tile's views differ)
   * - global route
     - 04:55
     - no overflow on any layer, 945,689 um of wire (GRT-0018); setup
       -164.2 ps (tns -583.4 ps), hold -10.5 ps

The top's detailed route was running when this record was written.

Clock-pin slew on the clock tree
--------------------------------

Every register clock pin of the top's clock-tree database was read at TT
on placement estimates in a session of its own (``all_registers
-clock_pins``, the ``slew_max`` property, 4,763 pins with the macros'):

.. list-table:: Register clock pins over 30 ps at TT, clock tree of C17
   :header-rows: 1

   * - pin
     - slew (ps)
     - driver and its distance
   * - ``u_calibrate/g_channel[1].g_lane[2].partial_q[71]$_DFF_P_/CLK``
       at (157.2, 256.9)
     - 102.7
     - ``max_length17545`` (BUFx12f), 122.5 um, at (34.0, 256.8), alone
       on its net
   * - ``u_regs/tbl_we$_SDFF_PN0_/CLK`` at (413.3, 161.9)
     - 73.3
     - ``wire17569`` (BUFx12f), 102.2 um, at (499.1, 145.5), alone on its
       net
   * - ``u_calibrate/g_channel[1].g_lane[2].u_sram/u_ram/clk`` (a memory)
     - 42.8
     - ``macro_clock_18``, 2.8 um

The next register reads 24.1 ps. Both registers stand in the channel
between two tiles of the middle row (tiles 6 and 7, and tiles 4 and 5),
and each repeater of the clock nets, with a delay stage of the register
rounds beside it, has that register as its only load; the clock stage
splits leaf nets only where they hold two registers or more. The register
of X1's item is this one; its 73.3 ps here is a placement estimate, and
X1 read 110.48 ps on sign-off's extraction of the finished top.

The repair step of commit fb7c6ab, as it landed with this record, was run
on the tile's route extraction of C17 in a scratch session of the first
round's script with the bound lowered so that it acts (the tile's worst
register clock pin reads 38.9 ps at SS): at 30 ps, 65 of 4,773 pins over,
10 copies and 8 buffers; at 20 ps, 1,902 pins over, 266 copies, 10
buffers and 74 drivers left with no load removed, the placement legal and
the patch database written, in a version whose copy rule did not yet
count a driver that is its source's only load. The landed version, run
the same way at 20 ps (5 min 30 s at four threads), gave the same counts
(no driver on the tile is far from the registers and its source's only
load, so that rule did not act there), a legal placement (``check_placement``)
and the patch database.
Neither test routed the patch, and no top has run the step.
