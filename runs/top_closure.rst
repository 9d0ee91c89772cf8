Top closure
===========

The first routed top (record "Top route to sign-off") failed sign-off on IR drop, M7-to-M8 via
markers, 39 slew pins and one gate-simulation run, and its flat timing could not time shift.
This record covers the fixes by class, the trial runs that judged them at placement and
global route, and the clean build that took them all to sign-off. The trial top runs were
made against the views of a tile run made with ``NUM_CORES=4`` (``r2``), and the clean build
against its own tile.

.. image:: dfe_top_route.png
   :width: 700

The picture is the ``eco`` layout of the build at ``cc0121d``, with cells and memories in grey, M6 in blue,
M7 in red and the clock tree in yellow.

Register port after both resets
-------------------------------

The failing run, its cause and the fix are in the record "Register port reset". The bench run
``reset_lengths`` fails on the old RTL and passes on the new, and the gate simulation of the
final netlist is part of the sign-off run below.

Power grid
----------

The drop sat at both spine ends, where the memories of the input buffer and the reorder hang
on the spine's half-density M6 straps. We rebuilt ``flow/dfe_top/pdn.tcl`` from the current
per region (the specification's section on the spine grid): M8 and M9 at 2.0 um on a 6 um
pitch, an M7 pair in every second free track pair, and wide M5 and double-density M6 over
the 128x64 and 64x28 macros. Laid onto the old routed layout, the new grid gave 2.01% VDD and
2.11% VSS in sign-off's IR check, from 7.64% and 6.57%:

.. image:: dfe_top_ir_before.png
   :width: 340
.. image:: dfe_top_ir_after.png
   :width: 340

The V7.M7.EN.1 markers were the M7-to-M8 via arrays at the M7 strap ends under the outermost
M8 straps. At a cut pitch of 80 nm instead of 78 nm the 25 cuts of a 2 um strap leave 24 nm at
both ends, against 11 nm needed.

The first version also gave the history macro wide M5 straps (0.312 um at 1.08 um, 79% of
the layer). That run overflowed in global routing at the macro's east end (below), so the
history macro went back to 0.12 um straps at 2.16 um. The drop estimate that we use before a
run (OpenROAD's ``analyze_power_grid`` with sign-off's sheet and cut resistances and feed
points) reads 2.18% VDD and 2.11% VSS with either version, because the worst drop is at the
spine ends.

Bus slew and hold
-----------------

We compared the flow's wire capacitance with the extraction on the 944 nets of the first
routed top that reach two tiles or more:

.. list-table::
   :header-rows: 1

   * - Extracted over estimated wire capacitance (median)
     - Placement estimate
     - Global-route estimate
   * - all 944 bus nets
     - 1.23
     - 1.05
   * - 212 nets over 300 ps of slew at SS
     - 1.32
     - 1.13

``flow/dfe_top/layer_rc.tcl`` now raises the placement estimate by 1.32 and the M4 to M7 layer
capacitance by 1.13. ``flow/dfe_top/broadcast.tcl`` plans the row and tap buses after global
placement, with a repeater 20 um into the spine from each tile's pins, so that each branch
drives only its own tile, and placement and repair start from that tree. Where that spot lies
inside a memory, the column keeps the driver it had.

For hold, each memory's clock tap is now aimed 80 ps ahead of the mean register leaf instead
of 60 ps, since the first run's reorder memories came out only 46 ps ahead and took most of
the hold buffers after global routing. Gated branches that the tree builder left more than
25 ps ahead get delay buffers (``flow/dfe_top/post_cts.tcl`` and
``flow/dfe_top/clock_branches.tcl``). The input row registers by the west edge did not get a
branch of their own, so their hold is still repaired with buffers after the tree.

Clock slew at the tile pins
---------------------------

The tree builder left 190 to 244 ps of slew at the tile clock pins at SS. The SDCs of both
levels now set ``set_max_transition -clock_path 100``, and ``clock_branches.tcl`` puts a buffer
beside each tile clock pin and balances the tile pins with delay buffers. The tile's views are
written with the 15 ps edge that such a buffer gives, and the specification's section Clock
edges gives the tile's latency for slower edges. The flow's own lines on the placed run::

    [INFO FLW-0937] clkbuf_pin_u_tile0: 37.1 ps ahead of the latest tile pin, 2 delay buffers
    [INFO FLW-0937] clkbuf_pin_u_tile5: 52.9 ps ahead of the latest tile pin, 3 delay buffers
    [INFO FLW-0936] u_reorder.u_out_gate.u_icg: 320 registers 102.3 ps ahead of the mean leaf, 5 delay buffers

Flat timing in shift and exceptions
-----------------------------------

``scripts/flat_timing.sh`` now leaves ``scan_enable`` free in the shift sessions, because
OpenSTA drops the clock gate's unconditional arc when its SE pin is held at 1 by case
analysis, and then finds no rising edge through the tiles' root gates. With the pin free, the
scan paths across the tile edge are timed through the gate's clock arc. ``scripts/exception_check.py``
checks on the final netlists of both levels that each scan input reaches only its chain's
first flop, each scan output is driven only by its chain's last flop, and each reset reaches
only its synchronizers. It failed on a copy of the tile netlist with an ``AND2x2`` on the
buffered ``scan_in[0]`` net, in the tile and at the top, as the scripts README describes.

Global routing of the new layout
--------------------------------

The first run with all of the above (variant ``r3``) came out of the tree with setup at
+12.1 ps and hold at +8.3 ps on placement parasitics, after 1,903 hold buffers for 598
endpoints (2,474 for 684 in the first routed top). Global routing then overflowed. The
overflow sat at the east end of the history macro and in the 3.4 um gaps between the macro's
ends and tiles 2 and 6, where the tile pins above and below the macro are reached:

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Overflow after the extra iterations
   * - ``r3``
     - a repeater in every tile column (2,298)
     - 190 after 30
   * - ``r3b``
     - the same, placed again
     - 185 after 30
   * - ``r3d``
     - no repeater where its spot lies inside a memory (1,812, 486 columns keep their driver)
     - 9 after 30
   * - ``r3e``
     - ``r3d`` with 60 extra iterations allowed
     - 0 after 47 (37 minutes), then GRT-0232 in the incremental route after the repair
   * - ``r4``
     - narrow M5 straps over the history macro again
     - 0 after 20 (9 minutes)
   * - ``r5``
     - ``r4`` with M6 not derated over the history macro
     - stopped at 8, since the router's capacity table did not change

``r3e`` and ``r4`` were placed by the same scripts, and their clock branch lines match to the
0.1 ps. The narrow straps took the overflow after 5 iterations from 147 to 49 and after 10 from 104 to 53. A
region adjustment of 0 leaves the layer's own derating in place, so ``r5`` routed exactly as
``r4`` and was dropped. In ``r4`` the repair after global routing added 54 buffers for slew
and 93 hold buffers for 75 endpoints (1,537 for 548 in the first routed top), with setup at
+12.0 ps::

    [INFO RSZ-0038] Inserted 54 buffers in 42 nets.
    [INFO RSZ-0046] Found 75 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 93 hold buffers.

``r4`` reached the third pass of detailed routing (9,590, 1,190 and 827 violations) and was
then stopped, because the clean build below reached its own detailed routing, and two top
routers need more than the machine's 47 GB.

Clean build
-----------

``make signoff`` ran in a fresh clone of commit ``14ccb85`` with an empty ``build/``. The tile
came out exactly as the committed tile record (setup +11.5 ps, hold +8.0 ps, 3,128 um2) and
passed sign-off (SIGNOFF PASS, 27 checks). The top routed with no violation, and the flow's
final report then stopped::

    [WARNING PSM-0020] M4 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.

``layer_rc.tcl`` had called ``set_layer_rc`` with only ``-capacitance``, which sets the
layer's resistance to 0, so every estimate of the trial runs had no wire resistance on M4 to
M7. Commit ``58c096e`` gives the resistance again. The same clone was then brought to that
commit with ``git pull`` and ``make signoff`` ran once more. It reused the tile, whose inputs
had not changed, wrote its views and signed it off again (PASS), and rebuilt the top from its
floorplan. That run took 2 h 42 min in all.

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - First routed top
     - Clean build
   * - Hold buffers after the tree (endpoints)
     - 2,474 (684)
     - 2,960 (705)
   * - Global route overflow, extra iterations
     - 0 after the iterations
     - 0 after 8 minutes
   * - Hold buffers after global route (endpoints)
     - 1,537 (548)
     - 172 (149)
   * - Detailed route violations by pass
     - 9,083, 1,009, ..., 0
     - 10,385, 1,555, 1,211, 26, 1, 1, 0 (44 min)
   * - ECO: slew repairs, hold buffers, nets rerouted
     - 188 nets, 25, 443
     - 6 nets, 5, 26

With the real wire resistance the tree needed more hold buffers than in ``r4`` (1,903). The
repair after global routing fell from 1,537 to 172 hold buffers with the memory taps aimed
80 ps ahead. The ECO found setup at
+9.0 ps, hold at -0.3 ps and six slew misses on the extracted layout, and its router finished
with no violation::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0941] 26 nets rerouted after the repair
    [INFO DRT-0199]   Number of violations = 0.

