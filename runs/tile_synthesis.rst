Tile synthesis and FF_TAPS
==========================

The first synthesis of ``dfe_tile`` fixed the feedforward tap count and the tile outline. We
ran the tile's flow synthesis (``make tile-synth``, slow corner, speed-mapped, RVT first) once
with each allowed value of ``FF_TAPS``:

.. list-table::
   :header-rows: 1

   * - FF_TAPS
     - Cells
     - Flops
     - Cell area (um2)
   * - 3
     - 21,398
     - 2,899
     - 2,805
   * - 2
     - 16,376
     - 2,398
     - 2,167

The planned size is about 26,000 cells, so three taps come nearest, and ``FF_TAPS`` stays at
its default of 3. With the scan flops swapped in, the cells take 3,016 um2, and at 58%
utilization the outline is 91.044 x 60.480 um (5,506 um2) with a core of 88.884 x 58.320 um.
Placed timing at SS (ideal clocks, 5% OCV, 30 ps uncertainty) was +3.2 ps after global
placement and +1.6 ps after detailed placement, so no RTL change was needed.

The top synthesized to 22,213 cells against its estimate of 15,000, mostly in the reorder
and the adaptation. Both counts are within the specification's size limits.
