Khiva-CCF specification
=======================

Khiva-CCF finds clusters in the frames of a dual-readout calorimeter. A frame
covers a region of ``N_TILES`` x 16 towers (12 x 16), and each tower carries an unsigned 14-bit
scintillation sample (S) and an unsigned 14-bit Cherenkov sample (C). The top
level calibrates every sample, broadcasts each calibrated beat to ``N_TILES``
identical tiles, collects the clusters that the tiles find, corrects each
cluster's energy through a 32 x 32 grid and sends one 64-bit word per cluster.
The block is an ASAP7 hard macro closed at 941 ps (SS, 0.63 V, 100 C). The
bus clock of the AHB-Lite port runs at 250 MHz, asynchronous to the core clock.

The ports and registers are given in the interface description. This document
gives the structure, the arithmetic, the pipeline and the rules that the
reference model and the RTL share.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``N_TILES``
     - 12
     - tiles, in rows of four (12 or 16)
   * - tower rows
     - ``N_TILES``
     - a frame has ``N_TILES`` rows of 16 towers (12)
   * - beats per frame
     - 4 x ``N_TILES``
     - 48, one beat every cycle
   * - scan chains ``K``
     - 2 x ``N_TILES`` + 1
     - 25, two through each tile and one on ``hclk``

``N_TILES`` is a constant of the package ``ccf_pkg``. The tile is
instantiated without parameters, so every tile is the same hardened macro.
``N_TILES`` was set to 12 from the cell counts of the first synthesis, which
bring the whole design nearer its planned size of about 404,000 cells with 12
tiles than with 16 (the runs record, section Cell counts). A frame is then
12 rows of 16 towers in 48 cycles.

Data flow
---------

Frame and beat order
~~~~~~~~~~~~~~~~~~~~

Towers are numbered in scan order, t = 16 x row + column, with row 0 at the
top of the frame and column 0 at the left. Beat b carries towers 4b to 4b+3,
so beat b covers tower row b / 4 and columns 4 x (b mod 4) to
4 x (b mod 4) + 3. Lane k of a beat (``tdata[32k+31:32k]``) holds tower
4b + k, with S in bits 13:0 and C in bits 29:16. Bits 15:14 and 31:30 of every
lane are ignored.

Tiles are numbered tile = 4 x R + C, where R is the tile row and C the tile
column. Tile (R, C) owns tower rows 4R to 4R+3 and tower columns 4C to 4C+3,
so the beat with b mod 4 = C and b / 4 in 4R to 4R+3 carries one row of its
own towers.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - I0
     - ``ccf_input``
     - input register, beat index, framing
   * - I1
     - ``ccf_calibrate``
     - eight calibration reads at the beat index of the I0 register
   * - I2
     - ``ccf_calibrate``
     - subtract the pedestal, clamp at zero
   * - I3, I4
     - ``ccf_calibrate``
     - 14 x 16 multiply by the gain, in two stages
   * - I5
     - ``ccf_calibrate``
     - round half up to 16 bits; broadcast source register
   * - B1
     - ``ccf_broadcast``
     - one register at the foot of each tile column
   * - T0
     - ``ccf_tile``
     - tile input register (all 136 broadcast bits)
   * - T1
     - ``ccf_tile``
     - capture of own towers and halo into the frame's bank
   * - P1 to P6
     - ``ccf_tile``
     - seeds, 3 x 3 sums, neighbours' C seeds and sums, pairing, record
       buffer
   * - C1, C2
     - ``ccf_collect``
     - column collectors, final collector
   * - K1 to K7
     - ``ccf_correct``
     - grid address and read, interpolation along S, then along C, rounding
   * - O
     - ``ccf_output``
     - output FIFO and the ``m_axis`` register

Calibration
~~~~~~~~~~~

The calibration tables are eight single-port memories of 64 words, one for
each pair of channel (S or C) and lane (0 to 3). Bank number
``4 x channel + lane`` (S is channel 0, C channel 1) holds, at address b, the word for the tower that lane
carries in beat b. The word is ``{gain[15:0], pedestal[11:0]}``, with the gain
in Q2.14 (16384 is 1.0).

For a sample x with pedestal p and gain g::

    d   = max(x - p, 0)                      14 bits
    cal = (d * g + 8192) >> 14               16 bits

The largest value is (16383 x 65535 + 8192) >> 14 = 65531, so ``cal`` never
saturates and needs no clamp.

Broadcast
~~~~~~~~~