Sign-off of the ``eco`` variant failed on one check::

    FAIL  clocks       14 of 16 items passed, 439 s
            fail slew/func/TT: 81.897 ps (at most 60), u_feeder.row_load[0]$_SDFF_PN0_/CLK; 3 of 4761 pins over
            fail slew/shift/TT: 81.897 ps (at most 60), u_feeder.row_load[0]$_SDFF_PN0_/CLK; 3 of 4761 pins over
    SIGNOFF FAIL dfe_top (not signed off): 27 passed; failed: clocks; open: record; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First routed top, ``eco``
     - Clean build, ``eco``
   * - Setup slack, func at SS (ps)
     - +80.6
     - +9.0
   * - Hold slack, func at FF (ps)
     - +5.2
     - +5.6
   * - Pins over the 320 ps slew limit at SS
     - 39, worst 353.4 ps
     - 0, worst 292.2 ps
   * - IR drop, VDD / VSS
     - 7.64% / 6.57%
     - 2.35% / 1.99%
   * - DRC markers (deck's sample of windows)
     - 22 (V7.M7.EN.1)
     - 0
   * - Gate simulation, ``regs`` seed 2 from every start
     - fails from one start
     - passes from all four
   * - Register clock pins over 60 ps at TT
     - 0
     - 3, worst 81.9 ps
   * - Clock latency / skew at the top's flops (ps)
     - 365 / 64
     - 431 / 84
   * - Cell area (um2), power at TT (mW)
     - 4,147, 204.7
     - 4,945, 206.2

Setup at SS is now met by 9.0 ps, on a path inside the adaptation
(``u_adapt.u_history.square[2]`` to ``delta_y[16]``), where the first routed top had 80.6 ps.
The clock tree is about 65 ps later than before, and we did not find how much of the loss
comes from the real wire resistance and how much from the longer tree.

The three clock pins over 60 ps are feeder strobe registers on one leaf net
(``clknet_leaf_54_clk_regs``, eleven flops over x = 54 to 172 um, 124 um of wire). The tree
builder clusters by its own estimate, and no repair after the tree splits a clock leaf, so
the next run needs the leaf split by location before routing.

``make signoff`` stopped there, as it must, so the views and the own checks were run by hand
in the same clone on the same files: ``make views`` (it stopped on the typical session, which
had no Liberty list, fixed in ``e50abbb`` and run again) and ``make -j4 --keep-going
own-checks``.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on the clean build
   * - ``vt_share.py``
     - PASS. SLVT 9.1% in the tile and 3.2% in the top.
   * - ``m7_tracks.py``
     - PASS. 2,205 of 6,615 tracks reserved and free, 1,015 signal shapes on M7.
   * - ``scan_shift.sh``
     - PASS. Both tile chains alone, and all 21 chains of the top with its tiles.
   * - ``fourstate.sh``
     - PASS.
   * - ``exception_check.py``
     - PASS at both levels.
   * - ``gate_sim.sh``
     - PASS. The enable-gap run on the final netlists.
   * - ``floorplan_check.py``
     - FAIL with the script of the build's commit, PASS with the one of ``e50abbb``. The script
       stopped tracing a chain after eight buffers, and hold repair put nine and ten
       buffers between two scan flops of the reorder. It also asked for scan on the two flops
       of the engine's ``reg_rst_n`` copy, which ``scan_swap.tcl`` keeps off the chains.
   * - ``flat_timing.sh paths``
     - FAIL. Row bus setup at SS misses by 35.5 ps at ``u_tile7`` and 15.6 ps at
       ``u_tile3``. Every other group passes in func and shift, and the row bus holds by
       +54.8 ps at FF (+1.0 ps before).
   * - ``flat_timing.sh clock``
     - FAIL on clock slew: 41 tree pins over 100 ps at SS, worst 155.3 ps at
       ``clkbuf_leaf_3_sample_clk/A``, and 28 at FF. Insertion passes (latest 478.5 ps,
       502.4 ps derated, against 595) and so does skew (85.1 ps against 100).
   * - ``flat_timing.sh clock-tile``
     - not run, since it follows the failed top clock check in the same target.

The row bus miss is at the east column, where the last repeater drives a long M6 run to the
tile pins (``u_feeder.row_data[281]`` reaches ``u_tile7`` at 1370.0 ps against 1334.5 ps
required). Sign-off times the tiles by their Liberty views and meets setup there, so the
views read these pins as faster than flat timing does, the opposite of the hold error of the
first routed top. We did not find the cause in this session. The clock slew misses are two
long tree nets: the sample gate's first net (``clknet_1_0_0_sample_clk``, 338 um to nine leaf
buffers) and the branch to the reorder memories' unit buffer (``clknet_1_1_0_clk_regs``,
167 um).

