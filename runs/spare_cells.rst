Spare cells
===========

Release 2.0 gives both levels spare cells, so that a later fix can be made as a metal-only
change. ``flow/common/spare_cells.tcl`` puts them in clusters of 22 cells: one ``TIELOx1``
and 21 RVT cells, namely four ``SDFHx1`` scan flops, three ``NAND2x1``, three ``NOR2x1``, one
each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and ``OAI22x1``, two ``XOR2x1``, two ``INVx1``,
one ``INVx3``, one ``BUFx2`` and one ``BUFx4``. These are the kit's scan flop as the flow uses
it after the scan swap, and common gates at sizes outside the flow's don't-use list. They
serve no function of the design and are there for metal-only changes alone.

Every input of a cluster, the flops' ``CLK``, ``SE`` and ``SI`` included, is on the net of its
tie cell (``spare_NAME_low``), and every output is open, so the flops are on no scan chain and
no clock tree. A cluster fills five rows of at most 3 um (3.24 um2 of cells) and is placed
fixed (FIRM) on the free rows nearest its target point. The gates are dont_touch, so that
buffer removal and repair leave them alone. The flops are not, because the clock tree builder
stops on a dont_touch flop. Cells are named after their cluster (``spare_feeder_7``), which
``scripts/unit_cells.py`` counts as an origin of its own.

Cluster plan
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Where
     - When the flow places them
   * - ``dfe_tile``
     - 10
     - five across the core's width, at a quarter and at three quarters of its height
       (``spare_south0`` to ``4`` and ``spare_north0`` to ``4``, from the west), so that no cell
       is more than about 9 um across or 15 um up or down from a cluster
     - before the second global placement (``PRE_GLOBAL_PLACE_TCL``), after the chains are
       stitched, so that the placer spreads the logic around them
   * - ``dfe_top``
     - 15
     - both ends of the spine by the port registers, the pin side of each of the six memory
       columns (input buffer from the west edge, reorder from the east edge), the middle of the
       flops of the feeder, the adaptation, its sample capture, the register file and the
       register port, and the spine at the middle of the two inner tile columns
     - before the resizer (``PRE_RESIZE_TCL``), after global placement, and the detailed
       placer legalizes the other cells around them

The top places them after global placement because ``flow/dfe_top/scan_chains.tcl``, which
runs at the end of global placement, takes every scan flop and traces its clock to a port. On
a database with the spare flops already in it, it stops::

    scan_chains stopped: scan_chains: spare_reorder_column2_1 has no clock port

The first version set dont_touch on the gates before their supplies were joined, and
``global_connect`` then skipped every one of them::

    [WARNING ODB-0383] spare_north4_14 is marked do not touch and will be skipped in global connections.

The script now joins the supplies first.

.. list-table::
   :header-rows: 1

   * - Cells
     - A cluster
     - ``dfe_tile`` (10)
     - ``dfe_top`` (15)
   * - ``SDFHx1``
     - 4
     - 40
     - 60
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - 30 each
     - 45 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 10 each
     - 15 each
   * - ``XOR2x1``, ``INVx1``
     - 2 each
     - 20 each
     - 30 each
   * - ``INVx3``, ``BUFx2``, ``BUFx4``
     - 1 each
     - 10 each
     - 15 each
   * - ``TIELOx1``
     - 1
     - 10
     - 15
   * - all
     - 22 (3.24 um2)
     - 220 (32.4 um2)
     - 330 (48.6 um2)

That is about 1% of each level's placed cells (about 22,100 a tile and 32,400 at the top).

Trials
------