Each calibrated beat goes to every tile as 136 bits: ``bcast_valid``,
``bcast_frame`` (the frame number's lowest bit, which selects the tile bank),
``bcast_beat[5:0]`` and ``bcast_data[127:0]``. Lane k of ``bcast_data`` holds
the calibrated S value in bits 32k+15:32k and the calibrated C value in bits
32k+31:32k+16.

The top also drives ``thr_s`` and ``thr_c`` to every tile from an active pair
of registers. The active pair is loaded from the programmed thresholds in the
cycle after beat 0 of a frame is accepted into I0, and holds until the same
point of the next frame. A threshold write carried out in the cycle of that
acceptance or earlier applies to the frame, and a later one applies from the
next frame.

Tile capture
~~~~~~~~~~~~

Tile (R, C) holds tower rows 4R-1 to 4R+4 and columns 4C-1 to 4C+4, a 6 x 6
window of its own 4 x 4 towers and a one-tower halo. It holds two banks of
36 towers x 2 channels x 16 bits, selected by ``bcast_frame``. From a beat of
tower row r in 4R-1 to 4R+4 it captures:

- all four lanes when b mod 4 = C,
- lane 3 when b mod 4 = C-1 (halo column 4C-1),
- lane 0 when b mod 4 = C+1 (halo column 4C+4).

Halo towers outside the frame (row -1, row ``N_TILES``, column -1 and
column 16) read as zero. The tile latches ``thr_s`` and ``thr_c`` into the
bank's threshold pair when it receives beat 0, whether or not that beat
carries a tower of its window.

The tile starts processing a bank when it receives the last beat that the
bank needs: beat 16R+19, or beat 4 x ``N_TILES`` - 1 for the last tile row.
With 12 tiles, tile rows therefore complete at beats 19, 35 and 47.

Seeds
~~~~~

A tower is a seed of a map (S or C) when its value is strictly greater than
that map's threshold, strictly greater than each of its eight neighbours that
come earlier in scan order, and greater than or equal to each neighbour that
comes later. Neighbour (r+dr, c+dc) is earlier when dr < 0, or dr = 0 and
dc < 0. Halo towers outside the frame count as zero.

Seeds are found for the 16 own towers only. The test between two neighbours
is the complement of the same test seen from the other tower, so one
comparator serves each neighbour pair and two neighbours are never both
seeds. The four towers of a 2 x 2 quadrant are all neighbours of each other,
so each quadrant holds at most one seed of each map and a tile at most four
S seeds. The checkerboard frame, with peaks on every even row and column,
reaches this bound. Nothing is ever selected or dropped.

Sums
~~~~

Each own tower has a 3 x 3 sum in each map: its value plus its eight
neighbours' values, with towers outside the frame as zero. A sum is 20 bits
and never overflows (9 x 65,535 < 2^20). The largest sum from calibrated data
is 9 x 65,531 = 589,779.

Pairing
~~~~~~~

Each S seed at tower (r, c) is paired with the C seed of the largest C sum
among the towers (r+dr, c+dc), with dr and dc in -1 to 1, the tower itself
included, in whichever tile they lie. Ties go to the tower that comes first
in scan order. When the window holds no C seed, the cluster takes the C sum
centred on the S seed. Only the C sum leaves the tile, so the choice between
C seeds of equal sums does not show at the ports.

A tile finds C seeds and C sums for its own towers only, because its
one-tower halo does not hold a halo tower's neighbours. Each tile therefore
passes the C seed flags and C sums of its 12 border towers to its eight
neighbours, and receives those of the 20 towers around it: a row of six
above and below and a column of four at each side. The values leave from the
tile's second-stage registers and enter a register of the receiving tile, so
every path between tiles runs from register to register. A neighbour outside
the array gives zero sums and no seed.

A tile's second-stage C registers load at the third enabled edge after the
edge at which its input register takes the start beat. Tile row R loads its
ring registers at the next enabled edge after those of tile row R+1 load,
and the last tile row at the next enabled edge after its own load. The record
buffer loads one enabled edge later. Every tile sees every beat, so each one
counts these edges from the broadcast beat number itself, frozen by the same
stall as the other tiles, and the tile reset clears the flops that count
them. A tile reads the registers of its neighbours at most 32 beats after
they were loaded, and they are loaded again only with the next frame,
4 x ``N_TILES`` beats after the last load.

Records
~~~~~~~

A tile returns one record per S seed, in scan order of the seed, or one empty
record when it has no S seed. The last record of the frame is flagged. A tile
therefore returns one to four records per frame.

.. list-table:: Tile record ``clu_data[45:0]``
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - S sum at the seed
   * - 39:20
     - paired C sum
   * - 41:40
     - seed column inside the tile (0 to 3)
   * - 43:42
     - seed row inside the tile (0 to 3)
   * - 44
     - empty (no S seed; all other fields zero)
   * - 45
     - last record of the tile for this frame

A record moves at a rising edge of ``clk`` where ``clu_valid``, ``clu_ready``
and not ``stall`` are all 1. ``clu_valid`` and ``clu_data`` come from tile
registers. After a move the tile shows its next record in the next cycle, or
lowers ``clu_valid`` after the last one. A tile holds its records until they
are collected. An assertion in the tile checks that no record is overwritten
by the next frame's records before it is collected.

Collection
~~~~~~~~~~

Records are collected in frame order and, inside a frame, in tile order 0 to
``N_TILES`` - 1. A column collector at the foot of each tile column (C1)
takes the records of the tiles in its column, and the final collector (C2) takes the
columns in turn. The collectors move one record per cycle and switch between
tiles and frames without a lost cycle, because at 4 x ``N_TILES`` records a frame the
collector is busy in every cycle.

Empty records are dropped. A frame with at least one cluster sends its
clusters in tile order and, inside a tile, in the tile's order. A frame with
no cluster sends one empty word. The final collector holds one record back,
so that the frame's last word can carry ``m_axis_tlast``.

Correction
~~~~~~~~~~

The correction grid holds 32 x 32 words ``{emf[15:0], energy[15:0]}``. For a
cluster with sums s (S) and c (C)::

    i  = s[19:15]        j  = c[19:15]
    ws = s[14:7]         wc = c[14:7]         (units of 1/256)

Grid point (i, j) is stored in bank ``{i[0], j[0]}`` at address
``{i[4:1], j[4:1]}``, so the four corners (i, j), (i+1, j), (i, j+1) and
(i+1, j+1) lie in four different banks and are read in one cycle. Since a sum
is at most 589,779, i and j never exceed 17 and i+1 and j+1 stay in the grid.
No clamp is built.

Each of energy and emf is interpolated in the same way, first along S with a
truncated result, then along C with rounding half up. With G(i, j) the field
at grid point (i, j)::

    a0  = (G(i, j)   * (256 - ws) + G(i+1, j)   * ws) >> 8
    a1  = (G(i, j+1) * (256 - ws) + G(i+1, j+1) * ws) >> 8
    out = (a0 * (256 - wc) + a1 * wc + 128) >> 8

Every intermediate value fits its width without overflow: a0 and a1 are at
most 65,535, and out is at most 65,535.

Output word
~~~~~~~~~~~

.. list-table:: ``m_axis_tdata[63:0]``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - corrected energy
   * - 31:16
     - electromagnetic fraction
   * - 35:32
     - seed tower column in the frame (0 to 15)
   * - 39:36
     - seed tower row in the frame (0 to ``N_TILES`` - 1)
   * - 47:40
     - frame number, bits 7:0
   * - 48
     - empty (the frame has no cluster; bits 39:0 are zero)
   * - 63:49
     - zero

The frame number counts the frames sent since the core reset, from 0.
``m_axis_tlast`` marks the frame's last word.

Framing
-------

The input unit counts accepted beats from 0 and takes ``s_axis_tlast`` as
the end of the external frame.

- A beat with index 4 x ``N_TILES`` - 1 and ``s_axis_tlast`` = 1 ends the
  frame normally.
- An early ``s_axis_tlast`` (at an index below 4 x ``N_TILES`` - 1) ends the
  external frame. The unit counts one framing error, holds
  ``s_axis_tready`` low and inserts beats with every sample 0 up to index
  4 x ``N_TILES`` - 1, one in each cycle without stall. After an early
  ``s_axis_tlast`` at index k, ``s_axis_tready`` is therefore 0 for
  4 x ``N_TILES`` - 1 - k cycles, longer by the cycles of stall, and then
  follows ``RUN``. The frame is processed as if those towers were zero.
- A missing ``s_axis_tlast`` at index 4 x ``N_TILES`` - 1 ends the frame at
  that beat and counts one framing error. The unit then accepts and discards
  beats up to and including the next beat with ``s_axis_tlast`` = 1. The beat
  after it starts a new frame.

A core reset in the middle of an external frame is recovered at the next
frame boundary. The unit restarts at index 0 with the next beat, meets an
early ``s_axis_tlast``, completes that frame with zero beats, and is aligned
from the next frame on.

Run control and tables
----------------------

``RUN`` in ``CTRL`` starts and stops the input. When ``RUN`` is cleared in
the middle of a frame, the input unit accepts beats through the frame's last
beat and then holds ``s_axis_tready`` low until ``RUN`` is set. When the
input is inserting zero beats or discarding beats, it finishes that first.

The core is idle when ``RUN`` is 0, the input unit stands at a frame
boundary and no frame is in flight. While it discards beats, the input unit
is not at a frame boundary. A frame is in flight from the acceptance
of its beat 0 into I0 until its last word is written into the output FIFO.
The output FIFO may still hold words while the core is idle.

Tables can be read and written only while the core is idle. Otherwise the
access ends with an ERROR response and has no effect. A granted table access
overrides the frozen-address selection of both memory wrappers, so an access
while ``stall_q`` is 1 (the FIFO full with ``m_axis_tready`` low) reaches the
addressed word.

Stall
-----

One register, ``stall_q``, freezes the whole pipeline upstream of the output
FIFO. It is built as three copies with one next state, kept apart in
synthesis: a central copy at the middle of the tile array that drives the
tile ``stall`` pins and the south strip (B1 and C1), a west copy for I0 to I5,
and an east copy for C2 and K1 to K7.

The next state is ``fifo_count_q >= 7``, where ``fifo_count_q`` is the
registered occupancy of the 8-word output FIFO. At most one more word is
written in the cycle in which the stall rises, so the FIFO never holds more
than 8 words. An assertion in ``ccf_output`` checks the bound.

While ``stall_q`` is 1, no pipeline register upstream of the FIFO changes and
no internal handshake completes. The FIFO keeps draining into ``m_axis``.
``s_axis_tready`` comes from a register of its own, loaded from the inverted
next state of the stall together with the framing and run conditions, and
is held at 0 while the synchronized core reset is asserted.

A frozen memory stage must keep its read data. The kit's memory drives X on
``rd_out`` after an edge with the chip enable low, and latches its address on
every edge. While frozen, each memory therefore keeps its chip enable high and
is addressed with the address whose data is on ``rd_out``, selected by the
local stall copy. The read repeats and returns the same word. An assertion in
each wrapper checks that address, chip enable and read data hold while
frozen.

``m_axis_tready`` drives the output register's enable directly and is never
registered first, so a word is never sent twice and the rate is not halved.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 0.941 ns
     - 10 ns
     - core, tiles, memories
   * - ``hclk``
     - 4.0 ns
     - 10 ns
     - AHB-Lite slave and its half of the handshake

The clocks are asynchronous. Every enabled register group is behind the clock
gate wrapper ``ccf_clock_gate`` (``ICGx1`` with ``SE`` on ``scan_en``).

Resets
------

Both resets are active low and synchronous. ``ccf_reset_sync`` passes each
through two flops of its own clock domain, and ``test_mode`` selects the raw
reset instead. The synchronized core reset reaches the tiles through one
register stage at the top and one inside each tile. Every clock-gate enable
of a register group that has a reset includes the reset, so a reset reaches
every gated register whatever the stall and the functional enables do.
Registers without a reset (the tile banks, data stages, the memory
wrappers' data and the core's response register) are gated by their load
enables alone.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset returns configuration and counters to their reset values,
clears every pipeline valid, holds ``s_axis_tready`` and ``m_axis_tvalid``
low and empties the output FIFO. The memories keep their contents.
``s_axis_tready`` is the ready register gated by the synchronized reset,
because the register alone falls one edge after the reset has reached the
input unit, and a beat taken at that edge would be lost.
Every AHB access that needs the core ends with ERROR while the core is in
reset (see the interface description for each case).

Bus reset alone
~~~~~~~~~~~~~~~

A bus reset clears the AHB-Lite slave and the request of the handshake. The
command and data registers have no reset and change only while the
acknowledge is low, so a command that the core is carrying out stays stable.
The core finishes it, raises and lowers the acknowledge, and keeps its own
state.

The synchronized reset reaches the slave two ``hclk`` edges after
``hresetn`` falls, while a master in reset already drives ``htrans`` IDLE
and leaves ``hwdata`` undefined. The slave therefore also reads the
``hresetn`` port, which is timed like the other AHB-Lite inputs. While it is
low, no address phase is taken, and a transfer whose command has not yet
gone to the core returns to IDLE without loading ``hwdata`` or raising the
request.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 4 cycles of ``clk``. Two cycles let the
first synchronizer flop capture a clean low level even after a metastable
first sample, and the synchronized reset then lasts at least as long as the
raw one and crosses the reset pipeline to the tiles unchanged in length.
The remaining cycles are margin for the reset pipeline.

``hresetn`` must be low for at least 8 cycles of ``hclk`` (32 ns). A command
that the core had started before the bus reset must end and the
acknowledge must rise and fall before the slave can issue a new command. The
core starts a command at most 3 ``clk`` cycles after its request
synchronizer shows it, finishes it within 5 more and lowers the acknowledge
3 cycles after seeing the request low, about 13 ns in all, and the bus side
needs 2 ``hclk`` cycles to see the acknowledge fall.

These lengths and the ``hclk`` edge counts of the interface description hold
with both clocks at their functional periods.

Scan
----

Full scan uses the SDFH flops of the kit, so every reset in the design is
synchronous. A tile has two chains. The top has ``K`` chains. Chains 2t and
2t+1 pass through tile t's chains 0 and 1 and through a share of the core flops
of the top, and chain ``K`` - 1 holds the ``hclk`` flops. The RTL carries
the scan ports, with outputs tied low, and the scan flops and chains are
inserted after synthesis.

Every flop is replaced by the SDFH flop of the same drive and threshold
voltage before global placement, with ``SE`` on ``scan_en``. The chains are
stitched by location after global placement. The west half of a tile forms
chain 0 and the east half chain 1, each in a serpentine over rows 5 um tall. Each
SDFH flop has an inverted output only, so the data inverts at every flop of
a chain.

Regions of the top
~~~~~~~~~~~~~~~~~~

The chains of the top are ordered inside regions of the floorplan, which are
found from the placed tiles and the core area. The core outside the tile
array forms a west, an east, a south and a north strip. The space between two
tile rows forms a row channel, and the space between two tiles of a row forms
a column channel. The memories stand inside the west and east strips and do
not bound a region. A flop belongs to the region that contains its centre, or
to the closest region where global placement has left it over a tile.

Each region is given a number of chains in proportion to its flops, the
largest remainders rounded up. A region with fewer flops than half a share is
given none, and its flops join the closest region that is. Where the flops of a
region do not match the shares of its chains, the flops closest to the
junction with a neighbouring region cross over, and a neighbour left short
takes flops from the next region in turn. The path is chosen so that the
moved flops travel least, so every flop that changes region crosses one
junction.

Chain order
~~~~~~~~~~~

The flops of a region are ordered in a serpentine of bands 5 um deep across
its long side and cut into consecutive shares, one for each of its
chains. The shares are assigned to the chains at the least total cost over
all chains, where the cost of a chain is the sum of the cubed lengths of its
hops between the scan ports, the tile's scan pins and the two ends of the
share. The cube makes the longest hops count most. A share is joined around
its tile chain, in the direction of lower cost. Its first half runs from
``scan_in[c]`` to the tile's ``scan_in``, and its second half from the tile's
``scan_out`` to ``scan_out[c]``. The cut falls after half the share's flops,
or one flop later where it would part a synchronizer's two stages. For the cost the middle of the share is taken halfway between
its ends. A flop that came from a region too small for a chain is moved to
the place in its own chain where it adds the least length.

Every scan port therefore meets a flop of the top, clocked near the
registers' mean, from which the port budgets count. A scan input port that
drives a tile directly meets the tile's hold buffers on its scan input, and
a tile's scan output that drives its port adds the tile's own 428 ps from
clock pin to scan output to the wire. In run C7, where a share joined on the
side of shorter hops, ``scan_in[21]`` into tile 10 missed flat setup by
20.6 ps at SS. In runs C8 and C9, where every share joined ahead of its tile
chain, ``scan_out[16]`` from tile 8 read -97.2 and -79.0 ps at SS after the
first repair round, and C9's sign-off failed its slack item on that path alone (-191.6 ps at SS,
-55.4 ps at TT). On the same synthesis, floorplan and grid as C9, the
stitching around the tile chains (run A1) gave, at the clock tree on
placement estimates at SS, every scan output +9.9 ps or more
(``scan_out[16]`` +35.1 ps, against -87.3 ps in C9 at the same stage) and
every scan input +53.0 ps or more (C9: +40.4 ps); global routing left 10
overflowed edges on M6 (C9: 5) and 1.7% more wire, and the scan shift of the
25 chains passed on that netlist.

