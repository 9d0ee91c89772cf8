Cell count by unit
==================

In the clean build at ``17d19e4`` (release 1.1), the flow's synthesis of ``dfe_tile`` gives
21,398 standard cells at ``FF_TAPS`` = 3, against the requirements' estimate of 26,000, and
that of ``dfe_top`` gives 22,399 standard cells (the 13 memories and eight tiles come on top)
against 15,000. The flat netlists do not say where these cells are, so we synthesized both
levels again with every module kept and counted each unit's cells. We also sorted the cells of
both final layouts by the step of the flow that placed them.

Run
---

Every table below was renewed from the clean build at ``17d19e4`` (run record "Top closure",
section Clean build at ``17d19e4``), the unit tables as well as the final counts. In the clone
of that build, after its ``make signoff``, we ran the script with a work folder outside the
clone and an export of the same commit (``git archive 17d19e4``) as its source::

    scripts/unit_cells.sh WORK SOURCE

The script runs ``make tile-synth`` and ``make top-synth`` on the source with the flow's own
settings and two changes, ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, in the
variant ``hier`` under the work folder (one thread each). The top is synthesized against the
build's tile views (``build/dfe_top/tile_views``), as in the build. It then runs
``scripts/unit_cells.py`` on both hierarchical netlists, with the build's flat netlists of the
``base`` runs for their totals, and on the build's final databases of the tile (``base``) and
the top (``eco``). Every module of a hierarchical netlist is named by its instance path, so the
script gives each module to the first unit whose rule matches that path. A module that no rule
matches, or a cell without a Liberty area, stops the script. Areas are Liberty areas, and
memories and tiles are counted apart from the standard cells.

The tables that stood here before were counted on an earlier build that the record did not
name. Against them, both of the tile's tables came out the same, cell for cell, and every
table of the top changed. The earlier top table had four synchronizers, as the RTL had before
the register port change of ``dd42320`` gave each side a copy of the other's reset, and its
final count came from another top layout (4,036 hold buffers, where this build has 3,409).

