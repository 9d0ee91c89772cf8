Top of release 2.0, ninth build
===============================

The ninth build lays out main's files once more from an empty ``build/``, with the tree hook's
split mended where a driver is fed by a port (``1aabf6a``, ``6275c0c``). It ran on a new machine
of the same kind, in the steps of ``make signoff`` one at a time: ``make tile-handoff``, the
tile's sign-off, ``make top-tile-snapshot`` and ``make top-tile-typical``, then ``make top-eco
TOP_TILE_VIEWS=build/dfe_top/tile_views``, the top's sign-off, ``make views``, the own checks
and the release targets. The top started from the tile's views while the tile's sign-off ran.
The tile ran at ``NUM_CORES=6`` and the top at ``TOP_CORES=12``, which is new with this build.
A ``make signoff`` in a fresh clone of ``6275c0c`` ran beside it from 06:52 and was stopped
in its top's global route, when the tree stage changed again (``96ee9a0``); it gave no result.

Tile
----

The tile's RTL, constraints and flow are those of the eighth build, and its layout repeats the
eighth build in every figure that sign-off records (cell area 2,933.35 um2, wire 83,958.7 um,
setup +30.7 ps at SS, hold +5.9 ps at FF, ``power_mw`` 7.70059). ``signoff run
signoff/dfe_tile.toml -j 6 --out build/signoff_tile_full`` gave SIGNOFF PASS. signoff 1.6d
counts 28 passed checks where the eighth build's run counted 27, and its ``record`` check
found all 14 recorded figures unchanged. The tile took 26 min from synthesis to its views
(``make tile-handoff``) and its sign-off 6 min.

Top: the split beside the clock port
------------------------------------

