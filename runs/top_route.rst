Top route to sign-off
=====================

This is the first run of ``dfe_top`` from global placement to a routed GDS and a full sign-off
run. The die is 423.36 x 211.68 um, with eight routed tiles and 13 memories, and every stage
ran with ``NUM_CORES=8``. The tiles are read from a copy of the routed tile's views
(``make top-tile-snapshot``), and the run was made with
``TOP_TILE_VIEWS=build/dfe_top/tile_views``.

.. image:: dfe_top_route.png
   :width: 700

The picture file was later replaced by a layout of the record "Top closure" (now the
``ecoC`` layout of the clean build at ``ba9be93``), drawn the same way. It shows the cells and memories in grey, signal wires on M6 in blue and on M7 in red,
and the clock tree in yellow. The tiles show as outlines above and below the spine, and
supply wires and M1 to M5 are hidden.

Flow
----

The clock tree is described in the record on the top clock tree. After it, the hook reads the
functional SDC again with the tree built and repairs setup and hold at both corners with a
margin of 10 ps. It inserted 2,474 hold buffers for 684 endpoints. Most of the 20 ns of hold
TNS was at the input row registers by the west edge, which missed by up to 76 ps, because
their 0 ps minimum input delay counts from the mean clock arrival.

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

The slew misses are buffers that placement put on the row and tap buses, which drive
several tiles over long M6 runs (``place11701`` drives ``row_data[93]`` to three tiles). The
flow's estimates kept them under the limit, and only the extracted wires show them over. The hold misses are a few scan paths into the history block that the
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

ECO on the routed top
---------------------

``make top-eco`` runs ``flow/dfe_top/eco.tcl`` on the routed database with the base run's
extracted parasitics at both corners. It takes the fillers out, repairs slew and capacitance
with a 10% margin and hold with a 5 ps margin, legalizes, removes the wires of every net
whose cells or pins changed, and routes those nets again before the fillers go back. The
result is the ``eco`` variant, which ``make signoff`` signs off
(``signoff run signoff/dfe_top.toml -D variant=eco``)::

    [INFO RSZ-0034] Found 250 slew violations.
    [INFO RSZ-0039] Resized 152 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 188 nets.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    [INFO FLW-0941] 443 nets rerouted after the repair
    [INFO DRT-0199]   Number of violations = 0.

The router visits the whole die in its first pass even for 443 nets, and with the sign-off
run of the base layout sharing the machine the ECO's detailed route took 35 minutes. The session then stopped with a Tcl
error after it had written its database, because the comment block of ``eco.tcl`` was
edited while it ran and the interpreter read the rest of the file at shifted offsets.
The fillers, the supply connection and the database had been written before the error, and
the sign-off's placement, grid, routing and LVS checks pass on that database, so it was
finished and streamed as it was.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - base
     - eco
   * - Setup slack, func at SS (ps)
     - +59.6
     - +80.6
   * - Hold slack, func at FF (ps)
     - -11.3
     - +5.2
   * - Pins over the 320 ps slew limit at SS
     - 170, worst 438.8 ps
     - 39, worst 353.4 ps
   * - Router violations
     - 0
     - 0
   * - DRC markers (190 of 946 windows)
     - 22
     - 22
   * - IR drop, VDD / VSS
     - 7.64% / 6.57%
     - 7.64% / 6.57%
   * - Cell area (um2)
     - 4,142
     - 4,147
   * - Clock latency / skew at the top's flops (ps)
     - 365 / 66
     - 365 / 64

The sign-off verdict of the ``eco`` variant is FAIL. Besides the open IR drop, DRC and slew
rows in ``signoff/pending``, the gate simulation of the final netlist failed one run from
one of its random starts::

    fail final/test=regs,seed=2: fails from seed3: BENCH FAIL at 763.7 ns: ACC_INDEX after reset: read 00000021 at 24, expected 00000000

The same bench passed on the base layout, and ``equiv`` proves the ECO netlist equal to the
synthesized one, so the random start decides whether this run fails. We have not found the
cause (the register-port reset record found it later). The run with ``--record`` wrote the top's rows into ``runs/signoff.csv``.

Own checks on the ECO database
------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``flat_timing.sh paths``
     - FAIL. Func met at both corners (enable +214.1 and +189.6 ps, row bus +68.6 and
       +1.0 ps, tap bus +165.3 and +47.1 ps, returns at least +17.2 ps). The shift sessions
       have no path across the tile edge, as on the base run.
   * - ``flat_timing.sh clock``
     - PASS. Latest flop 438.8 ps (460.7 derated) against 595, skew 90.6 ps against 100.
   * - ``m7_tracks.py``
     - PASS. 2,205 of 6,615 M7 tracks reserved, none used, 726 signal shapes on M7.
   * - ``vt_share.py``
     - PASS. 1,376 SLVT cells of 30,085 (4.6%).

The top scan shift ran on the base layout's netlist with the routed tile's netlist
(``scan_shift.sh top``, 44 minutes in Icarus) and passed every chain::

    chain 18: 1171 flops, inverting, 1761 bits checked, 0 wrong
    chain 19: 1171 flops, inverting, 1761 bits checked, 0 wrong
    chain 20: 76 flops, not inverting, 2856 bits checked, 0 wrong
    SCAN PASS

It was not run on the ECO netlist, and the four-state run covers the RTL only.

A second round
--------------

To see whether another round would clear the slew, the same ``eco.tcl`` ran once more by
hand on the ``eco`` database with its own extraction (variant ``eco2``, not built by the
Makefile). It resized 10 cells, added 2 buffers and rerouted 40 nets, which took the slew
misses from 39 pins to 29, worst 334.0 ps, with setup at +80.6 ps and hold at +5.2 ps. Only
the placement, routing, slack and electrical checks were run on it, and ``eco`` stays the
signed-off variant. A repair that resizes the cells on already-routed wires gains little per
round here, so these drivers want a fix before routing.

What is left
------------

The IR drop and the V7 markers both need a change of the power grid and a new run from the
floorplan. Of the 39 slew misses left in ``eco``, 35 are placement buffers on the row bus (31) and the
tap bus (4), and a rule that gives these buses stronger drivers or shorter branches at
placement should clear them. The row bus holds by only 1.0 ps at FF in flat timing, which the tile's Liberty
does not show, so any faster row bus driver needs a flat hold check before it is kept.
