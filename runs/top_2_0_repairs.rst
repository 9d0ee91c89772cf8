Top of release 2.0, eighth build
================================

The eighth build lays out the top once more with four repairs: the input buffer takes a row
at an occupancy of 128 when the oldest row's last read runs in the same cycle (``bd80bca``),
the shift SDCs leave ``scan_enable`` free, the top's core grid has its supply pins on the M9
straps, and the hand-off abstract and SDCs are written for the chip team. Its tile and top
were built in ``build/`` of a checkout from synthesis on, at ``NUM_CORES=6`` for the tile and
``TOP_CORES=8`` for the top, with the tile snapshot taken as ``make top-tile-snapshot`` does.

Tile
----

The tile's RTL and flow are unchanged, and its layout repeats the fifth build in every figure
(cell area 2,933.4 um2, wire 83,959 um, ``power_mw`` 7.70). Its sign-off changed with the
shift SDC. With ``scan_enable`` free in shift, its SE pins are timed, and against the old
budget of -55 ps hold failed at the port buffer's SE loads::

    Startpoint: scan_enable (input port clocked by clk)
    Endpoint: row_symbols[193]$_DFF_P_
     -55.0   53.1 v input external delay
      20.0   74.0 v input_scan_enable1408/Y (BUFx12_ASAP7_75t_R)
       9.0   83.0 v row_symbols[193]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
             -59.1   slack (VIOLATED)

The tile's scan-enable tree is a port buffer and one level of wire, so the port must not
change earlier than 4.1 ps after the mean clock arrival at FF. The budget is now 10 ps (that
need rounded up, plus 5 ps), which gives +5.9 ps at FF and +15.0 ps at SS, and the top
delivers it through a delay line (below). ``signoff run signoff/dfe_tile.toml --record``
then gave SIGNOFF PASS with 27 checks. Its timed endpoints went from 11,722 to 14,632 and its
hold slack from +7.4 to +5.9 ps, which ``runs/signoff.csv`` now holds.

Top: tree stage
---------------

The tree stage stopped three times on a segmentation fault in ``repair_design`` of the common
post-tree hook, after 23,000 of 27,137 drivers::

    Signal 11 received
     2# odb::dbITerm::getInst() const
     3# sta::Network::isTopLevelPort(sta::Pin const*) const
     4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     5# rsz::RepairDesign::repairDriver(...)

It did so with and without the ``scan_enable`` delay line and with the grid's M9 pins left
out, so neither change was the cause. Trials on copies of the placed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the tree hooks' 29 removals of unloaded clock buffers through OpenSTA's
       ``delete_instance`` instead of odb
     - same fault
   * - ``sta::network_changed`` ahead of the repair
     - the next ``read_sdc`` stopped on its reference pins
   * - ``rsz::resize_slack_preamble`` ahead of the repair
     - same fault
   * - the database saved just ahead of the repair, repaired in a new session
     - ``repair_design`` ran through all 27,207 drivers and changed nothing

So the repair after the tree now runs in a session of its own on the saved database
(``flow/dfe_top/cts_repair.tcl``, log ``4_2_cts_repair``). There it repaired 44 setup
endpoints and inserted 423 hold buffers, and ended at +10.9 ps setup and +6.4 ps hold on the
placement estimate.

The first trial's report of slew violators named about 65 ``in_row`` bits (174 to 238), whose
port buffers the tree hook had made HB4xp67 hold cells. They drove their registers' D pins at
up to 359.5 ps against the pin's 320 ps. The hook now keeps the last hold buffer that stays
within 290 ps (``f6b678c``), and 41 bits keep their BUFx2 port buffer::

    [INFO FLW-0957] in_row port buffers: HB4xp67_ASAP7_75t_R 334 BUFx2_ASAP7_75t_L 41
      HB2xp67_ASAP7_75t_R 8 HB1xp67_ASAP7_75t_R 1

``scan_enable`` passes three HB4xp67 between its port and its port buffer, inserted by the
top's pre-tree hook (``FLW-1011``). On a trial in the tile's tree database they added 110.5 ps
ahead of the port buffer at FF.

Global route ended without overflow, at +9.7 ps setup and -0.2 ps hold on its own estimate,
after 53 slew buffers, 177 hold buffers and 34 moves of buffers off their nets' paths.

