Tile of release 2.0
===================

The tile was built at ``838003a`` with ``make tile-handoff`` (``NUM_CORES=6``) and signed off
with ``signoff run signoff/dfe_tile.toml``: SIGNOFF PASS, 27 checks, with the record renewed
(``--record``). It holds the ten bank clock gates below the root gate, the minimum port budgets
of the run record "Tile budgets from flat arrivals", ten spare cell clusters, and scan chains
that keep the flops of one clock gate together.

Two earlier builds of the same day decided two changes:

- The first build stitched the chains by location alone, and 223 of its 262 hold buffers sat on
  scan inputs where a chain stepped between a gated bank and the root clock. A scan path is a
  bare wire, so even the 10 to 20 ps between the two kinds of leaves needs a buffer. The
  chains now take the flops behind each clock net in turn, and the count after global route
  fell to 45.
- The floorplan sized the die from the synthesized netlist at 58%, so the smaller netlist gave
  an 87.804 x 58.320 um die. The outline is now the frozen one, 91.044 x 60.480 um, and the
  floorplan check fails any other (it did on that build). The 2.0 netlist fills 54.0% of the
  core with its scan flops in place.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.2
     - Release 2.0
   * - synthesized cells
     - 21,398
     - 18,787
   * - placed cells (``unit_cells.py final``)
     - 22,140
     - 19,488, 210 of them spare cells
   * - hold buffers
     - 756
     - 33 (25 on ``tap_data``, 5 between flops, 2 on ``rst``, 1 on ``row_data``)
   * - cell area
     - 3,128.0 um2
     - 2,933.4 um2
   * - wire length
     - 96,591 um
     - 83,959 um
   * - setup at SS, hold at FF
     - +11.5 ps, +8.0 ps
     - +30.7 ps, +7.4 ps
   * - ``power_mw`` (run ``tile_all``, TT)
     - 9.374
     - 7.701, goal at most 8.0

The layout picture is ``runs/dfe_tile_route.png``. The own checks on this tile and its
workload power come with the top.
