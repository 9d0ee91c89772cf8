Release 1.2 baseline
====================

Release 2.0 must draw less power and place fewer cells than release 1.2, and its targets are
judged against release 1.2 measured with the same scripts and settings. These are those
figures. They come from the build of ``2cdf42e`` (a fresh clone, ``make signoff``, run record
"Low-water ECO"), with the tile's ``base`` layout and the top's ``low_water`` layout.

Run
---

Both scripts were run from this repository on the files of that clone (``CLONE``), with
``WORK`` a folder outside both::

    POWER_JOBS=4 POWER_SOURCE=CLONE/build/eco scripts/power.sh WORK/power \
        CLONE/build/dfe_tile/results/asap7/dfe_tile/base \
        CLONE/build/dfe_top/results/asap7/dfe_top/low_water CLONE/build/dfe_top/tile_views
    scripts/unit_cells.py final CLONE/build/dfe_tile/results/asap7/dfe_tile/base/6_final.odb \
        CLONE/build/dfe_top/results/asap7/dfe_top/low_water/6_final.odb --json WORK/cells.json

``CLONE/build/eco`` is the copy of the sources that the ECO stage patched, so the benches are
release 1.2's RTL with ``LOW_WATER`` and release 1.2's testbench and vectors. When we ran the
scripts, ``diff -r`` found no difference between this copy and main at ``7de00be`` in
``rtl/``, ``tb/``, ``tests/cases/``, ``designs/`` and ``model/`` (the copy keeps its one fault
patch under ``eco/``). The build's commit is read from the clone, and both summaries name it.

The method is the one of the run record "Power with the workload's activity", section Run, with
the clock split and the memory clock edges described there. The first run took 71 min on four
threads on a shared machine: 28 min to build the RTL bench, 38 min for the gate-level bench
(Verilator allocated 6.5 GB), then about 5 min for the runs, the activity tables and 18
``report_power`` sessions, the clock-edge report running inside each gate-level session. A
second run with the benches built gave the same figures in 4 min 55 s. ``unit_cells.py final``
takes 5 s for both databases. The workload passed on both benches at 468.75 rows per 1000
cycles, and the window is 873.5 to 6,761.5 ns, 5,888 cycles at 1 ns. Every driven net took the
gate-level run's activity (22,008 of 22,008 in each tile, 34,439 of 34,439 at the top).

Power by level and group
------------------------

Power at TT over the window, in mW, from the gate-level run. The flops' clock pins are part of
the sequential group, and the clock is the tree plus the flops' clock pins, so the total is the
sum of sequential, combinational, clock tree and memories.

.. list-table::
   :header-rows: 1

   * - Level
     - Sequential
     - Flop clock pins (in sequential)
     - Combinational
     - Clock tree
     - Clock, tree and flop pins
     - Memories
     - Total
   * - ``dfe_tile`` (``u_tile0``)
     - 4.262
     - 3.429
     - 4.066
     - 2.419
     - 5.848
     - 0
     - 10.747
   * - eight tiles (10.713 to 10.754 each)
     - 34.065
     - 27.434
     - 32.466
     - 19.352
     - 46.786
     - 0
     - 85.883
   * - ``dfe_top``, own cells
     - 7.198
     - 5.211
     - 9.154
     - 7.390
     - 12.601
     -
     - 23.743
   * - ``dfe_top``, 13 memories (estimate)
     -
     -
     -
     -
     -
     - 66.379
     - 66.379
   * - block
     - 41.264
     - 32.645
     - 41.620
     - 26.741
     - 59.387
     - 66.379
     - 176.004

The standard cells of the block (eight tiles and the top's own cells) draw 109.625 mW, and
59.387 mW of that is clock. In a tile the flops' clock pins alone take 3.429 of the 4.262 mW
of sequential power. That is about 1.2 fJ per flop and cycle for its 2,899 ``SDFHx1`` flops,
which is what the kit's clock pin tables give at a 20 to 40 ps slew (0.60 fJ a cycle for
``VDD`` and as much for ``VSS``, both of which OpenSTA adds), so nearly every flop takes every
edge. The memories split into 60.740 mW for the eleven ``fakeregfile_128x64`` and 2.819 and
2.820 mW for ``fakeram_256x128`` and ``fakeram7_64x28``. With every data net held they still
draw 66.236 mW, so their Liberty figure is almost all clock, about 2.7 pJ for each cycle at
each clock pin.