The eighth build's split had hung six copies of the clk port buffer on the clk port net.
Three tree stages on this build's placed top led to the change that landed:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Result
   * - a feeder ahead of every driver fed by a port: the root in the first round, then the
       port buffer in the second
     - two stages more on the main tree; mean register leaf 544.6 ps on placement estimates;
       stopped
   * - the feeder ahead of the root only (``1aabf6a``), the port buffer's net left whole
     - mean register leaf 531.9 ps; on the global route the 102 um wire from the port buffer
       to the root's feeder read 112.9 ps of slew at FF, and hold -20.9 ps at FF on a
       feeder-to-tile path after the buffer moves; stopped at detailed routing
   * - as the second, and the port buffer's far sinks on one buffer halfway (``6275c0c``)
     - mean register leaf 538.7 ps; the worst clock tree input on placement estimates a
       memory branch buffer at 95.4 ps, as on earlier builds; no port wire among the 15 worst
       (two trials of this change were stopped at their tree stage and mended: one gave the
       port buffer a second buffer halfway in the next pass, and in the other the test for
       an earlier buffer halfway also matched the root's feeder, so none was added)

The clk port net now has the port buffer as its only load. The port buffer drives the tree
builder's delay chain to the gated register tree beside it and, through the buffer halfway
(``clkbuf_halfway21_clkbuf_port_clk``), the root's feeder (``clkbuf_feed11_clkbuf_0_clk``),
which drives the root and its copies::

    [INFO FLW-1013] clkbuf_0_clk: fed by a port, a feeder clkbuf_feed11_clkbuf_0_clk ahead
      of it and its copies
    [INFO FLW-1014] clknet_port_clk: 1 of 2 sinks over 129.8 um from the port buffer, a
      buffer halfway

Top: first route, memory branches
---------------------------------

The first tree of the change that landed was routed to the ECO's clock session, which was then
stopped. Global route ended without overflow (18.2% of the resources used at most, on M5), at
+12.9 ps setup and +3.0 ps hold on its own estimate, after 178 hold buffers and 31 moves of
buffers off their nets' paths. Detailed routing took 64 min at 12 threads, with a tile run
beside it, and ended with 0 violations after eight iterations (10,223, 1,313, 896, 24, 4, 3,
3 and 0), with 643,529 um of wire.

The clock session's reading on the extracted wires, before its changes::

    [INFO FLW-0961] clock slew: worst 140.4 ps at tree pins (over 90 ps fails) and 67.6 ps
      at register clock pins (over 55 ps fails) on the extracted wires, 8 nets failing
    [INFO FLW-0998] clock leaves: 4690 registers, mean 496.1 ps at SS and 295.4 ps at FF

The port's wire no longer fails: the root's feeder net read 125.6 ps at two of the root's
copies, and the session gave them a repeater. Four input buffer memories were far outside
the lead window (at most 80 ps at SS, at least 40 ps at FF), and the session's best choices
could not bring them in:

.. list-table::
   :header-rows: 1

   * - Memory branch
     - Lead at SS and FF, routed
     - Session's best, estimated
   * - input buffer 0
     - 39.3 and 4.9 ps
     - 59.1 and 15.5 ps
   * - input buffer 1
     - 52.5 and 25.8 ps
     - 60.6 and 28.0 ps
   * - input buffer 2
     - 45.5 and 14.1 ps
     - 70.7 and 28.0 ps
   * - input buffer 3
     - 58.1 and 25.6 ps
     - 74.5 and 36.4 ps
   * - input buffers 4 and 5
     - 70.5 and 32.0, 69.4 and 31.1 ps
     - 74.9 and 33.2, 73.9 and 32.3 ps
   * - reorder memories 0 and 1
     - 54.4 and 35.3, 55.8 and 34.9 ps
     - 60.7 and 37.0, 60.7 and 36.4 ps

The tree stage had put these branches within a few ps of its 70 ps aim at SS on placement
estimates (input buffer 0 at 62.9 ps). The clock path of input buffer 0 showed why the routed
figure fell so far: the tree stage had tapped ``delaybuf_44_clk`` at x = 120.6 um for it, and
put both of the branch's own delay buffers beside the memory buffer at x = 16.0 um, so one
wire of 105 um carried the branch, with 119.7 ps of slew at SS. A wire's delay is the same at
both corners, so it took about as much of the lead at FF as at SS and left almost none at FF,
and the placement estimate had read it short. The tree stage now stands a branch's new delay
buffers evenly along the way from its driver to the memory buffer, so that each drives a part
of the wire.

Top: route with the memory branches spread
------------------------------------------

The tree stage put every memory 63.2 to 76.9 ps ahead of the mean register leaf at SS on its
placement estimate (input buffer 0 at 63.2 ps, behind three delay buffers at 86, 51 and 33 um
on its way from the tap at 121 um to its buffer at 16 um).

Global route ended without overflow, at +23.8 ps setup and -10.7 ps hold on its own estimate
after 292 hold buffers and 36 moves of buffers off their nets' paths; its hook read two tile
``row_data[23]`` pins at 254.2 ps against the tile's 200 ps, ``u_tile1/scan_enable`` at
220.5 ps, and ``u_sample_gate.u_icg/SE`` at 331.2 ps against 320 ps, for the ECO's repair
session. Detailed routing took 51 min at 12 threads with nothing beside it and ended with 0
violations after seven iterations (10,020, 1,618, 1,094, 35, 2, 2 and 0), with 642,513 um of
wire.

The ECO's clock session read the routed base on its extracted wires::

    [INFO FLW-0961] clock slew: worst 126.7 ps at tree pins (over 90 ps fails) and 61.9 ps
      at register clock pins (over 55 ps fails) on the extracted wires, 6 nets failing
    [INFO FLW-0998] clock leaves: 4690 registers, mean 494.3 ps at SS and 294.4 ps at FF

Spreading the delay buffers did not bring the input buffer memories into their window. The
session's reading and its best choice for each memory outside the window:

.. list-table::
   :header-rows: 1

   * - Memory branch
     - Lead at SS and FF, routed
     - Session's best, estimated
   * - input buffer 0
     - 40.8 and 12.9 ps
     - 63.8 and 25.7 ps
   * - input buffer 1
     - 46.4 and 15.4 ps
     - 73.5 and 36.8 ps
   * - input buffer 2
     - 51.1 and 16.3 ps
     - 55.4 and 17.6 ps
   * - input buffer 3
     - 65.8 and 29.4 ps
     - 70.0 and 30.7 ps
   * - input buffers 4 and 5
     - 62.4 and 26.5, 61.2 and 25.3 ps
     - 66.9 and 27.8, 65.7 and 26.6 ps
   * - reorder memory 1
     - 54.3 and 32.5 ps
     - 59.3 and 33.9 ps
   * - reorder memory 3, history
     - 91.8 and 60.9, 79.8 and 56.6 ps
     - 63.7 and 46.4, 68.5 and 52.7 ps

The clock paths of the routed base, read one corner at a time on its SPEF in a session of
the flow's own (arrival at each buffer output in ps, with the SDC's derates, SS then FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Input buffer 3
     - Input buffer 0
     - Reorder memory 2
   * - root's feeder output (shared)
     - 108.5, 70.4
     - 108.5, 70.4
     - 108.5, 70.4
   * - next buffer output
     - 183.6, 129.5 (a root copy 80 um west)
     - 170.2, 116.5 (a root copy 37 um west)
     - 136.5, 84.1 (the root beside the feeder)
   * - memory clock pin
     - 450.2, 287.9
     - 476.8, 305.4
     - 446.7, 267.8
   * - lead over the mean register leaf (519.0, 322.8)
     - 68.8, 34.9
     - 42.2, 17.4
     - 72.3, 55.0

From the root's feeder to the memory pin the reorder branch keeps 0.58 of its SS delay at FF
and the input buffer branches 0.63 and 0.65. The stage after the feeder decides most of it:
the feeder beside the root drives the root's copies, which the split puts halfway to their
groups, so the copy that feeds the west half of the spine sits 80 um from it, and that stage
took 75.1 ps at SS and 59.1 ps at FF. A wire's delay does not fall at FF, so the memories at
the west end lose about 15 ps of FF lead on that stage alone against those near the root, and
a lead of 80 ps at SS then leaves at most about 35 ps at FF, under the 40 ps the memories
need. The feeder's net is not split further (FLW-1013), so its long wires stay. Mending this
needs the root level of the tree to reach the west and east ends through buffers rather than
wire, for example by letting the split copy the feeder beside the halfway buffer; that
change has not been made or run.

The clock session ended after 46 min, 42 of them in its detailed route (0 violations left),
and read its own result on the extracted wires::

    [INFO FLW-0967] clock slew after the repair, extracted: worst 101.6 ps at tree pins,
      1 over 100 ps; worst 79.0 ps at register clock pins, 22 over 55 ps
    worst slack max 42.1
    worst slack min -36.4

.. list-table::
   :header-rows: 1

   * - Memory branch
     - Lead at SS (at most 80 ps)
     - Lead at FF (at least 40 ps)
   * - input buffer memories 0 to 5
     - 40.2, 27.8, 54.7, 68.2, 65.1 and 64.0 ps
     - 14.0, 6.5, 24.1, 36.7, 33.8 and 32.6 ps
   * - reorder memories 0 to 4
     - 59.5, 61.8, 65.6, 40.3 and 78.3 ps
     - 39.0, 35.7, 44.9, 25.1 and 47.2 ps
   * - accumulators, history
     - 61.5 and 65.0 ps
     - 45.1 and 48.2 ps

Eight memories are under 40 ps at FF in the session's own reading, and the session moved two
of them (input buffer 1 and reorder memory 3) further from the window than it estimated. The
register clock pins over 55 ps at SS point to a miss of sign-off's 60 ps at TT.

The repair session (``eco.tcl``) repaired 48 slew violations with 52 buffers and 299 hold
endpoints with 98 hold buffers on estimates, then four rounds on the extracted wires (worst
-23.0, -18.6, -7.9 and +2.7 ps, 19 buffers at endpoint pins), and rerouted 774 nets.

Top: sign-off, views and own checks
-----------------------------------

``signoff run signoff/dfe_top.toml -j 8 -D variant=eco --out build/signoff_top_full`` (36 min)
gave SIGNOFF FAIL with 29 checks passed and one failed::

    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.053469 ns (at most 0.05),
              u_input_buffer.in_row_q[173]$_DFF_P_/CLK at 0.4251, mean 0.4785;
              3 of 713 port registers over
            fail slew/func/TT: 76.714 ps (at most 60),
              u_adapt.u_capture.g_parity[0].g_entry[3].entry_data[6]$_DFF_P_/CLK;
              10 of 4765 pins over
            fail slew/shift/TT: the same pin and figure
    figures: synth_cells=20118 cell_area_um2=4273.2 power_mw=149.657
             setup_slack_ns=0.041822 hold_slack_ns=0.007348 timed_endpoints=34857

Setup (+41.8 ps at SS) and hold (+7.3 ps at FF, memory inputs included) pass, as do DRC,
LVS, routing, IR, gate simulation, mutants and the benches. The run was made with
``--record``, and its figures were not kept in ``runs/signoff.csv``, which keeps the sixth
build's passing figures for the top.

``make views`` wrote both levels' views, and each hand-off SDC read in a plain ``sta`` session
gave the flow's port delays. ``make -j4 --keep-going own-checks`` passed every own check but
``own-clock``: 14 of the 24 memory clock pins lie outside the lead limits in the flat check,
and one tree pin (``eco_clkdelay_0/A``) reads 101.6 ps against 100 ps at SS. The same
report gave a flat skew across tiles and top of 143.1 ps against 100 ps, which this record
left out when it was first written. The margin bench
passed its 60 cases on the final netlists (``own-gate-sim``), and ``own-m7`` passed on the
delivered abstract. ``make release-targets`` met every target (standard-cell power 87.544 mW,
1,886 hold cells at the top, 2,014 bus repeaters).

.. image:: dfe_top_2_0_ninth_route.png
   :width: 700
   :alt: routed top of the ninth build, eco variant