Second clean build
------------------

Two causes were found from the first clean build's reports.

Why the views read the row bus faster than flat timing. ``write_timing_model`` gives each
input of the tile one setup and one hold number, with no table over the input edge, and
takes it at the edge that the input has in the session that writes the view. The views were
written without a driving cell, so every data input had an ideal edge, while the top brought
238 ps to ``u_tile7/row_data[281]`` at SS and up to 620 ps to other tile pins (read on the
``eco`` layout with sign-off's SS extraction). Behind a slow edge the tile's input buffer and
its hold buffers are slower. Flat timing puts 169.1 ps from that pin to the flop's D and
139.1 ps of clock from the tile's clock pin to the flop, which is a setup of +53.8 ps at the
pin; the slow view had -14.5 ps. The 68.3 ps between them is the gap between sign-off
(+33.5 ps) and flat timing (-35.5 ps). The views are now written at the bound of the edge
range that is worse for each check (200 ps for the slow and typical views, an ideal edge for
the fast view) and carry ``max_transition : 200`` on each data input, so that the top's
repair keeps the tile pins within it and sign-off's slew check reads it. Written from the
same tile database at 200 ps, the slow view's setup at ``row_data[281]`` is +32.0 ps (fall)
and its hold in the fast view is unchanged. The first repair of the top with these views
found 312 nets over the bound and added 571 buffers.

Why the clock tree was slow. The tree builder had left nets whose sinks spread over up to
214 um on one driver (the sample gate's first level) and a feeder strobe leaf of eleven flops
over 121 um, and the flow's estimate of clock wires (the M5 values) read them inside the
limits. ``flow/dfe_top/clock_split.tcl`` now copies the driver of every clock net whose sinks
and driver spread over 80 um: the sinks are cut into groups of at most 60 um, and each group
but the driver's own gets a copy of the driver, fed from the same input net, halfway between
the driver and the group. Where all sinks lie close together far from the driver, a repeater
goes halfway instead. It runs once on the builder's tree, before the memory taps and the
tile pin balance are chosen, and once more at the end for the branches that the hook adds.
A first trial that ran it only at the end left the tile clock pins 53 ps apart instead of
13 ps.

The trial ``rC`` took the first clean build's placed top through the new tree and global
route with the new views. Read with the platform's clock wire resistance (51 ohm/um, higher
than the routed tree), 138 clock pins were over 70 ps after the tree against 178 on the first
clean build's tree, and no clock net spread over 83 um against 214 um. Global routing had
no overflow, and its repair met setup (+10.6 ps with a 10 ps margin; the row bus to
``u_tile2`` and ``u_tile3`` started at -85.8 ps) and hold (+5.2 ps). Its detailed route was
stopped in the first pass, when the clean build below reached its own.

Clean build at ``fb67fd1``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of commit ``fb67fd1`` with an empty ``build/``
(2 h 43 min to the top's sign-off). The tile again gave SIGNOFF PASS (27 checks). The top
routed with no violation (10,523 violations in the first pass, 0 after 21 passes), and its
ECO found setup at +25.5 ps and hold at -3.9 ps on the extracted layout::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    [INFO FLW-0941] 58 nets rerouted after the repair
    [INFO DRT-0199]   Number of violations = 0.

Sign-off of the top failed on three checks::

    FAIL  crossings    8 of 9 items passed, 68 s
            fail synchroniser/u_ctrl.u_port.request_level: ... stage 1 of 2 (u_ctrl.u_request_sync.stage1)
            must feed one flip-flop of its own clock and nothing else, and feeds scan_out[18], ...
    FAIL  clocks       16 of 18 items passed, 328 s
            fail pending/slew/func/TT: nothing fails under the pending row dfe_top:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row dfe_top:clocks:slew/shift/TT: remove the row
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 4599.5, recorded as 4944.5 (within 98.9)
            fail wire_length_um: 6.6879e+05, recorded as 6.967e+05 (within 1.39e+04)
    SIGNOFF FAIL dfe_top (not signed off): 26 passed; failed: crossings, clocks, record; ...

The clock failures are the two pending rows, whose misses are gone: the register clock pins
now see at most 43.9 ps at TT against 60. The record failure is the smaller layout, whose
figures were recorded from this run in ``49f93ac``. The crossing failure is real: chain 18
ended on the engine's reset synchronizer, ``scan_chains.tcl`` traded it with the flop before
it, and that flop was the request synchronizer's first stage. The script now moves the
nearest flop that is no first stage to the chain's end (``e5b099c``); on this run's placed
top it moved ``u_register_reset_to_engine.stage2`` there, past two first stages, and a second
pass found nothing to move. The project's ``floorplan_check.py`` failed on the same chain.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Clean build at ``58c096e``
     - Clean build at ``fb67fd1``
   * - Setup slack, func at SS (ps)
     - +9.0
     - +28.1
   * - Hold slack, func at FF (ps)
     - +5.6
     - +4.7
   * - Worst slew at SS against its limit
     - 292.2 ps against 320
     - 184.7 ps at ``u_tile2/row_data[374]`` against the views' 200
   * - Register clock pins over 60 ps at TT
     - 3, worst 81.9 ps
     - 0, worst 43.9 ps
   * - IR drop, VDD / VSS
     - 2.35% / 1.99%
     - 2.07% / 2.00%
   * - Clock latency / skew / port skew (ps)
     - 431 / 84 / not recorded
     - 434 / 83 / 45.4 against 50
   * - Hold buffers after the tree, after global route
     - 2,960, 172
     - 3,184, 318
   * - Cell area (um2), power at TT (mW)
     - 4,945, 206.2
     - 4,600, 206.1

The own checks ran by hand in the same clone (``make -j4 --keep-going own-checks``):
``vt_share.py``, ``m7_tracks.py``, both scan shift runs, ``fourstate.sh``,
``exception_check.py`` at both levels and ``gate_sim.sh`` pass, ``floorplan_check.py`` fails
on chain 18 as above, and:

.. list-table::
   :header-rows: 1

   * - Flat timing, worst slack (ps)
     - Clean build at ``58c096e``
     - Clean build at ``fb67fd1``
   * - row bus, setup at SS
     - -35.5 (``u_tile7``)
     - +46.0 (``u_tile3``)
   * - row bus, hold at FF
     - +54.8
     - +49.2
   * - tap bus, setup at SS / hold at FF
     - +103.3 / not recorded
     - +108.1 / +56.7
   * - soft return, hold at FF
     - not recorded
     - +8.8
   * - scan in across the tile edge, hold at FF (shift)
     - not recorded
     - +35.0
   * - clock tree pins over 100 ps at SS
     - 41, worst 155.3 ps
     - 20, worst 165.7 ps
   * - latest clock insertion, skew (ps)
     - 478.5, 85.1
     - 492.3, 85.1

``flat_timing.sh paths`` passes in func and shift at both corners. The clock check still
fails on two nets: the sample gate (an ``ICGx2``) now drove five copies of its first buffer
over 64 um (165 ps at its output), and a net of twelve leaf buffers over 75 um, under the
80 um limit, reached 133 ps. ``cc0121d`` splits at 60 um into groups of 40 um and puts a tree
buffer behind a clock gate that drives several copies. On this run's placement, read with
the platform's clock wire resistance, that tree has 61 pins over 70 ps against 138 for the
``fb67fd1`` tree, worst 118 ps against 227, with the tile clock pins within 16 ps of each
other and setup and hold at +8.8 and +7.4 ps after the tree's repair (trial ``rD``, stopped
after the tree).

Build at ``cc0121d``
~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a clone made fresh at ``49f93ac`` with an empty ``build/``, brought to
``cc0121d`` with ``git pull`` while its tile was in detailed routing, before any step of the
top. The commits between change only the top's clock split hook and the specification. It
took 2 h 38 min to the top's sign-off. The tile gave SIGNOFF PASS (27 checks) again. The
top's chain 18 now ends on ``u_register_reset_to_engine.stage2``, and the tree's hook put a
buffer behind the sample gate::

    scan_chains: chain 18 now ends on u_register_reset_to_engine.stage2$_DFF_P_, not on u_ctrl.u_request_sync.stage1$_DFF_P_ (2 first stages at its end)
    [INFO FLW-0945] u_sample_gate.u_icg: a buffer for its 11 loads

After the tree 2,805 hold buffers went in, and 475 after global routing (no overflow). The
router finished with no violation (9,879 in the first pass, 0 after eight). The ECO found
setup at +16.0 ps and hold at -1.9 ps on the extracted layout, added 27 buffers for slew and
13 for hold, and rerouted 86 nets with no violation. Sign-off of the top failed on two checks::

    FAIL  electrical   7 of 13 items passed, 115 s
            fail slew/func/SS: 2 pins over; worst u_tile2/row_data[375] 0.2816 ns (at most 0.2), u_tile2/row_data[372] 0.2454 ns (at most 0.2)
            fail slew/func/FF: 12 pins over; worst u_tile2/row_data[375] 0.2195 ns (at most 0.2), sample_data[220]$_DFF_P_/SE 0.326 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 116 s
            fail hold/func/FF: -0.000334 ns (at least 0), u_adapt.u_history.square[10]$_DFF_P_/QN to sample_data[153]$_DFF_P_/SI; 1 of 14481 endpoints miss
    SIGNOFF FAIL dfe_top (not signed off): 27 passed; failed: slack, electrical; ...

Crossings and clocks pass. The ECO's log shows why the three misses came through it. Before
its repair it read ``u_tile2/row_data[375]`` at 213.8 ps and the scan enable pins of the
sample registers up to 325.8 ps, and it then repaired with::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The nets that the repair builds have no parasitics in its session, so it places and sizes
its buffers without their wires, and judges them met. After routing, ``row_data[375]`` read
281.6 ps, worse than before. The fix belongs in ``flow/dfe_top/eco.tcl``: give the repaired
nets an estimate (the global-route estimate after the incremental route) and check the
result again before the detailed route. It was not made in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build at ``fb67fd1``
     - Build at ``cc0121d``
   * - Setup slack, func at SS (ps)
     - +28.1
     - +16.2
   * - Hold slack, func at FF (ps)
     - +4.7
     - -0.3 (one scan endpoint)
   * - Pins over their slew limit at SS / FF
     - 0 / 0
     - 2 / 12 (tile pins over 200 ps, scan enable pins over 320 ps)
   * - Register clock pins over 60 ps at TT
     - 0, worst 43.9 ps
     - 0, worst 45.6 ps
   * - IR drop, VDD / VSS
     - 2.07% / 2.00%
     - 2.20% / 1.98%
   * - Clock latency / skew / port skew (ps)
     - 434 / 83 / 45.4
     - 444 / 84 / 29.6
   * - Cell area (um2), power at TT (mW)
     - 4,600, 206.1
     - 4,607, 206.6
   * - Clock tree pins over 100 ps at SS (own check)
     - 20, worst 165.7 ps
     - 6, worst 136.3 ps
   * - Latest clock insertion, skew, flat (ps)
     - 492.3, 85.1
     - 503.2, 88.5
   * - Flat row bus setup at SS / hold at FF (ps)
     - +46.0 / +49.2
     - +58.6 / +21.9
   * - Flat row strobes hold at FF, scan in hold at FF (ps)
     - +43.5 / +35.0
     - +10.9 / +23.0

The own checks ran by hand in the same clone, since ``make signoff`` stops at the failed
sign-off. ``vt_share.py``, ``m7_tracks.py``, the tile's scan shift, ``fourstate.sh``,
``exception_check.py`` at both levels, ``floorplan_check.py`` at both levels and
``flat_timing.sh paths`` (func and shift, SS and FF) pass. ``flat_timing.sh clock`` fails on
six leaf buffers of one net, ``clknet_4_9__leaf_clk_regs``, nine leaf buffers over 58.4 um
(under the 60 um split limit), at up to 136.3 ps at SS; so the span alone does not bound the
routed slew of a heavily loaded net. ``flat_timing.sh clock-tile`` did not run, since it
follows the failed top clock check in the same target. The top's scan shift (all 21
chains; chain 20 has 73 flops, 2,859 bits checked, none wrong) and the gate-level enable-gap
run pass.

