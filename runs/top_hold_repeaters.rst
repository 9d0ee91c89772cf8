Top hold and bus repeaters
==========================

Release 1.2 spends 3,409 hold cells and about 4,500 bus repeaters at the top (record "Cell
count by unit"). This record finds where they come from, changes the top's flow for release
2.0, and compares trials of the top at global route with release 1.2. Every trial was built
with ``make top-grt TOP_CORES=4`` against the routed tile views of release 1.2, from
synthesis through the tree and global route, on the RTL of release 1.2 with ``LOW_WATER``
(before the bank clock gates). Variant ``h0`` is the flow as it stood, ``h8`` the flow with
every change below. Figures at global route are on the global-route estimates, in sessions
that read the trial's database with the SDC against the built tree; the hold figures count
instances named ``hold*``.

Hold at the input rows
----------------------

We took the hold buffers out of the release 1.2 tree database and timed the input registers
again. At SS the row needs 65 ps more than the port gives it::

    Endpoint: u_input_buffer.in_row_q[287]$_DFF_P_ (Corner: slow)
                 456.8  456.8   clock network delay (propagated)
                 0.0  456.8 v input external delay
                      479.5   data arrival time
               528.3  528.3   clock network delay (propagated)
                 0.0  536.3   clock reconvergence pessimism
                      544.9   data required time
                      -65.3   slack (VIOLATED)

The budget's reference pin is a register near the mean arrival, and the input delay gets no
credit for the clock path that it shares with the capture register, so the 5% derate on the
whole insertion delay counts against hold: about 48 ps at SS and 30 ps at FF, with the 8 ps
of uncertainty and the flow's 10 ps margin on top. The release's registers also sat about
10 ps behind the mean. The flow then bought the difference with ``BUFx2`` cells of about
13 ps each at FF, because ``repair_timing -hold`` takes the buffer with the most delay per
area and ``DONT_USE_CELLS`` bars every ``*xp*`` cell, the kit's hold buffers ``HB1xp67`` to
``HB4xp67`` among them. It also puts one buffer behind each driver of the path in a pass (the
port and its port buffer), so the bits ended with six buffers and 42 ps to spare at FF.

We tried three ways to clock the 384 registers ahead of the mean leaf: a branch of their own
tapped higher in the tree (``h1``), leaves of their own hung one level above the tree's
leaves beside them (``h5``), and the tree's own leaves moved up a level (``h7``). Each way
hung the registers on tree nets 30 to 100 um away, since the tree's upper levels stand east
of the input buffer, and the delay of a long clock wire does not shrink at FF as the
buffers' does:

.. list-table::
   :header-rows: 1

   * - Trial
     - Lead on the mean at SS / FF (ps)
     - Farthest register from the mean at SS (ps)
     - Hold cells on the input rows after global route
   * - ``h1``
     - 39.4 / 18.9
     - 63.5
     - 145 and 93 more on the input buffer memories' inputs
   * - ``h5``
     - 20.2 / 6.1
     - 43.2
     - 244
   * - ``h7``
     - 14.2 / 6.0
     - 44.7
     - 248

``h1`` puts its earliest register beyond the port skew limit of 50 ps, and the others gain
little at FF, which is where the rows fail. The registers therefore stay on the tree, and
the hold is bought on the data side with fewer cells. Each ``in_row``
port buffer becomes the smallest hold buffer that meets the margin (358 ``HB4xp67``, 26
``HB3xp67`` in ``h8``), and the hold repair after the tree and after global route may use
the four hold buffers, which stay barred for every other repair. It then picks
``HB4xp67``, 35 to 39 ps at FF against 13 ps for ``BUFx2``. A last pass without them takes
endpoints whose setup slack is too small for one. The specification's aim of 30 ps ahead of
the mean for these registers is not reached.

Short paths into the reorder and the adaptation
------------------------------------------------

With the hold buffers taken out, the endpoints under the margin on the release 1.2 tree were
382 input rows, 286 scan inputs, 105 memory inputs, 104 data inputs and 19 tile returns. The
scan inputs are bare wires from one flop's ``QN`` to the next flop's ``SI``, where the chain
steps between branches of the tree that arrive up to 85 ps apart at SS, for example from the
sample gate's branch into the control block::

    Startpoint: sample_data[156]$_DFF_P_   253.8 ^ sample_data[156]$_DFF_P_/CLK   (FF)
    Endpoint: u_ctrl.response_data[24]$_DFFE_PP_   329.9 ^ .../CLK
                      -49.1   slack (VIOLATED)

The reorder windows' data paths are two gates long and clocked behind their window gates,
and after global route most of the release's 475 new hold buffers sat on the reorder
chains' scan inputs (137) and data inputs (35). The tile returns held by 2 ps at FF before
repair. Main's chain stitching now keeps the flops behind one clock gate together, and the
hold repair uses ``HB4xp67`` here as well.

The trials also showed a case that the release's tree escaped. The reorder memories' clock
taps land 67 to 110 ps ahead of the mean leaf between trials, because the taps are tree
buffers about 25 ps apart and the branch is a long wire. In ``h8`` the placement estimate
put them 67 ps ahead, global route read them between 4 ps ahead of the mean and 11 ps behind
it at SS, and the repair after global route put 235 hold cells on their write data (236 in
``h7``).

Row and tap buses
-----------------

The placer's timing-driven repair buffered each bus bit as it spread the cells, about ten
buffers a bit, before ``flow/dfe_top/broadcast.tcl`` ran, which then found only 30 nets to
work on. The script now takes those buffers off (4,302 in ``h8``) and builds a tree a bit:
the bus register's driver feeds a ``BUFx8`` at the column nearest to it, and each column's
repeater drives its north and south tile pins and the next column's repeater outwards, four
repeaters a bit. A repeater whose spot lies on a memory moves sideways beside it. Global
route's repair added 16 more on the row bus and 4 on the tap bus, the worst tile pin edge
was 193.8 ps at SS and 171.4 ps at FF against 200 ps, and the row bus met setup with
ideal clocks by 218 ps at placement.

Buffers off their nets' paths
-----------------------------

In ``h0`` 208 buffers were more than 1.5 times and 20 um longer on their way from source to
loads than the direct distance: 89 hold buffers in zigzag chains at the west edge, 49
``wire`` buffers of global route's repair, 32 old broadcast repeaters and 38 placement and
port buffers. A repair buffer that lands on a tile is legalized into the nearest free rows,
so for example::

    output1513 at (311.0,40.1) src wire24892 (215.2,0.4) loads reg_rdata[2] at (309.8,0.0)

where the wire runs 82 um up a channel and back. The flow now repairs after global route in
its own hook (``flow/dfe_top/post_grt.tcl``, with ``SKIP_INCREMENTAL_REPAIR``), in the
flow's order and with the hold buffers for hold only, and then moves each such buffer into
the box between its source and its loads, beside any tile or memory there, and routes its
nets again. In ``h8`` 22 moved and none was left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ``h0``
     - ``h8``
   * - hold cells after the tree
     - 2,805
     - 2,980
     - 568
   * - hold cells after global route
     - 3,280 (3,409 after the ECO)
     - 3,189
     - 1,449
   * - of them on the input rows
     - 2,121 (final top)
     - 2,171
     - 335
   * - row and tap bus repeaters after global route
     - 3,682 and 784
     - 3,739 and 791, 15 on ``tap_beat``
     - 1,552 and 399, 8 on ``tap_beat``
   * - buffers off their nets' paths after global route
     - 176
     - 208
     - 0
   * - worst tile pin edge at SS / FF (ps)
     - 183.3 / 165.3 signed off
     - 196.6 / 148.9
     - 193.8 / 171.4
   * - setup at SS / hold at FF at global route (ps)
     - not recorded
     - +11.9 / +10.0
     - +18.1 / +2.4
   * - top register clocks at SS (ps)
     - 67.6 skew signed off
     - 441.0 to 526.0
     - 413.4 to 535.4

Over the trials of this work the hold cells after global route ranged from 955 to 1,554 and
the bus repeaters from 1,959 to 1,980, and ``h8`` took 16 minutes from synthesis
to global route (``h0`` 17).

Not covered
-----------

No trial was routed in detail or signed off, so setup, hold, slew and clock figures are the
global-route estimates, and the hold at FF left after the moves (+2.4 ps) is under the
flow's 10 ps margin. The top's own register clocks spread over 122 ps at SS in ``h8``
against 85 ps in ``h0``, from an early history read word to late control registers, which
no change here touches; the flat skew limit of 100 ps was not checked. The reorder memories'
clock lead and the trials with the bank clock gates, the memory port gates and the tile of
release 2.0, whose minimum input budgets the bus trees must meet at FF, were not run. Port
skew was read at global route only (33.0 ps at SS in ``h8``).