The ``hclk`` chain is one serpentine over the ``hclk`` flops, turned so that it
runs from ``scan_in[K-1]`` to ``scan_out[K-1]``.

A synchronizer's first stage is always followed in its chain by its own
second stage, and a cut between two shares never falls between them. No
chain therefore ends on a first stage, and a first stage drives no other
flop.

Chain lengths
~~~~~~~~~~~~~

With F core flops at the top and tile chains of L0 and L1 flops, every core
chain holds the whole part of (F + ``N_TILES`` (L0 + L1)) / 2 ``N_TILES``
flops, tile chain included, or one flop more. The flops left over by the
division go first to the chains through the longer tile chain, so the shares
of the top differ by one flop at most. The tile chain lengths are counted from the
netlist of the tile.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
   * - ``ccf_tile``
     - 2
     - 2,170 and 2,171
   * - ``ccf_top``, ``clk``
     - 24
     - 193 or 194 of the top, 2,364 or 2,365 with the tile chain
   * - ``ccf_top``, ``hclk``
     - 1
     - 94

After global placement of run T4 the core flops fall into four regions.

.. list-table::
   :header-rows: 1

   * - region
     - core flops after settling
     - chains
   * - west strip
     - 1,163
     - 6
   * - east strip
     - 1,934
     - 10
   * - channel between tile rows 0 and 1
     - 1,161
     - 6
   * - channel between tile rows 1 and 2
     - 387
     - 2

