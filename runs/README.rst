Runs
====

Every run of the tile is made with ``NUM_CORES=6``, and every run of the top with
``NUM_CORES=8``. Setup figures are at the slow corner (SS, 0.63 V, 100 C) and hold figures at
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

The WNS and hold of the stopped run are the flow's own figures on placement parasitics. Those of
the base runs are the sign-off figures on extracted parasitics, one corner at a time. The DRC
column of the top counts the deck's markers in the 190 of 946 windows that it checks, and the
router left no violation in either top run.