ECO on the extracted wires
--------------------------

Every trial in this section starts from the routed ``base`` database of the ``cc0121d``
build and its extracted SPEF, with ``flow/dfe_top/eco.tcl`` as committed at the commit named,
and runs it through detailed routing, the flow's finish and ``signoff run signoff/dfe_top.toml
-D variant=NAME --only slack,electrical``. Setup and hold below are sign-off's.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO at
     - What changed in the ECO
     - Nets rerouted
     - Setup, hold (ps)
     - Slew pins over at SS / FF
   * - ``eco`` of the ``cc0121d`` build
     - ``cc0121d``
     - SPEF alone (EST-0027 on the repaired nets)
     - 86
     - +16.2, -0.3
     - 2 / 12
   * - ``ecoT``
     - ``5107a5c``
     - placement estimates under the SPEF, load pins split, hold margin 10 ps
     - 414
     - +15.4, -0.3
     - 14 / 2
   * - ``ecoU``
     - ``59ea540``
     - as ``ecoT``, with off-path buffers moved back and unchanged cells locked
     - 205
     - +17.2, -0.3
     - 0 / 0

``ecoT`` no longer logs EST-0027, and its repair left no pin over its limit on the
estimates, yet sign-off read ``u_tile2/row_data[372]`` at 290.1 ps and a history register's
output (``u_adapt.u_history.square[12]/QN``) at 394 ps against 320. Two causes were read
from its database. The repeaters of ``row_data[372]`` and ``[375]`` for tile 2, placed by
global route's repair, stand 60 um north of the row bus at the die's edge, where there was
room, so their wires run about 215 um for a distance of 96 um (5.8 kOhm extracted); the
ECO's repair added a buffer on that detour. A scan of the ``base`` database by the same rule as below finds 176 buffers
that far off their path: 63 ``wire`` buffers of global route's repair, and placement,
input and other buffers, most on nets that still meet their limits. And legalizing every cell moved neighbours of the new buffers, so
that 414 nets were rerouted, among them the history register's.

