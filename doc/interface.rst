Latacunga-DFE interface
=======================

This is what chip integration and the testbench see of ``dfe_top`` and ``dfe_tile``: every
port, every register, and the outcome wherever two requests can meet. Formats and the
schedule are in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - engine clock, 1.0 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 100 MHz or slower, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - engine reset, active low, at least 8 ``clk`` cycles. At power-up it is low while both
       clocks start and stays low for 8 ``clk`` cycles with ``clk`` running. It rises only
       after ``clk`` has had two rising edges with ``reg_rst_n`` low
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - register port reset, active low, at least 4 ``reg_clk`` cycles with ``clk`` running.
       At power-up it is low while both clocks start and stays low for 4 ``reg_clk`` cycles
       with both clocks running
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - ``in_row`` holds a row in this cycle
   * - ``in_row``
     - in
     - 384
     - ``clk``
     - west
     - 16 symbols of four 6-bit components
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``out_row`` holds the next row in stream order
   * - ``out_row``
     - out
     - 320
     - ``clk``
     - east
     - 16 symbols of four 5-bit soft values
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write, stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - south
     - byte address, stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access done, held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_enable``
     - in
     - 1
     - ``clk``, ``reg_clk``
     - south
     - shift enable, 0 in functional mode, when ``scan_in`` is ignored and ``scan_out``
       carries no defined value
   * - ``scan_in``
     - in
     - 21
     - ``clk``, ``reg_clk``
     - south
     - chains 0 to 15 in tiles 0 to 7 (two each), 16 to 19 top ``clk``, 20 top ``reg_clk``
   * - ``scan_out``
     - out
     - 21
     - ``clk``, ``reg_clk``
     - south
     - chain outputs, in the same order

Row formats: ``in_row`` bits [24s + 6k + 5 : 24s + 6k] hold component k of symbol s, and
``out_row`` bits [20s + 5k + 4 : 20s + 5k] hold its soft value. Components run XI, XQ, YI, YQ.

Input rows
----------

``in_valid`` may be high in any cycle, and there is no back pressure. A row is accepted or
dropped as the specification's input buffer section says. Rows are ignored while ``READY`` is
low: during reset and for the first 200 ``clk`` edges after it (edge 0 being the first at
which ``rst_n`` is sampled high). The first row accepted after that is stream row 0. The engine stalls, without losing rows, when input is late.
The nominal pattern spreads 15 rows evenly over every 32 cycles: row n at cycle
a + floor((32n + p) / 15) for any a and any p from 0 to 14. Input may run at most
21 - ``START_ROWS`` rows ahead of the nominal 15-in-32 pattern. A row beyond that is dropped
and sets ``OVERFLOW``. The output then continues with
the accepted rows, numbered as accepted.

Output rows
-----------

``out_valid`` is high for one cycle for each output row, and rows come in stream order. Only
new rows are sent, 15 for each sub-block. Output is never held back by the consumer. In
steady state with input at the nominal rate the block sends 15 rows every 32 cycles on
average. A row leaves with ``out_valid`` 5 cycles after the cycle in which its tile emits the
row's last soft symbol (enabled cycle X + 24 for a row loaded in enabled cycle X), or in the
cycle after the previous row if that is later. Without stalls, row 0 leaves 49 cycles after
``RUNNING`` rises.

The block has no flush. When input stops, the engine stops at the first slot whose row is
missing, and the rows that need a later slot stay inside until input resumes.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises ``reg_ack`` (with
``reg_rdata`` for a read) when the access is done, the requester lowers ``reg_req``, and the
block then lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. Each access
crosses to ``clk``, where all registers live, and takes about six ``reg_clk`` cycles. The
port works in mode ``func`` only, and its reset outcomes below rely on ``clk`` running at
least ten times as fast as ``reg_clk``.

