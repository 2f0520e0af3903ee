Cell counts and N_TILES
=======================

The first synthesis of each level (``make ccf_tile-synth``,
``make ccf_top-synth``; Yosys with ``read_slang``, hierarchy kept, mapped at SS
with LVT first and SLVT allowed) gave these counts. The top's count leaves out
its 12 tile instances and 12 memories.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2)
     - planned cells
   * - ``ccf_tile``
     - 47,897
     - 4,341
     - 5,942
     - 48,000
   * - ``ccf_top`` (own)
     - 54,830
     - 4,681
     - 6,591 without tiles and memories
     - 40,000

The tile's flops are the two banks (2,304), the input register (175), the
bank thresholds (64), the registered seed tests and sums (1,600), the record
buffer and output (223) and control. The largest parts of the tile are the
two 3 x 3 sum units (9,500 cells each) and the two seed units (7,900 each).

The tile maps to between 40,700 and 47,900 cells with the ABC scripts that
were tried (with and without the Kogge-Stone adder map, with and without
buffering inside ABC), so a tile of about 24,000 cells, as estimated, is not
reached by settings alone.

With these counts the whole design holds about 12 x 47,900 + 54,800 =
630,000 cells with 12 tiles, and 16 x 47,900 + 54,800 = 821,000 with 16.
Twelve tiles are nearer the planned 404,000 cells, so ``N_TILES`` is 12 and a
frame is 12 rows of 16 towers in 48 beats.

Both levels are within signoff's size bar of 1.5 times the planned cells
(72,000 for the tile, 60,000 for the top), which was not run as a check yet.
The top's own count is 37% over its plan. Note that the tile's second bank is
never needed by the rule of the specification (a bank is read once, one
cycle after its last beat), which is also why five mutants survive (runs
record B1).
