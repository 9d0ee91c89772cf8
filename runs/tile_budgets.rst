Tile budgets from flat arrivals
===============================

In release 1.2 every tile holds 756 hold buffers, 728 of them on the ``row_data`` inputs.
Each tile input had a minimum delay of 0 from the mean clock arrival at the tile's
registers, so the tile bought its whole hold margin (8 ps uncertainty, the flow's 10 ps
repair margin, 5% derate) on every bit, in all eight tiles. We measured where the top
really delivers each tile input at FF, derived new minimum budgets from that, and built the
tile with them through global routing. The tile then has 3 hold buffers, none of them on a
port.

Measurement
-----------

All figures come from the release 1.2 build (fresh clone of ``2cdf42e``): the top's
``low_water`` netlist and SPEF and the tile copy that it was built against, in
``build/dfe_top/tile_views``. The sessions read the design exactly as
``scripts/flat_timing.tcl`` does (both netlists, the top's SDC of the mode with its 5%
derates, one SPEF for the top and one for each of the eight tile instances, propagated
clocks, ``scan_enable`` left free in shift). A session script of our own, which is not in the
repository, then reads for every tile pin:

- for an input, the earliest arrival (rise or fall) at the first cell inside the tile,
  less the mean clock arrival at that tile's 2,899 registers, where each register counts
  midway between its early and late arrival as ``at_mean_arrival`` takes it
- for an output, the latest time at which the top's capturing registers still allow the
  pin to change (arrival less hold slack at the tile's output buffer, so the top's 8 ps
  uncertainty is included), on the same scale

The same script on the tile alone, with the tile's release 1.2 SDC, gave the tile's own
view of each port. The tile's mean arrival at FF is 94.0 ps there, and the reference
register's early arrival 84.7 ps, so in the tile's own check an input arrives about 9 ps
earlier than its budget says. We also ran the flat check itself, with the change below::

    FLAT_JOBS=2 scripts/flat_timing.sh paths WORK \
      build/dfe_top/results/asap7/dfe_top/low_water/6_final.v \
      build/dfe_top/results/asap7/dfe_top/low_water/6_final.spef \
      build/dfe_top/tile_views/6_final.v build/dfe_top/tile_views/6_final.spef

Arrivals at FF
--------------

The registers that launch the row bus, tap bus, strobes, enable and reset are clocked the
same way in both modes, so func and shift gave the same figure for every one of these pins.
Times are in ps after the mean clock arrival at the tile's own registers.

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins (8 tiles)
     - Earliest
     - At
     - Median
     - Latest
   * - ``row_data``
     - 3,072
     - 6.4
     - ``u_tile0/row_data[237]``
     - 127.0
     - 329.7
   * - ``row_load``
     - 8
     - -2.7
     - ``u_tile7``
     - 12.1
     - 93.2
   * - ``row_start``
     - 8
     - -1.7
     - ``u_tile7``
     - 17.8
     - 52.0
   * - ``row_next``
     - 8
     - 4.4
     - ``u_tile5``
     - 33.9
     - 115.0
   * - ``tap_data``
     - 768
     - 10.3
     - ``u_tile5/tap_data[93]``
     - 111.4
     - 244.1
   * - ``tap_beat``
     - 16
     - 49.7
     - ``u_tile5/tap_beat[1]``
     - 98.2
     - 152.4
   * - ``tap_load``
     - 8
     - 4.6
     - ``u_tile7``
     - 69.2
     - 165.9
   * - ``enable``
     - 8
     - 36.7
     - ``u_tile5``
     - 122.1
     - 160.7
   * - ``rst``
     - 8
     - 18.0
     - ``u_tile3``
     - 128.0
     - 199.8

One in a hundred ``row_data`` pins arrives before 16.1 ps and one in ten before 37.6 ps.
For ``tap_data`` the same figures are 18.8 and 50.4 ps.

The row bus is early only near the feeder. The earliest ``row_data`` arrival of each tile
is 6.4 ps (``u_tile0``), 60.3, 117.8, 166.1 (``u_tile3``), 10.9 (``u_tile4``), 25.2
(``u_tile5``), 105.0 and 144.0 ps, so the two west tiles set the figure for all eight. At
SS every group arrives later than at FF (``row_data`` 39.8 ps, strobes 27.3 ps, tap bus
41.0 ps at the earliest), so FF sets the budgets.

The scan ports are launched from the top's ports, whose budgets count from a reference
register that ``at_mean_arrival`` picks when the SDC is read. The flat check reads the SDC
before the SPEF, so it picks that register on unannotated delays. In func its early arrival
is then 236.4 ps against a flat mean of 286.8 ps, and in shift, where the clock gates are
still held when the SDC is read, 280.3 ps. A third session read the SPEF first, the SDC
after it and the SPEF once more, which picks the register on the extracted tree (early
arrival 266.1 ps), as the top's own flow and sign-off do.