Addresses are byte addresses of 32-bit words. Bits [1:0] are ignored. Unlisted addresses read
0 and ignore writes. Bits not listed in a register read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x44464531
     - [31:0] block identifier
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00000481
     - [0] ``ADAPT_EN``, [7:4] ``STEP_SHIFT``, [12:8] ``START_ROWS``
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``READY``, [1] ``RUNNING``, [2] ``OVERFLOW`` (write 1 to clear)
   * - 0x0C
     - ``ROWS_IN``
     - RO
     - 0
     - [31:0] rows accepted
   * - 0x10
     - ``ROWS_OUT``
     - RO
     - 0
     - [31:0] rows sent on ``out_row``
   * - 0x14
     - ``STALLS``
     - RO
     - 0
     - [31:0] cycles with the enable low since the engine started
   * - 0x18
     - ``TAP_UPDATES``
     - RO
     - 0
     - [31:0] tap sets committed, the initial one included
   * - 0x1C
     - ``NOISE_X``
     - RO
     - 0
     - [23:0] error energy E_X
   * - 0x20
     - ``NOISE_Y``
     - RO
     - 0
     - [23:0] error energy E_Y
   * - 0x24
     - ``ACC_INDEX``
     - RW
     - 0
     - [5:0] accumulator index j
   * - 0x28
     - ``ACC_DATA``
     - RW
     - n/a
     - [27:0] accumulator j, sign-extended to 32 bits on read
   * - 0x2C
     - ``OCCUPANCY``
     - RO
     - 0
     - [7:0] input buffer occupancy W - O
   * - 0x30
     - ``LOW_WATER``
     - RW
     - 0
     - [7:0] lowest occupancy since the engine started or since the last write, which loads
       the current occupancy whatever its data, and the occupancy itself before the start
       (added in release 1.2)
   * - 0x40 to 0x6C
     - ``TAP_SET``
     - RO
     - n/a
     - committed tap set, word w at 0x40 + 4w holds bits [32w + 31 : 32w]

``START_ROWS`` of 0 acts as 1 and values over 21 act as 21. It is read only while the engine
waits to start. ``STEP_SHIFT`` and ``ADAPT_EN`` are read at the start of each update pass.

``LOW_WATER`` tells software how full the input buffer has stayed, so that ``START_ROWS``
and the margin of carrier recovery can be judged before ``STALLS`` counts a starvation. It
is updated at every ``clk`` edge from the occupancy of the cycle that the edge ends, as
``OCCUPANCY`` reads it. Until the engine starts it takes that occupancy at every edge, so it
reads 0 after ``rst_n`` until rows are accepted. If W reaches ``START_ROWS`` at edge S,
``RUNNING`` rises at edge S + 1, which loads the occupancy of cycle S (``START_ROWS``, or W if
``START_ROWS`` was lowered below W during the wait). From edge S + 2 on each edge keeps the
lower of the register and the occupancy. A write to 0x30 loads the occupancy of the cycle that
the edge of the write ends, whatever the data, and the minimum runs on from there. ``rst_n``
clears it to 0, and ``reg_rst_n`` leaves it as it is. The occupancy never exceeds 128, so 8
bits hold it.

Note that the occupancy counts every row still held for any chain, so it stays well above 0
when the engine stalls. With ``START_ROWS`` at 4 and input at the nominal rate, the register
reads 4 after the start, and the occupancy stays above that value from the first frame on, so
software re-arms the register after the first frame to see the steady-state minimum. When
input then runs late, the register falls below that minimum, and the stall comes when the
row that the feeder needs next is missing, at an occupancy that depends on where in the
schedule the input ran out.

As with every register, the engine side performs a read or write at one ``clk`` edge between
the rise of ``reg_req`` and the rise of ``reg_ack``, and which edge is not fixed. A read
returns the value before that edge, and a write to 0x30 loads the occupancy of the cycle that
the edge ends.