Latency
-------

Latency is counted from the acceptance of a frame's last beat (for a frame
ended by an early ``s_axis_tlast``, from that beat) to the transfer of its
last word, without backpressure. The limit is 96 cycles. For a frame whose
beats all arrive, the plan gives about 64 cycles: 9 to the tile bank, 7 in
the tile, up to 36 for the last tile row's records, 2 of collection, 8 of
correction and 2 of output. A frame ended early also waits for the zero
beats that complete it, one cycle each, so the latency falls by one cycle
for each index of the early beat. Run B2 measured 61 cycles for full frames
and at most 79 for frames ended early (index 0), or 95 with 16 tiles.

Floorplan
---------

The tile is a square hard macro of 117.83 x 118.26 um with a core inset of
0.54 um on each side. The 229 pins of the broadcast, configuration, cluster,
clock, reset and test ports lie on its south edge on M5, with ``clk`` at the
middle, the broadcast lanes 0 and 1 and chain 0 to its west and lanes 2 and
3, the cluster port and chain 1 to its east. The neighbour ports lie on the
edge that faces the neighbour. Tile row 0 stands at the south of the array,
so the ports toward the tower row above the tile (``north`` and
``ring_north``, 210 pins) lie at the ends of the south edge, those toward
the row below at the ends of the north edge, on M5, and the west and east
ports (168 pins each) on the west and east edges on M4. Every output stands at the same place along its edge as the input
that it drives on the facing tile, so each net crosses the channel
straight, and the diagonal inputs lie at the corners. The tile's
signals route on M2 to M5 and its clock tree on M4 and M5, so that M6 holds
only the tile's supply straps. Run T3 routed the tile at 57.6% core
utilization with no global-route overflow (M2 53%, M3 57%, M4 23% and M5 15%
of their capacity) and no marker after detailed routing.

