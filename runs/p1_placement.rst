Placement of both levels
========================

Both levels were taken through synthesis, floorplan, power grid, global
placement, repair and detailed placement at 941 ps (``make ccf_tile-place``,
then ``make ccf_top-place``, which first writes the tile's abstract from the
placed tile). Timing is at SS with the 5% derate, 28 ps of uncertainty and
ideal clocks. The top times each tile through the abstract's Liberty view,
which is an estimate written from the placed tile. Scan flops and clock
trees are not in yet.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ccf_tile``
     - ``ccf_top``
   * - die (um)
     - 111.9 x 112.3
     - 617.4 x 386.1 (1.60:1)
   * - placed cells (without taps)
     - 47,647
     - 56,802 and 24 macros
   * - utilization
     - 48%
     - 68% with macros
   * - SLVT share of cells
     - 24.3%
     - 21.2%
   * - WNS, TNS at global placement (ps)
     - +108.5, 0
     - -25.1, -114.5
   * - WNS, TNS after repair and detailed placement (ps)
     - +105.2, 0
     - -39.7, -164.8
   * - slew violations
     - 0
     - 25

Both levels are within 5% of the period (WNS no worse than -47 ps). The
tile is square rather than the planned 96 x 70 um, so that three rows of four
tiles, the strips and a 1.6:1 die fit together, and its 229 signal pins still
fit on the south edge at a 0.384 um pitch. Its utilization of 48% leaves the
growth from scan, the clock tree and repair inside the 58% target.

The worst top path is the I3 partial product of the calibration multiplier::

    u_calibrate/g_channel[0].g_lane[3].gain_q[9]  (CLK)            0.0
    u_calibrate/place12884/Y (BUFx10_ASAP7_75t_L)   fanout 14     197.6
    ...
    u_calibrate/g_channel[0].g_lane[3].partial_q[51]/D            930.0
    slack (VIOLATED)                                               -39.7

The gain register feeds fourteen partial-product rows through a buffer
chain. The next path (-17.6 ps) runs from a calibration memory's ``rd_out``
through the table read-back mux into the core's response register. Both are
RTL fixes for the next pass: a copy of the gain register per partial-product
group, and a register on the table read data in ``ccf_calibrate``.

Earlier top runs missed by up to 295 ps, because the functional SDC left
``scan_en`` and ``test_mode`` timed at full speed into every clock-gate test
pin and reset synchronizer across the die. The flow now runs its own mode,
which buffers these static nets and bounds them with written reasons, while
sign-off's ``func`` and ``shift`` modes hold them by case analysis.

What is still open:

- 14,700 top cells sit in the tile channels, and the 20 um south strip holds
  only about 650. Soft blockages over the channels split the collector
  between the strips and cost 420 ps, so they were taken out again. Region
  fences for the south-strip units and a taller south strip are the next
  step, with the die derived again.
- The top's own logic (56,802 placed cells) is 42% over its planned 40,000.
- Only the slow corner is loaded, and there is no hold repair.
- The cut pitches of the M6 to M9 stacks have not been checked by DRC.
