Runs
====

Each row is one run that decided something. Runs S1 and P1 were made from
the RTL, constraints and flow of commit f176d57. Figures are at SS (0.63 V,
100 C) with the 941 ps clock, 28 ps of setup uncertainty and 5% derate, with
ideal clocks, since no clock tree is built yet. Hold, overflow and DRC need a
clock tree and routing and were not run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - ``ccf_tile``
     - synthesis
     -
     -
     - not run
     - not run
     - not run
     - 5,942 (47,897 cells)
     - `Cell counts and N_TILES <s1_cell_counts.rst>`_
   * - S1
     - ``ccf_top``
     - synthesis
     -
     -
     - not run
     - not run
     - not run
     - 6,591 own (54,830 own cells)
     - `Cell counts and N_TILES <s1_cell_counts.rst>`_
   * - P1
     - ``ccf_tile``
     - detailed placement
     - +105.2
     - 0
     - not run
     - not run
     - not run
     - 5,891 cells, 48% of 12,332 core
     - `Placement of both levels <p1_placement.rst>`_
   * - P1
     - ``ccf_top``
     - detailed placement
     - -39.7
     - -164.8
     - not run
     - not run
     - not run
     - 160,277 with macros, 68%
     - `Placement of both levels <p1_placement.rst>`_
   * - B1
     - ``ccf_top``, ``ccf_tile``
     - RTL bench
     -
     -
     -
     -
     -
     -
     - `Testbench and mutants <b1_bench.rst>`_

The pictures ``ccf_top_place.png`` and ``ccf_tile_place.png`` are made by
``make pictures`` (``flow/layout_boxes.py`` and ``flow/layout_image.py``) from
the placed databases of run P1.