The top is a rectangle of 643.8 x 402.8 um (1.60:1). Its twelve tiles stand
in three rows of four, 10 um apart, with the west strip (36 um) holding the
input stage, the calibration and its eight 64x28 memories, and the east strip
(15% of the die width) holding collection, correction, output and the four
256x32 memories. The memories' pins are on their west edges, so each column
faces west toward the logic it serves. The strip under the array (20 um)
holds the register block and the AHB-Lite slave. Global placement fills
each row channel to 20% of its area at most, so that the strips' logic does
not gather along it, where the nets that follow the channel have only M6
above the cells' own wiring; detailed placement, the clock tree and the
repairs are not limited there. The northeast keep-out of
96.6 x 100.7 um (15% of the width by 25% of the height) has a placement
blockage and routing obstructions on M1 to M7. Input stream pins are on the
west edge, output stream pins on the east edge, and AHB-Lite, clocks, resets
and test ports on the south edge. Top signals route on M1 to M7, and M8 and
M9 carry power only. The tile's abstract blocks M1 to M5 whole and leaves M6 open
between the tile's supply straps, so that top nets cross the tiles on M6
between the straps and on all of M7. Without this, every horizontal top net must
pass a 10 um channel, and global routing of the top overflows. The supply
straps are pin shapes only and not obstructions, because global routing takes
away the M7 capacity above every M6 obstruction of a macro and would close M7
over each strap row. The tiles stand on a step of 432 nm across, a whole
number of sites and of M5 tracks, and of 2.16 um up, a whole number of row
pairs and of M4 tracks, so that the tile pins lie on the top's tracks. The
memories stand on a step of 2.16 um for the same reason.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ccf_tile``
     - ``ccf_top``
   * - die (um)
     - 117.83 x 118.26
     - 643.84 x 402.84
   * - core utilization after routing
     - 58.9% in run C12 (8,058 of 13,681 um2, the flow's report)
     - not yet routed at this outline
   * - routing layers
     - M1 to M5 (M6 supply straps only)
     - M1 to M7, M8 and M9 for power

Power grid
----------

The tile has M1 and M2 rails, M5 straps 0.12 um wide at a 5.4 um pitch and M6
straps 0.288 um wide at a 5.4 um pitch, which are its supply pins. The static
drop limit of 3% is shared as 1% inside a tile and 2% (14 mV on each net) at
the top, counted from the top's M9 straps, which are its supply pins.

The top's grid is placed from the floorplan that the database holds. In the
strips and channels, M5 straps 0.12 um wide at a 2.7 um pitch feed the M1 and
M2 rails, and M6 and M7 straps 0.288 um wide at a 10.8 um pitch join them to
M8. M8 straps 1.6 um wide stand on the calibration memories' pitch of 10.8 um,
with a VDD and VSS pair across the middle of each of them. M9 straps 1.6 um
wide stand 40.96 um apart, a whole division of the span between the two memory
columns, with a pair over each column. Over each tile, three M7 straps a third
of the tile width apart (36.02 um) run from M8 down to the tile's M6 straps.
Over each memory, M5 straps 0.408 um wide at a 1.2 um pitch cross every M4
supply pin, and M6 straps (2.16 um pitch) and M7 straps (0.544 um wide, 1.6 um
pitch) rise to the M8 strap across it. Pitches are given for one net, and each
VDD strap has its VSS strap beside it.

In run W2 the top drew 132.3 mW at TT, 188.9 mA on each net. Each calibration
memory took 4.22 mW (6.02 mA), each grid memory 5.0 mW (7.14 mA) and each tile
3.06 mW (4.37 mA). The remaining 41.8 mW of the top's cells was spread over
the west strip (15.7 mW), the two row channels (13.3 mW), the east strip (8.4
mW), the column channels (2.6 mW), the south strip (1.1 mW) and the channel
crossings (0.7 mW). The densest region outside the memories is the row channel
between tile rows 0 and 1, with 2.16 mA between the M9 straps at x = 61.6 and
102.6 um. The memory figures rest on the kit's abstract memory model and are
estimates.

The sheet resistances are those that sign-off takes from the kit. The
technology LEF states none, so they come from the platform's layer table
(``setRC.tcl``, which the flow loads), taken at each layer's minimum width:
1.268 (M1), 0.832 (M2), 0.487 (M4), 0.463 (M5), 0.380 (M6) and 0.401 ohm per
square (M7). Sign-off counts M8 and M9 at 0.401 ohm per square as well. A cut
has 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7 and 6.3
ohm on V8.

In the hand model each strap is a line with an even load, fed at its crossings
with the layer above, which gives I R / 8 between two feeds and I R / 2 for an
end fed from one side. Sign-off draws a macro's current at fixed points. A
memory draws at the middle of each of its M4 pins, and a tile at the middle of
each of its M6 straps, under the middle one of its three M7 straps. The rows
for the M8 strap across a memory, a memory's M4 pins and the straps over a
tile follow these points, and the other rows take an even load. The measured
figure is the step on the layer along the worst path to a pin of each kind,
the worse of VDD and VSS, from ``tests/grid_drop.py`` on run F14 (sign-off on
the routed top of run E2c). Run F14 counted every tile at zero, so the tile
rows come from run F9 (sign-off on the routed top of run T8, with the same
grid and each tile at 1.515 mW), doubled to the 3.06 mW of run W2.

.. list-table:: Top grid against its share of 14 mV, currents of run W2, measured in run F14
   :header-rows: 1
   :widths: 30 9 9 14 10 14 9

   * - layer and where it carries most
     - width (um)
     - pitch (um)
     - current (mA)
     - hand model (mV)
     - measured (mV)
     - share (mV)
   * - M9, each strap
     - 1.6
     - 40.96
     - 12.6
     - 0 (pin)
     - 0
     - 0
   * - M8, row channel, between two M9 straps
     - 1.6
     - 10.8
     - 2.16
     - 2.8
     - 2.20
     - 3.0
   * - M8, over a tile, between two M9 straps
     - 1.6
     - 10.8
     - 0.44 at the middle M7 strap
     - 1.1
     - 0.78 (F9, doubled)
     - 3.0
   * - M8, over a calibration memory
     - 1.6
     - 10.8
     - 6.02
     - 1.2
     - 0.67
     - 3.0
   * - M7, row channel, from M8 down to M6 (1 to 2 um)
     - 0.288
     - 10.8
     - 0.57
     - 1.4
     - 0.72
     - 1.5
   * - M7, over a tile, between two M8 straps
     - 0.288
     - 36.02
     - 0.22 at each tile strap
     - 0.8
     - 1.02 (F9, doubled)
     - 1.5
   * - M7, over a calibration memory
     - 0.544
     - 1.6
     - 0.67
     - 0.4
     - 1.00
     - 1.0
   * - M6, row channel, between two M7 straps
     - 0.288
     - 10.8
     - 0.57
     - 1.0
     - 0.45
     - 1.5
   * - M6, over a calibration memory
     - 0.288
     - 2.16
     - 0.22
     - 0.1
     - 0.19
     - 0.5
   * - M5, row channel, 5.0 um from its M6 feed to the last cell row
     - 0.12
     - 2.7
     - 0.14
     - 1.3
     - 1.63
     - 2.0
   * - M5, over a calibration memory
     - 0.408
     - 1.2
     - 0.50
     - 0.1
     - 0.24
     - 0.5
   * - M4 pins of a calibration memory
     - 0.096
     - 0.768
     - 0.75 a pin
     - 1.1
     - 1.33
     - 2.0
   * - M6 straps of a tile
     - 0.288
     - 5.4
     - 0.22 a strap
     - 0.0
     - 0.04 (F9, doubled)
     - 1.0
   * - M1 and M2 rails
     - 0.018
     - 0.54
     - 0.050 (BUFx16f)
     - 3.8
     - 0.73
     - 4.0
   * - cuts V5 to V8, channel path
     -
     -
     - as above
     - 0.4
     - 0.38
     - 0.5
   * - cuts V2 to V4 at a rail
     -
     -
     - 0.050 (BUFx16f)
     - 1.0
     - 0.79
     - 1.0
   * - cuts V4 to V8, memory path
     -
     -
     - as above
     - 1.1
     - 1.02
     - 1.5
   * - cuts V6 to V8, tile path
     -
     -
     - as above
     - 0.2
     - 0.22 (F9, doubled)
     - 0.5

.. list-table:: Drop from the M9 straps along each path (mV)
   :header-rows: 1

   * - path
     - sum of shares
     - hand model
     - measured
   * - to a cell in a row channel
     - 13.5
     - 11.7
     - 6.39 (VSS, run F14)
   * - to a calibration memory pin
     - 8.5
     - 4.0
     - 3.37 (VDD, run F14)
   * - to a tile's M6 strap
     - 6.0
     - 2.1
     - 0.98 (VSS, run F9), about 2.0 doubled

M8 carries the most because a row channel, 9.72 um tall, holds one M8 strap
and one M6 strap of each net. That M8 strap therefore carries the channel's
whole current between two M9 straps. The path to a channel cell is the longest
and keeps 0.5 mV of the 14 mV unallotted. The grid memories draw 7.14 mA each,
but four M8 straps of each net cross each of them, and the worst memory pin of
run F14 is on a calibration memory.

No layer took more than its share in run F14. The M7 straps over the
calibration memories reached theirs (1.00 mV against 1.0 mV) and took more
than the hand model, because sign-off draws a memory's current at the middle
of its pins, so the straps next to that line carry most of it. M5 in the row
channel took 1.63 mV against 1.3 mV by hand, because the worst path ends in
the channel's top cell row, 5.0 um from the strap's feed, where the cells
within two M5 pitches draw 60 uA in run F14, a BUFx12 of the calibration data
clock tree among them. At the densest 10.8 um of that channel (0.88 mA in run
W2) the hand model gives 2.0 mV, the whole share. In run F9 the worst VDD path
ran 2.0 mV along an M6 strap in the same channel, which is more than its share
of 1.5 mV, while its M8 step was 0.8 mV, so M6 and M8 together stayed within
their 4.5 mV. With an even load over the tile, M7 over a tile would take 0.3
mV rather than 0.8 mV, and the tile's M6 straps 0.4 mV rather than none.

Sign-off's IR check on run F14 gave 0.88% (6.18 mV) on VDD and 0.91% (6.39 mV)
on VSS, against 2.0%. The script rebuilds the drop at each node from the run's
segment currents and the resistances of the same layout, and it agrees with
all 328,714 pin voltages of the solver within 0.0015 mV.

Sign-off of the top of run C2 (run F16), with each tile at its 3.06 mW over
the stream window, gave 0.89% (6.24 mV) on VDD and 0.97% (6.80 mV) on VSS.
There the script finds the worst paths at 6.24 and 6.80 mV to a channel cell,
3.37 and 3.33 mV to a memory pin and 1.85 and 1.98 mV to a tile's M6 strap,
so each path stays within its summed shares. On VDD 1.43 mV of the tile path
lies along the tile's own M6 strap, above that row's share of 1.0 mV, and on
VSS the M7 strap over tile 10 takes 1.02 mV of its 1.5 mV. Sign-off of the
top of run C3 (run F17) gave the same 0.89% and 0.97% at the same cell; the
script was not run on it.

M9 is the supply pin, and sign-off holds each strap at the supply over its
whole length. The chip's grid must therefore feed each strap along its length.
Fed at its two ends only, one strap (93 ohm over 373 um) would lose about 150
mV at the 12.6 mA of run W2.

The M1 and M2 rails have 27.9 ohm/um together, and a rail end fed from one
side loses about 3.8 mV under a BUFx16f (about 50 uA) at 2.7 um from its M5
strap, which sets the M5 pitch in the strips and channels. In run F4 the
memories' current reached their M4 pins only through the strips' 0.12 um M5
straps from M8 crossings 20 um apart, and the drop at the calibration memories
was 60 mV (8.64%). The core straps are kept out of the tiles on M5 and M6
while the grid is built, so that the tiles' free M6 tracks stay open to the
top's signals, and the vias between M6 and M7 and between M8 and M9 are given
cut pitches of 78 and 114 nm, which the deck's spacing rules require.

Power
-----

Power is taken from the sustained workload (``test=workload``), which streams
128 frames of 48 beats with one beat in every cycle. The run fails below 1000
accepted beats per 1000 cycles, and sign-off's gate-level runs pass it on
each level's final netlist (the top of run C3 in run F17, the tile of run C1
in its sign-off beside run C2), so the final netlists hold the rate too. The workload prints the
times of its first and last accepted beat (``stream_start_ns`` and
``stream_end_ns``), and ``signoff run`` averages power over that window, from
32,234 to 38,014 ns. Its power check simulates the final netlist without cell
delays at the signed-off periods and applies the activity to the routed
layout with extracted parasitics, and every pin is annotated at both levels
(166,058 pins at the tile and 228,916 at the top, run F17 and the tile's
sign-off beside run C2).
The tile's activity is that of tile 0 in the top's testbench. At the top each
tile counts with the tile's own total, and each memory with its Liberty view
plus 1.2 mW (64x28) or 2.0 mW (256x32). The Liberty view is the kit's
abstract memory model at one typical condition, so the memory rows are
estimates. The clock tree row holds the tree's buffers, and clock gates count
with their units. ``make power-units`` sums sign-off's per-instance power by
unit.

