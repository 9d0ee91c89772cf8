Design review
=============

The plan was reviewed against the requirements by reading only, with concrete cases worked
through it step by step. Every finding that held is listed here with the fix that went into
the specification and the test or run that covers it. Rows DR-12 to DR-16 came from a second
reading of the plan and from writing the specification. Rows DR-19 to DR-28 came from a review
of the register port's reset rules (DR-18) that read only the requirements, the specification
and the interface description. Each of them was then checked against the RTL, which stays as
it is, and the text was corrected where it was wrong or incomplete. Rows DR-29 to DR-36 came from a review of
the ``LOW_WATER`` register and its ECO plan (release 1.2) that read only the requirements, the
interface description and the plan, before the RTL patch was written. Rows DR-37 onward
came from a review of the release 2.0 plan that read only the requirements, the specification
and the plan, before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Row r is written at the edge at which the feeder reads address r mod 128, so the bus
       gets row r - 128. If the feeder's read were frozen with the engine, a stalled slot
       would never be read again and the stale row would load when the enable rose.
     - serious
     - A row counts as present only if it was written two edges before the bus register
       loads it. The read address and bus register stay outside the freeze and re-read the
       pending slot every cycle.
     - bench runs ``late`` (rows 1, 2 and 3 cycles late) and ``gaps``, bit for bit
   * - DR-2
     - The zero feedback state at a sub-block's first warm-up symbol cannot come from a 4:1
       select of B times ±8 and ±24. With a feedback tap of 0.25, a last decision of +24 and
       a feedforward output of +2, the model decides +8 and such a loop decides -8.
     - serious
     - The product registers hold zero for exactly the first warm-up symbol, outside the
       loop.
     - bench run ``dr2``; every bit-exact run
   * - DR-3
     - The oldest row still needed (chain 7's last row) arrived 224 cycles before its read,
       so the span to the newest row is at least 106 rows. A written-minus-read count peaks
       near 50, so at a start threshold of 24 row 247 overwrote row 119 unseen.
     - serious
     - Occupancy is W - O against the oldest row still to be read, rows beyond 128 are
       dropped and flagged, and the start threshold is capped at 21.
     - bench run ``overflow`` (one row inside, one row over)
   * - DR-4
     - Frame 0 after reset decodes slots of a chain 7 sub-block that never ran, so the enable
       drops at phase 14 and never rises, or chain 7 loads unwritten words.
     - serious
     - A started flag per chain, cleared by reset. Slots, outputs and samples of a chain
       that has not started are ignored.
     - bench run ``frame0`` (no stall, no unknown value); four-state Icarus run
   * - DR-5
     - Port budgets had no reference. Counted from the ``clk`` pin, the 595 ps insertion
       leaves the east outputs about 165 ps short.
     - serious
     - Every port budget counts from the mean clock arrival at the block's registers.
     - ``signoff run --only timing`` at both levels; flat timing report
   * - DR-6
     - An accumulator worth 31.5 tap steps rounds to 32, which wraps to -32 and flips the
       main tap.
     - minor
     - Rounded taps saturate to [-32, 31], and the accumulators saturate.
     - bench run ``saturate`` (half-scale input)
   * - DR-7
     - Chain 0's first tap window lies before the engine starts, so the first sub-block
       could run without a tap set.
     - minor
     - The frame counter starts at phase 252 of frame -1, after the initial set is
       committed.
     - bench run ``frame0``, output from row 0 matched
   * - DR-8
     - A tile output budget of 0.15 ns fails with an RVT output register at SS (about
       193 ps).
     - minor
     - Tile outputs 0.25 ns, the top 0.75 ns. Outputs leave a register through one buffer.
     - tile timing in ``signoff run``; flat timing of the return paths
   * - DR-9
     - Memory write pins fail hold at FF by about 33 ps on some 1,050 pins if the memory
       clock pins share the register leaves' arrival.
     - minor
     - Memory clock pins are tapped about 60 ps ahead of the register leaves.
     - top hold at FF in ``signoff run``; hold buffer count in the run records
   * - DR-10
     - The 256x128 macro turned R90 would put its M4 pins on a horizontal edge and its M4
       stripes parallel to the M5 straps.
     - minor
     - Superseded by DR-13: the macro stays upright, so its pins and stripes keep their
       drawn direction.
     - own floorplan check (macro orientation); top routing and grid checks
   * - DR-11
     - At a 150 um bump pitch the top drops about 24 mV against its 17.5 mV share.
     - minor
     - VDD and VSS feed points at most 100 um apart, given to sign-off as power sources.
     - ``signoff run`` ir at both levels
   * - DR-12
     - After a reset in live traffic the engine waits for the accumulator initialization
       (64 writes and 64 reads), so about 60 rows pile up against the 21 allowed and about
       37 rows are lost from the middle of the stream.
     - serious
     - Rows are ignored until edge 200 after the reset, when the initial set is committed,
       and the first row accepted then is stream row 0.
     - bench runs ``frame0`` and ``resets`` with input running across the reset
   * - DR-13
     - The plan turned the 84 um history macro by 90 degrees to fit a 55 um spine. A FinFET
       bit cell cannot be turned, so the real macro could not be merged.
     - serious
     - Every memory stays upright, the spine is about 88 um high, and the die keeps its 2:1
       shape.
     - own floorplan check (macro orientation)
   * - DR-14
     - The noise estimate read the whole 256-entry history from the first update on, so for
       about 65,500 cycles after a reset it used power-up contents or samples from before
       the reset. Two-state simulation with zeroed memory hides this.
     - serious
     - Running energy sums cover only entries written since reset, and the update uses only
       the eight new samples.
     - bench run ``history`` (reset with a filled history, then several updates)
   * - DR-15
     - With READY tied to the end of the initialization, the first accepted row after a
       reset depended on the initialization's length, so neither a testbench nor a neighbour
       could know which row was stream row 0.
     - minor
     - READY rises at a fixed edge (200) after the reset release.
     - bench runs ``frame0`` and ``resets``
   * - DR-16
     - An engine reset that lands after the engine side carried out a register write, but
       before ``reg_ack`` rose, would leave the requester waiting or lose the write.
     - minor
     - The engine side's acknowledge is cleared by the reset, so it carries the write out
       again after the reset. Every register write is idempotent, so this is harmless.
     - bench run ``resets`` (reset swept over the cycles of an access)
   * - DR-17
     - The tile's ``started`` flag keeps a tile from taking ``row_load`` and ``row_next``
       before its first ``row_start``. The feeder sends a chain no ``row_load`` but its start,
       and no ``row_next``, until its own started flag for that chain is set, in the same
       enabled cycle as the tile's, so in the top the tile's flag and its two gates change
       nothing. At the tile's ports a tile without it differs only in ``soft_data`` while
       ``soft_valid`` is low. The mutation check found this when the flag's reset value stuck
       at 1 passed every run.
     - minor
     - None in the frozen RTL. The flag costs one flop and two AND terms a tile, and removing
       it would also remove the tile interface's rule on strobes before the first
       ``row_start``.
     - tile bench run ``tile_stray`` (the rule at the tile's ports)
   * - DR-18
     - The gate simulation of the top's final netlist (signoff gatesim, ``+test=regs +seed=2``,
       third random start) read ``ACC_INDEX`` as 0x21 after reset where 0 was expected. Both
       resets were at their minimum lengths, so ``rst_n`` ended about 20 ns before the register
       side's synchronizer cleared the request level and fields left from power-up, and the
       engine side took them as a write. In the mirror case the port passed on, as ``reg_ack``,
       an acknowledge that was still in its synchronizer when ``rst_n`` had already cleared the
       engine side.
     - serious
     - Each end of the port keeps a copy of the other domain's reset. The copy of ``rst_n`` on
       ``reg_clk`` is cleared asynchronously and released through two flops, and the copy of
       ``reg_rst_n`` on ``clk`` is a two-flop synchronizer. The engine side takes no request
       while its copy is asserted, and the port raises no request and no ``reg_ack`` while its
       copy is asserted. After power-up ``reg_rst_n`` must fall at least two ``clk`` cycles
       before ``rst_n`` rises.
     - gatesim from random starts; bench runs ``resets`` and ``regs``
   * - DR-19
     - An ``ACC_DATA`` read taken early in an update pass waits about 145 ``clk`` cycles, past
       a ``reg_rst_n`` pulse of 40 ns and the release of the engine side's copy of it. A
       request raised after the reset is taken only when that access has finished without an
       acknowledge, so its ``reg_ack`` comes up to one pass late, which neither document said.
     - serious
     - Fixed in the text. Both documents say that the taken access is finished however long it
       waits, and that the next request waits for it.
     - bench run ``reset_wait`` (an ``ACC_DATA`` read raised at phase 5 of frames 17 and 25,
       ``reg_rst_n`` for 4 ``reg_clk`` cycles once the engine side has taken it, then an ``ID``
       read in the first ``reg_clk`` cycle after it, which must return 0x44464531, with
       ``reg_ack`` no earlier than the waiting access could end, and the read held across the
       reset in the second frame)
   * - DR-20
     - The power-up rule let ``rst_n`` start after ``reg_rst_n`` had ended. In that order the
       engine side runs from its power-up state until ``rst_n`` falls. A ``reg_ack`` without a
       request was put forward as the failure. In the RTL the held acknowledge is set only
       behind a raised request level, so that part does not follow, but the order serves no
       purpose.
     - serious
     - Fixed in the text. Both reset pins are low from power-up while both clocks start and
       until each has lasted its minimum length with its clock running, and ``rst_n`` rises
       only after two ``clk`` edges with ``reg_rst_n`` low (both documents, the interface in
       its port rows).
     - bench run ``reset_lengths`` (first resets from random flop contents, ``rst_n`` falling
       from 6 ``clk`` periods before ``reg_rst_n`` to 48 after it, which includes a start of
       ``rst_n`` up to 8 ns after ``reg_rst_n`` has ended)
   * - DR-21
     - The interface said that ``reg_rst_n`` during an access loses an access that the engine
       side had not taken, and in another row that a request held across the reset is
       carried out. Both rows applied to one event, and whether the engine side had taken the
       access is not visible at the ports.
     - minor
     - Fixed in the text. One row, keyed on ``reg_req`` when the reset ends. High: carried out
       after the reset, a write possibly twice. Low: a read has no effect, and a write may or
       may not have taken effect, with the bounds of that window.
     - bench run ``resets`` (``reg_rst_n`` in every ``reg_clk`` cycle of a write with
       ``reg_req`` dropped, and in every second cycle with it held); ``reset_lengths``
       (``reg_rst_n`` in every ``clk`` cycle of a write and of a read, ``reg_req`` dropped)
   * - DR-22
     - No row covered ``rst_n`` and ``reg_rst_n`` meeting one access.
     - minor
     - Fixed in the text. The ``reg_rst_n`` outcome applies, judged when the later reset ends,
       and ``rst_n`` clears whatever was carried out before it ended.
     - bench runs ``resets`` and ``reset_lengths`` (both resets in every order and overlap,
       ``reg_req`` dropped); ``reset_held`` (a write of ``ACC_INDEX`` held across both, with
       ``rst_n`` falling from 14 ``clk`` periods before ``reg_rst_n`` to 44 after it, the written
       value and exactly one ``reg_ack`` after both have ended)
   * - DR-23
     - A request replayed after ``rst_n`` uses ``ACC_INDEX`` as it is after the reset (0), so
       an ``ACC_DATA`` write meant for accumulator 21 lands in accumulator 0 and a replayed
       read returns accumulator 0. The interface called every repeated write harmless.
     - minor
     - Fixed in the text. Checked against the RTL, the replayed write waits for the
       initialization, which holds the macro until its commit, so the initial set stays as it
       is and the write reaches tap 0 at the first pass's commit. The initialization row of
       the interface now says this too.
     - bench run ``reset_replay`` (``ACC_INDEX`` 21, an ``ACC_DATA`` write held across ``rst_n``
       in each of the 39 ``clk`` cycles before ``reg_ack``, then ``ACC_INDEX`` 0, accumulator 0
       the written value, accumulator 21 at 2^26 and ``TAP_SET`` the initial set)
   * - DR-24
     - Edge counts were given as single edges where a synchronizer gives a window of two, for
       example ``reg_ack`` low from the second ``reg_clk`` edge after ``reg_rst_n`` falls.
     - minor
     - Fixed in the text. Every count after a pin changes is now a window (second or third
       edge), ``reg_ack`` is low no later than the third ``reg_clk`` edge of ``reg_rst_n``, and
       after ``rst_n`` it rises no earlier than the third ``reg_clk`` edge.
     - bench run ``resets`` (``reg_ack`` low from the third edge of ``reg_rst_n``, resets at a
       random point in the cycle); ``reset_lengths`` (``reg_ack`` never rises while ``rst_n``
       is low); ``reset_phase`` (each pin's phase in 100 ps steps against each window)
   * - DR-25
     - "``reg_rst_n`` must fall at least two ``clk`` cycles before ``rst_n`` rises" did not say
       that ``clk`` must run, and holding both low from power-up did not meet it if
       ``reg_rst_n`` ended before ``clk`` started.
     - minor
     - Fixed in the text, with DR-20. Both pins are low while the clocks start, their minimum
       lengths are counted with the clocks running, and the two edges are ``clk`` edges (2 ns
       in mode ``func``).
     - bench run ``reset_lengths`` (``rst_n`` rising from exactly two ``clk`` periods after
       ``reg_rst_n`` falls). The bench starts both clocks with both pins high and lowers the
       pins later from random flop contents, so clocks that start under reset are not run.
   * - DR-26
     - Neither document said how a testbench reaches the register side's power-up state that
       DR-18 needs.
     - minor
     - Fixed in the text. The specification says that a testbench starts every flop at a
       random value.
     - bench run ``reset_lengths`` (``+verilator+rand+reset+2``, first resets in random order
       and phase at their minimum lengths, reset values and the initial ``TAP_SET`` checked)
   * - DR-27
     - The reset rules rest on ``clk`` being ten times as fast as ``reg_clk``, and neither
       document said so. With both clocks at 100 MHz, as in mode ``shift``, the cleared
       request level is no longer sure to reach ``clk`` before the engine side's copy of
       ``reg_rst_n`` is released.
     - note
     - Fixed in the text. The reset rules and the port hold in mode ``func``, and after
       ``shift`` both resets are applied again in the power-up order.
     - None needed. The port has no defined behaviour in mode ``shift``, and every bench run
       is in mode ``func``.
   * - DR-28
     - The two flops of the copy of ``rst_n`` on ``reg_clk`` are plain flops off the scan
       chains, so no scan pattern tests them, and the scan section did not list them.
     - note
     - Fixed in the text. The scan section names them.
     - Function only: bench runs ``resets`` and ``reset_lengths``
   * - DR-29
     - The occupancy counts every row held for any chain, so it does not fall to 0 in a stall.
       With ``START_ROWS`` at 4 and nominal input that stops after row 599, chain 0 stalls
       needing row 600 while chain 1 still has row 509 to read, an occupancy of 91. The
       interface text said that a read after a stall returns 0.
     - serious
     - Fixed in the text. The register keeps the requested definition (the lowest W - O). The
       interface description now says that the occupancy stays well above 0 in a stall, and
       that software re-arms the register after the first frame to see the steady-state
       minimum.
     - bench run ``regs,low_water`` (stall after a re-arm, read against the bench's own
       occupancy)
   * - DR-30
     - The plan hung the new flops on "the nearest leaf of the register clock tree", which
       reads as ``reg_clk``, and even on ``clk`` the nearest leaf could be gated by the global
       enable, so that a re-arm during a stall would be lost. Equivalence does not compare
       clock pins.
     - serious
     - The new flops take the clock net of the ``u_ctrl.response_data`` flops, and the ECO
       script stops unless every one of them traces to the same clock source.
     - ECO script check (FLW-0993, FLW-0994); gate-level bench run on the ECO netlist; the
       crossings check of the ECO configuration
   * - DR-31
     - Neither document said whether ``RUNNING`` rises at edge S or S + 1, which decides
       whether the register reads ``START_ROWS`` or one less after the start.
     - minor
     - Fixed in the text. ``RUNNING`` rises at edge S + 1, which loads the occupancy of cycle S.
     - bench run ``regs,low_water`` (read after the start)
   * - DR-32
     - The text did not say at which ``clk`` edge an access is performed, and compared a write
       with an ``OCCUPANCY`` read "in the same access", which cannot occur.
     - minor
     - Fixed in the text. The edge lies between the rise of ``reg_req`` and of ``reg_ack`` and
       is not fixed. A read returns the value before it.
     - bench run ``regs,low_water`` (reads accepted within that window)
   * - DR-33
     - With both resets and ``reg_rst_n`` ending 15 ``reg_clk`` cycles after ``rst_n``, the
       first read after ``rst_n`` is held until rows have arrived and returns 4, not 0.
     - minor
     - Fixed in the text. The row for ``rst_n`` alone needs ``reg_rst_n`` high, and a row for
       both resets says when the read can return 0.
     - bench run ``regs,low_water`` (first access after each reset)
   * - DR-34
     - Inserting the new flops moves the scan input of one more flop and makes its chain 8
       flops longer, and copying a cone from a scan-stitched netlist could rewire the scan
       input of ``response_data``. Equivalence in mode ``func`` sees neither.
     - minor
     - The cones come from the unstitched synthesis and only D pins move. The new flops go in
       pairs onto the four ``clk`` chains, which stay balanced, and the script names each flop
       whose scan input moves.
     - scan shift simulation of every chain and the chain balance check of
       ``floorplan_check.py`` on the ECO database (own checks)
   * - DR-35
     - The ``[frozen]`` exceptions did not allow for the copied cells, repair buffers or the
       clock leaf that gains the new flops.
     - minor
     - Cells that the ECO adds are not start cells, so placement needs no exception for them,
       and the new flops are excepted as new sinks of the clock tree. The clock slew of the
       leaf is measured by the own clock check on the ECO database.
     - frozen check of the ECO configuration; own clock check
   * - DR-36
     - The plan did not name the reset of the new flops, did not keep the removal of dead cells
       to the old cones, did not stop on a boundary name missing from the database, and stated
       the changed registers instead of finding them.
     - note
     - The new flops clear through their D logic on the engine reset. Removal starts from the
       moved D pins only. The script stops on a missing name, and the changed registers are
       found by random simulation of both syntheses and must be exactly the expected set.
     - ECO script (FLW-0980, FLW-0983 and the cone script's check); equivalence of the ECO
       netlist against the patched synthesis
   * - DR-37
     - The top has no root gate, so a top bank stops in a stall only if its own gate enable
       says so, and the bank table gives the top's load conditions without a stall term. A
       tile's outputs hold through a stall. With ``enable`` low for one cycle while chain 2
       shows the last symbol of a reorder row, a gate opened by that beat alone passes two
       edges, and a row address that counts on steps twice. With chain 0's slot at phase 240
       stalled for two cycles, a gate opened by phase 240 alone passes three edges. The
       initial set is committed before the engine starts, with ``enable`` low, so the term
       cannot simply be added to every gate. A tile return reaches the top up to 1.0 ns after
       the mean clock (0.25 ns and the 0.75 ns route), too late for a gate latch that closes
       ahead of the leaves.
     - moderate
     - Each top gate's enable is the select of the hold mux that it replaces, with that
       select's stall term. The reorder and sample banks keep the term, while the adaptation
       banks and the commit of the initial set, which run with ``enable`` low, have none. Top
       gate enables come from top registers, not from tile pins.
     - extra bench run ``gate_enable_gap`` (``enable`` low for one and two cycles at each of
       the 23 points a frame where rows in order let it fall, which put a gap at the last
       symbol of every chain's reorder rows, and at phases 238 and 254 of both commit frames;
       output, ``TAP_SET`` and ``TAP_UPDATES`` bit for bit); flat timing report of the gate
       enable paths. Not covered: no input can drop ``enable`` at phase 240 or at a sample
       beat, so the stall terms of the tap set commit and the sample capture gates are
       checked by reading the RTL only. Copies without them pass every run.
   * - DR-38
     - The bank table loads the look-ahead symbol on the row-start strobe, but the tile takes
       it when ``row_next`` is high (section Schedule). Built as written, chain c loads symbol
       0 of the warm-up row 15b - 1 at T(b, 0) instead of symbol 0 of row 15b + 15, which is on
       the bus 50 cycles later (34 for chain 7). Symbol 255 of every sub-block then takes the
       wrong x[n + 1] through the look-ahead tap, and its soft value and decision differ from
       the model.
     - moderate
     - The load condition is the sample strobes and ``row_next``.
     - every bit-exact bench run (workload and ``gaps``); extra tile bench run
       ``tile_lookahead`` (a look-ahead row unlike the warm-up row)
   * - DR-39
     - A row of 16 soft symbols fills five 64-bit words, whose last symbols are 3, 6, 9, 12 and
       15. A word's last beat therefore comes 75 times a sub-block (29% of cycles), while the
       table's 5.9% is 15 loads a sub-block, one a row. A gate opened at each word's last beat
       moves a counting row address after word 0, and words 1 to 4 of row r are written at
       the address of row r + 1.
     - minor
     - The load condition is the last beat of a row's last word, or reset.
     - every bit-exact bench run; the bank's edge count in the power run (5.9%)
   * - DR-40
     - The plan says that reset still opens every gate, and section Low-water ECO says that
       every engine flop clears on the engine reset. Yet no tile bank, nor the top's next tap
       set or sample buffer, has reset in its load condition. An ``rst_n`` after beats 0 and 1
       of chain 3's set leaves them in the next weights through the reset. That is harmless,
       because chain 3 takes all four beats in phases 98 to 101 before it starts at 102, and
       each of these banks is loaded before its first use. The text says otherwise, and a
       four-state run from unknown flops shows these banks unknown until that load.
     - minor
     - The table gets a reset column, and the text says that reset opens the root gate and
       each gate whose bank has a synchronous reset. The four tile banks, the next tap set
       and the sample buffer have none, since each is loaded before its first use after a
       reset.
     - four-state Icarus run (own check) with ``rst_n`` in mid-traffic; bench run ``resets``
   * - DR-41
     - ``scan_enable`` is a constant in both modes, so nothing times its change. Say it rises
       in mode ``func`` 50 ps before an edge at a tile's leaves, after a bank gate's latch,
       which closes a gate and its leaf buffers ahead of the leaves, has closed on a false
       load condition. The flops see it at their SE pins, so the ungated flops of the chain
       shift at that edge and the bank's flops keep their value. One bit of the unloaded
       chain is repeated and one is lost. A late fall before the capture edge leaves the gate
       open, and the bank takes its D input though its load condition is false. In release 1.2
       the only tile gate was the root, which passes or stops a whole tile chain.
     - minor
     - Mode ``shift`` times ``scan_enable`` at every SE pin and clock gate test enable
       against its 4.5 ns port budget, and ``scan_enable`` changes only while ``clk`` is
       stopped or runs at the shift rate.
     - own scan shift simulation, extended to enter shift from mode ``func`` with the bank
       gates closed and to unload after one capture cycle, bit for bit
   * - DR-42
     - The input buffer is read in every cycle (5,888 of 5,888 in the memory table, no edge
       saved), so its six read gates pass each edge. They save nothing, add their own clock
       pin energy in each cycle, and put one more cell into the branch that must keep the
       memory pins' lead.
     - minor
     - The six read pins of the input buffer would then sit one gate earlier than the write
       pins of the same macro, with one branch for both. A read gate held open by a tie cell
       left the read clock without an arrival in the timer. The read pins now take a gate on
       the read enable, which passes every edge of the window and costs its clock pin energy.
     - own clock check (gates and lead at each memory clock pin); memory edge count in the
       power run
   * - DR-43
     - The memory pins' lead of 60 to 80 ps is given without a corner, and the hold that it
       protects is checked at FF. Built from cells at SS, the lead shrinks at FF about as the
       tile's register latency does (95.4 ps against 161.3 ps, section Clock edges), so 60 ps
       at SS gives about 35 ps at FF, 2 ps above the 33 ps that the memory write pins miss
       with no lead (design review DR-9). The gate changes the branch, and each picosecond
       lost becomes hold cells on up to some 1,050 memory pins, against a top target of 2,200
       hold cells.
     - minor
     - The lead is at most 80 ps at SS and at least 40 ps at FF, measured at each memory
       clock pin behind its gate.
     - own clock check at SS and FF (lead at each of the 24 memory clock pins); top hold at FF
       in ``signoff run``
   * - DR-44
     - The tile's minimum budgets come from release 1.2's flat arrivals, but release 2.0
       replaces its placer-repaired row and tap buses by a planned tree with at most 3,200
       repeaters against 4,466, about 6.7 for each of the 480 bus bits against 9.6 on the row
       bus. Each repeater fewer on the way to the nearest tile brings that pin earlier by its
       FF delay. Below the budget, the tile's fast view fails hold at the top, and the top must
       buy the hold at each tile pin, up to 5,824 cells (eight times the 728 that a tile buys
       on ``row_data`` today) against a top target of 2,200. In mode ``shift`` each tile
       chain's scan input comes from its own top port (section Scan) with no stated minimum
       delay, which makes it the earliest arrival at a tile pin, and one minimum over all pins
       and both modes would keep the row bus hold in the tile. The margin is not given.
     - moderate
     - Section Budgets gives a minimum for each pin group (row bus, tap bus, strobes, scan
       inputs) and mode. The bus minimum is a floor that the repeater tree is built to meet at
       FF, and the output minimums follow from the release 2.0 clocks of the top's capture
       registers. An own check fails a tile pin that arrives earlier than its budget.
     - own check of the earliest arrival at each tile pin at FF in both modes on the final
       top; flat timing report; top hold cell count in the run record "Top hold and bus
       repeaters"
   * - DR-45
     - The gated leaves arrive through one more cell, which the tree must balance, and the
       plan does not say where that delay goes. If a sub-gate adds 30 ps at SS and the other
       tile leaves are padded to match, the tile takes 280 ps instead of 250 ps. Either the
       tile's registers are clocked at 625 ps, over the 595 ps insertion target, or the top
       delivers the tile pins at 315 ps, and the enable, launched at 595 ps, must reach the
       root gates by 1,315 ps instead of 1,345 ps. That is the path that the requirements
       name as a known risk. The top's gated banks and memory pins meet the same choice.
     - moderate
     - Each gate takes the place of a buffer level that its bank's leaves already have, so
       the tile's tree stays within 250 ps at SS and the top's insertion within 595 ps. The
       enable path to the root gates and the decision loop are timed again after the tree.
     - flat timing report (enable path at SS and FF); own clock check (tile latency and
       insertion at each flop)
   * - DR-46
     - The top's banks hold 1,511 flops, which can skip at most 8.9 million edges in the
       window of 5,888 cycles, yet the plan counts 11.1 million (1.6 mW). By the table's
       shares they skip about 8.8 million, 1.3 mW. The 28 mW for the memories charges the
       two-port pins' 1.345 pJ to the 10,989 saved edges of the single-port history and
       accumulator pins as well, whose energy the plan does not give. The two-port pins alone
       give 50,048 edges and 22.9 mW. The tile figure by the table is 57.4 million edges and
       8.3 mW, and the top's hold baseline of 3,409 cells is release 1.1's.
     - minor
     - The figures are corrected as stated, the single-port saving is taken from those
       memories' own Liberty, and the hold baseline is measured on release 1.2 with the other
       baseline figures.
     - the release 2.0 power run record (workload window, TT), with saved flop edges by bank
       and memory edges by pin
   * - DR-47
     - A spare scan flop is on no clock net, so its clock pin is tied and its D, SI and SE pins
       have no clock. Unless timing sees them as constants, each is an unconstrained endpoint,
       which fails the CI flow, and an exception for them needs a written reason. The plan
       also puts the spares' use in the interface description, which covers what is seen at
       the ports and registers, not metal-only changes.
     - minor
     - Each input of a spare cell, the spare flops' clock pins included, is tied through a
       tie cell, so timing sees every spare input as a constant and no SDC names a spare
       cell. The flow's constraint check leaves the spare flops, found by name, out of its
       count of unclocked registers. Their use goes into the integration notes.
     - CI flow run through global placement (no unconstrained endpoint); crossings check in
       ``signoff run``; own placement check (a cluster near each unit, none on a chain or
       clock net)

The enable path to the tile root clock gates, the row and tap bus schedules, the reorder
depth, the macro fits and the routing cut across the spine were worked through and close.
