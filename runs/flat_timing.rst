Flat timing across the tile edge
================================

``scripts/flat_timing.sh paths`` (target ``own-flat`` of ``make signoff``) reads the top's
final netlist and SPEF with the final netlist and SPEF of the tile copy that the top was
built against, all eight tile instances flat. It times the enable and broadcast paths (enable,
row bus, row strobes, tap bus) and the return paths (soft and sample) across the tile edge
in func at SS (setup) and FF (hold), and the same groups and the scan paths across the tile
edge in shift.

Clean build at ``17d19e4``
--------------------------

Every figure in this record comes from the clean build at ``17d19e4`` (release 1.1, run record
"Top closure", section Clean build at ``17d19e4``), which gives SIGNOFF PASS at both levels.
There ``make signoff`` ran the script on the top's ``eco`` netlist and SPEF and on the tile
copy in ``build/dfe_top/tile_views``. The whole report, with the worst enable, row bus and tap
bus paths of each session in full from the launch at the top to the capture in the tile, is
``runs/flat_timing_17d19e4.rpt``, copied unchanged from that build. Its summary::

    mode   corner check  group           pins  untimed endpoints  slack (ps)  worst endpoint
    func   SS     setup  enable             8        0         8       238.9  u_tile7/root_gate.u_icg/ENA
    func   SS     setup  row_bus         3072        0      3264        90.1  u_tile3/row_symbols[376]$_SDFF_PN0_/D
    func   SS     setup  row_strobes       24        0      3344       260.0  u_tile3/row_symbols[331]$_DFF_P_/D
    func   SS     setup  tap_bus          792        0      3072       167.0  u_tile3/feedforward_lag.next_weights[63]$_DFFE_PP_/D
    func   SS     setup  soft_return      168        0       168       337.4  u_reorder.soft_data_q[82]$_DFF_P_/D
    func   SS     setup  sample_return    232        0       232       453.0  sample_data[110]$_DFF_P_/D
    func   FF     hold   enable             8        0         8       144.3  u_tile5/root_gate.u_icg/ENA
    func   FF     hold   row_bus         3072        0      3264        21.7  u_tile0/row_symbols[237]$_DFF_P_/D
    func   FF     hold   row_strobes       24        0      3344        10.8  u_tile7/started$_SDFF_PP0_/D
    func   FF     hold   tap_bus          792        0      3072        23.3  u_tile5/next_feedback[95]$_DFFE_PP_/D
    func   FF     hold   soft_return      168        0       168        16.6  u_reorder.soft_data_q[74]$_DFF_P_/D
    func   FF     hold   sample_return    232        0       232        20.0  sample_data[65]$_DFF_P_/D
    shift  SS     setup  scan_in           16        0        16      4801.3  u_tile7/feedforward_lag.product[95]$_DFF_P_/SI
    shift  SS     setup  scan_out          16        0        16      4954.6  scan_out[8]
    shift  FF     hold   scan_in           16        0        16        44.1  u_tile4/feedforward_lag.product[95]$_DFF_P_/SI
    shift  FF     hold   scan_out          16        0        16        91.9  scan_out[14]

The shift sessions also time the func groups with the shift mode's 10 ns scan clock (rows in
the report) and leave ``scan_enable`` free, because with it held at 1 OpenSTA passes no rising
edge through the tiles' clock gates. Every group is met, no endpoint is untimed, and the
script printed ``FLAT TIMING PASS`` in the build's log.

The worst broadcast paths in func, as the report gives them in full (times in ps from the
launching clock edge, with the setup capture one period later):

.. list-table::
   :header-rows: 1

   * - Group, check
     - Launch at the top
     - Capture in the tile
     - Arrival
     - Required
     - Slack
   * - enable, SS setup
     - ``u_feeder.enable``
     - ``u_tile7/root_gate.u_icg`` (``ENA``)
     - 953.3
     - 1192.2
     - +238.9
   * - row bus, SS setup
     - ``u_feeder.row_data[376]``
     - ``u_tile3/row_symbols[376]``
     - 1268.0
     - 1358.2
     - +90.1
   * - tap bus, SS setup
     - ``u_feeder.tap_beat[0]``
     - ``u_tile3/feedforward_lag.next_weights[63]``
     - 1181.8
     - 1348.8
     - +167.0
   * - enable, FF hold
     - ``u_feeder.enable``
     - ``u_tile5/root_gate.u_icg`` (``ENA``)
     - 371.5
     - 227.2
     - +144.3
   * - row bus, FF hold
     - ``u_feeder.row_data[237]``
     - ``u_tile0/row_symbols[237]``
     - 347.5
     - 325.9
     - +21.7
   * - tap bus, FF hold
     - ``u_feeder.tap_data[95]``
     - ``u_tile5/next_feedback[95]``
     - 364.8
     - 341.6
     - +23.3

The row bus at SS is the tightest setup path. Its bit leaves the feeder's register at 600.4 ps
and takes 668 ps through an inverter and seven buffers at the top and two hold buffers, a port
buffer and an AND gate in the tile, while the capture clock reaches the tile's flop at
1410.5 ps.

Against release 1.0
-------------------

This record replaces that of the build at ``5d8a63f`` (release 1.0). The script and the
constraints are the same in both builds, but the top's layouts differ. In ``17d19e4`` the clock
reaches the tiles' root gates later, by 4.7 ps at SS (``u_tile7`` at 291.0 ps against 286.3 ps)
and by 4.0 ps at FF (``u_tile5`` at 232.2 ps against 228.2 ps), while the feeder's registers
are clocked 0.5 to 1.2 ps earlier (the enable register at 465.5 against 466.0 ps at SS and
250.2 against 251.4 ps at FF). So the paths into the tiles gained about 5 ps of setup slack and
lost about 5 ps of hold slack, and the return paths moved the other way.

.. list-table::
   :header-rows: 1

   * - Group, check (slack in ps)
     - ``5d8a63f``
     - ``17d19e4``
   * - enable, SS setup
     - +234.8
     - +238.9
   * - row bus, SS setup
     - +84.9
     - +90.1
   * - row strobes, SS setup
     - +254.8
     - +260.0
   * - tap bus, SS setup
     - +162.0
     - +167.0
   * - soft return, SS setup
     - +337.5
     - +337.4
   * - sample return, SS setup
     - +457.5
     - +453.0
   * - enable, FF hold
     - +149.6
     - +144.3
   * - row bus, FF hold
     - +26.2
     - +21.7
   * - row strobes, FF hold
     - +15.1
     - +10.8
   * - tap bus, FF hold
     - +28.5
     - +23.3
   * - soft return, FF hold
     - +12.6
     - +16.6
   * - sample return, FF hold
     - +16.0
     - +20.0
   * - scan in, shift FF hold
     - +22.9
     - +44.1
   * - scan out, shift FF hold
     - +109.3
     - +91.9

The least hold margin is still that of the row strobes (``u_tile7/started``), now 10.8 ps with
the 8 ps hold uncertainty already counted. The worst row bus hold endpoint moved from
``u_tile4/row_symbols[159]`` to ``u_tile0/row_symbols[237]``.

Not covered
-----------

The report gives only the enable, row bus and tap bus paths in full, so the scan groups'
changes of about 20 ps at FF were not traced to their paths. The script was not run again for
this record, and the report is the build's own output. The script reads one SPEF of each level
for both corners.
