Latacunga-DFE integration
=========================

``dfe_top`` equalizes one digital subcarrier of a coherent receiver on ASAP7 at 1.0 GHz, in a
block of 423.36 x 211.68 um. Rows of 16 symbols come in on the west edge from carrier
recovery, eight hardened ``dfe_tile`` instances above and below an east-west spine of 13
memory macros equalize them, and rows of soft values leave on the east edge for the SD-FEC
demapper. The register port, clocks, resets and scan are on the south edge, the block routes
its signals on M1 to M7, and M8 and M9 carry its power grid.

Measured figures are kept in the tables below, each with the run that gave it, and are not
repeated in the text. The top's layout figures come from the ``eco`` variant of the clean
build at ``17d19e4`` in the run record "Top closure", which gives SIGNOFF PASS at both levels
with every own check passing, unless a row names an earlier build. The pin table was read from
an earlier layout ("Top route to sign-off") whose pin script is unchanged. A figure that no
run has recorded is marked as not measured.

Release 2.0
-----------

Release 2.0 is a power and area revision (specification, section Release 2.0), in progress on
main. Its sixth build gives SIGNOFF PASS at both levels (run record "Top of release 2.0, first
builds", section Sixth build), but no ``make signoff`` from an empty ``build/`` has yet run its
files to the end, so its views are not released. For the chip team it changes the following:

- The pins, their order, the outline of both levels, the clocks, the locked limits and the
  function are those of release 1.2. ``LOW_WATER`` comes from the RTL, not from an ECO.
- Register banks that load rarely, and every memory clock pin, sit behind clock gates. Scan
  shift (``scan_enable`` high) opens every gate, so every flop shifts. The chains keep the
  flops behind one gate together, so their order and lengths differ from release 1.2, and
  the scan patterns must be generated again.
- The tile's inputs carry minimum delays (section Port budgets). A chip that builds its own
  tile array must deliver each tile input no earlier than its minimum after the mean clock
  arrival at the tile's registers at FF. The tile's fast Liberty view carries each minimum as
  a floor on the input's hold requirement (the mean arrival plus the budget, 145.5 ps after
  the clock pin for ``row_data`` in the tile of release 2.0), so a hold repair against the
  view keeps to the budget. The top's own port budgets do not change.
- Both levels carry spare cells for metal-only changes (section Spare cells).
- From the eighth build on, the input buffer keeps every row of input that runs up to
  21 - ``START_ROWS`` rows ahead of the nominal pattern at any phase (interface description,
  section Input rows). Before, one row could be dropped at that margin.
- From the eighth build on, the shift SDCs time ``scan_enable`` (section Clocks), and the top
  delays it ahead of its port buffer by three hold buffers, 151 ps at FF for a falling edge in
  the sign-off run of the eighth build's routed base.
- The top's clock tree has more delay buffers and taps after its routed ECO (specification,
  section Clock tree): on the sixth build the flat insertion is 562.2 ps at most and the skew
  89.0 ps, against 488.8 and 74.1 ps in release 1.2, both within the 595 and 100 ps limits.

Release 1.2
-----------

Release 1.2 adds one register to the top, ``LOW_WATER`` at 0x30 (interface description), as
a functional ECO on the routed top of release 1.1 (run record "Low-water ECO"). For the chip
team this changes the following:

- The top's GDS, netlist, SPEF and Liberty are new. The pins, their order and the outline, the
  power grid and the clock tree's placement are those of release 1.1, and the ECO moved none of
  release 1.1's cells. It removed 240 cells of the old read multiplexer and added the new
  cones, eight flops and their repair buffers.
- The four ``clk`` scan chains of the top (``scan_in[19:16]``) are each two flops longer, 1,173
  or 1,174 flops, so the scan patterns of those chains must be generated again. The tile's
  chains and the ``reg_clk`` chain are unchanged.
