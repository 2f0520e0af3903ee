Khiva-CCF integration
=====================

Khiva-CCF is delivered as one hard macro, ``ccf_top``, in the ASAP7 kit. It
contains twelve ``ccf_tile`` macros and twelve memories, and it is placed on
the trigger ASIC as a single block, once per chip. The ports and registers
are described in the interface description, and the function in the
specification.

Figures that come from a layout are taken from the routed top of run C3
(commit 1e2bd7a) and the routed tile of run C1, and are printed by
``flow/integration_figures.py``. Apart from one margin below, they are those
of run C2, before the third round of the post-route repair.

Outline and keep-out
--------------------

The macro is a rectangle with its origin at the lower left corner. It is
delivered in orientation R0, and its pins assume that orientation: the input
stream faces west toward the link deframer, the output stream faces east
toward the event builder, and the bus, clocks, resets and test ports face
south.

The northeast corner is a keep-out for the chip's process monitor, 15% of
the width at the east edge by 25% of the height at the north edge. The macro
has no cell and no wiring on M1 to M7 inside it, and its abstract leaves it
open on those layers and on the threshold-voltage layers. The macro's own M8
and M9 supply straps cross it.

.. list-table::
   :header-rows: 1

   * - figure
     - run C3
   * - outline (um)
     - 598.806 x 374.760
   * - keep-out, x (um)
     - 508.985 to 598.806
   * - keep-out, y (um)
     - 281.070 to 374.760
   * - tile outline (um)
     - 108.054 x 108.540

Pins
----

All signal pins lie on the die edge, on M4 on the west and east edges and on
M5 on the south edge. The north edge has no pin. Positions are pin centres
along the edge, from the origin.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um, run C3)
   * - west
     - M4
     - ``s_axis_tdata[127:0]``, bit 0 lowest
     - y = 24.20 to 353.39
   * - west
     - M4
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - y = 355.98, 358.57, 361.16
   * - east
     - M4
     - ``m_axis_tdata[63:0]``, bit 0 lowest
     - y = 22.04 to 82.52
   * - east
     - M4
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - y = 83.48, 84.44, 85.40
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[24:0]``, bit 0 westmost
     - x = 45.32, 53.48, then 61.64 to 257.48
   * - south
     - M5
     - ``clk``, ``rst_n``
     - x = 268.09, 268.28
   * - south
     - M5
     - ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``htrans``, ``hwrite``,
       ``hsize``, ``hburst``, ``hprot``, ``haddr``, ``hwdata``, ``hrdata``,
       ``hreadyout``, ``hresp``, in this order
     - x = 271.79 to 436.43
   * - south
     - M5
     - ``scan_out[24:0]``, bit 0 westmost
     - x = 443.48 to 496.48
   * - top
     - M9
     - ``VDD``, ``VSS`` (section Supply)
     - straps across the height

Clocks
------

The macro has two clocks, which are asynchronous to each other. Every
crossing between them is synchronized inside the macro, so the chip may drive
them from unrelated sources. Every register inside is clocked on the rising
edge.

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - scan shift period
     - domain
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - core, tiles and memories
   * - ``hclk``
     - 4 ns (250 MHz)
     - 10 ns
     - AHB-Lite slave

The insertion delay is the delay from the clock pin to the macro's registers,
as the Liberty views give it (the shortest and longest clock tree paths of the
rising edge). The port budgets below count from the mean arrival at the
registers, so the chip's tree should reach the macro's clock pin about the
mean insertion delay ahead of the chip registers that exchange data with it.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps, run C3)
     - TT (ps, run C3)
     - FF (ps, run C3)
   * - ``clk``
     - 581 to 692, mean 637
     - 442 to 543, mean 493
     - 358 to 459, mean 408
   * - ``hclk``
     - 128 to 151, mean 140
     - 98 to 115, mean 107
     - 80 to 95, mean 87

Port budgets
------------

A budget is the part of the period that belongs to the chip. An input may
arrive up to its budget after the clock edge at the macro's registers (mean
arrival), and an output leaves the chip its budget before the next edge. Every
input is timed with a ``BUFx4_ASAP7_75t_L`` driving it and every output with
4 fF of load, and each minimum delay is 0. The hand-off SDC of each mode
holds these budgets against a named reference register, the one whose clock
arrival lies nearest the mean at SS, TT and FF together.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in);
       ``s_axis_tready`` (out)
     - ``clk``
     - 376
     - 4,000
   * - ``m_axis_tready`` (in); ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast`` (out)
     - ``clk``
     - 470
     - 4,000
   * - AHB-Lite inputs, ``hresetn``; ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - 1,800
     - 4,000
   * - ``rst_n``
     - ``clk``
     - at most 941 to its synchronizer, no hold check
     - 4,000
   * - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk``
     - 376.4
     - 4,000
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``hclk``
     - 1,600
     - 4,000

Resets
------

Both resets are active low, and each clears only its own domain
(specification, section Resets). Each passes a two-flop synchronizer of its
own clock. ``rst_n`` may change at any time, since only its delay to the
synchronizer is bounded, and ``hresetn`` is timed like the other AHB-Lite
inputs. While ``test_mode`` is 1 the synchronizers are bypassed and the raw
resets reach the registers.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
   * - ``rst_n``
     - ``clk``
     - 4 cycles
     - configuration, counters, pipeline, output FIFO; the memories keep
       their contents
   * - ``hresetn``
     - ``hclk``
     - 8 cycles (32 ns)
     - the AHB-Lite slave and its request