.. list-table::
   :header-rows: 1

   * - Scan port
     - Func, flat check
     - Shift, flat check
     - Reference on the extracted tree
   * - ``scan_in``, earliest arrival
     - -15.2
     - 28.7
     - 14.5 (``u_tile4/scan_in[0]``)
   * - ``scan_enable``, earliest arrival
     - held at 0
     - -31.8
     - -31.7 (``u_tile4``, through the ``reg_clk`` budget)
   * - ``scan_out``, latest change the top allows
     - -99.6
     - -55.7
     - -69.9 (``u_tile7/scan_out[1]``)

For the outputs, the top's return registers are clocked later than the tiles', so they ask
the returns to hold past the tile's mean arrival. The tile's outputs change 34.1 ps after
it at the earliest.

.. list-table::
   :header-rows: 1

   * - Output group
     - Latest change the top allows, FF
     - At
     - Same at SS
     - Least flat hold slack, FF
   * - ``soft_data``
     - 21.0
     - ``u_tile3/soft_data[10]``
     - 34.1
     - 16.6
   * - ``soft_valid``
     - 1.9
     - ``u_tile3``
     - -2.7
     - 36.2
   * - ``sample_data``
     - 21.4
     - ``u_tile2/sample_data[4]``
     - 34.1
     - 19.8
   * - ``sample_valid``
     - -2.4
     - ``u_tile2``
     - -13.2
     - 44.0

These figures include the top's 8 ps hold uncertainty. Without it the returns must hold
until 13.4 ps after the mean at FF and 26.1 ps at SS.

Budgets
-------

A budget taken as the earliest arrival less a margin works only where the top is late
everywhere. For the row bus it would be 6.4 - 20 = -13.6 ps, which would add hold buffers
to every tile, not remove them. The hold problem sits in two of the eight tiles, so it is
cheaper to buy it there, at the top. Each budget is therefore the larger of two figures:

- the earliest arrival less a margin of 20 ps or a third of the arrival, whichever is
  larger, rounded down to 5 ps. The derate is already in the arrival (5% early on the
  whole launch path, about 250 ps of clock tree included), and the 8 ps uncertainty is applied
  by the tile's own check, so neither is counted again. The margin covers changes at the
  top, such as the new repeater topology of the row and tap buses, and the edge at the tile
  clock pin (the views place the tile's registers within 4 ps of flat timing at FF).
- what the tile needs to hold the port without hold buffers, rounded up to 5 ps, plus 5 ps
  for the difference between placement estimates and the routed wires. The need is the
  release 1.2 tile's worst hold path from the port, with the delay of its hold buffers
  taken out, brought to the flow's 10 ps margin.

Where the second figure wins, the top has to delay its early pins. Its hold repair reads
the requirement from the tile's fast view, so it does this without any change to the top's
constraints. The last column counts the pins of release 1.2 that arrive too early, and the
hold cells at about 12 ps each that the top would add for them. The flat check's arrival test,
added later, counts 174 early ``row_data`` pins on the same build (66 on ``u_tile0``, 98 on
``u_tile4``, 10 on ``u_tile5``), 10 early strobes and 16 early tap bus pins. It takes the
earliest arrival over every clock at each load inside the tile, and the count below was not
renewed against it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Earliest arrival
     - Tile's need
     - Budget (ps)
     - Early pins at the top, cells
   * - ``row_data``
     - 6.4
     - 24.6
     - 30
     - 88 (36 on ``u_tile0``, 45 on ``u_tile4``, 7 on ``u_tile5``), about 111
   * - ``row_load``, ``row_start``, ``row_next``
     - -2.7
     - 5.4
     - 15
     - 9, about 15
   * - ``tap_data``, ``tap_beat``, ``tap_load``
     - 4.6
     - 12.0
     - 20
     - 14, about 17
   * - ``enable``
     - 36.7
     - -99.8
     - 15
     - none
   * - ``rst``
     - 18.0
     - -1.5
     - 5
     - none
   * - ``scan_in``
     - 14.5
     - 25.3
     - 35
     - 4, about 6
   * - ``scan_enable``
     - -31.7
     - held
     - -55
     - none

``scan_enable`` is held by case analysis in both of the tile's modes, so its budget is
never timed. It is still given, since every port must have one. The ``scan_in`` figure
uses the reference on the extracted tree. With the flat check's func reference five pins
arrive early, for about 17 cells.

The outputs get a negative minimum delay of -35 ps on ``soft_*`` and ``sample_*``, so the
tile must hold them until 35 ps after its mean arrival. That covers the top's 13.4 ps at FF
with 21.6 ps to spare and its 26.1 ps at SS with 8.9 ps. A register and its port buffer
give 52.4 ps at FF on the tile alone, so this costs the tile no buffer. ``scan_out`` may
change 40 ps before the mean arrival, the shift figure of the flat check (63.7 ps without
uncertainty, the latest of the three readings) less 20 ps.

The tile's SDCs set one minimum delay for each group, the same in both modes, and
``signoff/dfe_tile.toml`` gives the same lower bounds in its ``[[timing.port]]`` entries.
The maximum budgets did not change.

The top's side
--------------

The top needs no change to its constraints. Its hold repair reads each tile pin's
requirement from the tile's fast view, and ``write_timing_model`` does not use the SDC's
port delays. A fast view written in ``sta`` from the release 1.2 tile with the old SDC and
with the new one came out identical. The view therefore asks for what the rebuilt tile
really needs, which on the trial lies about 20 ps below the budget at FF (see Trial), and
the top repairs to that with its own 10 ps margin. The early pins and cells in the table
above are therefore an upper bound.

The flat check times real paths through the tile's netlist, so once the top is rebuilt
against the new tile it sees the later hold requirement at the tile's registers without
being told the budgets. One input was missing from it, since ``rst`` fed no group. It is
now timed as group ``reset``. On release 1.2 every group passed (``FLAT TIMING PASS``), and
the new rows read::

    reset          u_tile3      1        0        36         29.2  tile_rst$_DFF_P_/QN -> u_tile3/window_flags[0]$_SDFF_PP0_/D
    reset          u_tile7      1        0        36         45.9  tile_rst$_DFF_P_/QN -> u_tile7/window_flags[0]$_SDFF_PP0_/D

These rows appear in the session reports and count toward the verdict, but the summary
table of ``scripts/flat_timing.sh`` lists only the groups that it names, and ``reset`` is
not one of them yet.

Trial
-----

The tile was built with the new SDCs through global routing with
``make tile-grt TILE_VARIANT=budget NUM_CORES=4``, from an export of the commit with only the
files of this change on top. A first run from a working tree that also held uncommitted
changes to the tile flow (spare cells) was discarded. The trial's synthesized netlist is
identical to that of release 1.2, and its placement has the same wire length (78,201.5 um).

The flow reported, for the tree stage after the repair hook and for global routing::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ...
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.

The three buffers sit between scan flops of one chain (``QN`` to the next ``SI``), not on
a port. Hold buffers were counted as the instances named ``hold*`` in each database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Trial
   * - hold buffers after the tree (``4_cts.odb``)
     - 728
     - 2
   * - hold buffers after global routing (``5_1_grt.odb``)
     - 756
     - 3
   * - instances after global routing
     - 22,901
     - 22,148
   * - setup after the tree, flow hook, both corners (ps)
     - +10.8
     - +11.1
   * - hold after the tree, flow hook, both corners (ps)
     - +10.0
     - +10.7
   * - setup at SS after global routing (``5_global_route.rpt``, ps)
     - +11.8 (``sample_data[17]``)
     - +12.0 (``sample_data[17]``)
   * - hold at FF after global routing (``5_global_route.rpt``, ps)
     - +9.7 (``row_data[109]``)
     - +10.9 (inside the tile)

The stages up to global routing took 9 min 18 s by their logs (11 min 14 s for the whole
``make``) on 4 cores, against 10 min 15 s on 6 cores in the release 1.2 build, where the tree
and global routing stages had the hold repair to do.

The stock report after the tree (``4_cts_final.rpt``) reads the port paths without their
reference register in both builds (-200.7 ps and -176.9 ps at the ``sample_data[17]``
output), so the table takes the tree stage's figures from the flow's own hook.

On the trial's global-route database with placement parasitics, the least hold slack at FF
from each input group is 21.7 ps on ``row_data``, 20.4 ps on the tap bus, 22.2 ps on the
strobes, 20.1 ps on ``rst`` and 30.1 ps on ``scan_in``, and 17.3 ps to the returns. The
row bus would therefore also hold at a budget of about 20 ps, which would leave about 31
early pins at the top instead of 88. That was not tried.

``make tile-check`` passes in both modes on the trial's placement, and
``signoff run signoff/dfe_tile.toml --early`` on it passes ``sdc`` (input and output delays in
both modes), ``constrained`` and ``exceptions``.

Not checked
-----------

- The trial stops at global routing. The tile was not routed, extracted or signed off
  with the new budgets, and no views were written from it.
- The top was not rebuilt against the new tile, so its extra hold cells (about 150 in all)
  are an estimate from the release 1.2 arrivals, and the flat check was not run on the new
  tile. Until the top is rebuilt, the two west tiles' row bus pins arrive before the
  budget.
- The arrivals are those of the release 1.2 top. The next top with a new bus repeater
  topology must be measured again.
- The scan port figures depend on the reference register, and the flat check still reads
  the SDC before the parasitics.
- The arrivals at SS were measured in func only. The trial's shift mode was read by
  ``make tile-check`` and the early sign-off run but not timed with the tree built.
- The session script that reads the arrivals is not in the repository.