.. list-table:: Power at TT over the stream (mW), tile of run T5 (run W1) and top of run C3 (run F17)
   :header-rows: 1

   * - unit
     - total
     - leakage
   * - tile: capture
     - 1.066
     - 0.016
   * - tile: seeds
     - 0.293
     - 0.067
   * - tile: sums
     - 0.274
     - 0.044
   * - tile: pairing
     - 0.072
     - 0.027
   * - tile: record buffer and control
     - 0.040
     - 0.003
   * - tile: clock tree
     - 0.792
     - 0.007
   * - tile: repair and port buffers
     - 0.523
     - 0.004
   * - tile
     - 3.059
     - 0.168
   * - calibration memories (8)
     - 33.735
     - 1.031
   * - grid memories (4)
     - 20.001
     - 0.516
   * - tiles (12)
     - 36.713
     - 2.020
   * - input and calibration
     - 15.340
     - 0.104
   * - broadcast
     - 1.390
     - 0.002
   * - collection and correction
     - 5.217
     - 0.030
   * - output
     - 0.411
     - 0.003
   * - bus and registers
     - 0.156
     - 0.006
   * - stall and core reset
     - 0.008
     - 0.000
   * - top clock tree
     - 12.662
     - 0.008
   * - top repair, port and test control buffers
     - 6.935
     - 0.025
   * - top
     - 132.568
     - 3.746

.. list-table:: Tile power at SS over the stream (mW), tile of run T5 (run W3)
   :header-rows: 1

   * - unit
     - total
     - leakage
   * - capture
     - 0.989
     - 0.131
   * - seeds
     - 0.619
     - 0.425
   * - sums
     - 0.527
     - 0.338
   * - pairing
     - 0.214
     - 0.176
   * - record buffer and control
     - 0.054
     - 0.023
   * - clock tree
     - 0.702
     - 0.067
   * - repair and port buffers
     - 0.456
     - 0.042
   * - tile
     - 3.561
     - 1.202

At SS the tile's leakage is 7.2 times that at TT, and its dynamic power is
lower at the slow corner's 0.63 V.

.. list-table:: Top power at SS over the stream (mW), top of run C2 (run W4)
   :header-rows: 1

   * - unit
     - total
     - leakage
   * - calibration memories (8)
     - 33.732
     - 1.031
   * - grid memories (4)
     - 20.000
     - 0.516
   * - tiles (12), each at the figure above
     - 42.728
     - 14.424
   * - input and calibration
     - 13.349
     - 0.729
   * - broadcast
     - 1.151
     - 0.018
   * - collection and correction
     - 4.494
     - 0.242
   * - output
     - 0.363
     - 0.024
   * - bus and registers
     - 0.173
     - 0.050
   * - stall and core reset
     - 0.008
     - 0.001
   * - top clock tree
     - 10.376
     - 0.076
   * - top repair, port and test control buffers
     - 5.865
     - 0.233
   * - top
     - 132.237
     - 17.344

At SS the top's own cells take 35.8 mW against 42.1 mW at TT, and the tiles
6.0 mW more, so the total (132.24 mW) is within 0.3% of that at TT. The
memory rows hold the stated 1.2 and 2.0 mW each and are estimates.

