Tile route to sign-off
======================

This is the base run of ``dfe_tile`` from the placed database to a routed GDS, its views and a
full sign-off run. The tile is 91.0 x 60.5 um, FF_TAPS is 3, and the flow ran with
``NUM_CORES=6``.

.. image:: dfe_tile_route.png
   :width: 600

The picture shows the cells in grey, signal wires on M5 in red and on M6 in blue, and the
clock tree in yellow. Supply wires and M1 to M4 are hidden. The pins are on the south edge.

Flow
----

After the scan enable tree and the clock tree (see the record on the tile clock tree), the
hook reads the functional SDC again with the tree built, so that every port budget counts
from the mean clock arrival at the tile's registers. It then repairs setup and hold at both
corners with a margin of 10 ps, because hold inside a tile reads 4 to 6 ps worse in flat
timing than in the tile alone. Global routing had no overflow and setup was met, so we went
on to detailed routing with the stock settings::

    Total           696252        164166           23.58%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

ASAP7 has no antenna rules, so the antenna repair had nothing to do. No ECO stage was needed.

We then repeated the whole run from synthesis with one ``make tile-handoff``. It took 27 min
39 s and gave a netlist identical to the first pass, so the database that was signed off is
what the Makefile builds from the checkout. The stage times below are those of the first pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - Time (min:s)
   * - detailed placement, ideal clocks
     - +1.6
     - +15.7
     - 3,016
     -
   * - clock tree and repair, placement parasitics
     - +10.8
     - +10.0
     -
     - 1:14
   * - global route and repair
     - +11.8
     - +9.7
     - 3,150
     - 2:09
   * - detailed route, fill, extraction, GDS
     - +11.5
     - +8.0
     - 3,128
     - 13:35
   * - views, both corners
     -
     -
     -
     - about 0:30
   * - sign-off run
     -
     -
     -
     - 5:54

Areas up to global routing count tap cells and those of the last row do not. The figures after
the tree are the flow's own, with both corners loaded in one session. The last row's come
from the sign-off run, one corner a session on extracted parasitics, and the flow's report of
the final database (``make tile-report``) gave the same values. The tree added 728 hold
buffers and global routing 28 more, most of them on the row bus inputs, whose minimum input
delay is 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS / TT / FF
     - +11.5 / +79.3 / +117.8 ps
     - 0
   * - hold slack, func and shift, FF / TT / SS
     - +8.0 / +16.3 / +33.3 ps
     - 0
   * - setup slack, shift, SS
     - +4.58 ns
     - 0
   * - mean clock arrival at the flops, SS / TT / FF
     - 161 / 118 / 94 ps
     - 250 ps at SS
   * - latest flop arrival at SS
     - 186 ps
     - 250 ps
   * - clock skew, port skew (sign-off)
     - 15.5 ps, 8.0 ps
     -
   * - worst clock pin slew at TT
     - 22.5 ps
     - 60 ps
   * - router violations, judged DRC markers
     - 0, 0
     - 0
   * - static IR drop
     - 0.22% (1.56 mV)
     - 0.5%
   * - power, tile workload
     - 9.37 mW
     -
   * - SLVT share of cells (own script)
     - 9.1%
     - 35%

The sign-off run ended with ``SIGNOFF PASS dfe_tile: 27 passed``. Its DRC ran on 36 of the
die's 70 windows and left 9,858 markers in 14 rules that stock blocks also break. The own scan
shift script passed on the final netlist for both chains (1,449 and 1,450 flops).

Hand-off
--------

``make tile-handoff`` writes the GDS, the netlist (``6_final.v``) and the SPEF
(``6_final.spef``) with the final stage, then the abstract LEF and a Liberty model for each
corner from the final database, each corner in an openroad session of its own and from a copy
of the functional SDC without ``set_driving_cell``. The models give a clock tree path of 134
to 163 ps at SS and 80 to 101 ps at FF.

Not checked
-----------

Flat timing across the top and the eight tiles has not been run, since the top is not
routed. The hold slack of 8.0 ps at FF is 2 ps under the flow's margin, which leaves about
2 ps for flat timing if the tile loses 6 ps there. Views written from a placed database have
ideal clocks, and their clock tree path (4.4 to 6.1 ns) is that of the unbuffered gated net,
so only the views from the routed database should be used to balance the top's tree.