``ecoU`` moves a buffer that drives failing loads back beside its source where its way from
source to loads is over 1.5 times the direct distance and 20 um longer (two buffers here),
keeps those two nets out of the repairs, and locks every unchanged cell while the new ones
are legalized. The electrical check passed. Hold failed on one endpoint::

    fail hold/func/FF: -0.000345 ns (at least 0), u_reorder.soft_data_q[18]$_DFF_P_/QN to u_reorder.g_chain[0].symbols[78]$_DFF_P_/D; 1 of 14481 endpoints miss

The path was -0.38 ps before the ECO and was not changed by it. A timing session that
repeats the ECO's steps on the same database shows why the repair passed it by: a hold
buffer that ``repair_timing`` put on the register's scan branch made its output net an
estimated one, 18.45 fF against 8.74 fF extracted, and the slower edge read the path at
+25.4 ps. ``5d8a63f`` reads the SPEF again after ``repair_timing`` and gives each endpoint
still under 10 ps a ``BUFx2`` at its pin. On the same database before detailed routing
(trial ``ecoV``, stopped there) that put in 8 endpoint buffers, after which no endpoint was
under 10 ps on the extracted wires; worst hold +10.0 ps, setup +16.0 ps. ``ecoV`` was not
routed.

Clock split by load, tried and taken back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial ``clkT`` held tree nets of more than six buffer sinks to the 40 um group span
(``b626370``), from the ``cc0121d`` placement. With the platform's clock wire resistance
its tree had 33 pins over 70 ps against 91, but global route's repair then read
``u_tile3/rst`` at -93.0 ps of hold at FF and was still at -76.1 ps after 227 hold buffers,
where the same step on the unchanged tree starts at -32.6 ps and closes. The cause was not
found: after the tree alone, on placement estimates, the same path has +30.1 ps with either
tree, and after global routing without repair +27.7 ps with the new one. The trial was
stopped there, the rule was taken back (``2f28e6a``), and the clock slew check stays in
``signoff/pending``.

Build at ``5d8a63f``
--------------------

