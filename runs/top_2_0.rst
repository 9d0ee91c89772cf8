Top of release 2.0, first builds
================================

The top of release 2.0 was built against the signed-off tile of release 2.0 (run record
"Tile of release 2.0") with the flow of the run record "Top hold and bus repeaters", first with
the RTL of ``838003a`` and then with every memory read clock gated, as committed in
``166ba6e``. The build did not reach a usable layout, and it was stopped in detailed
routing. Its clock tree stage ran while the flow's memory branch code was still being changed
in the working tree, so it cannot be rebuilt from a commit. The figures below are global-route
estimates and serve to find the causes.

First, with the input buffer's read gates held open by a tie cell, the timer gave those read
clock pins no arrival (``-inf`` in the tree hook's report). The read clocks now take a gate on
the read enable, and the build was restarted.

.. list-table::
   :header-rows: 1

   * - Figure, after global route
     - Release 1.2 (final)
     - Release 2.0 first build
   * - hold cells
     - 3,420
     - 4,388 (2,479 on logic paths, 796 on memory inputs, 714 on the input rows)
   * - row and tap bus repeaters
     - 4,506
     - 1,961 (1,928 planned repeaters, 33 repair buffers)
   * - placed cells, spare cells among them
     - 32,702, none
     - 29,481, 315
   * - worst setup at SS, hold at FF (repair's own figures)
     - +13.4 ps, +9.6 ps (sign-off)
     - -45.2 ps, -8.6 ps
   * - overflow, wire length
     - 0
     - 0, 708,435 um

The memory clock pins, which must lead the mean register leaf by 40 to 80 ps, came out between
43.8 ps behind it and 253.1 ps ahead (mean leaf 600.4 ps at SS). The reorder and input buffer
memories lag, because the unit buffer that feeds each memory column hangs on its tap through
one unsplit wire of about 160 ps. The adaptation memories lead by about 240 ps. Hold repair then
put 796 cells on memory inputs.

Two trials of the tree stage on the same placement (variants ``m1`` and ``m2``) moved each
unit's tap after the balancing and splitting of the tree, once with the wires split again and
once without. Neither converged: the unit error went from 88 to 93 ps and from 93 to 60 ps,
and in ``m2`` the pins spread from 44.6 ps behind to 237.7 ps ahead. In ``m2`` the enable of a
reorder read gate missed setup by 35.1 ps, since the gate is clocked with the memory pins ahead
of the leaves and its enable (``read_now``) passes a select, two subtractions and a compare.
Both trials were taken back.

A branch of its own for each memory then replaced the unit buffers (``fe893c7``). Each memory
buffer is fed from the tree near it, and once the tree's balancing and splitting are done the
mean lead of its pins is measured and tuned in up to six passes: a late branch takes the tree
buffer within 60 um whose output is earlier by the error, and an early one takes delay buffers.
On the same placement, trial ``m3`` with the unit branches of ``166ba6e`` gave memory pins from
129.5 ps behind to 74.9 ps ahead of the mean leaf, and trial ``m6`` with the new branches gave
27.5 to 74.8 ps ahead at SS. Four pins (two input buffer memories) stay below the 40 ps aim,
since the passes end with them about 33 ps late. After the tree stage of ``m6`` only 11 of its
879 hold cells sit on memory inputs, 349 are the input row port buffers sized as hold cells and
378 are on logic paths.

Open for the next build:

- the memory branches: the two input buffer memories whose pins lead by less than 40 ps;
- the reorder read gate enables, which need either a later gate clock than the memory pins or
  a registered enable;
- the 2,479 hold cells on logic paths, which follow from the clock spread between gated and
  ungated leaves at the top (413 to 535 ps at SS in the flow's trial ``h8``);
- the input rows (run record "Top hold and bus repeaters").

Second build
------------

The second build ran from the tree stage with the per-memory branches of ``fe893c7`` and went
through detailed routing and into the ECO. Its placement is the first build's, made from the
committed flow of ``166ba6e`` (no flow file of the stages up to placement changed after it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Second build
   * - hold cells after global route
     - 3,280
     - 1,149 (495 on logic paths, 418 on the input rows, 11 on memory inputs)
   * - row and tap bus repeaters after global route
     - 4,506
     - 1,956 (1,928 planned, 28 repair buffers)
   * - placed cells after global route, spare cells among them
     - 32,702 (final)
     - 26,260, 315
   * - setup at SS, hold at FF after the global route repair
     - not recorded
     - +12.4 ps, +1.7 ps
   * - detailed route violations
     - 0
     - 0

The ECO's clock session then read 145 to 149 ps of edge at every memory clock pin at SS,
against the 100 ps clock path limit. Each pin is driven by its port gate, an ICGx2, which
cannot drive the memory's 25 fF, and the session leaves a pin that no buffer drives as it is.
The memory port gates now take the x5 gate (``a792a06``). In a trial of the tree stage on the
same placement (``m7``) the worst memory clock pin edge is 65.7 ps on placement parasitics,
and the pins lead the mean leaf by 27.4 to 108.9 ps, so the tuning of the lead is not done.
Taken on through global route (``m8``), that tree gives 1,359 hold cells (638 on logic paths,
406 on the input rows, 84 on memory inputs), 26,475 placed cells, setup +13.9 ps and hold
+1.6 ps.
This build, whose memory pins are too slow, serves only to find what is left.

The second build's ECO then stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent
parasitics state`` after the clock session, with no off-path buffer moved. The ECO script now
makes the estimates again and reads the SPEF over them after every clock session, which it had
done only after a move. A third build from the tree stage with the x5 memory gates and this
change was started at the end of the session. Its tree stage (eight threads) inserted 974 hold
cells and its global route left 1,359 hold cells, setup +13.9 ps and hold +1.6 ps, exactly as
trial ``m8`` of the same stage on four threads, so on this placement the tree's hold repair
repeats from run to run. Its detailed route ended with no violation and 644,284 um of wire.
Its ECO had not finished when the session ended.

Third build: own checks on the routed database
-----------------------------------------------

The flat checks (``scripts/flat_timing.sh`` paths and clock) ran on the third build's routed
database before its ECO (the ECO was stopped before it ended, to free memory for the fourth
build). Excerpts:

.. list-table::
   :header-rows: 1

   * - Check
     - Third build
     - Limit
   * - latest register clock arrival at SS (nominal; derated)
     - 599.1 ps at ``u_adapt.g_next_tap[18].tap_value[1]``; 629.0 ps
     - 595 ps
   * - skew across tiles and top at SS
     - 126.1 ps (earliest 473.0 ps at ``u_feeder.row_load[4]``)
     - 100 ps
   * - worst clock tree pin slew at SS, FF
     - 86.8 ps, 76.7 ps
     - 100 ps
   * - memory clock pin lead at SS (at most 80 ps)
     - 38.3 to 110.7 ps, 6 of 24 pins over
     - 80 ps
   * - memory clock pin lead at FF (at least 40 ps)
     - 23.7 to 59.8 ps, 9 of 24 pins under
     - 40 ps
   * - tile pins ahead of their minimum budget at FF, mode func
     - 7: ``u_tile1/row_load`` at 8.2 ps (budget 15), ``u_tile5/tap_load`` and
       ``u_tile1/tap_load`` at 15.7 and 16.0 ps (20), four scan inputs from 7.2 ps (35)
     - 0
   * - earliest row bus pin at FF
     - 31.3 ps at ``u_tile4/row_data[309]``
     - 30 ps
   * - slack of every flat group at SS (setup) and FF (hold)
     - all positive; worst hold 2.5 ps (``soft_return``)
     - 0

The clock check first stopped on the 380 spare flops, whose clock pins are tied low and lie on
no tree; it now leaves them out and counts them (``22ffb80``).

The late registers were the adaptation's 64 next-tap gates of six registers each. The tree
builder balances a gate's clock pin as if it were a leaf, builds two buffer levels under each
gate, and the second split of long clock nets added one more; with the gate's own delay they
ended up to 68.3 ps behind the mean leaf after the tree stage (placement estimates with the
flow's clock wire setting, derated at SS).
The early registers were feeder strobe and tap registers on short leaf nets.

The seven early tile pins met hold through the tile's fast view, whose requirement at each pin
is only what the registers behind it need: for ``row_data[5]`` 98.5 ps after the tile's clock
pin, against 145.5 ps for its 30 ps budget after the mean register arrival (115.5 ps). The
tile's fast view now carries the budget as a floor on each input's hold requirement.

Tree stage trials ``m9`` to ``m17``
-----------------------------------

All from the third build's placement, judged at the end of the tree stage on placement
estimates with the flow's clock wire setting, as the spread of the top's register clock
arrivals around their mean (derated at SS). The measuring script is a session script and is not
in the repository.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spread (ps)
     - Result
   * - third build
     - none
     - -49.3 to +68.3
     - next-tap gates up to 68.3 ps late
   * - ``m9``
     - late gates moved onto tree buffers within 60 um
     - not measured
     - up to nine gates on one buffer; its log showed moved gates later in the next pass
   * - ``m10``
     - gates of at most 16 registers drive them directly
     - -55.6 to +57.6
     - the second split put a buffer back under each such gate
   * - ``m11``
     - as ``m10``, the split leaves such gates alone, gates moved to earlier buffers on their
       own path
     - -47.1 to +59.2
     - moved gates crowded the nets above them
   * - ``m12`` to ``m14``
     - new buffers for groups of late gates
     - -77.6 to +61.2 (``m14``)
     - long wires from the feeding buffers; overshoot
   * - ``m15``
     - each late gate one buffer level up
     - -47.6 to +66.7
     - 41 loads and 120 ps of slew on one delay buffer
   * - ``m16``
     - the builder's single-load delay buffers taken out above late registers
     - -46.2 to +60.1
     - gates delayed earlier in the stage ended late
   * - ``m17``
     - as ``m16``, with the early-gate delays after the removals
     - -55.1 to +33.2
     - kept (``22ffb80``)

Trial ``m17`` led the memory clock pins by 59.5 to 80.5 ps on the same estimates, and its
global route (eight threads, run twice with the same result) gave setup +16.9 ps and hold
+9.1 ps, with the tile's fast view carrying the budget floor.


Fourth build: the tree of ``m17`` routed
----------------------------------------

Trial ``m17`` (tree stage of ``22ffb80`` on the third build's placement, the tile's fast view
with the budget floor) was taken through detailed routing on eight threads in 68 min (23.8 GB).
Its databases were lost with the machine before this record was written, and no layout picture
was kept; the figures below are those read from its reports at the time. The build of
``26414b3`` from a fresh clone (next section) repeats the same flow up to the routed top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth build, routed, before the ECO
   * - setup at SS, hold at FF after global route (repair's own figures)
     - +16.9 ps, +9.1 ps
   * - setup at SS, hold at FF on the routed database (final report)
     - +34.0 ps, -13.8 ps (left to the ECO)
   * - detailed route violations, wire length
     - 0, 643,408 um
   * - hold cells, placed standard cells, spare cells, clock tree cells (``unit_cells.py``)
     - 1,352, 26,203, 315, 1,074
   * - latest register clock arrival, skew (``flat_timing.sh clock``, SS)
     - 558.5 ps, 104.2 ps (earliest 454.3 ps at the sample capture registers)
   * - worst clock tree pin slew at SS
     - 100.9 ps at the input of a memory branch delay buffer (limit 100 ps)
   * - memory clock pin lead, SS and FF
     - 64.1 to 85.5 ps (four pins over 80), 36.2 to 55.8 ps (six pins under 40)
   * - tile pins ahead of their minimum budget at FF (``flat_timing.sh paths``)
     - none; earliest row bus pin 47.6 ps (budget 30), worst flat hold slack 1.8 ps

The tile pins now meet their budgets, which closes what the third build left open there. The
skew, the one slow clock pin and the memory leads moved with the routed wires; the ECO's clock
session now measures them on the extracted wires and mends them by delay buffers and a
repeater (``26414b3``). An ECO of this build was started with that session; its clock session
routed to no violation, and the machine was stopped while the second ECO session ran.

Fifth build: ``make signoff`` from a fresh clone of ``26414b3``
-----------------------------------------------------------------

``make signoff`` ran in a fresh clone of ``26414b3`` with an empty ``build/``, on a new machine
(tile on six threads, top on eight). Step times: the tile to its sign-off 27 min, the top's
synthesis to placement 8 min, its tree stage and global route 15 min, detailed routing 70 min
(peak 23.8 GB), the ECO's clock session 68 min and its repair session 68 min, both with a
detailed route of nearly the whole top, and the top's sign-off 31 min.

The tile repeats the run record "Tile of release 2.0" in every figure (SIGNOFF PASS, 27 checks;
setup +30.7 ps, hold +7.4 ps, 18,787 synthesized cells, 83,959 um of wire, ``power_mw``
7.701). The top's tree stage and global route gave setup +17.1 ps and hold +8.7 ps against
+16.9 ps and +9.1 ps in trial ``m17``, so this placement is not the third build's, though the
flow up to placement is the same; the fourth build's figures do not carry over.

.. image:: dfe_top_2_0_route.png
   :width: 700
   :alt: routed dfe_top of the fifth build after the ECO

.. list-table::
   :header-rows: 1

   * - Step
     - Fifth build
   * - detailed route of the base
     - violations 10,466, 1,568, 1,020, 52, 7, 7, 0; 643,039 um of wire
   * - flat clock check on the base (SS)
     - latest 563.2 ps, skew 104.1 ps; one delay buffer input at 113.8 ps; memory leads over 80 ps
       at six pins (SS) and under 40 ps at four (FF, 31.3 to 37.4 ps)
   * - ECO clock session
     - one slew repeater, three memory branch delay buffers (input buffer memories 0, 4 and 5 at
       88.6, 84.7 and 80.1 ps), 13 delay buffers on 12 early leaf nets; route 1,369, 1,288,
       1,288, 8, ... 0 violations
   * - ECO repair session
     - 73 slew buffers on 63 nets, 22 hold buffers and 18 at endpoint pins; its own figures
       setup +40.9 ps, hold +10.0 ps; route 3,842 ... 0 violations; 642,225 um of wire
   * - sign-off of ``dfe_top``
     - FAIL on ``clocks`` (14 of 16 items), every other check PASS

Excerpt of the top's sign-off (``signoff run signoff/dfe_top.toml -D variant=eco``)::

    FAIL  clocks       14 of 16 items passed, 490 s
            fail slew/func/TT: 62.167 ps (at most 60), u_adapt.u_capture.g_parity[0].g_entry[2].entry_data[0]$_DFF_P_/CLK; 9 of 4765 pins over
            fail slew/shift/TT: 62.167 ps (at most 60), u_adapt.u_capture.g_parity[0].g_entry[2].entry_data[0]$_DFF_P_/CLK; 9 of 4765 pins over
    FAIL  record       16 of 20 items passed, 0 s
            fail cell_area_um2: 4252.1, recorded as 4599.5 (within 92)
            fail power_mw: 149.99, recorded as 206.06 (within 4.12)
            fail synth_cells: 20186, recorded as 22399 (within 448)
            fail wire_length_um: 6.4223e+05, recorded as 6.6878e+05 (within 1.34e+04)
    figures: bench_rows_per_kcycle=468.75 ... synth_cells=20186 cell_area_um2=4252.1 wire_length_um=6.4223e+05
             power_mw=149.99 period_ns=1 setup_slack_ns=0.040983 hold_slack_ns=0.005368 timed_endpoints=29970
    SIGNOFF FAIL dfe_top (not signed off): 28 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt

``record`` compares with ``runs/signoff.csv``, which held release 1.1's top. ``lock`` was not
applicable in the clone, which has no locked copy beside it; a second run of the same sign-off
from the repository compared the lock and passed it, and was stopped before its other checks
ended. The figures of this build were then written to ``runs/signoff.csv`` by a third run on
the same database in the clone, ``signoff run signoff/dfe_top.toml -D variant=fifth -j 6
--record`` (the ECO database copied to the variant ``fifth`` before the sixth build replaced
it). It repeated the first run's verdict: SIGNOFF FAIL on ``clocks`` alone (the same nine
pins at 62.167 ps), 28 checks passed, ``record`` written and not compared; drc took 2,679 s
of its 45 min on six cores.

The nine register clock pins over 60 ps at TT all hang on one gated leaf net of the
adaptation's capture unit: a BUFx12f drives twelve registers and a dummy load of the tree
builder over about 24 by 12 um, on M1 to M3. The base route has the same wires, so the tree
stage made it and the ECO left it. In a timing session of its own at TT on the flow's
extraction (not part of the flow), a BUFx12f in SLVT or a BUFx16f in its place lowered the worst
pin only from 62.2 to 61.0 ps: the wire sets the edge, and the net needs another route or a
split, which is a routed change.

The own checks ran on the ECO database with the same commands as ``make signoff``'s, into
folders of their own while its sign-off of the top ran:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``vt_share.py``
     - PASS: SLVT 11.2% of the tile, 5.1% of the top (at most 35%)
   * - ``m7_tracks.py``
     - PASS: 2,205 of 6,615 M7 tracks reserved
   * - ``flat_timing.sh paths``
     - PASS: every group positive in both modes; worst hold 3.2 ps (``soft_return``) and 5.4 ps
       (``sample_return``); no tile pin ahead of its budget, earliest row bus pin 58.8 ps (30),
       ``row_load`` 53.1 ps (15), ``tap_data`` 54.4 ps (20), scan inputs 74.1 ps (35)
   * - ``flat_timing.sh clock``
     - FAIL: latest 562.1 ps (at most 595), skew 103.1 ps (at most 100, earliest 459.0 ps at
       ``sample_data[88]``); worst clock tree pin 87.0 ps at SS and 76.7 ps at FF (at most 100);
       memory leads at SS 57.6 to 75.9 ps, none over 80; at FF 32.5 to 55.7 ps, six pins under
       40 (input buffer memories 1, 2 and 5)
   * - ``flat_timing.sh clock-tile``
     - PASS
   * - ``scan_shift.sh`` tile
     - PASS
   * - ``exception_check.py``, ``floorplan_check.py``, ``fourstate.sh``
     - PASS
   * - ``gate_sim.sh``
     - PASS: four runs of the enable-gap case on the final netlists (random start seeds 1 to 3
       and all ones), 4,364 rows each, none mismatched
   * - ``scan_shift.sh`` top
     - PASS: 21 chains (16 of 1,449 or 1,450 flops through the tiles, four of 1,172 or 1,173 at
       the top and one of 73), no bit wrong after the loads, the capture or the flush; 212 of 212
       clock gates with their enable low at the entry to shift
   * - ``release_targets.py`` (``make release-targets``)
     - PASS, every target met (next table); it ended after the records of the last session had
       landed, and is recorded here from its log

Release targets of the fifth build (``make release-targets RELEASE_WORK=build/early_release`` on
the ECO database, against the release 1.2 baseline of the run record "Release 1.2 baseline")::

    release 2.0 (26414b3, 26414b3) against release 1.2 (2cdf42e, 2cdf42e)
    target                                           1.2               2.0  bound                                       verdict
    standard-cell power of the block (mW)        109.625            87.744  at most 98.663                              met
    memory clock-pin edges                       141,312            80,275  at most 84,787                              met
    hold cells a tile                                756                33  at most 100                                 met
    hold cells at the top                           3420              1553  at most 2200                                met
    row and tap bus repeaters at the top            4506              2000  at most 3200                                met
    spare cells, tile                                  0       210 (1.09%)  0.8% to 1.5% of the other placed cells      met
    spare cells, top                                   0       315 (1.20%)  0.8% to 1.5% of the other placed cells      met
    TARGETS PASS

Power over the workload window at TT with the gate-level activity of both final netlists (same
run): standard cells of the block 87.744 mW (eight tiles 67.074, top cells 20.670), memories
38.496 mW, block 126.240 mW; clock 28.628 mW in the tiles (tree 12.913, flop clock pins 15.716)
and 11.196 mW at the top (tree 7.758, flop clock pins 3.438).

Sixth build: the ECO clock session of ``a89b8de`` on the fifth build's route
----------------------------------------------------------------------------

The fifth build's clone was fast-forwarded to ``4b57e78``, whose files differ from ``26414b3``
only in ``flow/dfe_top/eco_clock.tcl`` (``a89b8de``) and in ``runs/``. ``make top-eco
TOP_TILE_VIEWS=build/dfe_top/tile_views`` then ran the ECO again from the fifth build's routed
base, which make found up to date: the clock session 72 min, the repair session 72 min and the
final report and GDS 6 min (151 min in all), on
eight threads, while another run shared the machine. The top's sign-off (``signoff run
signoff/dfe_top.toml -D variant=eco -j 6``, 58 min) and the own checks then ran on the ECO
database, each into a folder of its own. This is not a ``make signoff`` from an empty
``build/``: the tile and the top's base are the fifth build's.

.. image:: dfe_top_2_0_route.png
   :width: 700
   :alt: routed dfe_top of the sixth build after the ECO

.. list-table::
   :header-rows: 1

   * - Step
     - Sixth build
   * - ECO clock session, on the base route
     - the capture leaf that failed sign-off cloned (ten registers at 63.3 to 66.2 ps at SS);
       one slew repeater beside input buffer memory 1's delay buffer (113.8 ps); memory
       branches: input buffer memory 1 lost a delay buffer, 2 lost one and took its memory
       buffer in RVT, 4 took both in RVT, 5 and 0 their memory buffer in RVT, 3 unchanged; three
       early leaves with two delay buffers each, and taps of two buffers for 42 early sample
       registers on five mixed leaves; route 1,396, 1,285, 1,285, 19, 5, 4, 4, 0 violations
   * - the same session, extracted
     - worst tree pin 114.1 ps at SS (the repeater's input, whose wire stayed as it was), worst
       register clock pin 55.5 ps at SS; setup +38.8 ps, hold -7.8 ps before the repair
   * - ECO repair session
     - 73 slew buffers on 63 nets, 21 hold buffers and 12 at endpoint pins; its own figures
       setup +40.8 ps, hold +10.0 ps; route 3,979, 1,392, 1,380, 9, 3, 3, 0 violations;
       642,176 um of wire
   * - sign-off of ``dfe_top``
     - SIGNOFF PASS, 30 checks

Excerpt of the top's sign-off::

    PASS  slack        42 of 42 items passed, 1208 s
    PASS  clocks       16 of 16 items passed, 1622 s
    PASS  ir           2 of 2 items passed, 1828 s
    PASS  drc          3 of 3 items passed, 3205 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_rows_per_kcycle=468.75 ... synth_cells=20186 cell_area_um2=4249.7
             wire_length_um=6.4218e+05 power_mw=149.92 period_ns=1 setup_slack_ns=0.040993
             hold_slack_ns=0.005551 timed_endpoints=29970 exceptions=20 excepted_endpoints=388
    SIGNOFF PASS dfe_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The register clock pins now reach 50.6 ps at TT at most (``slew/func/TT``, limit 60), at
another entry of the capture unit; the cloned leaf's registers are below that. IR drop is
1.42% on VDD and 1.57% on VSS (at most 2.5%). ``record`` compares with the fifth build's
figures, which ``runs/signoff.csv`` holds, and every figure lies within its tolerance.

.. list-table::
   :header-rows: 1

   * - Own check (same commands as ``make own-checks``)
     - Result
   * - ``vt_share.py``
     - PASS: SLVT 11.2% of the tile, 5.1% of the top (at most 35%)
   * - ``m7_tracks.py``
     - PASS: 2,205 of 6,615 M7 tracks reserved
   * - ``flat_timing.sh paths``
     - PASS: every group positive in both modes; worst hold 3.2 ps (``soft_return``) and 5.3 ps
       (``sample_return``); no tile pin ahead of its budget, earliest row bus pin 59.7 ps (30),
       ``row_load`` 52.3 ps (15), ``tap_data`` 54.3 ps (20), scan inputs 73.5 ps (35). A first
       run of it was stopped while the machine was short of memory, and it passed when run again
   * - ``flat_timing.sh clock``
     - PASS: latest 562.2 ps (at most 595), earliest 473.2 ps at ``sample_data[118]``, skew
       89.0 ps (at most 100); worst clock tree pin 87.1 ps at SS and 80.5 ps at FF (the
       repeater's input); memory leads 64.7 to 79.6 ps at SS (at most 80) and 40.7 to 55.9 ps
       at FF (at least 40)
   * - ``flat_timing.sh clock-tile``, ``scan_shift.sh`` tile
     - PASS
   * - ``exception_check.py``, ``floorplan_check.py``, ``fourstate.sh``
     - PASS
   * - ``gate_sim.sh``
     - PASS: four runs of the enable-gap case, 4,364 rows each, none mismatched
   * - ``scan_shift.sh`` top
     - PASS: 21 chains as in the fifth build, no bit wrong after the loads, the capture or the
       flush; 212 of 212 clock gates with their enable low at the entry to shift
   * - ``release_targets.py`` (``make release-targets RELEASE_WORK=build/release6``)
     - TARGETS PASS: standard-cell power of the block 87.719 mW (at most 98.663; eight tiles
       67.074, top cells 20.646), memory clock-pin edges 80,275 (at most 84,787), hold cells
       33 a tile and 1,524 at the top (at most 100 and 2,200), bus repeaters 2,000 (at most
       3,200), spare cells 1.09% and 1.20%; memories 38.496 mW, block 126.216 mW

``make views`` then wrote both levels' views from this build (18 files, 8 min).

Two memory leads pass by less than 1 ps: input buffer memory 0 at 79.6 ps at SS and input
buffer memory 1 at 40.7 ps at FF. The session's own reading had memory 1 at 26.8 ps at FF
after its route. Its repeater had taken the place of the delay buffer removed below it (the
repeater's input read 114.1 ps, as the delay buffer's had), and the repair session's route
then moved that wire (80.5 ps at FF in the flat check), which raised the lead by about 14 ps.
The margin therefore comes from the route, not from the session's choice.

Seventh build: the ECO clock session of ``513dd36``, a trial that stopped
--------------------------------------------------------------------------

``513dd36`` puts a slew repeater whose loads lie more than 60 um from its driver halfway along
the wire, leaves a memory branch behind such a repeater to a second pass, and adds that pass:
on the extracted result, each memory branch still outside 77.5 ps at SS and 37.5 ps at FF (the
session's own reading) takes the flavours of its memory buffer and of up to three buffers above
it with the widest margin. A copy of the fifth build's clone with its tile and routed base,
fast-forwarded to ``513dd36``, ran ``make top-eco`` while the sixth build's checks ran. Its
clock session took 85 min, on a busier machine.

.. list-table::
   :header-rows: 1

   * - Figure, session's reading on the extracted wires
     - Sixth build
     - Seventh build
   * - worst clock tree pin at SS
     - 114.1 ps (repeater beside the delay buffer)
     - 79.8 ps (repeater at (95.3, 91.8), halfway)
   * - worst register clock pin at SS
     - 55.5 ps
     - 55.5 ps
   * - input buffer memory 1, lead at SS and FF
     - 61.0 and 26.8 ps
     - 57.3 and 29.0 ps before the second pass, 72.1 and 33.3 ps after it (four buffers in
       SLVT)
   * - input buffer memory 0, lead at SS and FF
     - 79.5 and 41.4 ps
     - 79.4 and 41.4 ps (its memory buffer already in RVT, nothing left to try)
   * - route of the clock session
     - 1,396, 1,285, 1,285, 19, 5, 4, 4, 0 violations
     - 1,426, 1,285, 1,285, 14, 4, 4, 0 violations

The session's FF lead of input buffer memory 1 read 13.9 ps under the flat check's on the
sixth build, whose repair session had rerouted that wire, so these readings do not say whether
the seventh build would meet 40 ps at FF there.

The repair session (``eco.tcl``, unchanged) then stopped in the first iteration of its
detailed route with a segmentation fault (make's error 139), after the router had reported
connectivity breaks and unvisited pins on many nets that neither session touched (``_00000_``,
``broadcast_17798_1_net``, ``out_row[25]`` and others) and 120 ``bp.y() >= ep.y()`` errors,
none of which appear in the sixth build's repair session. The run took 112 min to that point.
Its cause was not found: the database that the repair session read differs from the sixth
build's in the repeater's place, 12 changes of the tree's connections and four cells that the
second pass set in SLVT after the extraction and wrote again, and no run separated them. Main
therefore went back to the ECO clock session of ``4b57e78``, which built the sixth build, and
``513dd36`` stays a trial in the history.

Levers against their estimates (fifth build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lever of the specification's section "Release 2.0" against what the fifth build gave,
from the release targets run above and the run record "Release 1.2 baseline" (power at TT over
the workload window with gate-level activity, in mW). Only the totals are measured: the share
of one lever in a group that several levers change is not.

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate
     - Release 1.2
     - Fifth build
   * - tile bank clock gates
     - about 8.3 mW of flop clock pins over eight tiles, and about as much in tree buffers
     - eight tiles' flop clock pins 27.434, clock tree 19.352
     - 15.716 (-11.7) and 12.913 (-6.4)
   * - top bank clock gates
     - about 1.3 mW
     - top flop clock pins 5.211, clock tree 7.390
     - 3.438 (-1.8) and 7.758 (+0.4)
   * - memory port clock gates
     - 61,037 of 141,312 edges saved (43%), about 22.9 mW at the two-port pins
     - 141,312 edges, memories 66.379
     - 80,275 edges (61,037 saved), memories 38.496 (-27.9)
   * - tile budgets from the flat arrivals
     - hold cells a tile from 756 to at most 100
     - 756
     - 33
   * - top hold at the cause
     - hold cells at the top from 3,409 to at most 2,200
     - 3,420
     - 1,553
   * - planned bus repeaters
     - from 4,466 to at most 3,200
     - 4,506 as ``release_targets.py`` counts them
     - 2,000
   * - spare cells
     - about 1% of each level's placed cells
     - none
     - 1.09% of the tile, 1.20% of the top

Standard-cell power of the block fell from 109.625 to 87.744 mW (-20.0%): eight tiles from
85.883 to 67.074 mW and the top's own cells from 23.743 to 20.670 mW. The combinational group
fell too (tiles 32.466 to 31.814 mW, top 9.154 to 7.392 mW), from the hold muxes that the bank
gates replace and the hold and repeater cells that the budgets and the planned buses save.