Scan
----

The macro has full scan with 25 chains. ``scan_en`` and ``test_mode`` must be
0 in functional mode and 1 for scan shift at 100 MHz. The scan flops have an
inverted output only, so the data inverts at every flop and a chain's output
is the inverse of its input when its length is odd.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops (run C3)
   * - c = 0 to 23
     - ``clk``
     - ``scan_in[c]`` to ``scan_out[c]``
     - 2,364, or 2,365 on chain 1, of which 193 or 194 are the top's and
       the rest tile c/2's chain c mod 2 (2,170 for even c, 2,171 for odd c)
   * - 24
     - ``hclk``
     - ``scan_in[24]`` to ``scan_out[24]``
     - 94

Supply
------

The macro has one supply pair, ``VDD`` and ``VSS``. Its pins are its M9
straps, which run across the height of the macro. The chip feeds them
on M9, with its own M9 straps continued onto the same tracks or with bumps
landed on them. The macro's M8 straps are internal and meet its M9 straps by
its own vias, so the chip's M8 stops at the macro's edge.

.. list-table::
   :header-rows: 1

   * - figure
     - run C3
   * - M9 strap width
     - 1.6 um
   * - ``VSS`` strap x (left edge)
     - 17.389 + 40.96 k um for k = 0 to 14
   * - ``VDD`` strap x (left edge)
     - 20.589 + 40.96 k um for k = 0 to 14
   * - ``VSS`` strap length
     - y = 0.600 to 373.689 um
   * - ``VDD`` strap length
     - y = 1.071 to 373.689 um

The static drop limit of 3% per rail is the macro's, counted from its M9
pins, and is shared as 1% inside each tile and 2% in the top's own grid.
Sign-off computes the macro's drop with every M9 strap held at the supply
along its whole length, so the chip must feed every strap along its length.
The chip's own drop up to the M9 pins comes on top of the macro's 3%.

Routing over the macro
----------------------

The chip must not route over the macro. M1 to M7 carry the macro's signals
and grid, M8 its grid, and M9 its supply pins. The abstract blocks M1 to M8
over the whole outline outside the keep-out and M9 outside the supply pins,
so the only chip wiring over the macro is its M9 straps on the macro's own.
Inside the keep-out the chip may place its process monitor and route it on
M1 to M7, from the north and east edges.

Hand-off views
--------------

``make handoff`` builds the set of each level under ``build/LEVEL/handoff/``.
The chip uses those of ``ccf_top``. The tile's set serves hierarchical
timing and layout checks of the top.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ccf_top.gds``
     - layout, with the tiles' layout merged
   * - ``ccf_top.lef``
     - abstract (sections Pins, Supply and Routing over the macro)
   * - ``ccf_top_SS.lib``, ``ccf_top_TT.lib``, ``ccf_top_FF.lib``
     - timing of the functional mode, each written in a session of its own
       corner
   * - ``ccf_top.v``
     - final netlist, with the tiles and memories as instances
   * - ``ccf_top.spef``
     - parasitics of the final layout, for SS, TT and FF
   * - ``ccf_top_func.sdc``, ``ccf_top_shift.sdc``
     - constraints of each mode as the timer holds them, with the reference
       register of every port budget named

The twelve memories are empty cells in the GDS, named ``fakeram7_64x28`` and
``fakeram7_256x32``, because the kit gives those memories an abstract and a
timing view but no layout. The kit has one extraction corner, so one SPEF
serves all three corners. The SDC files are plain SDC and are read with
``read_sdc`` after the netlist and SPEF.

Timing with the views
~~~~~~~~~~~~~~~~~~~~~

The Liberty views hold the functional mode only, with ``scan_en`` and
``test_mode`` at 0. Scan shift timing at the chip uses the netlist and SPEF.

The views check times the final layout at each view's own corner, without
derates, and holds every setup, hold and clock tree arc of the view to it
within 0.1 ps, and every clock-to-output arc within 0.1 ps plus the delay of
the wire from the output's last driver to its pin, which a Liberty table
cannot hold. On the top of run C3 the largest differences were 0.00 ps on
setup, hold and clock tree arcs and 6.2 to 6.7 ps on outputs, within their
wires' delays.

The views' arcs are written without the 5% derates. The chip's own derates
apply to the clock-to-output and clock tree arcs, which are delays, but not
to the setup and hold arcs of the inputs, and each output has one
clock-to-output table, the latest. The chip therefore adds the margins below
at the macro's ports, or times the macro from its netlist and SPEF. Each is
the most that the derates add inside the macro beyond the views, as found by
the views check (``make check-views-top``). They follow mostly from the
macro's clock insertion delay.

.. list-table::
   :header-rows: 1

   * - margin (ps, run C3)
     - SS
     - TT
     - FF
   * - setup of an input
     - 52.4
     - 41.0
     - 34.8
   * - hold of an input
     - 52.1
     - 41.4
     - 35.0
   * - hold at a chip register fed by an output, beyond the chip's 5%
       early derate of the view
     - 43.2
     - 30.6
     - 23.5

The setup and hold arcs also count the delay of the ``BUFx4_ASAP7_75t_L``
assumed at each input, which the chip's own driver then repeats. The view's
setup arc on ``rst_n`` follows from the bound on its path to the synchronizer
and is no setup relation, so the chip times ``rst_n`` as an asynchronous
input.
