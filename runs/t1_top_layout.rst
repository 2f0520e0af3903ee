Top to GDS
==========

The top was taken through its stages with ``make ccf_top-route`` and
``make ccf_top-gds`` at 8 threads, reading the routed tile's views. Six
attempts decided the present flow. Each is given with the tool's own lines
and the fix that followed. Figures are at SS with 5% derate and 28 ps of
setup uncertainty, from the flow's reports.

Clock tree with the tiles on the macro tree
-------------------------------------------

The tree builder put the twelve tile clock pins on its macro tree and then
balanced the register tree against it::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 406 delay buffers
    1488.89 source latency u_correct/g_bank[0].u_sram/address_q[0]$_DFF_P_/CLK ^

A string of 35 delay buffers ahead of the register tree put the top's flops
at up to 1.5 ns. The tiles and memories are now taken off the tree and get
trees of their own (specification, section Clock trees).

Memories on the register tree's leaves
--------------------------------------

Hung on the leaf net of the nearest ungated flop, the calibration memory was
clocked at 868 ps against 549 ps at the response register, and the
read-back path missed by 262 ps. In the next attempt, with the memories on
their own tree, the east column's group buffer drove an unbuffered net of
about 500 um::

    639.1  672.0 ^ macro_clock_group4/Y (BUFx12_ASAP7_75t_L)
    -375.5   slack (VIOLATED)   u_correct/g_bank[3].u_sram/u_ram/addr_in[3]

``repair_clock_nets -max_wire_length 100`` now buffers the macro trees before
delay stages align each macro with the mean of the top's registers (about
600 ps). Hold after repair then closed with 3,972 hold buffers, against the
15,567 that ran out of the buffer budget (``RSZ-0060``) before.

Table read-back across the die
------------------------------

After the tree the worst setup path ran from a calibration memory's
``rd_out`` to the response register (-55.3 ps), 240 ps of memory
clock-to-output and about 350 ps of wire and buffers across the die. The
table word is now registered beside the memories, and a table access takes
one more core cycle (RTL commit 14f1acc).

Tile pins off the top's tracks
------------------------------

Detailed routing stopped at pin access::

    [ERROR DRT-0073] No access point for g_tile\[0\].u_tile/bcast_beat[0] (ccf_tile).
    [WARNING DRT-0419] No routing tracks pass through the center of Term g_tile\[0\].u_tile/bcast_data[47]

The tiles stood on the site step (54 nm), so their pins, which lie on the
tile's own M5 tracks, were off the top's M5 tracks (48 nm pitch). The tiles
now stand on a 432 nm step.

Global routing over the tiles
-----------------------------

Global routing then ran extra iterations without end. A run with congestion
allowed gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2046833        438908           21.44%             6 /  1 / 48185
    M4             1856652        315073           16.97%             6 /  1 / 17360
    M6             1420652        147774           10.40%             8 /  1 / 6216
    Total         11040268       1702155           15.42%            24 / 13 / 78493
    comment: capacity:0 usage:1 overflow:1
    bbox = (170.4300, 175.5600) - (171.0000, 176.1300)

Usage was low, and the overflow lay in cells of zero capacity over the tiles.
The tile's abstract blocked M1 to M6 whole, so every horizontal top net had to
pass a channel of 10 um. The abstract now leaves the gaps between the tile's
M6 supply straps to the top.

Present run
-----------

The figures of the run that reached GDS are given in the runs table and the
run record of the top's sign-off.
