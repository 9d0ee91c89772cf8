Runs
====

Every run of the tile is made with ``NUM_CORES=6``, and every run of the top with
``NUM_CORES=8`` up to the eighth release 2.0 build and with ``NUM_CORES=12`` (``TOP_CORES``)
from the ninth on. Setup figures are at the slow corner (SS, 0.63 V, 100 C) and hold figures at
the fast corner, both in ps. Up to placement the clocks are ideal, and from the clock tree on
they are propagated, with the port budgets taken from the mean clock arrival. Runs that
decided something have a record of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``dfe_tile`` synthesis, FF_TAPS 3 and 2
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2,805 and 2,167
     - Tile synthesis and FF_TAPS
   * - ``dfe_tile`` placement, starting point
     - detailed placement
     - +1.6 (ideal clocks)
     - 0
     - +15.7 (ideal clocks)
     - not routed
     - not routed
     - 3,016
     -
   * - ``dfe_tile`` clock tree, ``scan_enable`` left free
     - clock tree, stopped
     - -96.7
     - -45,716
     - +9.7
     - not routed
     - not routed
     - not recorded
     - Tile clock tree
   * - ``dfe_tile`` base
     - GDS, sign-off PASS
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Tile route to sign-off
   * - ``dfe_tile`` base, repeated from synthesis
     - GDS, sign-off PASS
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Tile route to sign-off

   * - ``dfe_top`` clock tree, memory pins on tree nets
     - clock tree, stopped
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - Top clock tree
   * - ``dfe_top`` base
     - GDS, sign-off FAIL
     - +59.6
     - 0
     - -11.3
     - 0
     - 22
     - 4,142
     - Top route to sign-off
   * - ``dfe_top`` eco, from the base run's routed database
     - GDS, sign-off FAIL
     - +80.6
     - 0
     - +5.2
     - 0
     - 22
     - 4,147
     - Top route to sign-off
   * - ``dfe_tile`` r2, clock path slew limit, views with the 15 ps clock edge, ``NUM_CORES=4``
     - GDS, sign-off PASS
     - +8.1
     - 0
     - +7.0
     - 0
     - 0
     - 3,125
     - Top closure
   * - ``dfe_top`` r3, new grid, designed broadcast, clock branches
     - global route, stopped
     - +12.1 (after the tree)
     - 0
     - +8.3 (after the tree)
     - 190
     - not routed
     - not recorded
     - Top closure
   * - ``dfe_top`` r3b, placed again
     - global route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 185
     - not routed
     - not recorded
     - Top closure
   * - ``dfe_top`` r3d, no repeater inside a memory
     - global route, stopped
     - not recorded
     - not recorded
     - not recorded
     - 9
     - not routed
     - not recorded
     - Top closure
   * - ``dfe_top`` r3e, r3d with 60 router iterations
     - global route, failed (GRT-0232)
     - not recorded
     - not recorded
     - not recorded
     - 0, then failed
     - not routed
     - not recorded
     - Top closure
   * - ``dfe_top`` r4, narrow M5 over the history macro
     - detailed route, stopped in pass 3
     - +12.0 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 827 router violations when stopped
     - not recorded
     - Top closure
   * - ``dfe_top`` r5, r4 with M6 not derated over the history macro
     - global route, stopped
     - not recorded
     - not recorded
     - not recorded
     - same as r4 at iteration 8
     - not routed
     - not recorded
     - Top closure
   * - clean build at ``14ccb85``: ``dfe_tile`` base
     - GDS, sign-off PASS
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Top closure
   * - clean build at ``14ccb85``: ``dfe_top`` base
     - detailed route, final report failed (PSM-0021)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 router violations
     - not recorded
     - Top closure
   * - clean build at ``58c096e``: ``dfe_top`` base, before the ECO
     - final database, no GDS
     - +9.0 (flow, extracted)
     - 0
     - -0.3 (flow, extracted)
     - 0
     - 0 router violations
     - not recorded
     - Top closure
   * - clean build at ``58c096e``: ``dfe_top`` eco
     - GDS, sign-off FAIL (clocks)
     - +9.0
     - 0
     - +5.6
     - 0
     - 0
     - 4,945
     - Top closure
   * - ``dfe_top`` rC, views at the 200 ps edge bound, long clock nets split (from the
       ``58c096e`` placement)
     - detailed route, stopped in the first pass
     - +10.6 (global route)
     - 0
     - +5.2 (global route)
     - 0
     - not routed
     - not recorded
     - Top closure
   * - clean build at ``fb67fd1``: ``dfe_tile`` base
     - GDS, sign-off PASS
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Top closure
   * - clean build at ``fb67fd1``: ``dfe_top`` eco
     - GDS, sign-off FAIL (crossings; clocks and record on stale rows)
     - +28.1
     - 0
     - +4.7
     - 0
     - 0
     - 4,600
     - Top closure
   * - ``dfe_top`` rD, split at 60 um, buffer behind the sample gate (from the ``fb67fd1``
       placement)
     - clock tree, stopped
     - +8.8 (after the tree)
     - not recorded
     - +7.4 (after the tree)
     - not routed
     - not routed
     - not recorded
     - Top closure
   * - build at ``cc0121d`` (clone of ``49f93ac`` pulled before the top): ``dfe_tile`` base
     - GDS, sign-off PASS
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Top closure
   * - build at ``cc0121d``: ``dfe_top`` eco
     - GDS, sign-off FAIL (electrical, slack)
     - +16.2
     - 0
     - -0.3
     - 0
     - 0
     - 4,607
     - Top closure
   * - ``dfe_top`` ecoT, ECO at ``5107a5c`` on the ``cc0121d`` routed database
     - GDS, sign-off slack and electrical only: FAIL (both)
     - +15.4
     - 0
     - -0.3
     - 0
     - not run
     - not recorded
     - Top closure
   * - ``dfe_top`` ecoU, ECO at ``59ea540`` on the ``cc0121d`` routed database
     - GDS, sign-off slack and electrical only: electrical PASS, slack FAIL
     - +17.2
     - 0
     - -0.3
     - 0
     - not run
     - not recorded
     - Top closure
   * - ``dfe_top`` clkT, tree nets of more than six buffer sinks split at 40 um (from the
       ``cc0121d`` placement)
     - global route, stopped in hold repair
     - +12.0 (global route)
     - not recorded
     - -76.1 (global route, ``u_tile3/rst``)
     - 0
     - not routed
     - not recorded
     - Top closure
   * - build at ``5d8a63f`` (clone of ``59ea540`` pulled before the ECO): ``dfe_tile`` base
     - GDS, sign-off PASS (also with ``--release``)
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Top closure
   * - build at ``5d8a63f``: ``dfe_top`` eco
     - GDS, sign-off PASS
     - +17.3
     - 0
     - +7.6
     - 0
     - 0
     - 4,617
     - Top closure
   * - ``dfe_top`` ecoW, ECO in two sessions at ``6c17164`` on the ``5d8a63f`` routed database
     - GDS, sign-off slack, electrical and clocks only: PASS (all three)
     - +22.8
     - 0
     - +9.7
     - 0
     - not run
     - 4,622
     - Top closure
   * - clean build at ``2ea59ae``: ``dfe_top`` eco
     - GDS; sign-off killed for memory, no result
     - not measured
     - not measured
     - not measured
     - 0
     - not measured
     - not measured
     - Top closure
   * - clean build at ``6c17164``: ``dfe_tile`` base
     - GDS, sign-off PASS
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Top closure
   * - clean build at ``6c17164``, ECO from ``c65cb9f``: ``dfe_top`` eco with the clock session
     - clock session routed with 72 router violations after DRT-1231, data session stopped
     - +14.1 (ECO, extracted)
     - 0
     - +0.1 (ECO, extracted)
     - 0
     - 72 router violations
     - not measured
     - Top closure
   * - ``dfe_top`` eco1, default ECO at ``46c96bb`` on the ``6c17164`` routed top
     - ECO detailed route stopped (DRT-1231, 111 violations after the second pass)
     - +15.6 (ECO, extracted)
     - 0
     - +10.0 (ECO, extracted)
     - 0
     - not routed
     - not measured
     - Top closure
   * - ``dfe_top`` eco2, default ECO of ``ba9be93`` on the ``6c17164`` routed top
     - GDS, sign-off slack, electrical, clocks and routing only: PASS (all four)
     - +16.3
     - 0
     - +9.1
     - 0
     - 0 router violations; deck not run
     - not measured
     - Top closure
   * - ``dfe_top`` ecoC, clock session and ECO of ``ba9be93`` on the ``6c17164`` routed top
     - GDS, sign-off slack, electrical, clocks and routing only: PASS (all four); own flat
       clock check passes (88.0 ps)
     - +16.0
     - 0
     - +9.3
     - 0
     - 0 router violations; deck not run
     - not measured
     - Top closure
   * - clean build at ``ba9be93``: ``dfe_tile`` base
     - GDS, sign-off PASS
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Top closure
   * - clean build at ``ba9be93``: ``dfe_top`` eco (single-session ECO)
     - GDS, sign-off PASS; own flat clock check fails (136.1 ps)
     - +17.3
     - 0
     - +7.6
     - 0
     - 0
     - 4,617
     - Top closure
   * - ``dfe_top`` ecoC, clock session and ECO of ``ba9be93`` on that build's routed top
     - GDS, sign-off PASS; own checks pass
     - +22.9
     - 0
     - +9.7
     - 0
     - 0
     - 4,622
     - Top closure
   * - clean build at ``17d19e4``: ``dfe_tile`` base
     - GDS, sign-off PASS (also with ``--release``)
     - +11.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,128
     - Top closure
   * - clean build at ``17d19e4``: ``dfe_top`` eco (clock session and ECO)
     - GDS, sign-off PASS (also with ``--release``); every own check passes
     - +22.9
     - 0
     - +9.7
     - 0
     - 0
     - 4,622
     - Top closure
   * - low-water ECO run 1 on the top of ``17d19e4``, flops on one chain
     - GDS, sign-off FAIL (goal ``nets_rerouted``, bench without the new test)
     - +11.5
     - 0
     - +9.6
     - 0
     - 0
     - 4,647
     - Low-water ECO
   * - low-water ECO run 2 on the top of ``17d19e4``, flops in pairs
     - GDS; frozen, equivalence, slack, clocks and electrical pass, floorplan and scan shift
       checks pass
     - +13.4
     - 0
     - +9.6
     - 0
     - not run
     - 4,648
     - Low-water ECO
   * - clean build at ``426076c``: ``dfe_top`` low_water (release 1.2)
     - GDS, sign-off PASS (31 checks, after the record row was added); every own check passes
     - +13.4
     - 0
     - +9.6
     - 0
     - 0
     - 4,648
     - Low-water ECO
   * - clean build at ``2cdf42e``: ``dfe_tile``, ``dfe_top`` and low_water (release 1.2)
     - GDS, sign-off PASS at all three (low_water also with ``--release``, run on the
       ``426076c`` build's copy at ``79b98dc``); every own check passes; ``make signoff``
       exits 0
     - +13.4
     - 0
     - +9.6
     - 0
     - 0
     - 4,648
     - Low-water ECO
   * - release 1.2 baseline: power and cells of the ``2cdf42e`` build, measured as release 2.0
       will be
     - final databases measured, no flow step run
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 3,128 tile, 4,616 top (tie cells left out)
     - Release 1.2 baseline
   * - release 2.0 ``dfe_tile`` at ``838003a``
     - signed off
     - +30.7
     - 0
     - +7.4
     - 0
     - 0
     - 2,933
     - Tile of release 2.0
   * - release 2.0 ``dfe_top``, first build (stopped in detailed route)
     - global route
     - -45.2
     - not read
     - -8.6
     - 0
     - not routed
     - 4,546
     - Top of release 2.0, first build
   * - release 2.0 ``dfe_top``, fourth build (tree of trial ``m17``), routed, before the ECO
     - detailed route (the flow's final report)
     - +34.0
     - not read
     - -13.8
     - 0
     - not run
     - not read
     - Top of release 2.0, first builds (Fourth build)
   * - ``make signoff`` of ``26414b3`` from a fresh clone: ``dfe_tile`` base
     - GDS, sign-off PASS
     - +30.7
     - 0
     - +7.4
     - 0
     - 0
     - 2,933
     - Top of release 2.0, first builds (Fifth build)
   * - ``make signoff`` of ``26414b3`` from a fresh clone: ``dfe_top`` eco
     - GDS, sign-off FAIL (clocks, record)
     - +41.0
     - 0
     - +5.4
     - 0
     - 0
     - 4,252
     - Top of release 2.0, first builds (Fifth build)
   * - sixth build: the fifth build's routed base, ECO of ``4b57e78`` (``dfe_top`` eco)
     - GDS, sign-off PASS
     - +41.0
     - 0
     - +5.6
     - 0
     - 0
     - 4,250
     - Top of release 2.0, first builds (Sixth build)
   * - eighth build of main's files from ``bd80bca`` on: ``dfe_tile`` base
     - GDS, sign-off PASS
     - +30.7
     - 0
     - +5.9
     - 0
     - 0
     - 2,933
     - Top of release 2.0, eighth build
   * - eighth build: ``dfe_top`` base before the ECO
     - route, sign-off FAIL (crossings, electrical, slack, clocks, record; DRC and LVS
       without a GDS)
     - +26.8
     - 0
     - -6.6
     - 0
     - not run
     - 4,259
     - Top of release 2.0, eighth build
   * - ninth build of main's files from ``96ee9a0`` on: ``dfe_tile`` base
     - GDS, sign-off PASS
     - +30.7
     - 0
     - +5.9
     - 0
     - 0
     - 2,933
     - Top of release 2.0, ninth build
   * - ninth build: ``dfe_top`` eco, after the ECO's clock session
     - ECO clock session (own reading on extracted wires)
     - +42.1
     - not read
     - -36.4
     - 0
     - 0 router violations
     - not read
     - Top of release 2.0, ninth build
   * - tenth build: the ninth build's routed base, ECO of ``0a0110a`` (``dfe_top`` eco)
     - GDS, sign-off PASS
     - +40.2
     - 0
     - +7.9
     - 0
     - 0
     - 4,297
     - Top of release 2.0, tenth build
   * - eleventh build, ``make signoff`` of ``a25690b`` from an empty ``build/``: ``dfe_tile`` base
     - GDS, sign-off PASS
     - +30.7
     - 0
     - +5.9
     - 0
     - 0
     - 2,933
     - Top of release 2.0, eleventh build
   * - eleventh build: ``dfe_top`` eco, after the clock session of ``94ded77``
     - ECO clock session (own reading on extracted wires); the repair session stopped (FLW-1023)
     - +22.9
     - not read
     - -25.3
     - 0
     - 0 router violations
     - not read
     - Top of release 2.0, eleventh build
   * - eleventh build, second ``make signoff``, at ``2912ef1``: ``dfe_top`` eco
     - GDS, sign-off PASS; own flat timing fails (soft return hold -6.9 ps, flat)
     - +37.4
     - 0
     - +3.9
     - 0
     - 0
     - 4,300
     - Top of release 2.0, eleventh build

The WNS and hold of the stopped runs are the flow's own figures on placement parasitics, or the
ECO's on extracted ones where marked. Those of the base runs are the sign-off figures on
extracted parasitics, one corner at a time. The DRC column of the top counts the deck's
markers in the 190 of 946 windows that it checks, and the router left no violation in the
top runs that were signed off.