- The tile does not change. Its GDS, netlist, LEF, Liberty and SPEF in the release 1.2
  hand-off are the files of release 1.1.
- No port, clock, reset or timing constraint changes, and the SDCs are the same files.

Pins
----

``flow/dfe_top/pins.tcl`` places the pins from the tile outline. The row buses sit on the
west and east edges within the height of the spine, in bit order from the south, so that a
neighbour's bus can abut without crossing. The south edge has pins only in the five gaps
beside the south tiles, whose M1 to M6 are blocked, and the pins keep 1 um from a tile
corner. ``clk`` is placed on the M5 track nearest the middle of the south edge, below the
clock root. The north edge has no pins. Pins on the west and east edges are on M4 and pins on
the south edge on M5.

The table is read from the ``eco`` database (``6_final.odb``) of "Top route to sign-off".
The pins are 0.024 um wide and reach 0.084 um into the die (``clk`` 0.192 um), on a
0.096 um pitch within each group. The south groups are in the order that the pin placer
chose, which the LEF gives bit by bit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span (um)
     - Order
   * - west
     - ``in_row[383:0]``, ``in_valid``
     - M4
     - y 87.468 to 124.332
     - ``in_row[0]`` southmost, ``in_valid`` last
   * - east
     - ``out_row[319:0]``, ``out_valid``
     - M4
     - y 90.444 to 121.164
     - ``out_row[0]`` southmost, ``out_valid`` last
   * - south, west corner
     - ``scan_in[20:0]``, ``scan_enable``
     - M5
     - x 1.068 to 10.572
     - ``scan_in[20:16]`` at 1.068 to 1.452, the rest from 9.036
   * - south, between tiles 4 and 5
     - ``reg_wdata[31:0]``
     - M5
     - x 103.788 to 113.580
     - the unread bits [31:28] at 103.788 to 104.076
   * - south, centre
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_ack``, ``reg_addr[7:0]``
     - M5
     - x 206.700 to 212.268
     - ``clk`` at 211.692, the unread ``reg_addr[1:0]`` at 206.700 and 206.796
   * - south, between tiles 6 and 7
     - ``reg_rdata[31:0]``
     - M5
     - x 309.708 to 312.684
     - placer's order
   * - south, east corner
     - ``scan_out[20:0]``
     - M5
     - x 412.716 to 414.636
     - placer's order
   * - north
     - none
     -
     -
     -

The supply is fed at bumps on M9, as the power section below describes, and the supply pins
of the abstract are covered under the limits of the views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
     - Relation
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
     -
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps
     - asynchronous to ``clk`` in both modes

In ``shift`` both clocks run at 100 MHz, and in functional operation ``scan_enable`` must be
held low. The shift constraints time ``scan_enable`` on both clocks against its 4.5 ns budget,
to the SE pin of every scan flop and the test enable of every clock gate, and the functional
ones hold it at 0. It must therefore change only while ``clk`` is stopped or runs at the
100 MHz shift rate, never while ``clk`` runs at 1.0 GHz, since a bank's clock gate latches it
ahead of the bank's flops.

``clk`` rises from its pin to the centre of the spine, and a balanced trunk feeds the eight
tile clock pins, the top's register groups and the memory clock pins. The specification
allows at most 595 ps from the ``clk`` pin to any flop, tiles included, and 100 ps of skew
across tiles and top. A tile's root gate and tree may take 250 ps, so the plan gives the
tile pins about 345 ps. The tree builder balances the tile pins on the clock tree path in the
tile's Liberty instead, which puts them earlier, and the memory clock pins are tapped 60 to
80 ps ahead of the register leaves for hold at the memories' write pins. The current scripts
drive each tile clock pin from a buffer beside it, and the clock pins of both levels must see
at most 100 ps at SS (``set_max_transition -clock_path 100`` in each SDC).

What the chip must deliver at ``clk`` and ``reg_clk``:

- An edge at least as fast as a ``BUFx4_ASAP7_75t_L`` driving the pin gives, since the top is
  signed off with that driving cell on all inputs, clocks included.