``dfe_tile``
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Flops
     - In compressors
     - Cell area (um2)
   * - matrix (three, with their compressors)
     - 14,244
     - 57.8%
     - 1,320
     - 4,584
     - 2,030.0
   * - slicer (four, with their compressors)
     - 2,140
     - 8.7%
     - 0
     - 800
     - 247.6
   * - compressor (feedforward totals of the four lanes)
     - 552
     - 2.2%
     - 0
     - 552
     - 86.4
   * - recoder (two)
     - 128
     - 0.5%
     - 0
     - 0
     - 11.2
   * - sample
     - 1,009
     - 4.1%
     - 144
     - 0
     - 121.0
   * - clock gate
     - 1
     - 0.0%
     - 0
     - 0
     - 0.3
   * - glue (row register, window, feedback products, adders, z, soft values)
     - 6,573
     - 26.7%
     - 1,467
     - 0
     - 899.0
   * - all, hierarchical
     - 24,647
     - 100%
     - 2,931
     - 5,936
     - 3,395.5
   * - all, flat (the flow's synthesis)
     - 21,398
     -
     - 2,899
     -
     - 2,804.9

The hierarchical netlist is 15% larger than the flat one, because ABC cannot merge logic
across the kept boundaries (a compressor's outputs feed the adder behind it) and every
compressor instance gets its own tie cells (157 in all). The shares are the hierarchical ones,
and the flat netlist keeps about the same proportions.

``dfe_top``
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Flops
     - Memories and tiles
     - Cell area (um2)
   * - input buffer
     - 935
     - 3.9%
     - 402
     - 6
     - 149.8
   * - feeder
     - 3,434
     - 14.3%
     - 630
     - 0
     - 422.6
   * - reorder
     - 5,622
     - 23.5%
     - 1,361
     - 5
     - 810.4
   * - adapt: capture
     - 1,522
     - 6.4%
     - 296
     - 0
     - 203.2
   * - adapt: gradient
     - 3,565
     - 14.9%
     - 309
     - 0
     - 427.8
   * - adapt: history
     - 2,010
     - 8.4%
     - 263
     - 1
     - 244.0
   * - adapt: sequencer, tap sets and accumulator port
     - 4,166
     - 17.4%
     - 998
     - 1
     - 564.7
   * - ctrl: register file
     - 1,823
     - 7.6%
     - 187
     - 0
     - 205.4
   * - ctrl: register port
     - 361
     - 1.5%
     - 75
     - 0
     - 47.0
   * - synchronizers (four reset, two handshake)
     - 25
     - 0.1%
     - 12
     - 0
     - 4.5
   * - clock gate (sample returns)
     - 1
     - 0.0%
     - 0
     - 0
     - 0.3
   * - top glue (sample return registers, tile reset register)
     - 500
     - 2.1%
     - 233
     - 8
     - 81.2
   * - all, hierarchical
     - 23,964
     - 100%
     - 4,766
     - 21
     - 3,160.8
   * - all, flat (the flow's synthesis)
     - 22,399
     -
     - 4,761
     - 21
     - 3,045.1

Cells added by the flow
-----------------------

The final databases of the ``17d19e4`` build were sorted by instance name: the flow names each
cell that it adds after a prefix of its step (``hold``, ``clkbuf_``, ``clkload``, ``input``,
``output``, ``place``, ``wire``, ``load_slew``, ``rebuffer``), while synthesized cells keep
the names from synthesis. Tie, tap, fill and decap cells are left out.

.. list-table::
   :header-rows: 1

   * - Origin
     - ``dfe_tile`` cells
     - ``dfe_tile`` area (um2)
     - ``dfe_top`` cells
     - ``dfe_top`` area (um2)
   * - synthesized logic
     - 19,999
     - 2,914.1
     - 20,441
     - 3,273.4
   * - hold buffers
     - 756
     - 55.1
     - 3,409
     - 248.5
   * - placement repair buffers (slew, capacitance, long wires)
     - 539
     - 60.1
     - 6,827
     - 809.0
   * - port buffers
     - 543
     - 39.7
     - 782
     - 57.2
   * - clock tree buffers and loads
     - 302
     - 58.8
     - 856
     - 194.9
   * - timing repair buffers
     - 1
     - 0.1
     - 10
     - 0.8
   * - other (named by the top's own scripts)
     - 0
     - 0
     - 55
     - 6.3
   * - placed standard cells
     - 22,140
     - 3,127.9
     - 32,380
     - 4,590.2

The 55 other cells at the top carry names that the script's rules do not know. They are the
40 broadcast repeaters that ``flow/dfe_top/broadcast.tcl`` places after global placement
(``broadcast_``), the ECO's 11 hold buffers at endpoint pins (``eco_hold_``), its two slew
buffers (``eco_slew_``) and the repeater of its clock session (``eco_clkbuf_0``), and one long
wire buffer on the clock trunk (``max_length21895``).

The top's hold buffers can be followed through the build, counted by name in each database:

.. list-table::
   :header-rows: 1

   * - Database of the ``17d19e4`` build (top)
     - ``hold`` buffers
   * - after the tree (``base/4_cts.odb``)
     - 2,805
   * - after global route (``base/5_1_grt.odb``), and in the base layout's final database
     - 3,280
   * - after the ECO (``eco/6_final.odb``), plus 11 ``eco_hold_`` buffers
     - 3,409

The script follows each hold and repair buffer through the chain of added buffers to what it
serves. In the tile, 728 of the 756 hold buffers sit on the ``row_data`` inputs. At the top,
2,121 hold buffers sit on the 384 ``in_row`` inputs (about five and a half a bit), and most of
the other 1,288 on short paths into the reorder (606) and the adaptation (287). Only one sits
in front of a memory input. Of the placement buffers at the top, 3,682 repeat the row bus to
the tiles (about ten a bit), 784 the tap bus and 404 the memory inputs. Both input buses carry
a minimum input delay of 0 from the mean clock arrival, so the whole hold margin (8 ps
uncertainty, the flow's 10 ps repair margin, 5% derate) is bought with buffers on every bit.

Where the cells go
------------------

The tile is 18% below its estimate. Three feedforward matrices take 58% of it, and that is
what 48 six-by-six products need: a matrix holds its next and active 96-bit weights and
registers its 16 products and four row sums (440 flops), and each product is three Booth
partial products, two carry-save rows and a 12-bit adder, about 250 cells with its share of
the row sums. The glue is mostly the 384-bit shifting row register, the 416 flops of
precomputed feedback products (the specification's loop, with the constant bits removed) and
the lanes' threshold adders.

The top's 22,399 synthesized cells are 7,399 over the estimate. The flow adds 11,939 more and
removes all 1,956 buffers of the flat netlist (its two tie cells are left out of the final
count), so the placed top holds 32,380 standard cells, more than twice 15,000. Of the
hierarchical netlist the adaptation takes 11,263 cells (47%), the reorder 5,622 and the feeder
3,434. Storage and drive account for much of it: 4,761 flops, 2,893 inverters and 1,956
buffers of the flat netlist, since the kit's flops have a ``QN`` output only and each wide
register gets inverters behind it. Read against the specification, the large units are the
size of their function:

- The reorder's 1,361 flops are the eight 80-bit symbol windows (640), the 320-bit output
  register, the registered tile returns (169) and the chain counters. The specification trades
  eight 320-bit row registers for the windows, and the price is a 64-bit eight-way select in
  front of each of the five memories, which is most of its logic.
- The feeder registers the 384-bit row bus and the 96-bit tap bus, gates the row bus to zero
  for the first warm-up row and selects the tap beat, all of which the row and tap schedule
  asks for.
- The adaptation's sequencer holds two 384-bit tap sets, the next set written tap by tap during
  a pass and the committed set, because a set may change only at phase 240. Their per-tap load
  enables are most of its 3,168 other cells.
- The register file's size is its read select over status, counters, noise figures and the
  twelve words of the tap set.

No unit was found with logic that its function does not use. This rests on reading the RTL
against the counts, and no unit was synthesized on its own.

Not covered
-----------

The synthesized cells of the final databases have lost their unit (only flops keep RTL names),
so the final counts are by origin only. The hierarchical counts are not the flat ones, and a
unit's share of the flat netlist can differ by a few percent from the table. The locked limits
give 52,000 and 30,000 as the levels' planned cells for the size check, which match neither
the estimates nor these counts.

The script's name rules do not cover the broadcast repeaters and the ECO's own cells, so it
counts these 55 cells at the top as other. It prints only 20 of their names and the eight
largest groups of what the buffers serve. The names above and the full groups were read from
the same database with those two limits lifted in a copy outside the repository, and the hold
buffers of each stage by counting names in the build's databases.
