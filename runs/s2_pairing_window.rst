Pairing over the whole window
=============================

The tile paired each S seed only among its own sixteen towers, so a stronger
C seed across a tile border was never taken (design review, case R8). Three
forms of the mend were synthesized with ``make -f flow/level.mk
LEVEL=ccf_tile synth`` (Yosys with ``read_slang``, mapped at SS, LVT first
and SLVT allowed), and each passed the top-level testbench with the
reference model that pairs over the whole window.

Trial synthesis
---------------

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - flops
     - area (um2)
     - pairing (um2)
   * - before the mend (run S1)
     - 47,897
     - 4,341
     - 5,942
     - 743
   * - second ring of C samples in every tile (8 x 8 C window, C seeds
       and sums for 36 towers)
     - 80,012
     - 6,109
     - 9,702
     -
   * - exchange between neighbouring tiles, every pair of towers two
       apart compared (160 comparators)
     - 66,441
     - 4,773
     - 8,079
     - 1,989
   * - exchange, largest sum by rows of three (36 comparators)
     - 57,980
     - 4,773
     - 7,083
     - 964

The second ring breaks the one-tower halo of the requirements and exceeds the
tile's cell limit of 72,000 (1.5 times the planned 48,000), so it was dropped
(design review, cases N1 and N2). In the first form of the exchange, the two
3 x 3 sum units, whose RTL did not change, came out 731 um2 larger than in
run S1; the rest of the growth is the ring registers (420 flops) and the
pairing over 36 towers. The separable form compares, in every row of the
region, the two ends of each triple around an own column (two C seeds are
never neighbours, so the middle excludes both ends), and then the three
rows of the seed's window. It puts two comparators in series where the
all-pairs form has one: on the synthesized netlist with ideal clocks the
pairing path arrives at 636.7 ps against 455.8, and after global placement
(estimated parasitics) it leaves +6.0 ps against +99.5. A Verilator bench
outside the tree drove both modules with 5,000,000 random inputs (C seeds
never neighbours, at most one S seed a quadrant, many ties) without a
mismatch, and found a deliberately broken copy within ten inputs; that is
random simulation, not a proof.

Testbench
---------

On the RTL before the mend the review run failed 366 words, each equal to
the old model's: the frame of case R8, the frame of an S seed at (3, 3) with
C seeds at (4, 4) and (2, 2), and the 44 border frames. With the mend, and
with the two port mends of the same change, the top's bench passed 15 of 15
runs and the tile's 12 of 12. The workload run measured a frame latency of
61 cycles at most (44 before), against the limit of 96.

Tile layout with the first form of the exchange
-----------------------------------------------

Run T10 took the tile with the 160-comparator pairing (commit 076f241)
through floorplan, placement and the clock tree at six threads. The
floorplan derived a core of 124.74 x 124.74 um from the synthesized 8,079
um2, a tile of 125.82 x 125.82 um (108.05 before), with 439 pins on the
south edge, 210 on the north and 168 on each of the west and east edges.
After the clock tree the flow read setup +54.7 ps at SS, on the pairing
path into the record buffer, and hold +6.2 ps at FF, at 58% utilization
(9,084 um2 of cells)::

    u_record/buffer[82]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1159.11 1104.38   54.73 (MET)
    worst slack max 54.7
    worst slack min 6.2
    Design area 9084 um^2 58% utilization.

The run was stopped in global routing when the separable pairing replaced
that form. No top was built with either form.

Tile layout with the separable pairing
--------------------------------------

Run T11 took the tile with the pairing by rows of three (commit 2775d16,
whose logic the later commits keep) from an empty build folder through the
clock tree and global route at six threads. The floorplan derived a tile of
117.88 x 118.26 um from 7,083 um2. After the clock tree the flow read setup
+4.5 ps, now on the capture clock-gate enables and not on the pairing, and
hold +1.7 ps; global route ended without overflow (M2 59%, M3 58%, M4 42%,
M5 19% of capacity), with setup -4.3 ps and hold +10.0 ps before its repair::

    u_capture/g_bank[1].g_row[4].u_own_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)  998.96  994.43    4.53 (MET)
    Design area 8211 um^2 60% utilization.
    [INFO RSZ-0032] Inserted 7288 hold buffers.

The clock tree stage inserted 7,288 hold buffers for 2,904 endpoints, where
run R1 of the tile before the exchange needed 2,983, and the cells grew to
1.159 times the synthesized area against the 1.117 that sizes the core, so
the tile stood at 60% after the clock tree against the 58% target. Both
follow in part from the -40 ps minimum input delay on the 420 ring inputs;
neither was analysed further. The detailed route was stopped with the
working period, so routed timing, DRC and sign-off of the tile were not
reached, and no top was built.