- At most 100 ps at the pin at SS, the clock path limit of the SDC. The project's clock check
  judges the pins of the tree but not the ports, so the edge at the pin is the chip's to
  keep.
- A clock arrival at ``clk`` earlier than at the neighbours' registers by the top's insertion
  delay (the clock tree path of ``clk`` in the top's Liberty). The neighbours then switch at
  the mean arrival at the top's registers, which is the reference of the port budgets.

``reg_clk`` needs no phase relation to ``clk``. In ``shift`` the two clocks come from separate
tester pins and are timed as unrelated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned or limit
     - Measured
     - Run
   * - ``clk`` at the top's port registers, mean at SS / TT / FF
     - at most 595 ps at any flop
     - 443 / 337 / 279 ps
     - Top closure, clean build at ``17d19e4`` (sign-off, clocks)
   * - skew among the top's own registers at SS
     - within the 100 ps across tiles and top
     - 67.6 ps
     - Top closure, clean build at ``17d19e4`` (sign-off)
   * - ``clk`` at all flops, tiles and top, flat at SS
     - 595 ps, skew 100 ps
     - latest 489.0 ps, skew 74.2 ps
     - Top closure, clean build at ``17d19e4`` (``flat_timing.sh clock``)
   * - ``reg_clk`` at its registers, mean at SS / TT / FF
     -
     - port registers 82.6 / 62.9 / 52.0 ps
     - Top closure, clean build at ``17d19e4`` (sign-off, clocks)
   * - worst clock pin slew inside the top at TT
     - 60 ps (sign-off)
     - 45.6 ps, 0 of 4,761 register clock pins over
     - Top closure, clean build at ``17d19e4`` (sign-off)
   * - ``clk`` at the tile clock pins, SS, placement parasitics
     - about 345 ps
     - 250.5 to 276.4 ps
     - Top clock tree
   * - edge at the tile clock pins at SS
     - at most 100 ps, and the tile's views assume 15 ps
     - not read for the tile pins alone. No pin of the tree, the tile pins among them, is
       over 100 ps: worst 88.8 ps at SS and 76.2 ps at FF, of 34,571 clock tree pins.
     - Top closure, clean build at ``17d19e4`` (``flat_timing.sh clock``)
   * - memory clock pins ahead of the mean register leaf, SS, placement parasitics
     - 60 to 80 ps
     - 46.1 to 75.6 ps
     - Top clock tree
   * - clock tree path of ``dfe_tile`` in its Liberty, SS / FF
     - at most 250 ps at SS
     - 134 to 163 ps / 80 to 101 ps
     - Tile route to sign-off
   * - ``clk`` from the tile pin to its flops at SS / TT / FF
     - at most 250 ps at SS
     - mean 161 / 118 / 94 ps, latest 186 ps at SS
     - Tile route to sign-off
   * - tile latency at SS against the edge at its pin (40, 70, 100 ps)
     -
     - 173.1, 178.5, 182.7 ps (FF 101.9, 104.3, 106.1 ps)
     - the specification, section Clock edges
   * - edge at the top's ``clk`` and ``reg_clk`` pins with the SDC's driving cell
     - 100 ps at SS
     - not measured
     -
   * - clock tree path of ``clk`` and ``reg_clk`` in the top's Liberty
     -
     - not read from the written views
     -

Resets
------

Both resets are active low and asynchronous at the pins, and each goes into a two-flop
synchronizer in its domain. The SDCs bound the wire from each pin to its synchronizers
inside the block, so the chip only has to meet the lengths and the order below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it leaves
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the engine, the register file and the engine side of the register port
     - memory contents and the ``reg_clk`` side of the port
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``clk`` running
     - ``reg_ack``, the request level and the captured read data
     - the engine and the register file

The order rules are:

- After power-up both resets must be asserted, and ``reg_rst_n`` must fall at least two
  ``clk`` cycles before ``rst_n`` rises. Holding both pins low from power-up meets this.
- No other order is needed. Either reset may end first, and afterwards each may be asserted
  alone at any time.
- The requester raises no register request before both resets have ended once.

After ``rst_n`` ends, rows on ``in_row`` are ignored for the first 200 ``clk`` edges (edge 0
is the first at which ``rst_n`` is sampled high) while the adaptation writes its initial
tap set. ``READY`` then rises, and the next accepted row is stream row 0. A reset of ``rst_n``
alone stops the block within three cycles and clears ``out_valid``. A reset of ``reg_rst_n``
alone never disturbs the engine. The interface description gives the outcome of each
register access that meets a reset.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, fed at the chip's bumps on M9. The
IR drop figures hold only for the bump pattern that ``flow/dfe_top/feed_points.tcl`` gives to
sign-off:

- The bumps stand on a 50 um grid centred on the die, 8 columns by 4 rows, at
  x = 36.68 + 50i and y = 30.84 + 50j um (i = 0 to 7, j = 0 to 3).
- A bump is ``VDD`` where i + j is even and ``VSS`` where it is odd, so the two nets alternate
  along each row and column and a net's bumps stand 100 um apart along a row.
- Each bump is a 16 um pad that lands on all M9 straps of its net whose centre lies within
  8 um of the bump's. Sign-off takes a feed point every 4 um along each such strap inside the
  pad, and the sign-off configuration lists these points as its power sources.

Sign-off holds these feed points at the ideal supply, so the 3% per rail covers the drop from
M9 down to the cells, and a drop in the bumps and package above is the chip's.

The grid of ``flow/dfe_top/pdn.tcl`` (widths and pitches per net, in um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Core
     - Over the memories
   * - M1, M2
     - horizontal
     - 0.018 rails along the cell rows, 0.54 pitch
     -
   * - M5
     - vertical
     - 0.12 at 5.4
     - 0.312 at 1.08 over the 128x64 and 64x28 macros, 0.12 at 2.16 over the 256x128,
       across the memories' M4 supply stripes
   * - M6
     - horizontal
     - 0.288 at 10.8, kept sparse because the spine's buses run on M6
     - 0.288 at 5.4 over the 128x64 and 64x28 macros, at 27.0 over the 256x128
   * - M7
     - vertical
     - 0.032, a VSS and VDD pair on free tracks, repeated at 6 tracks (0.384)
     -
   * - M8
     - horizontal
     - 2.0 at 6.0, 1.0 apart
     -
   * - M9
     - vertical
     - 2.0 at 6.0, 1.0 apart, where the bumps land
     -

The tiles are fed on their M6 supply pins from the M7 straps above them. The V7 arrays use an
80 nm cut pitch so that the M7 straps ending flush with the outermost M8 straps at the die
edge keep their enclosure.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add.
Sign-off adds 4 mW to each 128x64 macro, 5 mW to the 256x128 and 1 mW to the 64x28 on top of
their simulated power, and percentages are of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Estimate
     - Measured
     - Run
   * - ``dfe_tile``, from its M6 pins
     - 0.5%
     - 0.2%
     - 0.22% (1.56 mV)
     - Tile route to sign-off
   * - ``dfe_top``, from the M9 feed points
     - 2.5%
     - 2.18% VDD, 2.11% VSS (OpenROAD's analysis with sign-off's resistances)
     - VDD 2.20% (15.4 mV), VSS 1.98% (13.8 mV), with 168 feed points a rail
     - Top closure, clean build at ``17d19e4`` (sign-off)
   * - power of ``dfe_top`` with its tiles, workload run at TT
     -
     -
     - 206.6 mW
     - Top closure, clean build at ``17d19e4`` (sign-off)

Reserved M7 tracks
------------------

The chip keeps every third M7 track over the block for the buses of neighbouring
subcarriers. M7 is vertical, with 6,615 tracks at a 0.064 um pitch from x = 0.016 um, and
tracks 0, 3, 6 and so on (x = 0.016 + 0.192k um, 2,205 tracks) are kept free over the full
height of the die.

``flow/dfe_top/m7_reserve.tcl`` draws one obstruction on each reserved track, one wire wide
(0.032 um) and as high as the die. It runs after the power grid, because the grid generator
keeps more than the minimum spacing from an obstruction. The tracks beside a reserved one stay
usable. The M7 power straps take one free pair in two, and signals keep the rest, a third of
all M7 tracks. A chip wire on a reserved track must therefore be of minimum width and centred
on the track, since the block may have a wire on each neighbouring track.

``scripts/m7_tracks.py`` checks the routed database. It fails on any signal wire, via or pin
of the top on a reserved track, and on a reserved track without its obstruction. Supply straps
are not judged, since the grid puts them on free tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Run
   * - reserved tracks with their obstruction
     - 2,205 of 6,615
     - Top closure, clean build at ``17d19e4`` (``m7_tracks.py``, PASS)
   * - signal shapes of the top on reserved tracks
     - 0 (811 signal shapes on M7 in all)
     - Top closure, clean build at ``17d19e4`` (``m7_tracks.py``, PASS)

Port budgets
------------

A port budget counts from the mean clock arrival at the block's registers, not from
the clock pin. The neighbours are clocked by the same balanced chip clock, so their registers
switch at that time too. The SDCs take the reference from the sign-off tool's
``at_mean_arrival``. Once the tree is built it names a reference pin, a register clock pin that
stands for the mean arrival, and the SDC that the flow writes carries that pin in its port delays.
The top's minimum delays are 0. From release 2.0 on, the tile's inputs carry minimum delays
of 30 ps on ``row_data``, 20 ps on the tap bus, 15 ps on the row strobes and ``enable``, 5 ps
on ``rst`` and 35 ps on ``scan_in``, in both modes, and 10 ps on ``scan_enable``, which only
shift times. The tile holds ``soft_*`` and ``sample_*`` until 35 ps after the mean arrival
(specification, section Budgets). The tile's fast view has no arc at ``scan_enable``, since
the view is written in func, so its minimum is not in the view. The top keeps to it with three
hold buffers between its ``scan_enable`` port and the port buffer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``in_valid``, ``in_row``
     - west
     - ``clk``
     - 400 ps
     -
   * - ``out_valid``, ``out_row``
     - east
     - ``clk``
     -
     - 450 ps
   * - register port
     - south
     - ``reg_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - ``clk``, ten cycles in func
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - south
     - ``reg_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_enable``
     - south
     - both
     - 4.5 ns
     -
   * - ``rst_n``
     - south
     - ``clk``
     - 0, and 1 ns from the pin to its synchronizers
     -
   * - ``reg_rst_n``
     - south
     - ``reg_clk``
     - 4.5 ns, and 10 ns from the pin to its synchronizers
     -
   * - all ports, mode ``shift``
     -
     - the port's clock
     - 4.5 ns
     - 4.5 ns

For example, an east output must be at its pin within 1000 - 450 - 30 = 520 ps of the mean
clock at the top's registers, and the remaining 450 ps cover the route to the demapper's
registers and their setup. The scan ports get ten ``clk`` cycles in func, because the tester
drives them at the 100 MHz shift rate in both modes. The input row registers by the west edge
are clocked at least 30 ps ahead of the mean leaf, since rows from the neighbour leave at the
mean arrival with no minimum delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - port registers of ``clk`` about their mean arrival at SS
     - 50 ps (sign-off)
     - 28.9 ps, 714 port registers
     - Top closure, clean build at ``17d19e4`` (sign-off)
   * - port registers of ``reg_clk`` about their mean arrival at SS
     - 500 ps (sign-off)
     - 7.5 ps, 70 port registers
     - Top closure, clean build at ``17d19e4`` (sign-off)

Spare cells
-----------

From release 2.0 both levels carry spare cells for metal-only changes, in clusters of 22
cells: a ``TIELOx1`` tie cell and 21 RVT cells (four ``SDFHx1`` scan flops, three
``NAND2x1``, three ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and
``OAI22x1``, two ``XOR2x1``, two ``INVx1``, and one each of ``INVx3``, ``BUFx2`` and
``BUFx4``). Each tile has ten clusters, five across its width at a quarter and at three
quarters of its height (``spare_south0`` to ``spare_south4`` and ``spare_north0`` to
``spare_north4``, from the west). The top has fifteen: at both ends of the spine beside the
port registers, on the pin side of each of the six memory columns, at the middle of the
feeder, the adaptation, its sample capture, the register file and the register port, and in
the spine at the middle of the two inner tile columns. A cell is named after its cluster
(``spare_feeder_7``), with the tie cell ``spare_CLUSTER_tie`` on the net ``spare_CLUSTER_low``.

Every input of a spare cell, the flops' ``CLK``, ``SE`` and ``SI`` included, is on that net,
and every output is open, so the flops are on no scan chain and no clock tree. The cells are
placed FIRM and the gates are dont_touch. A metal-only change takes the pins that it needs off
the tie net, wires them on the metal and via layers only, and leaves the other pins tied. A
spare flop that is used takes its clock from a nearby leaf of the tree and stays off the
chains unless the chains and their patterns are made again. The spare cells must stay in the
netlist and the layout: they must not be removed as unused or constant logic, or moved.
Chip-level checks that list unclocked registers or constant nets will name the spare flops'
``CLK`` pins and the tie nets, which are tied on purpose.

Hand-off views
--------------

``make views`` builds each level to its final database and writes its views into
``build/views/dfe_tile`` and ``build/views/dfe_top``. The tile's come from the copy of the
routed tile that the top was built against, and the top's from the final database of the
top's ECO (variant ``eco``). Release 1.2's views, whose top came from the low-water ECO, are
written by ``make signoff`` in a clone at ``2cdf42e``, and release 1.1's in a clone at
``17d19e4``.

.. list-table::
   :header-rows: 1

   * - View
     - ``dfe_tile``
     - ``dfe_top``
     - How it is written
   * - GDS
     - ``6_final.gds``
     - ``6_final.gds``
     - streamed by the flow's final stage. The top's has the tile's GDS merged in, and the
       memories are empty cells.
   * - LEF abstract
     - ``dfe_tile.lef``
     - ``dfe_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, in the SS session.
       In the top's abstract the M7 obstruction is then cut open along every reserved track,
       and the supply pins keep only their M9 straps
   * - Liberty, SS, FF and TT
     - ``dfe_tile_slow.lib``, ``dfe_tile_fast.lib``, ``dfe_tile_typical.lib``
     - ``dfe_top_slow.lib``, ``dfe_top_fast.lib``, ``dfe_top_typical.lib``
     - ``write_timing_model`` on the final database and its SPEF with propagated clocks, each
       corner in an OpenROAD session of its own
   * - netlist
     - ``6_final.v``
     - ``6_final.v``
     - written by the final stage
   * - SPEF
     - ``6_final.spef``
     - ``6_final.spef``
     - one extraction by the final stage with the platform's OpenRCX rules, which hold one
       model, used at all corners
   * - SDC
     - ``dfe_tile_func.sdc``, ``dfe_tile_shift.sdc``
     - ``dfe_top_func.sdc``, ``dfe_top_shift.sdc``
     - the project's constraints of both modes, with the reference pins of the port budgets
       written in (below)

Each Liberty corner is written in a separate session, because with several corners loaded
the fast model would get the slow clock-to-output and hide hold misses at the level above.
The session reads a copy of the functional SDC without ``set_driving_cell``, since the clock
port's driver would be counted into each arc (about 25 ps). Without a driver the clock port
would see an ideal edge, so each clock port is given a 15 ps input transition, the edge that
a buffer beside the pin gives at SS. The model gives each input's setup and hold as one
number, taken at the edge of the input in that session, so the slow and typical views are
written with a 200 ps edge at every data input and the fast view with an ideal one, the bound
that is worse for each check. Each data input carries ``max_transition : 200``, the edge that
the level above must keep to (the specification, section Data edges at the tile pins). The
top's Liberty is written with each tile as a Liberty model, from the copy of the tile's views
that the top was built against.

The project's SDCs take the reference of their port budgets from ``at_mean_arrival``, a
procedure of the ``signoff`` command, which they source from its installation. The hand-off
SDCs are written from them by ``flow/common/handoff_sdc.tcl`` on the final database with its
SPEF, with the reference register clock pin that ``at_mean_arrival`` picks there written into
each port delay, so a standard timer reads them without that installation. ``make views``
reads each one in a plain ``sta`` session on the final netlist and fails unless it gives the
flow's port delays. The SDC that the flow writes after the tree is not shipped, because
OpenSTA's ``write_sdc`` drops the reference pin of the port delays.

Limits of the views
-------------------

- Release 1.2's top gives SIGNOFF PASS at its own configuration (``dfe_top_low_water``, clean
  build at ``2cdf42e``, run record "Low-water ECO"), also with ``--release``, and every own
  check passes on its layout; every clock tree pin meets the 100 ps clock path limit (worst
  90.2 ps at SS). Both levels of release 1.1 give SIGNOFF PASS, also with ``--release`` (the
  clean build at ``17d19e4``), and every own check passes on its layouts. Its views come from
  the top's ECO with its clock slew session, and every clock tree pin meets the 100 ps clock
  path limit (worst 88.8 ps at SS). Release 1.0's views (build at ``5d8a63f``) come from the
  ECO without that session, where six clock tree pins of the top reach 136.1 ps at SS.
- The three memory macros have typical timing views only. Their paths carry a 10% derate, and
  the timing, power and IR figures that involve them are estimates. They have no layout,
  so the top's GDS holds them as empty cells, and DRC and LVS take them as their LEF pins.
- The abstract LEF bloats each layer that the block uses to the whole outline. The top's
  LEF blocks M1 to M6, M8 and M9 over the whole die. On M7 it leaves every reserved track open
  over the die, and ``m7_tracks.py --lef`` checks the delivered LEF against the routed
  database. Its supply pins are the M9 straps of ``VDD`` and ``VSS`` (70 each), where the bumps
  land. The tile's LEF that the top was built against blocks M1 to M6 over x 1.075 to 89.964 and
  y 0 to 59.423 um, leaves M7 and above free, and has its supply pins on M6.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins and
  extracts no device, and at the top it traces the tiles to their pins only, which the tile's
  sign-off run covers inside.
- The DRC deck runs on a sample of the die's windows, and markers in the rules that stock
  blocks also break are not judged. ASAP7 has no antenna rules.
- The SPEF is a single extraction for all corners. The hand-off SDCs name one reference
  register clock pin for each clock of a level and mode, the one that ``at_mean_arrival``
  picks on the final database with the SS, FF and TT views loaded together. A netlist whose
  tree changes needs the pin picked again.
- The tile's Liberty gives each input one setup and one hold number, valid for edges from
  ideal to 200 ps. A slower edge at a tile input is outside the view, and sign-off's slew
  check flags it through the pin's ``max_transition``. In the clean build at ``fb67fd1`` flat
  timing across the tile edge met every group (row bus setup +46.0 ps at SS), where the
  views written with an ideal edge had read the row bus 68 ps faster than flat timing.
- The top's Liberty assumes a 15 ps edge at ``clk``. How the top's latency moves with a slower
  edge from the chip is not measured. For the tile alone, the specification's section Clock
  edges gives it.
