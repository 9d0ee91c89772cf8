Register port reset
===================

The gate simulation of the first routed top failed one run from one of its random start
states, on the ``eco`` layout::

    fail final/test=regs,seed=2: fails from seed3: BENCH FAIL at 763.7 ns: ACC_INDEX after reset: read 00000021 at 24, expected 00000000

The engine side took the request level and fields that the register side held from power-up,
because its request synchronizer had no reset and ``rst_n`` could end before ``reg_rst_n`` had
cleared the level. The RTL bench's random starts had not shown it, since its resets were longer
than the minimum and no run swept their order.

Failing run on the old RTL
--------------------------

We first added ``+test=reset_lengths`` to the top bench (the testbench README describes it)
and ran it on the RTL of commit ``afcf934`` with Verilator, ``+seed=82
+verilator+rand+reset+2 +verilator+seed+182``. It reported 85 misses, among them::

    BENCH FAIL at 993.7 ns: after the first resets: ACC_DATA 064bcd27 for index 0, initial value 00000000
    BENCH FAIL at 37373.7 ns: rst_n -5 clk periods after reg_rst_n (rst_n starts first, rst_n ends first), write in flight: ACC_INDEX 00000010 after the resets, reset value 0

.. list-table::
   :header-rows: 1

   * - Part of the run
     - Misses on the old RTL
   * - First resets from the random start (1,500 starts)
     - 2 starts with a power-up write
   * - Both resets in every order and overlap
     - 22 of 59 steps
   * - Both resets together during a transfer
     - 22 ``clk`` offsets
   * - ``rst_n`` alone in the last 8 cycles before ``reg_ack``
     - ``reg_ack`` rose while ``rst_n`` was low (8 write, 8 read)

Seeds 1 and 333 failed as well.

Fix
---

Each side now keeps a copy of the other domain's reset, and no request is taken or
acknowledged while either copy is asserted (the specification's reset section, and DR-18 in
the design review). The change adds four flops and removes the port's three-flop state. On
the new RTL the run passes at seeds 1 to 20, 82, 333, 998 and 1215, and its first part
passes from all 1,500 random starts. Function sign-off (``--only lock,design,bench``) passes
all twelve runs, and ``reset_lengths`` took the second ``resets`` seed's place in the sign-off
list, since sign-off accepts at most twelve runs.

The gate simulation of the new top netlist is part of the full sign-off run, whose record
gives its result.
