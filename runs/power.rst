Power with the workload's activity
==================================

The requirements ask for the power of both levels with the switching activity of the sustained
workload run, the top bench's ``+test=workload``, rather than with default toggle rates. The
specification names SS (0.63 V, 100 C) and FF for timing but no corner for power. We used the
typical corner (TT, 0.7 V, 25 C), because the memories have a typical view only and it is the
corner of the ``power`` and ``ir`` checks of ``signoff``.

What the sign-off figure uses
-----------------------------

``signoff help`` says that the ``power`` check runs the workload on the final netlist, that the
run is the one named ``*workload*`` unless ``[power] workload`` names another, and that the
window is the whole run unless ``from_ns`` and ``to_ns`` are set. Neither configuration sets
them. The last full runs report:

.. list-table::
   :header-rows: 1

   * - Level
     - Report line
     - Activity
   * - ``dfe_tile``
     - ``9.374 mW on the run test=tile_all, mode func, corner TT``
     - the tile bench's own directed run, since the tile bench has no workload run
   * - ``dfe_top``
     - ``204.7 mW on the run test=workload, mode func, corner TT``, with the notes "each
       dfe_tile counts with the 9.374 mW of its own run" and "the power of fakeram7_64x28,
       fakeram_256x128, fakeregfile_128x64 is only what Liberty and power.macro_mw state"
     - the workload run from time 0 to its end (17,483.7 ns, reset and start-up included) for
       the top's own cells only

So the sign-off figure of the top uses the workload for its own 13.4 mW of standard cells, but
takes each tile at the power of a different test, and it adds the specification's 50 mW of
memory power for the IR budget on top of the 66.3 mW that the memories' Liberty files give.
The tile's figure does not use the workload at all. We therefore wrote ``scripts/power.sh``.

Run
---

::

    POWER_SOURCE=build/cells/src scripts/power.sh build/power/run2 \
        build/dfe_tile/results/asap7/dfe_tile/base build/dfe_top/results/asap7/dfe_top/eco \
        build/dfe_top/tile_views

``build/cells/src`` is an export of the committed sources, the RTL from which both layouts were
built. The script builds the top bench twice with Verilator, once on the RTL and once on the
final netlists of both levels (the top's ``eco`` netlist with the tile's netlist as
``dfe_tile``, cell models written by Yosys from the typical Liberty files, and the project's
memory models). The workload run passes on both (``BENCH PASS``, 468.75 rows per 1000 cycles)
and prints the same throughput window, 873.5 to 6,761.5 ns, which holds 2,760 rows in 5,888
cycles. Each bench is then run again with a SAIF dump over exactly that window, so reset,
start-up and the drain after the last row are left out.

``report_power`` then runs in OpenROAD on each final database with its SPEF and final SDC, the
typical standard-cell Liberty files, the memories' Liberty files and the tile's typical view.
Each tile instance ``u_tile0`` to ``u_tile7`` is a session of its own on the tile database, with
the activity of that instance. The activity is applied in two ways:

- ``nets``: from the gate-level run, the driver of every net takes that net's toggle rate and
  time high (22,008 of 22,008 driven nets of the tile, 31,093 of 31,093 of the top), and the
  level's input ports take theirs.
- ``registers``: from the RTL run, every flop whose name in the final netlist is an RTL
  register bit takes that bit's activity (2,899 of 2,899 in the tile, 4,379 of 4,760 at the top,
  the rest being two-dimensional arrays that synthesis renames and three recoded state bits),
  with the input ports and the outputs of memories and tiles. OpenSTA propagates everything else.

The gate-level figures are the result. We checked the register mapping against them: all
7,278 mapped flops of the top and ``u_tile0`` toggle at the same rate in both runs, within the
one toggle that the SAIF writer adds for a bit that is high when the dump starts.

