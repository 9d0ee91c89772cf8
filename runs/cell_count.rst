Cell count by unit
==================

The flow's synthesis of ``dfe_tile`` gives 21,398 standard cells at ``FF_TAPS`` = 3, against
the requirements' estimate of 26,000, and that of ``dfe_top`` gives 22,192 standard cells (the
22,213 in the README also count the 13 memories and eight tiles) against 15,000. The flat
netlists do not say where these cells are, so we synthesized both levels again with every
module kept and counted each unit's cells. We also sorted the cells of both final layouts by
the step of the flow that placed them.

Run
---

Both levels were synthesized from an export of the committed sources (``git archive HEAD``
into ``build/cells/src``), the RTL from which both layouts were built, with the flow's own settings and two changes,
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, in the variant ``hier`` under
``build/cells``::

    scripts/unit_cells.sh build/cells build/cells/src

The script runs ``make tile-synth`` and ``make top-synth`` with those settings (one thread
each), then ``scripts/unit_cells.py`` on both hierarchical netlists, with the flow's flat
netlists of the ``base`` runs for their totals, and on the final databases of the tile
(``base``) and the top (``eco``). Every module of a hierarchical netlist is named by its
instance path, so the script gives each module to the first unit whose rule matches that path.
A module that no rule matches, or a cell without a Liberty area, stops the script. Areas are
Liberty areas, and memories and tiles are counted apart from the standard cells.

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
     - 5,643
     - 23.5%
     - 1,361
     - 5
     - 811.9
   * - adapt: capture
     - 1,522
     - 6.3%
     - 296
     - 0
     - 203.2
   * - adapt: gradient
     - 3,568
     - 14.8%
     - 309
     - 0
     - 426.2
   * - adapt: history
     - 2,004
     - 8.3%
     - 263
     - 1
     - 242.4
   * - adapt: sequencer, tap sets and accumulator port
     - 4,166
     - 17.3%
     - 998
     - 1
     - 564.7
   * - ctrl: register file
     - 1,883
     - 7.8%
     - 187
     - 0
     - 213.9
   * - ctrl: register port
     - 386
     - 1.6%
     - 78
     - 0
     - 50.7
   * - synchronizers (two reset, two handshake)
     - 18
     - 0.1%
     - 8
     - 0
     - 3.0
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
     - 24,060
     - 100%
     - 4,765
     - 21
     - 3,169.9
   * - all, flat (the flow's synthesis)
     - 22,192
     -
     - 4,760
     - 21
     - 3,035.6

Cells added by the flow
-----------------------

The final databases were sorted by instance name: the flow names each cell that it adds after
a prefix of its step (``hold``, ``clkbuf_``, ``clkload``, ``input``, ``output``, ``place``,
``wire``, ``load_slew``, ``rebuffer``), while synthesized cells keep the names from synthesis.
Tie, tap, fill and decap cells are left out.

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
     - 20,461
     - 3,279.6
   * - hold buffers
     - 756
     - 55.1
     - 4,036
     - 294.2
   * - placement repair buffers (slew, capacitance, long wires)
     - 539
     - 60.1
     - 3,436
     - 344.9
   * - port buffers
     - 543
     - 39.7
     - 782
     - 57.2
   * - clock tree buffers and loads
     - 302
     - 58.8
     - 649
     - 139.7
   * - timing repair buffers
     - 1
     - 0.1
     - 0
     - 0
   * - placed standard cells
     - 22,140
     - 3,127.9
     - 29,364
     - 4,115.6

The script follows each hold and repair buffer through the chain of added buffers to what it
serves. In the tile, 728 of the 756 hold buffers sit on the ``row_data`` inputs. At the top,
1,914 hold buffers sit on the 384 ``in_row`` inputs (about five a bit), 460 in front of memory
inputs, and most of the other 1,662 on short paths into the reorder's and the top's return
registers. Of the placement buffers at the top, 1,568 repeat the row bus to the tiles (about
four a bit), 265 the tap bus and 238 the memory inputs. Both input buses carry a minimum input
delay of 0 from the mean clock arrival, so the whole hold margin (8 ps uncertainty, the flow's
10 ps repair margin, 5% derate) is bought with buffers on every bit.

Where the cells go
------------------

The tile is 18% below its estimate. Three feedforward matrices take 58% of it, and that is
what 48 six-by-six products need: a matrix holds its next and active 96-bit weights and
registers its 16 products and four row sums (440 flops), and each product is three Booth
partial products, two carry-save rows and a 12-bit adder, about 250 cells with its share of
the row sums. The glue is mostly
the 384-bit shifting row register, the 416 flops of precomputed feedback products (the
specification's loop, with the constant bits removed) and the lanes' threshold adders.

The top's 22,192 synthesized cells are 7,192 over the estimate, and the flow adds 8,903 more,
while 1,731 synthesized cells (mostly buffers) are removed, so the placed top holds 29,364
standard cells, nearly twice 15,000. Of the hierarchical netlist the adaptation takes 11,260
cells (47%), the reorder 5,643 and the feeder 3,434. Storage and drive
account for much of it: 4,760 flops, 2,847 inverters and 1,729 buffers of the flat netlist,
since the kit's flops have a ``QN`` output only and each wide register gets inverters behind it.
Read against the specification, the large units are the size of their function:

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