Detailed routing took 112 min (the fifth build's took 70) and ended with 0 violations after
six iterations, with 643,945 um of wire. Both flows' stage times were measured on this machine
with other work beside them, so the difference is not read as the design's.

.. image:: dfe_top_2_0_eighth_route.png
   :width: 700
   :alt: routed base of the eighth build's top, before the ECO

Top: sign-off of the routed base
--------------------------------

A sign-off run on the base before the ECO (``signoff run signoff/dfe_top.toml -j 5 --out
build/signoff_top_base``, 32 min) showed what the ECO must mend and what shift now times::

    FAIL  crossings    10 of 11 items passed
            fail unlisted/shift: 3 crossings with no [[crossing]] entry: reg_rst_n
            (asynchronous) to u_register_reset_sync.stage1 (reg_clk), ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 11 pins over; worst _27343_/A1 0.3327 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.006609 ns (at least 0), u_feeder.row_data[128]$_SDFF_PP0_/QN
            to u_tile4/row_data[128]; 5 of 14603 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 79.108 ps (at most 60), u_adapt.u_capture...entry_data[3]/CLK
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... synth_cells=20118 cell_area_um2=4258.9 wire_length_um=6.4395e+05
             power_mw=149.79 setup_slack_ns=0.026828 hold_slack_ns=-0.006609
             timed_endpoints=34857

DRC and LVS failed too, since the base has no GDS of its own, and ``record`` differs from the
sixth build's figures. The hold, slew and clock misses are the ones that the ECO's two
sessions repair, as in the earlier builds.

Shift now times ``scan_enable``. Its worst hold in shift at FF is the functional path above,
so no SE pin misses hold at the top. Its setup path, the worst of shift, runs from the 4.5 ns port
budget on ``reg_clk`` through the delay line and a chain of about 25 slew buffers that the tree
hook's ``repair_design`` built, into an SE pin of the reorder on ``clk``, with 2,612.9 ps to
spare at SS within the 10 ns bound of the crossing.

With ``scan_enable`` free, the crossings check follows the D legs of the synchronizers' scan
flops in shift, so the reset pins cross there as in func. The two reset entries of
``signoff/dfe_top_common.toml`` now name both modes, and ``--only crossings`` on the base then
passed.

Top: the ECO's clock session
----------------------------

The clock session (``eco_clock.tcl``) ended after 111 min, 102 of them in its detailed route
(six iterations, 0 violations left). Its own reading on the extracted wires::

    [INFO FLW-0967] clock slew after the repair, extracted: worst 129.1 ps at tree pins,
      6 over 100 ps; worst 64.8 ps at register clock pins, 12 over 55 ps
    [INFO FLW-1003] memory lead after the repair, extracted:
      clkbuf_u_input_buffer_g_macro_0__u_ram_u_macro 64.6 ps at SS and 23.5 at FF
    worst slack max 26.8
    worst slack min -11.6

.. list-table::
   :header-rows: 1

   * - Memory branch
     - Lead at SS (at most 80 ps)
     - Lead at FF (at least 40 ps)
   * - input buffer memories 0 to 5
     - 64.6 to 73.1 ps
     - 23.5, 32.2, 38.6, 38.6, 31.8 and 37.2 ps
   * - reorder memories 0 to 4
     - 70.7 to 77.1 ps
     - 40.2 to 45.2 ps
   * - accumulators, history
     - 58.5 and 67.3 ps
     - 46.8 and 44.8 ps

On the sixth build the session's FF reading lay up to 13.9 ps under the flat check's, so these
leads do not yet decide the flat check, but five input buffer memories and the 129.1 ps tree
pins point to misses there.

The six tree pins over 100 ps are the input pins of the clock port buffer's copies. The
tree hook's split (``FLW-0938 clknet_port_clk: 7 sinks over 221.5 um, 6 groups``) gives each
group but the nearest a copy of the driver fed from the driver's input net, and for the port
buffer that net is the ``clk`` port itself. Five copies about 60 um into the die then hang on
the port's wire with no buffer ahead of them, which the session leaves alone
(``FLW-0968 ... not driven by a buffer, left as it is``). The split has to treat a driver fed
by a port differently, for example with a repeater beside the port buffer ahead of the copies.
That change is not made yet.

The repair session (``eco.tcl``), the top's sign-off, the views and the own checks had not
ended when these records were written.