The tile figures equal those of the run record "Power with the workload's activity", since
the tile layout is the same. The top's own cells draw 23.743 mW against the 21.023 mW measured
there on an earlier top layout, mostly in the clock tree (7.390 against 5.746 mW) and the
combinational group (9.154 against 8.109 mW).

Memory clock edges
------------------

Rising edges at the memories' clock pins over the window, from the gate-level SAIF, as the
script prints them::

    rising edges at the memories' clock pins over 5888 cycles (clk port 5888)
    macro pin                     pins     edges           per pin  of cycles
    fakeram7_64x28 clk               1      5888      5888 to 5888     100.0%
    fakeram_256x128 clk              1      5888      5888 to 5888     100.0%
    fakeregfile_128x64 rclk         11     64768      5888 to 5888     100.0%
    fakeregfile_128x64 wclk         11     64768      5888 to 5888     100.0%
    all                             24    141312                       100.0%

Every one of the 24 clock pins takes every one of the 5,888 edges, 141,312 edges against
141,312 pin cycles.

Cells by origin
---------------

From ``unit_cells.py final``. Tie, tap, fill and decap cells are left out, as in the run record
"Cell count by unit", section Cells added by the flow. Areas are in um2.

.. list-table::
   :header-rows: 1

   * - Origin
     - ``dfe_tile`` cells
     - ``dfe_tile`` area
     - ``dfe_top`` cells
     - ``dfe_top`` area
   * - synthesized logic
     - 19,999
     - 2,914.1
     - 20,209
     - 3,251.2
   * - hold buffers
     - 756
     - 55.1
     - 3,409
     - 248.5
   * - placement repair buffers
     - 539
     - 60.1
     - 6,833
     - 809.7
   * - port buffers
     - 543
     - 39.7
     - 782
     - 57.2
   * - clock tree buffers and loads
     - 302
     - 58.8
     - 856
     - 194.9
   * - timing repair buffers
     - 1
     - 0.1
     - 10
     - 0.8
   * - other
     - 0
     - 0
     - 603
     - 54.1
   * - placed standard cells
     - 22,140
     - 3,127.9
     - 32,702
     - 4,616.5

With eight tiles the block places 209,822 standard cells in 29,640.0 um2. The top's 603 other
cells carry names that the script's rules do not know: the ECO's ``LOW_WATER`` logic
(``eco_low_water_``, 548), the broadcast repeaters (40), the ECO's hold buffers (11), slew
buffers (2) and clock repeater (1), and one long-wire buffer on the clock trunk. Against
release 1.1 (run record "Cell count by unit") the top has 232 fewer synthesized cells, 6 more
placement repair buffers and these 548 ECO cells. The hold buffers serve as before: 728 of the
tile's 756 sit on ``row_data``, and 2,121 of the top's 3,409 on ``in_row``.

Sign-off's figures
------------------

``power_mw`` from each sign-off report of the build, for the whole run of its workload:

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw``
     - What it covers
   * - ``dfe_tile``
     - 9.374
     - the tile bench's run ``tile_all``
   * - ``dfe_top_low_water`` (release 1.2)
     - 206.667
     - the run ``workload`` from 0 to 17,483.7 ns, with 15.347 mW of own cells and 191.320 mW
       of macros, which hold each tile at 9.374 mW and the memories at their Liberty figure
       plus the specification's 50 mW
   * - ``dfe_top`` (release 1.1)
     - 206.642
     - the same, on release 1.1's top

Sign-off's cell counts include the tie cells that the script leaves out: 22,142 placed cells
in the tile (2 ties) and 33,426 at the top (724 ties), 3,128.0 and 4,648.1 um2.

Not covered
-----------

Both runs are zero-delay, so glitches are left out, and power was computed at TT only. The
memory figures rest on the typical-only Liberty files and are estimates. The scan mode was not
run. The flops' clock pin figure weights the pin's state-dependent tables by the time high of
``D`` and ``QN`` as though they were independent. With every held net at half time high
instead, a tile's figure was 7% lower (3.186 against 3.429 mW). The edge counts are exact only
for a pin that ends the window in the state in which it began, which every pin does here,
since each matches the ``clk`` port. The RTL-activity figures are printed but are not in the
summary. The unit tables of the run record "Cell count by unit" were not renewed for release
1.2, and ``signoff`` was not run, only its reports read.

The summaries of both scripts are kept beside this record, as ``baseline_1_2_power.json`` and
``baseline_1_2_cells.json``.