``make signoff`` ran in a clone made fresh at ``59ea540`` with an empty ``build/``, with
``NUM_CORES=6`` for the tile and 8 for the top. While the top was in detailed routing, before
its ECO step, the clone was brought to ``5d8a63f`` with ``git pull``; the one file that
differs between the two commits is ``flow/dfe_top/eco.tcl``, which only the ECO step reads.
Up to the ECO the top's layout is the same as the ``cc0121d`` build's (global route wire
length 734,924 um and legalized HPWL 600,964.0 um in both; the tile's final database has the
same checksum). It took 2 h 12 min to the top's sign-off. Both levels pass::

    SIGNOFF PASS dfe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ECO's log::

    [INFO FLW-0950] off-path buffer wire24743: 214.1 um from its source to its loads, 95.3 um direct; moved beside its source
    [INFO FLW-0950] off-path buffer wire24741: 215.5 um from its source to its loads, 97.2 um direct; moved beside its source
    [INFO RSZ-0038] Inserted 25 buffers in 26 nets.
    [INFO FLW-0948] slew split: net21869, 11 loads to a buffer at (233.7, 68.3)
    [INFO FLW-0948] slew split: net21584, 1 loads to a buffer at (211.7, 61.7)
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0952] hold round 1: 8 endpoints under 10 ps on the extracted wires, worst -0.4 ps
    [INFO FLW-0952] hold round 2: 0 endpoints under 10 ps on the extracted wires, worst 10.0 ps
    [INFO FLW-0941] 221 nets rerouted after the repair

Its detailed route ended with no violation (4 after the first passes). Sign-off of the top::

    slack       setup/func/SS 0.017254 ns, u_adapt.acc_rdata[3]$_DFFE_PP_/QN to u_adapt.next_taps[32][4]$_DFFE_PP_/D
                hold/func/FF 0.007561 ns, sample_data[80]$_DFF_P_/QN to u_reorder.g_chain[0].symbols[61]$_DFF_P_/SI
    electrical  slew/func/SS 0 pins over; worst u_tile6/row_data[118] 0.1741 ns (at most 0.2)
                slew/func/FF 0 pins over; worst wire24732/A 0.2829 ns (at most 0.32)
    ir          drop/VDD 2.1963 % (at most 2.5); drop/VSS 1.9776 % (at most 2.5)
    clocks      slew/func/TT 45.581 ps (at most 60); port_skew/func/SS/clk 0.033222 ns (at most 0.05)
    record      20 of 20 items passed (cell area 4617.3 against 4599.5 recorded, wire 663,990 um against 668,780)

.. list-table::
   :header-rows: 1

   * - Figure
     - Build at ``cc0121d``
     - Build at ``5d8a63f``
   * - Setup slack, func at SS (ps)
     - +16.2
     - +17.3
   * - Hold slack, func at FF (ps)
     - -0.3 (one scan endpoint)
     - +7.6
   * - Pins over their slew limit at SS / FF
     - 2 / 12
     - 0 / 0 (worst tile pin 174.1 ps against 200 at SS)
   * - Register clock pins over 60 ps at TT
     - 0, worst 45.6 ps
     - 0, worst 45.6 ps
   * - IR drop, VDD / VSS
     - 2.20% / 1.98%
     - 2.20% / 1.98%
   * - Port skew of ``clk`` at SS (ps)
     - 29.6
     - 33.2
   * - Cell area (um2), power at TT (mW)
     - 4,607, 206.6
     - 4,617, 206.7
   * - Clock tree pins over 100 ps at SS (own check)
     - 6, worst 136.3 ps
     - 6, worst 136.1 ps
   * - Latest clock insertion, skew, flat (ps)
     - 503.2, 88.5
     - 502.6, 88.4
   * - Flat row bus setup at SS / hold at FF (ps)
     - +58.6 / +21.9
     - +84.9 / +26.2
   * - Flat row strobes hold, soft return hold at FF (ps)
     - +10.9 / +16.4
     - +15.1 / +12.6

``make signoff`` then ran ``make views`` and the own checks side by side (``-j4``). All own
checks pass except ``flat_timing.sh clock``, which fails on the same six leaf buffer inputs of
``clknet_4_9__leaf_clk_regs`` (136.1 ps at SS against 100 ps) as the ``cc0121d`` build, since
the tree is the same; the row stays in ``signoff/pending``. ``flat_timing.sh clock-tile``,
now a target of its own, ran and passes (worst 54.2 ps at SS inside the tile).
``flat_timing.sh paths`` passes in func and shift at SS and FF. The outcome of the top's
scan shift, the gate-level enable-gap run and ``make views`` is given in "Views and the last
own checks" below.

Views and the last own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone ``make views`` wrote, from the tile copy that the top was built against and
from the top's ``eco`` database::

    build/views/dfe_tile/6_final.gds 6_final.spef 6_final.v dfe_tile.lef
                         dfe_tile_slow.lib dfe_tile_fast.lib dfe_tile_typical.lib
                         dfe_tile_func.sdc dfe_tile_shift.sdc
    build/views/dfe_top/6_final.gds 6_final.spef 6_final.v dfe_top.lef
                        dfe_top_slow.lib dfe_top_fast.lib dfe_top_typical.lib
                        dfe_top_func.sdc dfe_top_shift.sdc

Each Liberty corner was written in a session of its own; the first ``cell_rise`` table reads
139.1 ps in the tile's slow view and 83.6 ps in its fast view, 337.7 and 214.5 ps in the
top's. The top's scan shift passes on all 21 chains (chain 20: 73 flops, 2,859 bits checked,
none wrong), and the gate-level enable-gap run passes from four start states (seed 1212,
18,257 cycles, 218 gaps from 1 to over 768 cycles, 4,364 rows compared, none mismatched, 64
accumulators read). ``make signoff`` ended with::

    make signoff: failed: own-checks

the one failed own check being ``flat_timing.sh clock``. ``signoff run --release`` then ran
in the same clone on both levels; its outcome is in the README.

Clock repeater on the extracted wires
-------------------------------------

Trial ``ecoW`` starts from the routed ``base`` database of the ``5d8a63f`` build and its
extracted SPEF, and runs the ECO in the two sessions of ``6c17164``:
``flow/dfe_top/eco_clock.tcl``, then ``flow/dfe_top/eco.tcl`` on the database and SPEF that
the first wrote, then the flow's finish and ``signoff run signoff/dfe_top.toml -D
variant=ecoW --only slack,electrical,clocks``.

