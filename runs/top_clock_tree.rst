Top clock tree
==============

``clk`` enters at the middle of the south edge on M5. The tree builder balances the eight
tile clock pins against the top's 4,684 plain flops, using the insertion delay that the tile's
Liberty gives for its clock pin (``max_clock_tree_path``, 162.8 ps at SS). Clock wires are
estimated on M5 and the buffers are LVT ``BUFx12f``, as in the tile.

Memory clock pins
-----------------

Left on the clock net, the 24 memory clock pins would get a macro tree of their own, with no
control over how far ahead of the registers it runs. The hook before the tree
(``flow/dfe_top/pre_cts.tcl``) takes them off the net, and the hook after it
(``flow/dfe_top/post_cts.tcl``) hangs them on the register tree again.

Our first try put each pin straight on the tree net that drives the nearest flop's path at
the right arrival. The memories then arrived between 402 and 721 ps, mostly well behind the
register leaves at 425 ps, because a memory clock pin loads 25 fF, about as much as a dozen
tree buffers. A second try gave each memory a buffer beside its pins, fed from such a net.
The pins then arrived between 388 and 446 ps, and the six input buffer branches on one
level-2 net slowed the level-3 buffers below it from 339 to 377 ps. The hook now hangs the
memory buffers of one unit (input buffer, reorder, adaptation) on one unit buffer at their
centre. Each unit buffer is fed from the clock path of the flop nearest the unit, at the tree
buffer that puts the pins about 60 ps ahead of the mean leaf, and the tap is moved once along
that path by the error that the first choice left.

.. list-table::
   :header-rows: 1

   * - After the tree, placement parasitics, SS
     - Pins on tree nets
     - Unit and memory buffers
   * - Input buffer pins (ps)
     - 413 to 692
     - 369 to 370
   * - Reorder pins (ps)
     - 515 to 721
     - 381 to 384
   * - Adaptation pins (ps)
     - 402 to 421
     - 354 to 355
   * - Mean register leaf (ps)
     - 425.0
     - 429.7
   * - Lead of the memories on the mean leaf (ps)
     - -296 to +23
     - 46 to 76

The hook's own lines for the chosen version::

    post_cts: u_adapt.u_history.u_history.u_macro/clk at 354.1 ps, 75.6 ps ahead of the mean register leaf
    post_cts: u_input_buffer.g_macro\[0\].u_ram.u_macro/wclk at 370.4 ps, 59.3 ps ahead of the mean register leaf
    post_cts: u_reorder.g_macro\[0\].u_ram.u_macro/wclk at 383.6 ps, 46.1 ps ahead of the mean register leaf
    post_cts: u_tile0/clk at 276.4 ps, 153.3 ps ahead of the mean register leaf
    post_cts: u_tile5/clk at 250.5 ps, 179.3 ps ahead of the mean register leaf
    post_cts: mean register leaf of clk at 429.7 ps over 4684 flops

Tile clock pins
---------------

The tile clock pins arrive 153 to 179 ps ahead of the mean register leaf. The tile's own gate
and tree take 161 ps at SS, so the tile flops land within about 20 ps of the top's. The
specification's figure of 345 ps at the tile pin against 595 ps at the flops assumes the
tile's full 250 ps budget. With the tile's measured tree, a 250 ps lead would clock the tile
flops about 90 ps ahead of the top's and use most of the 100 ps skew limit, and it would take
90 ps from the row bus into the tiles. We kept the builder's balance. The enable still has
about 820 ps from the top's enable register to the tiles' root gates.

After routing
-------------

On the routed top with extracted parasitics, the flat clock check puts every flop of ``clk``
between 346 and 438 ps at SS, with 92.3 ps of skew across the tiles and the top against the
limit of 100. The tile flops come out between 362 and 438 ps and the top's between 346 and
414 ps. The margin on skew is small, and most of the spread is among the top's own flops (68 ps),
with the reorder's output registers earliest at 346 ps.

The tile clock pins see about 190 ps of slew at SS (``make top-report``). No check limits it,
since the SDC sets no clock path transition, and we did not check how well the tile's views
cover an edge that slow at the tile's root gate.