The static IR drop over the same window is 0.24% on VDD and 0.26% on VSS at
the tile against its 1.0% (the tile's sign-off beside run C2), and 0.89% on
VDD and 0.97% on VSS at the top against its 2.0%, with every tile at its
windowed 3.06 mW (run F17).

Clock trees
-----------

Each level's tree is built on M4 and M5 (tile) or M4 to M7 (top) with LVT
buffers, and every clock-gate output gets its own subtree.

The tile's registers sit behind 52 clock gates, and only one register is
clocked from the ungated tree. The tree builder treats the gates as sinks of
its own tree and gives each gate's output a subtree of two to four levels,
whose insertion delay ranges from about 60 ps (32 registers) to 115 ps (432
registers) at the slow corner. It balances these subtrees against each other
only by whole BUFx12 delay buffers ahead of the gates, and a delay buffer is
often shared by gates of unequal depth. In run T3 the
registers were therefore clocked over a spread of 74 ps at the slow corner
and 43 ps at the fast corner, measured between the registers' mean early and
late arrivals.

After the tree is built, the registers of each gate, and each ungated
register, form a group, and each group's mean arrival is brought to a target
at the median group of the tile's registers. A late group takes its clock
from an earlier buffer up its own chain within 40 um of the gate, and the
delay buffers left without a load are removed. An early group gets BUFx4
stages ahead of its gate, about 24 ps each at the slow corner. The size of
each gate (ICGx1 to ICGx3) and of its last stage then trims the group's mean
at both corners. Timing repair follows, so that the data paths are repaired
against the balanced tree.

.. list-table:: Register clock spread of the tile (ps)
   :header-rows: 1

   * - tree
     - stage
     - slow
     - fast
   * - tree builder alone (run T3)
     - clock tree
     - 73.8
     - 42.7
   * - tree builder alone (run T3)
     - extracted
     - 74.0
     - 43.0
   * - balanced groups, on run T3's placement
     - clock tree
     - 27.6
     - 20.5
   * - balanced groups, on run T3's placement
     - global route
     - 30.4
     - 23.3

The routed tile of run T5 carries in its Liberty views, as the shortest and
longest clock tree paths of ``clk`` (rising edge), 215.4 and 255.9 ps at SS,
159.7 and 191.8 ps at TT, and 128.2 and 155.9 ps at FF. The top's tree
balances each tile at the midway of these paths.

At the top the tree builder would put the tiles and memories on its macro
tree, delay every register branch by the tiles' insertion delay and clock
the memories far from the flops that feed them. The clock pins of the tiles
and memories are therefore taken off before the tree is built, and they get
trees of their own: a root buffer beside the clock pin, a buffer under each
tile row and beside each memory column, and a buffer at each macro's clock
pin.

The legalizer moves a leaf buffer of the tree builder off the tiles into the
nearest channel, which need not be that of its registers. The registers of
each leaf driver at the top are therefore grouped within 25 um, and every
group but the one nearest the driver within 25 um, a register alone on the
driver's net included, gets a copy of the driver beside it,
fed from the driver's input, or a BUFx8 behind the driver where a copy would
stand far from the driver's source; a driver left with no load is removed.

The tree builder balances the clock gates' subtrees against the ungated
tree only by whole delay buffers ahead of each gate, and the subtrees of the
large gates are uneven, so the top's registers were clocked over a spread of
211 ps. After the tree is built, late branches give up delay buffers or take
their clock from an earlier buffer nearby, and early leaf buffers and single
early registers get BUFx4 stages, until every register lies within 25 ps of a
target at the 90th percentile of the leaves. Delay stages are then added
ahead of each macro's buffer, and its buffer is sized, so that the macro's
registers lie nearest the mean of the top's registers at the worse of SS and
FF. A memory counts its clock pin's arrival. A tile counts its pin arrival
plus the midway between the shortest and longest clock tree paths of its view,
and its registers reach half the spread between those paths further. A stage is taken as 24 ps at SS and scaled
to FF by the tile's own insertion delay.

The clock stage counts these stages on placement estimates. On the routed and
extracted top of run T8 the tiles' and memories' clock pins came 30 to 120 ps
earlier than those estimates (grid memory 0 at 514.5 ps against 633.3 ps),
while the registers' mean moved by 6 ps, and global-route parasitics gave
about half of that difference. A recount on global-route parasitics in the
route's repair session stopped the resizer (EST-0104, run T9). The stages are
therefore counted again after detailed routing, on extracted parasitics, in
the post-route repair (section Post-route repair).

.. list-table:: Clock arrival at SS on the top of run T8 (ps), estimated after the repair at global route and extracted after routing
   :header-rows: 1

   * - pin
     - placement estimate
     - global route
     - extracted
   * - registers' mean
     - 654.7
     - 645.7
     - 648.7
   * - tile 11
     - 416.2
     - 385.7
     - 338.3
   * - tile 0
     - 419.0
     - 408.2
     - 379.4
   * - grid memory 0
     - 633.3
     - 577.2
     - 514.5
   * - calibration memory 0
     - 643.3
     - 639.5
     - 583.7

Post-route repair
~~~~~~~~~~~~~~~~~

The top's routed database is repaired in three more rounds, as a stage of
the flow (``make ccf_top-eco``, ``flow/eco.tcl``), each on parasitics extracted
in a session of its own. The tile's is repaired in two rounds, the second on
the extraction of the first one's route, each with steps 4 to 7 below at
10 ps setup and hold margins and 10% slew and capacitance margins, without a
wire limit, and each routing again only the nets that it changes. The first
round of the top takes these steps:

1. The macro clock trees are counted again. Each tile and memory takes the
   number of delay stages, added ahead of its own clock buffer or taken out,
   that brings its registers nearest the mean of the top's registers at the
   worse of SS and FF, with the same stage delays and tile window as the clock
   stage. A stage stands beside the macro's buffer, so its wire is short.
2. The registers at ports are measured against the same mean. A register
   more than 30 ps from it at SS or FF is moved. A late one takes its clock
   from the earlier buffer of its own branch, below its clock gate and within
   80 um, that brings it nearest the mean, and an early one gets up to four
   BUFx4 delay stages of its own.
3. A register whose clock pin reads more than 60 ps of slew at SS
   (``ECO_CLOCK_SLEW``) gets a copy of its leaf driver beside it, fed from the
   driver's input, or a BUFx8 behind the driver where a copy would stretch by
   over 25 um an input net that feeds other cells too; a driver left with no
   load is removed. Every round of the top takes this step, and the tile's
   rounds do not.
4. ``repair_design`` with 20% slew and capacitance margins and the 150 um wire
   limit.
5. Setup repair by sizing only, with scan_en held low and a 20 ps margin
   (the resizer's buffering stops on routed nets, RSZ-0074), then hold repair
   with a 20 ps margin and scan_en free.
6. Legal placement of the new and resized cells, every other cell locked.
7. Global routing of the changed nets, then detailed routing of every signal
   net from its guides, and filler.

The registers at ports are those whose data input an input port reaches, or
whose output reaches an output port, through combinational cells, with the
clocks, ``scan_en`` and ``test_mode`` left out. The clock stage balances the
registers to a target at the 90th percentile of the leaves, on placement
estimates and at the slow corner only. On the top of run C7 the first flop of
scan chain 22 stood behind two delay stages and was 2.5 ps late at the slow
corner on those estimates, but 46.3 ps late at SS and 59.1 ps at FF on the
first extraction of the route, and sign-off read 55.2 ps at TT and 59.0 ps at
FF after the three rounds, against 47.05 ps allowed (5% of the period). On that
route the step moved 13 of 585 registers and expected the worst within 39.2 ps
of the mean, against 250 moved at a 15 ps limit.

The second round repeats them, without step 2, on the first round's extraction with a hold
margin of 10 ps, and after the setup sizing splits every wire longer than
151 um between a driver and a load on a path within the setup margin by a
BUFx12f at its middle, then sizes again. Below 151 um the resizer finds that
a buffer adds delay (RSZ-0065). Until run C9 the second round split from
40 um: on the top of C9 it split eight wires of 51.4 to 140.4 um on the path
from tile 8 to ``scan_out[16]``; its session read the path at +20.1 ps after
the splits and -82.7 ps before them, and the extraction of its route read
-189.4 ps, through 18 buffers of about 19 ps each. Its patch is small, so the unchanged
nets keep their wires, and only the changed nets are routed.

The third round repeats the second on the second round's extraction, without
the macro clock count, and holds each tile's clock pin to a setup uncertainty
35 ps above the clock's 28 ps (``flow/eco_tile_margin.sdc``). The repair times
a tile through its Liberty view, which carries none of the tile's own
derates, and its port budgets count from a register mean that sees only the
tiles' clock pins. Flat timing across both levels sees the tiles' flops, so
a path into a tile reads later there. On the top of run C2, whose repair had
two rounds, the test ports ``scan_in[16]`` and ``scan_in[21]`` into tiles 8
and 10 read 33.4 and 28.8 ps worse flat than in the repair's session: 22.4 and
17.6 ps inside the tile, and 11.0 ps of port budget (register mean 699.2 ps
flat against 688.2 ps). Both missed flat timing, by 13.9 and 3.0 ps. A pin's
uncertainty replaces its clock's for setup and hold alike, so the pin's hold
uncertainty is set to the clock's 8 ps.

On the top of run C2 the third round sized 16 cells and split the four
segments of the ``scan_in[21]`` path longer than 40 um, and routed 20 nets
again with 71,919 kept (run C3). Flat setup at SS then passed by 1.1 ps,
with the stall to every tile gate enable at +27.4 ps, and sign-off read
setup +20.2 ps and hold +10.0 ps (run F17).

On the routed top of run T9 the recount found the grid memories 117 to 131 ps
early at SS and 61 to 67 ps at FF, the calibration memories 45 to 60 ps at SS,
and the tiles between 15 ps late and 67 ps early; it added 50 stages and took
one out (run E2). After routing, sign-off read setup -2.1 ps on a single
endpoint, a test port into tile 10 whose routed segments of 142 and 115 um
sizing cannot shorten (run F11). On that round's extraction every memory
stood within 12.1 ps of its aim at SS and every tile within 15.9 ps at
either corner, and the second round added one stage, split four wires of
that path, and added three buffers for slew and one for hold (run E2c). Sign-off's slack, clocks
and electrical checks then passed, with setup +10.9 ps at SS and hold
+12.2 ps (run F12).

Nets that the repair adds carry no wire in its session, since a placement
estimate read ahead of the SPEF stops the resizer (EST-0104). A split was
expected to read worse there than it is, because the cut net keeps its
extracted network to the far load; on the top of run C9 it read 209.5 ps
better in the session than on the extraction of its route (above), so a
split's gain in the session is not taken as measured.

Routing only the changed nets, with every other net keeping its wires, was
tried first on the same patch of 732 cells, most of them hold buffers spread
over the die. After the router's first pass, which visits every window of the
die, 3,376 markers were left, against 18,732 when every signal net is routed
again, but the third pass stopped with DRT-1231 (a scan input without an
access point beside a new buffer, on a net that had kept its wires), and the
router's run then begins again from the start. The first round therefore
routes every signal net again from its guides. The second round's patch of 9
cells kept the wires of 71,794 nets and routed clean in 53 minutes; a DRT-1231
stop there takes the wires of the named nets too and starts the router again,
in a session of its own on the database that the stopped run wrote, at most
three runs in all (``flow/eco_route.tcl``). On the top of run C9 the second
round's first run stopped so at 40% of its first pass, and the run after it,
then in the same session, began with about twice the markers at each point
of that pass and kept 284 markers through 64 passes; the third round's
router, in a session of its own on that database, ended with none after
three passes. Both routes of run E2 ran
with two malloc arenas (``MALLOC_ARENA_MAX=2``), which may have slowed the
router (run T9's first route of the same top took 72 minutes without it), so
their times are not taken as the flow's.

Die outline at 58% tile utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's core is sized from its synthesized cell area, 7,077 um2 with the
exchange between tiles, grown by 1.117 for scan, the clock tree and repair
(the routed-to-synthesized ratio of the first routed tile, 6,639 against
5,942 um2 before the exchange), at 58% utilization. This gives a core of
13,629 um2, 116.75 um wide and 117.18 um tall (a whole number of row pairs),
and a tile of 117.83 x 118.26 um with the 0.54 um inset. The top follows
from the floorplan rules (10 um channels, 36 um west strip, 20 um south
strip, east strip of 15% of the width, 1.6:1) and the tile steps.

.. list-table::
   :header-rows: 1

   * - figure
     - before the exchange (run T4 floorplan)
     - with the exchange (CI floorplan of the top on the placed tile)
   * - tile (um)
     - 108.05 x 108.54
     - 117.83 x 118.26
   * - tile pitch across, up (um)
     - 117.94, 118.26
     - 127.87, 127.44
   * - die (um)
     - 598.81 x 374.76 (1.598:1)
     - 643.84 x 402.84 (1.598:1)
   * - die area (um2)
     - 224,410
     - 259,365

The die area goal for ``die_area_um2`` is 259,800 um2: the outline with the
exchange, 643.84 x 402.84 um at 58% tile utilization, with one row pair of
rounding in height. Before the exchange it was 224,800 um2.
The routed tile of run T3 filled 57.6% of its core.

RTL freeze
----------

The RTL was frozen at commit 14f1acc, which registers the table read data
beside the memories. From then on an RTL change needs a reason from a report,
a review or a failing test, named in its commit message. The current RTL is
that of commit 7404907. Since the freeze it has changed for two such reasons,
each with tests that fail on the RTL before the change: no port takes a
transfer while the logic behind it is in reset (section Resets), and each
S seed is paired over its whole window, across tile borders (section
Pairing).

Test plan
---------

The top-level testbench ``ccf_top_tb`` drives and reads the ports of
``ccf_top`` only. Output words are scored against the words that the
reference model writes for each case in ``tests/cases``, and register reads
against the values that the testbench wrote and the events that it counted
at the ports. Checkers on the ports hold the stream handshakes, the AHB-Lite
responses, the output framing and the stall's hold on the input, after the
note "systemverilog assertion". A run passes when neither they nor the RTL's
own assertions fail. Each run is one entry of the testbench's plusargs list
and is named after it.

That the RTL's own assertions are live in Verilator is shown apart from this
bench, by ``tests/overfill.py``: a unit bench around ``ccf_collect`` forces
the ready register of column 0's queue so that tile 0 pushes a third record
into the full two-entry queue, and the assertion that no record is
overwritten must fail; the same traffic without the force must fill the queue
to two records and pass. That bench reaches inside the unit, so it is no run
of ``ccf_top_tb``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``test=workload``
     - The workload case, 128 frames back to back with ``m_axis_tready``
       held high. Every beat must be accepted in the cycle after the one
       before, for at least 1,000 cycles, and the frame latency is held to
       its limit.
   * - ``test=random``
     - frames of random samples with random input gaps, thresholds written
       while the frame before streams
   * - ``test=backpressure``
     - ``m_axis_tready`` toggling, random, held low until the input stops,
       then bursty
   * - ``test=ahb``
     - register map, refused transfers, both tables, run control, and
       table and threshold accesses that meet a frame or the stall
   * - ``test=core_reset``
     - the case's core resets in mid-frame, then a core reset of 4 cycles
       stepped through every ``clk`` cycle of a ``FRAMES`` read, one of
       5 cycles through a table write, and one of 8 cycles at each beat of
       a frame that streams one beat every cycle
   * - ``test=bus_reset``
     - bus resets at random points of the case's stream, some during an
       access, and one that falls just after the address phase of a word
       write to ``THR_C``, ``THR_S``, ``CTRL``, a ``CAL`` word and a
       ``GRID`` word
   * - ``test=reset_min``
     - random traffic and register accesses interrupted by each reset alone
       and by both, at their minimum lengths; each reset stepped through a
       table write; the raw resets in test mode
   * - ``test=framing``
     - early, missing and late ``s_axis_tlast``
   * - ``test=review``
     - the frames of the design review findings, and a frame for each
       border tower of a tile and each neighbour of it outside the tile,
       which holds in every tile an S seed on that tower, a C seed on that
       neighbour and a weaker C seed inside the tile, frames in which every
       row triple of the pairing holds C seeds at both ends, once with each
       end larger, and C sums of 524,288 or more are paired in every quadrant
       and window row, with ``m_axis_tready`` toggling and then bursty
   * - ``test=insert_stall``
     - ``FRAMES`` read while frames end; the stall while zero beats are
       inserted; ``RUN`` cleared during insertion, during discarding and
       at random points of a stream
   * - ``test=reset_start``
     - Both resets at their minimum lengths from power-up, with every
       register and memory at a random value (plusargs
       ``+verilator+rand+reset+2 +verilator+seed+2``), then an access at
       each ``hclk`` edge after a core reset of 4 cycles.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - requirement
     - run
     - check
   * - core reset alone in mid-traffic
     - ``test=core_reset``, ``test=reset_min``
     - output scored across the reset, counters and frame numbers from 0
   * - bus reset alone in mid-traffic
     - ``test=bus_reset``, ``test=reset_min``
     - output scored through the resets
   * - both resets in mid-traffic
     - ``test=reset_min``
     - registers, tables and a scored stream afterwards
   * - access in the first cycle after a core reset
     - ``test=core_reset``, ``test=reset_min``, ``test=reset_start``
     - a write at ``hclk`` edge 1 or 2 ends with ERROR and the register
       stays at 0; ``test=reset_start`` steps the access over edges 1 to 9
   * - access in the first cycle after a bus reset
     - ``test=bus_reset``, ``test=reset_min``
     - a read ends OKAY with the register's or the table word's value
   * - access in the first cycle after both resets
     - ``test=reset_min``, ``test=reset_start``
     - a ``STATUS`` read ends OKAY with its value
   * - core reset of 4 cycles alone, from a random state
     - ``test=reset_min``
     - from random traffic, with a ``THR_C`` write in the first cycle
       after it
   * - bus reset of 8 cycles alone, from a random state
     - ``test=reset_min``
     - from random traffic
   * - both resets at their minimum lengths, from a random state
     - ``test=reset_min``, ``test=reset_start``
     - from random traffic, and from random power-up contents
   * - core reset of 4 cycles in each cycle of a transfer between clocks
     - ``test=reset_min``, ``test=core_reset``
     - every ``clk`` cycle of a table write, and of a ``FRAMES`` read
   * - bus reset of 8 cycles in each cycle of a transfer between clocks
     - ``test=reset_min``
     - every ``hclk`` cycle of a table write
   * - both resets at their minimum lengths in each cycle of a transfer
       between clocks
     - ``test=reset_min``
     - every ``clk`` cycle of a table write
   * - no beat accepted while the input unit is in reset
     - ``test=core_reset``, and the input stream checker in every run
     - a core reset of 8 cycles that falls while a beat is offered in
       every cycle, at each beat of a frame: ``s_axis_tready`` is 0 at
       every ``clk`` edge from the third after ``rst_n`` falls to the
       second after it rises
   * - no write taken while the bus side is in reset
     - ``test=bus_reset``
     - ``hresetn`` falls 0.5 ns after the edge that takes a write's
       address phase, and the master drives ``htrans`` IDLE and other data
       on ``hwdata``: the word keeps its value, and a read in the first
       cycle after the reset returns it with OKAY

Neither reset alone is applied from power-up contents. Until its own reset
has acted, the other side can start or answer a command of its power-up
state, so at power-up both resets are applied together. After power-up a
reset alone starts from the state that random traffic leaves.

The AHB-Lite slave's case arm for its two unused state codes can be reached
only from a power-up value. The seed of ``test=reset_start`` starts the state
register in one of them with the synchronized bus reset high, and the arm
returns it to IDLE at the first edge.
