Khiva-CCF interface
===================

This document gives what is seen at the ports and registers of ``ccf_top``
and ``ccf_tile``. Times are in cycles of the clock named for each interface.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, at least 4 cycles
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - four towers per beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - register, held at 0 by the synchronized core reset
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of the external frame
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - one word per cluster
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - register
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - drives the output register's enable directly
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last word of a frame
   * - ``hclk``
     - in
     - 1
     -
     - bus clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - bus reset, active low, at least 8 cycles
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs; ``hburst`` and ``hprot`` are not used
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in[K-1:0]``, ``scan_out[K-1:0]``
     - in, out
     - ``K`` = 25
     -
     - scan chains; ``scan_out`` is tied low in the RTL

Input stream
~~~~~~~~~~~~

A beat is accepted at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. ``s_axis_tready`` is 0 from the second rising
edge of ``clk`` after ``rst_n`` falls until the reset ends, while the pipeline
is stalled, while the input unit inserts zero beats after an
early ``s_axis_tlast``, and at a frame boundary while ``RUN`` is 0. The zero
beats are inserted one in each cycle without stall, so after an early
``s_axis_tlast`` at index k, ``s_axis_tready`` is 0 for
4 x ``N_TILES`` - 1 - k cycles, longer by the cycles of stall, and then
follows ``RUN``. ``s_axis_tready`` rises one ``clk`` cycle after a write sets
``RUN``, unless the pipeline is stalled.

Output stream
~~~~~~~~~~~~~

A word moves at a rising edge of ``clk`` where ``m_axis_tvalid`` and
``m_axis_tready`` are both 1. ``m_axis_tvalid`` is 0 from the third rising
edge of ``clk`` after ``rst_n`` falls until the reset ends.
Once ``m_axis_tvalid`` is 1 the word and ``m_axis_tlast`` hold until the word
moves. The words of a frame leave in the order given in the specification
(section Collection), and frames leave in the order in which they were
accepted.

Tile ports
----------

The signal pins of ``ccf_tile`` are on its south edge, except the
neighbour ports, which lie on the edge that faces the neighbour (specification,
section Floorplan). Every input is registered inside the tile before use,
except ``stall``, which reaches the clock-gate enables directly, and
``clu_ready``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - ``bcast_valid``
     - in
     - 1
     - a calibrated beat is present
   * - ``bcast_frame``
     - in
     - 1
     - bank select (frame number bit 0)
   * - ``bcast_beat``
     - in
     - 6
     - beat index
   * - ``bcast_data``
     - in
     - 128
     - calibrated S and C of four towers
   * - ``thr_s``, ``thr_c``
     - in
     - 16 each
     - active thresholds, latched with beat 0
   * - ``tile_id``
     - in
     - 4
     - {R, C}, tied per instance at the top
   * - ``stall``
     - in
     - 1
     - freeze, from the central ``stall_q`` copy
   * - ``clu_valid``
     - out
     - 1
     - a record is present
   * - ``clu_ready``
     - in
     - 1
     - the collector takes the record
   * - ``clu_data``
     - out
     - 46
     - record (specification, section Records)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - scan chains; ``scan_out`` is tied low in the RTL
   * - ``north_seed``, ``north_sum``
     - out
     - 4, 4 x 20
     - C seed flags and C sums of own tower row 0, index = tower column
   * - ``south_seed``, ``south_sum``
     - out
     - 4, 4 x 20
     - the same for own tower row 3
   * - ``west_seed``, ``west_sum``
     - out
     - 4, 4 x 20
     - the same for own tower column 0, index = tower row
   * - ``east_seed``, ``east_sum``
     - out
     - 4, 4 x 20
     - the same for own tower column 3
   * - ``ring_north_seed``, ``ring_north_sum``
     - in
     - 6, 6 x 20
     - the tower row above the tile, index k = tower column k - 1
   * - ``ring_south_seed``, ``ring_south_sum``
     - in
     - 6, 6 x 20
     - the tower row below the tile, index k = tower column k - 1
   * - ``ring_west_seed``, ``ring_west_sum``
     - in
     - 4, 4 x 20
     - the tower column left of the tile, index = tower row
   * - ``ring_east_seed``, ``ring_east_sum``
     - in
     - 4, 4 x 20
     - the tower column right of the tile, index = tower row