The gate-level session also splits the clock power in two. OpenSTA's clock group holds the cells
of the clock network (buffers, inverters, clock gates and the tree's dummy loads) with the
switching power of the nets that they drive. A flop's clock pin counts in the sequential group
instead, so the session then holds every net outside the clock network, and every input port
but the clocks, at its share of time high with no transitions, and reports again. What the
sequential group draws in that second report is the internal power that the flops' clock pins
take at the edges that reach them, with the state-dependent tables of the clock pin weighted
by the time high of ``D`` and ``QN`` in the run. The script stops if more than 0.1% of the
data power of the first report is left in the second. The memories and tiles are reported one
by one, and the memories must add up to OpenSTA's macro group.

The script also counts the rising edges at each clock pin of each memory in the gate-level
SAIF. The instances come from the top netlist and the clock pins from the memories' Liberty
files (``rclk`` and ``wclk`` of each two-port macro, ``clk`` of the others). Since the SAIF
writer counts that extra transition, half the transition count, rounded down, is exact for a
pin that ends the window in the state in which it began, and one edge off otherwise. The
``clk`` port must give exactly the window's cycles. A missing memory, clock pin or report
section, or a line that cannot be read, stops the script with ``POWER FAIL``. Besides its
tables, the script writes ``WORK/power.json`` with each level by group, the totals, the
standard-cell power of the block and the edges at every memory clock pin, so that two releases
can be compared.

Results
-------

Power at TT in mW over the throughput window, from the gate-level run:

.. list-table::
   :header-rows: 1

   * - Level
     - Sequential
     - Combinational
     - Clock
     - Memories
     - Leakage (included)
     - Total
   * - ``dfe_tile`` (``u_tile0``)
     - 4.262
     - 4.066
     - 2.419
     - 0
     - 0.028
     - 10.747
   * - ``dfe_tile``, all eight
     -
     -
     -
     -
     -
     - 85.883 (10.713 to 10.754 each)
   * - ``dfe_top``, own cells
     - 7.168
     - 8.109
     - 5.746
     -
     - 0.027
     - 21.023
   * - ``dfe_top``, 13 memories (estimate)
     -
     -
     -
     - 66.378
     - 1.676
     - 66.378
   * - block
     -
     -
     -
     -
     -
     - 173.284

Against the sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff`` (whole run)
     - Workload window, gate-level
   * - tile
     - 9.374 (``tile_all``)
     - 10.747
   * - top standard cells
     - 13.4
     - 21.0
   * - memories
     - 66.3 Liberty plus 50.0 assumed
     - 66.4 Liberty
   * - block
     - 204.7
     - 173.3

The top's own cells draw more in the window than over the whole run, because the whole run
also holds 874 cycles of reset and start-up and, after the stream ends near cycle 7,100, about
10,000 cycles in which the bench reads the 64 accumulators over the register port while the
engine waits for input. The
memories' figure is what their Liberty files state: a fixed energy of 1.345 pJ on each edge of
each clock pin of a two-port macro, and similar figures for the others, so about 5.5 mW a
two-port macro at 1 GHz whatever the traffic. It is an estimate, and it is above the
specification's 4 mW a two-port macro for the IR budget.

The ``registers`` method gave 23.9 mW a tile (16.4 mW combinational) and 21.4 mW for the top's
own cells, 278.8 mW for the block. Propagated through the tile's carry-save arithmetic,
OpenSTA's transition densities add up at every XOR: outside the clock tree, 4,387 of the
19,243 cell outputs of ``u_tile0`` were given more than one transition a cycle, which the
gate-level run shows on none of them. In
the top's registers and multiplexers the two methods agree within 2%. We keep the method
for an early figure on RTL alone, but the tile figure from it is 2.2 times too high.

Not covered
-----------

Both runs are zero-delay, so glitches are not counted, and neither are the memories' own
read and write energies beyond their Liberty tables. Power was not computed at SS or FF. The
top figures are for the current ``eco`` layout, and the new top layout needs the run again.
The scan mode was not run. The typical tile view that the top reads carries no power, so the
tiles enter only through their own sessions.