The net that failed the own clock check, ``clknet_4_9__leaf_clk_regs``, is driven by
``clkbuf_4_9__f_clk_regs`` at (240.5, 101.0), east of the history memory (221.7 to 238.4 um
in x, 63.8 to 147.8 um in y). Three of its loads stand beside the driver and six at x 202 to
217 um, west of the memory. The routed net leaves the driver southwards on M5, crosses on M6
at y = 68.4 um and climbs back on M5 to the loads: about 130 um of wire for a span of
58.4 um, 22 fF and 3.1 kOhm extracted. The six far inputs saw 126 to 136 ps at SS and 122 to
134 ps at FF, and arrived 34 to 38 ps after the near ones (446 against 480 to 484 ps at SS),
so the wire sets both edge and delay. Their leaf buffers clock the latest registers of the
top (``u_adapt.acc_rdata``, 502.6 ps).

The clock session's log::

    [INFO FLW-0960] clock slew: clkbuf_leaf_62_clk_regs/A 136.4 ps on clknet_4_9__leaf_clk_regs
    (five more loads of the same net, 126.6 to 134.6 ps)
    [INFO FLW-0961] clock slew: worst 136.4 ps on the extracted wires, 1 nets over 90 ps
    [INFO FLW-0963] clock slew: eco_clkbuf_0 drives 6 of the loads of clknet_4_9__leaf_clk_regs from (209.6, 95.0)
    [INFO FLW-0965] clock slew: eco_clkbuf_0 legalized at (210.0, 95.0)
    [INFO FLW-0966] 2 clock nets rerouted
    [INFO FLW-0967] clock slew after the repair, extracted: worst 88.7 ps, 0 pins over 100 ps
    worst slack max 22.7
    worst slack min -4.8

Its detailed route took 30 min for the two nets (69 violations after the first pass, none at
the end); each pass of the router works over the whole top. The first run of the data session
on that database stopped at ``repair_design`` with ``EST-0104 inconsistent parasitics state``:
the off-path buffers had been moved on the database, outside the repair. On the ``5d8a63f``
database the same moves had passed. ``6c17164`` makes the estimates again and reads the SPEF
over them after the moves, which keeps those nets on their extracted parasitics as the script
intends. The data session then ran::

    [INFO FLW-0951] off-path buffers moved: 2
    [INFO RSZ-0038] Inserted 25 buffers in 26 nets.
    [INFO FLW-0949] slew split: 2 buffers
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO FLW-0952] hold round 1: 10 endpoints under 10 ps on the extracted wires, worst -4.8 ps
    [INFO FLW-0952] hold round 2: 1 endpoints under 10 ps on the extracted wires, worst 5.7 ps
    [INFO FLW-0952] hold round 3: 0 endpoints under 10 ps on the extracted wires, worst 10.1 ps
    [INFO FLW-0941] 335 nets rerouted after the repair

and its detailed route ended with no violation (1,091 after the first pass). With one load
pin left across the memory, the router took the direct way: the driver's net now crosses on
M6 at y = 95.1 um, 30.5 um from the driver to the repeater, and the repeater's own net stays
west of the memory.

.. image:: dfe_top_clock_repeater.png
   :width: 600
   :alt: the clock net around the history memory, before (left) and after the repeater (right)

The picture shows x 190 to 255 um and y 60 to 115 um of the top, with the history memory in
the middle, written by ``flow/dfe_top/net_picture.tcl`` from the two final databases: on the
left ``clknet_4_9__leaf_clk_regs`` of the ``5d8a63f`` build, on the right the same net and the
repeater's net ``eco_clknet_0`` of ``ecoW``.

Sign-off::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    slack       setup/func/SS 0.022848 ns, u_adapt.updated_valid$_SDFF_PN0_/QN to u_adapt.next_taps[32][4]$_DFFE_PP_/D
                hold/func/FF 0.009657 ns, u_reorder.g_chain[3].symbols[64]$_DFF_P_/QN to u_reorder.g_chain[2].symbols[74]$_DFF_P_/SI
    electrical  slew/func/SS 0 pins over; worst u_tile6/row_data[118] 0.1739 ns (at most 0.2)
    clocks      slew/func/TT 45.581 ps (at most 60); port_skew/func/SS/clk 0.02895 ns (at most 0.05)

``scripts/flat_timing.sh clock`` on the trial's final netlist and SPEF passes in both modes at
SS and FF::

    clock slew at 34571 clock tree pins, worst 88.8 ps against 100.0 at clkbuf_leaf_123_clk_regs/A (rise)
    latest     488.9 ps at u_tile5/lane[3].feedback_product[64]$_SDFFE_PP0P_/CLK, limit 595 (513.4 derated)
    skew        74.2 ps across tiles and top, limit 100

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco`` of the ``5d8a63f`` build
     - ``ecoW``
   * - Clock tree pins over 100 ps at SS (own check)
     - 6, worst 136.1 ps
     - 0, worst 88.8 ps
   * - Latest clock insertion, skew, flat (ps)
     - 502.6, 88.4
     - 488.9, 74.2
   * - Setup slack func at SS, hold slack func at FF (ps)
     - +17.3, +7.6
     - +22.8, +9.7
   * - Port skew of ``clk`` at SS (ps)
     - 33.2
     - 29.0
   * - Nets rerouted by the ECO
     - 221
     - 2, then 335
   * - Cell area (um2, tiles and memories aside)
     - 4,617.3
     - 4,621.8

``scripts/flat_timing.sh paths`` on the same files passes in func and shift at SS and FF:
row bus setup +90.1 ps at SS, row bus hold +21.7 ps, row strobes hold +10.8 ps and soft
return hold +16.5 ps at FF (the ``5d8a63f`` build: +84.9, +26.2, +15.1 and +12.6 ps).

This is the fourth attempt at the clock slew target, and the first that works on the routed
wires rather than on the estimates before routing. It was judged on this trial alone before
``make signoff`` ran on ``6c17164``.

Clean builds at ``2ea59ae`` and ``6c17164``
-------------------------------------------

Two ``make signoff`` runs started from fresh clones with an empty ``build/``: one at
``2ea59ae`` (the single-session ECO of the ``5d8a63f`` build) and, an hour later, one at
``6c17164`` (the two-session ECO), side by side on the machine's 15 cores.

