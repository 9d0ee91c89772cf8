Flat timing across the tile edge
================================

``scripts/flat_timing.sh paths`` (target ``own-flat`` of ``make signoff``) reads the top's
final netlist and SPEF with the final netlist and SPEF of the tile copy that the top was
built against, all eight tile instances flat, and times the enable and broadcast paths (enable,
row bus, row strobes, tap bus) and the return paths (soft and sample) across the tile edge
in func at SS (setup) and FF (hold), and the same groups and the scan paths across the tile
edge in shift. The lines below are from the build at ``5d8a63f`` (run record "Top closure"),
whose both levels give SIGNOFF PASS. The whole report, with the worst enable, row bus and tap
bus paths in full from the launch at the top to the capture in the tile, is
``runs/flat_timing_5d8a63f.rpt``, copied from that build.

::

    mode   corner check  group           pins  untimed endpoints  slack (ps)  worst endpoint
    func   SS     setup  enable             8        0         8       234.8  u_tile7/root_gate.u_icg/ENA
    func   SS     setup  row_bus         3072        0      3264        84.9  u_tile3/row_symbols[376]$_SDFF_PN0_/D
    func   SS     setup  row_strobes       24        0      3344       254.8  u_tile3/row_symbols[331]$_DFF_P_/D
    func   SS     setup  tap_bus          792        0      3072       162.0  u_tile3/feedforward_lag.next_weights[63]$_DFFE_PP_/D
    func   SS     setup  soft_return      168        0       168       337.5  u_reorder.soft_data_q[82]$_DFF_P_/D
    func   SS     setup  sample_return    232        0       232       457.5  sample_data[110]$_DFF_P_/D
    func   FF     hold   enable             8        0         8       149.6  u_tile5/root_gate.u_icg/ENA
    func   FF     hold   row_bus         3072        0      3264        26.2  u_tile4/row_symbols[159]$_DFF_P_/D
    func   FF     hold   row_strobes       24        0      3344        15.1  u_tile7/started$_SDFF_PP0_/D
    func   FF     hold   tap_bus          792        0      3072        28.5  u_tile5/next_feedback[95]$_DFFE_PP_/D
    func   FF     hold   soft_return      168        0       168        12.6  u_reorder.soft_data_q[74]$_DFF_P_/D
    func   FF     hold   sample_return    232        0       232        16.0  sample_data[65]$_DFF_P_/D
    shift  SS     setup  scan_in           16        0        16      4799.7  u_tile7/feedforward_lag.product[95]$_DFF_P_/SI
    shift  SS     setup  scan_out          16        0        16      4951.9  scan_out[8]
    shift  FF     hold   scan_in           16        0        16        22.9  u_tile4/feedforward_lag.product[95]$_DFF_P_/SI
    shift  FF     hold   scan_out          16        0        16       109.3  scan_out[14]

The shift sessions also time the func groups with the shift mode's 10 ns scan clock (rows in
the report) and leave ``scan_enable`` free, since with it held at 1 OpenSTA passes no rising
edge through the tiles' clock gates. Every group is met, no endpoint is untimed, and the
script printed ``FLAT TIMING PASS``.
