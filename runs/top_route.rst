Top route to sign-off
=====================

This is the first run of ``dfe_top`` from global placement to a routed GDS and a full sign-off
run. The die is 423.36 x 211.68 um, with eight routed tiles and 13 memories, and every stage
ran with ``NUM_CORES=8``. The tiles are read from a copy of the routed tile's views
(``make top-tile-snapshot``), and the run was made with
``TOP_TILE_VIEWS=build/dfe_top/tile_views``.

.. image:: dfe_top_route.png
   :width: 700

The picture shows the cells and memories in grey, signal wires on M6 in blue and on M7 in red,
and the clock tree in yellow. The tiles show as outlines above and below the spine, and
supply wires and M1 to M5 are hidden.

Flow
----

The clock tree is described in the record on the top clock tree. After it, the hook reads the
functional SDC again with the tree built and repairs setup and hold at both corners with a
margin of 10 ps. It inserted 2,474 hold buffers, most of them on the 384 input row bits at the
west edge, whose 0 ps minimum input delay counts from the mean clock arrival.

Global routing kept the platform's layer derates and the 10% derate on M6
(``flow/dfe_top/fastroute.tcl``). The first pass overflowed over the east edge of the history
macro and along the south channel, and the router's extra iterations removed all of it::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          6480627       1137256           17.55%             0 /  0 /  0

The repair after global routing found no setup miss with the 10 ps margin and fixed 548 hold
endpoints with 1,537 more buffers, most of them on memory write data, since the reorder
memories are clocked only 46 ps ahead of the leaves. Detailed routing took 32 minutes and
left no violation::

    [INFO DRT-0199]   Number of violations = 9083.
    [INFO DRT-0199]   Number of violations = 1009.
    [INFO DRT-0199]   Number of violations = 0.

The reserved M7 tracks stayed free (``scripts/m7_tracks.py`` on the routed database)::

    2205 of 6615 M7 tracks reserved, each 0.032 um wide
    711 signal shapes on M7 in 31483 routed nets
    M7 TRACKS PASS

Sign-off of the base run
------------------------

The full run (``signoff run signoff/dfe_top.toml``) took 24 minutes and failed on six checks.
Timing is met for setup in both modes at every corner, the clock passes, and routing, LVS,
equivalence, crossings, gate simulation and power pass::

    FAIL  slack        30 of 36 items passed
            fail hold/func/FF: -0.011262 ns (at least 0), sample_data[217]$_DFF_P_/QN to u_adapt.u_history.square[14]$_DFF_P_/SI; 8 of 14483 endpoints miss, by 0.03024 ns in all
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 170 pins over; worst place11701/Y 0.4388 ns (at most 0.32), place11903/Y 0.4286 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.6429 % (at most 2.5), 53.5 mV at u_reorder.g_macro[4].u_ram.u_macro (399.172, 123.792)
            fail drop/VSS: 6.5709 % (at most 2.5), 46 mV at u_input_buffer.g_macro[4].u_ram.u_macro (42.532, 123.408)
    FAIL  drc          3 of 4 items passed
            fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (391.76, 1.22) in dfe_top, ...
    FAIL  structure    5 of 6 items passed
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[28], ...

The slew misses are the row bus buffers that placement put in, each driving three tiles over
about 100 um of M6. The flow's estimates kept them under the limit, and only the extracted
wires show them over. The hold misses are a few scan paths into the history block that the
repair after global routing left. Both are repaired in the ECO below.

The six unread inputs are the ignored address bits [1:0] and data bits [31:28] of the
register port, as the interface description says, so they are now listed under ``[[allow]]``
with that reason.

The drop is in the power grid, not in the routing. Of the 42,335 VDD pins over 2.5%, all but a
handful lie at the two spine ends (x below 75 um and above 325 um), where the 4 mW memories
of the input buffer and the reorder and the logic beside them hang on the spine's
half-density M6 straps. The DRC markers are M7 to M8 grid vias under the outermost M8 straps,
1.2 um from the south and north die edges. Both need a change of ``flow/dfe_top/pdn.tcl`` and
a new run from the floorplan, which did not fit in this run, so they stand in
``signoff/pending``. The deck checked 190 of the die's 946 windows, so the via count over the
whole die is larger.

Own checks on the base run
--------------------------

``scripts/flat_timing.sh`` reads both netlists with the top's and the tile's SPEF::

    mode   corner check  group          endpoints   slack (ps)
    func   SS     setup  enable                 8        211.9
    func   SS     setup  row_bus             3344         48.0
    func   SS     setup  tap_bus             3072        163.2
    func   SS     setup  soft_return          168        337.9
    func   SS     setup  sample_return        232        445.4
    func   FF     hold   enable                 8        190.3
    func   FF     hold   row_bus             3344          1.5
    func   FF     hold   tap_bus             3072         47.9
    func   FF     hold   soft_return          168         15.4
    func   FF     hold   sample_return        232         18.5
    shift  SS     setup  scan_in                0      no path
    FLAT TIMING FAIL

The enable and broadcast paths are met at both corners in func. The shift sessions fail
because OpenSTA passes no rising edge through the tiles' root gates while ``scan_enable``
holds them open, so the scan paths across the tile edge have no timed path. The row bus
holds by only 1.5 ps at FF.

The clock check (``flat_timing.sh clock``) passes, with the tile flops between 362 and 438 ps
and the top's between 346 and 414 ps::

    latest     438.0 ps at u_tile3/lane[3].feedback_product[64]$_SDFFE_PP0P_/CLK, limit 595 (459.9 derated)
    earliest   345.7 ps at u_reorder.out_row[95]$_DFF_P_/CLK
    skew        92.3 ps across tiles and top, limit 100
    CLOCK CHECK PASS

``scripts/vt_share.py`` on the final database counts 1,375 SLVT cells of 30,044 (4.6%, VT
SHARE PASS).