The ``2ea59ae`` run is lost. Its tile gave SIGNOFF PASS, its top was routed and repaired by
the ECO, and its flat path check passed, but the top's ``signoff run`` was killed by the
kernel's out-of-memory handler at 11.4 GB while the other build's top was in detailed
routing (about 24 GB). The run was stopped there and gives no result for the top. Two
builds of the top must not reach detailed routing and sign-off at the same time on this
machine.

The ``6c17164`` run gave SIGNOFF PASS for ``dfe_tile`` (27 checks, setup +11.5 ps, hold
+8.0 ps, the same figures as the ``5d8a63f`` build) and routed the top, then stopped in the
ECO's clock session::

    [INFO FLW-0961] clock slew: worst 103.8 ps on the extracted wires, 1 nets over 90 ps
    [INFO FLW-0963] clock slew: eco_clkbuf_0 drives 6 of the loads of clknet_4_9__leaf_clk_regs from (209.6, 95.0)
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 72.
    [ERROR DRT-1231] Pin u_reorder.g_chain\[7\].symbols\[39\]$_DFF_P_/D does not have access point

The router stopped in its third pass, 20 min in, on a register pin of a net that the ECO
had not touched, about 160 um east of the repeater. ``c65cb9f`` caught this error in both ECO
sessions, removed that net's wire as well and routed again in the same session. The clone was
brought to ``c65cb9f`` with ``git pull`` and the steps after the tile's sign-off were started
again by their make targets (``top-eco``, then the top's sign-off, the views and the own
checks). The second route of the clock session did not converge::

    [WARNING FLW-0969] eco route: u_reorder.g_chain\[7\].symbols\[39\]$_DFF_P_/D had no access point; the wire of u_reorder.g_chain\[7\].symbols\[59\] removed, attempt 2 follows
    [INFO DRT-0199]   Number of violations = 151.
    [INFO DRT-0199]   Number of violations = 144.
    [INFO DRT-0199]   Number of violations = 72.
    (72 in each of the remaining passes)
    [INFO FLW-0967] clock slew after the repair, extracted: worst 88.1 ps, 0 pins over 100 ps

All 72 are M2 spacing violations, most between tree nets (``clknet_0_u_reorder.g_chain[*].window_clk``,
``delaynet_*``) and the rails or neighbouring signals, far from the two nets that the session
changed. The first attempt had ended its first pass with 79 and the second started at 151,
so the stopped route most likely left part of its work in the database, and a retry inside
the same session starts from that. The data session then ran on that database (one off-path buffer, one slew
split, four endpoint hold buffers, worst hold +10.0 ps and setup +14.1 ps on the extracted
wires before its route) and was stopped during its detailed route, since its input already
held the 72 violations.

``46c96bb`` takes the retry out and returns the default ECO to the single session of the
``5d8a63f`` build: ``flow/dfe_top/eco.tcl`` differs from that build's only in a block
that runs after the clock session. The clock session stays available as ``make top-eco
ECO_CLOCK=1`` and is what trial ``ecoW`` ran, and the own clock slew row is back in
``signoff/pending``. What the clock session needs before it can join the default flow is a
route that survives DRT-1231, for example a new session with the wire of the pin's net
removed before the route starts (not tried).

To see whether the default flow gets past this layout, ``make top-eco TOP_ECO_VARIANT=eco1``
at ``46c96bb`` ran the single-session ECO on the same routed top. Its repair went as in the
``5d8a63f`` build (one off-path buffer moved, 23 buffers in 25 nets, one slew split, 51 hold
buffers, then three endpoint buffers, worst hold +10.0 ps and setup +15.6 ps on the extracted
wires, 270 nets to reroute), and its detailed route stopped on the same pin::

    [INFO DRT-0199]   Number of violations = 968.
    [INFO DRT-0199]   Number of violations = 111.
    [ERROR DRT-1231] Pin u_reorder.g_chain\[7\].symbols\[39\]$_DFF_P_/D does not have access point

So the error belongs to this routed top and the router, not to the clock session, and the
default flow's ``make signoff`` stops at the ECO on this layout too. The ``5d8a63f`` layout,
whose ECO routed clean three times (the build, ``ecoW`` and the trials before it), differs
from this one from the tree builder on, as described above.

The top's layout in this build is not the same as in the ``5d8a63f`` build, although the
files that its steps read are. Both agree up to detailed placement and through the tree
builder (legalized HPWL 582,508.5 um in both), but the memory clock branch of
``u_reorder.g_macro[3]`` came out at 469.7 ps in this build against 422.6 ps in the
``5d8a63f`` one (43 against 90 ps ahead of the mean register leaf), and from there on the
hold repair differs (2,914 against 2,805 hold buffers after the tree, global route wire
length 734,767 against 734,924 um). The cause was not found; this build ran while another
build used 8 cores. So the clock session met a net at 103.8 ps where ``ecoW`` had
136.4 ps, on the same net.

What is left
------------

Both levels give SIGNOFF PASS from the build at ``5d8a63f``, and the default flow at the head
is that build's. On the routed top of the later clean build, whose layout came out different
from the tree builder on, the ECO's detailed route stops with DRT-1231 on a register pin that
the ECO does not touch, in the default single session and in the clock session alike. The
next work is a route that survives it, for example a second session with that pin's net
unrouted from the start (not tried); a retry inside the same session left 72 violations. The
own clock check fails on one leaf-level net at 136.1 ps against 100 ps at SS and stays in
``signoff/pending`` with four attempts. No ``make signoff`` from a clone made at its own
commit has yet given a result for the top: the ``5d8a63f`` build's clone was brought from
``59ea540`` before the ECO, the ``2ea59ae`` run was killed for memory, and the ``6c17164`` run
stopped at the ECO. Global route's repair leaves about 176 buffers off their nets' paths
(about 60 um away, where there was room); the ECO moves back only those that drive pins over
their limit.

The top's rows of ``runs/signoff.csv`` were written by ``signoff run signoff/dfe_top.toml -D
variant=eco --only size,placement,routing,power,slack,exceptions,bench,record --record`` on the
``fb67fd1`` layout. The ``5d8a63f`` layout lies within their tolerance (its record check passed).
