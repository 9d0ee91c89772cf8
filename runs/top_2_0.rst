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