Both trials ran on commit ``90d6f79`` with the spare-cell changes and with other changes of
the working tree that were not yet committed (among them the tile's post-tree hook), on four
threads.

The tile was built from synthesis to global route in variant ``spare``
(``make tile-grt TILE_VARIANT=spare NUM_CORES=4``, 9 min 43 s). All 220 spare cells were in
place after global placement and kept the same place, orientation and status through the
resizer, detailed placement, the clock tree and global route. Every input was on its
cluster's tie net and every supply pin on its supply net.

The top was built through global placement against the routed tile of release 1.2
(``make top-place-gp TOP_VARIANT=spare TOP_CORES=4``). The first attempt (synthesis to global
placement, 3 min 32 s) stopped in the broadcast hook, which was being changed in the working
tree at the time::

    [ERROR EST-0104] inconsistent parasitics state
    Error: global_place.tcl, 78 EST-0104

The second attempt ran the committed post-placement hooks (``POST_GLOBAL_PLACE_TCL`` pointed at
a copy of them) and finished global placement in 1 min 45 s. The top's global placement does
not include the spare cells, since they come at the next stage, so the spare-cell script was
run on its database in a session of its own, as the resizer's hook would run it, and the
checks below were made on that database.

.. list-table::
   :header-rows: 1

   * - Check
     - ``dfe_tile``
     - ``dfe_top``
   * - placement legality
     - legal at global route (sign-off ``--only placement``, 4 of 4). Legalizing the placed
       tile in a session (``check_layout.tcl``) moved no cell more than 1.1 um
     - ``check_grid.tcl`` legal, both supplies connected. Legalizing moved cells by 9,475.7 um
       in all, against 9,408.1 um without spares (largest 14.5 um in both), and moved no spare
       cell
   * - ``signoff run --early`` on the placed tile
     - SIGNOFF PARTIAL in 22 s. Lock, placement, exceptions, constrained and sdc pass ("0
       register clock pins have no clock")
     - not run (CI runs it on the top's synthesized netlist)
   * - floorplan check
     - passes on the placed tile: 56.2% of the core synthesized, 58.4% placed, chains 1,449
       and 1,450
     - passes: 28,788 cells, 12.3% of the free area (12.1% without spares), chains
       1,173, 1,174, 1,173, 1,174 and 73
   * - sign-off structure, equivalence, RTL
     - pass on the global-route netlist. Equivalence matched 2,899 registers, and the spare
       flops were not among them
     - structure passes, equivalence not run
   * - sign-off crossings
     - pass
     - pass
   * - scan shift (``scan_shift.sh``)
     - passes on the global-route netlist, chains of 1,449 and 1,450 flops
     - the bench passed all 21 chains on the placed top's netlist with the tile's global-route
       netlist, but the script did not finish (see below)
   * - CI constraint check (``make tile-check``)
     - fails, see below
     - not affected, since the spares come after global placement

Without a change, the floorplan check fails on the spare flops: on the tile "flop
spare_south1_2 is on 0 chains", and on the top "60 scan flops have no top clock, first
spare_reorder_column2_1". It now leaves cells named ``spare_`` out of the chains and out of
the tile's synthesized area. Sign-off needs no ``[[inserted]]`` entry or other setting for
the spare cells. They add no port and no pin to hold, structure and crossings pass, the early
run's constraint check counts no unclocked register pin, and equivalence leaves out the spare
flops, which drive nothing.

The top's scan shift bench printed ``SCAN PASS`` with no wrong bit on any of the 21 chains
(tile chains of 1,449 and 1,450 flops, top chains of 1,173, 1,174, 1,173, 1,174 and 73). The
script then stopped on a syntax error in its own remaining lines, because its file was changed
in the working tree during the 35 minute run. It gave no verdict, so the top's scan shift
check counts as failed until it is run again.

The tile reached global route with no overflow on any layer and a clock slack of +28.3 ps
after repair (38 hold buffers added there). ``unit_cells.py`` counts its 210 spare gates and
flops (31.9 um2) apart, among 22,260 placed standard cells, and the ten spare tie cells with
the other tie cells. We made no run without spares at the same commit, so the cost in timing
is not measured.

Open
----

Three of the project's own checks count every scan flop or register clock pin and fail on
the spare flops, each with the spare cells as the only cause:

- ``flow/common/check_constraints.tcl`` (``make tile-check`` in CI): ``check_setup`` reports
  "There are 40 unclocked register/latch pins", all of them ``spare_*/CLK``, in both modes. A
  copy that leaves ``spare_`` clock pins out of the unclocked check passed both modes on the
  placed tile.
- ``scripts/exception_check.py``: "scan_enable reaches 2899 of 2939 scan flop SE pins" on the
  tile's global-route netlist. A copy that leaves ``spare_`` flops out of the count passed.
- ``scripts/clock_check.tcl`` (``flat_timing.sh clock`` and ``clock-tile``) requires every
  register clock pin to lie on a clock tree, which the spare flops' pins do not. It was not
  run, since no routed layout with spares exists.

Not checked are detailed routing, DRC, LVS, the grid and IR checks of sign-off, antennas and
timing on a routed layout with spare cells. Nor are the top beyond global placement, the
resizer hook as the flow runs it, equivalence at the top, and the gate simulation, power and
the other own checks on final netlists.