``RUNNING`` rises when the engine starts and stays high until ``rst_n``. The initial tap set
is committed at ``clk`` edge 133 after ``rst_n``, and ``READY`` rises at edge 200.
``OVERFLOW`` is set by a dropped row and cleared only by a
write of 1 to bit 2 or by ``rst_n``. ``ROWS_IN``, ``ROWS_OUT``, ``STALLS`` and ``TAP_UPDATES``
wrap at 2^32.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read of a counter or status bit in the cycle it changes
     - The value is sampled at the ``clk`` edge at which the engine side performs the read, so
       it returns the value before that edge's change. Either value is correct from the
       requester's view, since the crossing time is not fixed.
   * - write of 1 to ``OVERFLOW`` in the cycle in which a row is dropped
     - The flag stays set. Setting wins over clearing.
   * - ``ACC_DATA`` access while the initialization or an update pass uses the accumulators
     - The access waits until the pass has finished with the accumulator macro, then takes
       place. A write therefore replaces the pass's result for that index and reaches the taps
       at that pass's own commit, since the rounded set waiting for commit is updated too. A
       read returns the value after the pass. The initialization holds the macro until its
       commit, so a write that waited for it reaches the taps at the first pass's commit.
   * - ``ACC_DATA`` access between passes
     - Takes place at once. A write reaches the taps at the next commit.
   * - write to ``LOW_WATER`` at the edge at which the occupancy changes
     - The register takes the occupancy of the cycle before that edge, the value that an
       ``OCCUPANCY`` read performed at the same edge returns. The new occupancy is compared
       from the next edge on, so a fall shows one cycle later and a rise has no effect.
   * - write to ``LOW_WATER`` while the engine waits to start
     - No lasting effect. The register follows the occupancy until the engine starts.
   * - read of ``LOW_WATER`` in the first access after ``rst_n`` ends, with ``reg_rst_n``
       high
     - Returns 0 when the request is raised in the first ``reg_clk`` cycle after the reset. The
       access is carried out within about ten ``reg_clk`` cycles, and no row is accepted until
       ``READY`` rises at ``clk`` edge 200, so the occupancy is still 0.
   * - read of ``LOW_WATER`` in the first access after both resets
     - The request is held until ``reg_rst_n`` has ended too, and then follows the usual rule.
       It returns 0 only if the engine side performs it before the first row is accepted,
       which needs ``reg_rst_n`` to end within about ten ``reg_clk`` cycles of ``rst_n``.
   * - read of ``LOW_WATER`` in the first access after ``reg_rst_n`` ends
     - Returns the register as the engine side kept it, since ``reg_rst_n`` does not reach it.
   * - ``TAP_SET`` read in the cycle of a commit
     - Returns the set before the commit.
   * - ``CONTROL`` write during an update pass
     - Takes place at once and is used from the next pass on.
   * - request raised while ``rst_n`` is low, or raised earlier and not acknowledged when
       ``rst_n`` falls
     - The request is carried out after the reset, and ``reg_ack`` rises only after that, no
       earlier than the third ``reg_clk`` edge after ``rst_n`` rises. A written register keeps
       the written value and a read returns the value after the reset. A write that the engine
       side had already carried out before the reset is carried out a second time, which every
       register write but ``ACC_DATA`` allows. The access uses ``ACC_INDEX`` as it is after the
       reset (0), so an ``ACC_DATA`` access waits for the initialization and then goes to
       accumulator 0. A write there leaves the initial set as it is and reaches tap 0 at the
       first pass's commit, and a read returns 0. A write that reached another accumulator
       before the reset is overwritten by the initialization.
   * - ``rst_n`` falls after ``reg_ack`` rose
     - The handshake completes normally. A write is cleared by the reset. If ``rst_n`` falls
       at the ``reg_clk`` edge at which ``reg_ack`` would rise, either this outcome or the one
       above occurs.
   * - register request raised in the first ``reg_clk`` cycle after ``rst_n`` ends
     - Held until the port's copy of ``rst_n`` is released at the second or third ``reg_clk``
       edge after ``rst_n`` rises, then carried out as usual. ``ACC_DATA`` waits for the
       initialization to finish.
   * - ``reg_rst_n`` asserted during an access, or a request raised while it is low
     - ``reg_ack`` is low no later than the third ``reg_clk`` edge after ``reg_rst_n`` falls
       (the reset passes a two-flop synchronizer) and stays low until the reset ends. The
       engine side takes no new request after the second or third ``clk`` edge following the
       fall, until the second or third ``clk`` edge following the rise. An access that it had
       already taken is finished without an acknowledge, an ``ACC_DATA`` access once the
       accumulators are free however long that takes, and the next request is taken only
       after it. The next ``reg_ack`` can therefore come up to one update pass (about 145
       ``clk`` cycles) late. The outcome depends on ``reg_req`` when the reset ends:

       - High: the request is taken as a new one once the engine side has dropped its
         acknowledge, and is carried out after the reset, a second time if the engine side
         had already taken it.
       - Low: no acknowledge. A read has no effect. A write has taken effect if the engine
         side took it before its copy of ``reg_rst_n`` was asserted, and is lost otherwise. It
         is lost if the reset falls before the port's first ``reg_clk`` edge with the request,
         and takes effect if it falls four ``clk`` cycles or more after that edge.
   * - ``rst_n`` and ``reg_rst_n`` both asserted during one access
     - The ``reg_rst_n`` outcome applies, judged when the later reset ends, and ``rst_n``
       clears whatever the engine side carried out before it ended. A request still held is
       carried out once both have ended. A dropped write survives only if the engine side
       took it after ``rst_n`` had ended, which needs ``rst_n`` to rise less than three ``clk``
       cycles after ``reg_rst_n`` falls. Otherwise the reset values remain.
   * - ``reg_req`` raised in the first ``reg_clk`` cycle after ``reg_rst_n`` ends
     - Accepted as usual, after any access that the engine side had taken before the reset.
   * - resets after power-up
     - Both pins are low from power-up as the port table says. ``reg_ack`` has no defined
       value until the second ``reg_clk`` edge with ``reg_rst_n`` low, and is low from then
       on. No request is raised before both resets have ended once.

