Tile clock tree
===============

The tile's 2,899 flops all hang on the output of one clock gate (``root_gate``, an
``ICGx2``) beside the ``clk`` pin in the middle of the south edge. Inside the tile the gate and
its tree may take at most 250 ps at SS, which leaves the top 345 ps to reach the tile's pin.

Buffer choice
-------------

We built the tree alone on the placed tile in a scratch session, with clock wires estimated on
M5 (19 ohm/um in place of the platform's 51), and read the clock arrival at the flops at SS.
Each tree had four levels below the gate.

.. list-table::
   :header-rows: 1

   * - Clock buffers
     - Latest flop arrival at SS (ps)
   * - tree builder's own choice (``BUFx24_ASAP7_75t_R``)
     - 248
   * - ``BUFx12f_ASAP7_75t_R``
     - 236
   * - ``BUFx12f_ASAP7_75t_L``
     - 194

The RVT trees sit at the 250 ps limit before routing, so the flow uses LVT ``BUFx12f``. Its
flops arrived between 180 and 199 ps, so the spread at SS was about 20 ps. LVT does not count
toward the 35% SLVT share.

First run with scan_enable free
-------------------------------

Both sign-off modes hold ``scan_enable`` by case analysis, so placement had never buffered it,
and its net still carried 2,900 loads (the scan flops and the root gate) straight from the
port. The first run lifted the case analysis in the hook after the tree, put a buffer on the
port and ran ``repair_design`` and ``repair_timing`` there. Two things went wrong::

    repair_design -verbose
        final |     +0.0% |       0 |       0 |             0 |         0
    [INFO RSZ-0094] Found 2901 endpoints with setup violations.
        final |  ... |  -96.720 |     -108.2 |   -45716.0 |   1938 | feedforward_lag.product\[145\]$_DFF_P_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

``repair_design`` buffered nothing after the tree was built. The same commands on the placed
database, before the tree, built a tree of 53 buffers, and we did not find out why the two
differ. ``repair_timing`` then saw ``scan_enable`` under the functional input budget of 550 ps
and 1 ns period, which it never meets in use, since the enable only changes at the 100 MHz
shift rate. It spent its effort cloning and sizing on those 2,901 false endpoints.

The fix builds the scan enable tree in the hook before the tree (``flow/common/pre_cts.tcl``).
The case analysis is lifted only while ``repair_design`` runs and is set again at once, so
timing repair keeps seeing the functional mode that sign-off times. The scan inputs keep their
setup and hold checks in that mode, so the chains still get hold repair.

.. list-table::
   :header-rows: 1

   * - After the hook, placement parasitics
     - scan_enable free
     - scan_enable tree before the clock tree
   * - WNS (ps)
     - -96.7
     - +10.8
   * - TNS (ps)
     - -45,716
     - 0
   * - Failing endpoints
     - 1,938
     - 0
   * - Buffers on ``scan_enable``
     - none (15 gates cloned instead)
     - 53 and the port buffer
   * - Hold buffers
     - 660
     - 728
   * - Hold (ps)
     - +9.7
     - +10.0

The stopped run was not routed. Its area was not recorded.