A beat reaches the tile when ``bcast_valid`` is 1 and ``stall`` is 0 at a
rising edge. While ``stall`` is 1 the tile changes no register.

The top joins each neighbour input to the output of the tile that holds
those towers: ``ring_north`` of tile (R, C) takes ``south`` of tile
(R-1, C) at indices 1 to 4, ``south[3]`` of tile (R-1, C-1) at index 0 and
``south[0]`` of tile (R-1, C+1) at index 5, and ``ring_south`` takes
``north`` of the row below in the same way. ``ring_west`` takes ``east`` of
tile (R, C-1) and ``ring_east`` takes ``west`` of tile (R, C+1). An input
with no tile behind it is tied to 0. The outputs come straight from the
tile's second-stage C seed and C sum registers and hold from the edge that
loads them until the next frame loads them again.

Registers
---------

The registers are reached over AHB-Lite at word addresses. Only word
transfers (``hsize`` = 2) at aligned addresses are served. Any other size, an
unaligned address, an unmapped address, a write to a read-only register, or a
table access while the core is not idle ends with ERROR and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``
   * - 0x0004
     - ``STATUS``
     - RO
     -
     - bit 0 ``RUN``, bit 1 ``IDLE``, bit 2 ``STALL`` (``stall_q``),
       bits 15:8 ``N_TILES``
   * - 0x0008
     - ``THR_S``
     - RW
     - 0
     - bits 15:0 S threshold
   * - 0x000C
     - ``THR_C``
     - RW
     - 0
     - bits 15:0 C threshold
   * - 0x0010
     - ``FRAMES``
     - RO
     - 0
     - frames whose last beat was accepted or inserted
   * - 0x0014
     - ``CLUSTERS``
     - RO
     - 0
     - non-empty words written into the output FIFO
   * - 0x0018
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles with ``stall_q`` = 1
   * - 0x001C
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - early and missing ``s_axis_tlast``, one count each
   * - 0x1000 to 0x17FC
     - ``CAL``
     - RW, idle only
     - kept
     - 512 words; word n = (address - 0x1000) / 4 is bank n / 64, address
       n mod 64; bits 27:12 gain, bits 11:0 pedestal, bits 31:28 read 0
   * - 0x2000 to 0x2FFC
     - ``GRID``
     - RW, idle only
     - kept
     - 1024 words; word n = (address - 0x2000) / 4 is grid point
       i = n / 32, j = n mod 32; bits 15:0 energy, bits 31:16 emf

Counters are 32 bits, count from 0 after a core reset and wrap. Unused bits
of every register read 0, and a write ignores them.

Access timing
-------------

The AHB-Lite slave holds one request register. A transfer's address phase is
taken when ``hsel``, ``htrans[1]`` and ``hready`` are 1. The slave then holds
``hreadyout`` low through the data phase while the command crosses to the
core by a four-phase handshake and the response comes back. An OKAY response
ends with one cycle of ``hreadyout`` = 1 and ``hresp`` = 0, with read data on
``hrdata``. An ERROR response takes two cycles with ``hresp`` = 1, the first
with ``hreadyout`` = 0. IDLE and BUSY transfers get a zero-wait OKAY.