Tile ports
----------

Every tile port is on the long edge that faces the spine. All are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock, through one root clock gate
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, registered at the top
   * - ``enable``
     - in
     - 1
     - global enable, registered once at the top. A cycle with it low freezes every flop
   * - ``row_data``
     - in
     - 384
     - row bus, broadcast to all tiles
   * - ``row_load``
     - in
     - 1
     - load ``row_data`` into the row register
   * - ``row_start``
     - in
     - 1
     - with ``row_load``: this is the warm-up row of a new sub-block
   * - ``row_next``
     - in
     - 1
     - capture symbol 0 of ``row_data`` as the look-ahead of symbol 255
   * - ``tap_data``
     - in
     - 96
     - tap beat, broadcast to all tiles
   * - ``tap_beat``
     - in
     - 2
     - beat number b, tap set bits [96b + 95 : 96b]
   * - ``tap_load``
     - in
     - 1
     - store this beat in the next-set register. The four beats of a set come in any order,
       in enabled cycles from the sixth after a ``row_start`` to the last before the next
       ``row_start``
   * - ``soft_valid``
     - out
     - 1
     - a soft symbol is on ``soft_data``
   * - ``soft_data``
     - out
     - 20
     - soft values of one symbol, component k at [5k + 4 : 5k]
   * - ``sample_valid``
     - out
     - 1
     - a sample beat is on ``sample_data``
   * - ``sample_data``
     - out
     - 28
     - sample beat, four a sub-block, beat 0 first
   * - ``scan_enable``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the tile's two chains

Every strobe, in and out, counts only in a cycle in which ``enable`` is high. The outputs
come from registers on the gated clock, so ``soft_valid`` and ``sample_valid`` hold their
value through a cycle with ``enable`` low, and the top qualifies them with the same enable.
Symbol s of a row loaded in enabled cycle X leaves on ``soft_data`` in enabled cycle X + 9 + s,
and the sample beats leave in enabled cycles S + 138 to S + 141 after the ``row_start``
cycle S. A tile that has had no
``row_start`` since ``rst`` ignores ``row_load`` and ``row_next`` and keeps ``soft_valid``
and ``sample_valid`` low. After a ``row_start`` the tile emits exactly 256 soft symbols and
four sample beats for that sub-block, in order and in enabled cycles only, with a fixed
latency from each symbol's row load. ``row_load`` and ``row_next`` never meet in one cycle,
and neither meets ``tap_load``.