A read returns the register's value in the core cycle in which the core
carries out the command. A write takes effect in that cycle.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
memory or port, and the testbench run that checks it. Runs are named by
their plusargs, as in the specification (section Test plan). Edges of
``hclk`` are counted from the first rising edge after the named event.

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - case
     - outcome
     - test
   * - table access and a frame's calibration or grid read
     - They never meet. A table access is granted only while the core is
       idle, and the core stays idle through the access, because ``RUN``
       cannot be written while it runs and no beat is accepted at a frame
       boundary with ``RUN`` at 0. An access while ``RUN`` is 1 or a frame
       is in flight ends with ERROR and has no effect on the table.
     - ``test=ahb``; assertion ``table_only_idle`` in ``ccf_regs``
   * - table access while ``stall_q`` is 1 (output FIFO full,
       ``m_axis_tready`` low, core idle)
     - served at the addressed word; the words beside it keep their
       values
     - ``test=ahb``
   * - threshold write while a frame is in flight, running or frozen
     - OKAY, and ``THR_S`` or ``THR_C`` reads the new value at once. The
       frame keeps the thresholds it started with. A write carried out in
       the cycle in which beat 0 is accepted, or earlier, applies to that
       frame, and a later one from the next frame.
     - ``test=ahb`` (write while the frame is frozen), ``test=random``
       (writes while the frame before streams)
   * - ``RUN`` cleared in the middle of a frame
     - the frame's remaining beats are accepted, then ``s_axis_tready`` is
       0
     - ``test=ahb``
   * - ``RUN`` cleared at a frame boundary while beat 0 is offered
     - the order is free: the frame is accepted whole or not at all
     - ``test=insert_stall``
   * - ``RUN`` cleared while zero beats are inserted after an early
       ``s_axis_tlast``, also while the stall holds them
     - the inserted beats complete the frame, then ``s_axis_tready`` is 0
     - ``test=insert_stall``
   * - ``RUN`` cleared while beats are discarded after a missing
       ``s_axis_tlast``
     - beats through the next ``s_axis_tlast`` are accepted and discarded,
       then ``s_axis_tready`` is 0
     - ``test=insert_stall``
   * - stall while zero beats are inserted
     - insertion stops with the pipeline and goes on when the stall falls
     - ``test=insert_stall``
   * - counter read in the cycle of an increment
     - the value before the increment
     - ``test=insert_stall`` (``FRAMES`` while frames end back to back),
       ``test=ahb`` and ``test=backpressure`` (``STALL_CYCLES`` read twice
       during a stall)
   * - core reset while no access is pending
     - An access that starts during the core reset, or whose address phase
       falls on ``hclk`` edges 1 to 4 after ``rst_n`` rises, ends with ERROR
       and has no effect. From edge 7 on, accesses are served. At edges 5
       and 6 either outcome occurs, depending on the phase of the clocks.
       If ``hclk`` stops during the core reset, its edges count from the
       restart, and an access on edges 1 to 6 is served or ends with ERROR.
     - ``test=reset_start`` (edges 1 to 9), ``test=core_reset`` and
       ``test=reset_min`` (edge 1 or 2)
   * - core reset while an access is pending and before the slave has seen
       the acknowledge
     - ERROR; a table write may or may not have taken effect, and every
       register is at its reset value
     - ``test=core_reset``, ``test=reset_min``
   * - core reset after the slave has seen the acknowledge
     - the response taken before the reset (OKAY with the value read, or the
       ERROR decided before the reset)
     - ``test=core_reset``
   * - core reset and the streams
     - Beats accepted at the first two ``clk`` edges after ``rst_n`` falls
       are lost with their frame, and so are the frames in flight and the
       words in the output FIFO. No beat is accepted from the third edge
       on, while a word can still move at the first three edges. After the
       reset, frame numbers start again from 0 and the next beat starts a
       frame (specification, section Framing).
     - ``test=core_reset``, ``test=reset_min``
   * - bus reset while an access is pending
     - If ``hresetn`` is low at the first ``hclk`` edge after the address
       phase, the slave drops the access before its command reaches the
       core, and a write has no effect. If ``hresetn`` falls after that
       edge, the access is abandoned, the core finishes the command (a write
       takes effect) and nothing is returned. No address phase is taken
       while ``hresetn`` is low.
     - ``test=bus_reset``, ``test=reset_min``
   * - bus reset and the streams
     - no effect on the streams, and the core keeps its own state
     - ``test=bus_reset``
   * - both resets together
     - As each alone. An access that starts after ``hresetn`` rises is
       served when its address phase falls on ``hclk`` edge 7 or later after
       ``rst_n`` rises, which holds for the first access after both resets
       applied together at their minimum lengths.
     - ``test=reset_start`` (from power-up), ``test=reset_min``
   * - early ``s_axis_tlast``
     - one framing error; zero beats complete the frame
     - ``test=framing``
   * - missing ``s_axis_tlast``
     - one framing error; beats through the next ``s_axis_tlast`` are
       discarded
     - ``test=framing``
   * - ``s_axis_tlast`` late (at an index past the last beat)
     - as missing ``s_axis_tlast``
     - ``test=framing``
