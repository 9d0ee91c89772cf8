Latacunga-DFE specification
===========================

Latacunga-DFE equalizes one digital subcarrier of a coherent receiver. It takes rows of 16
dual-polarization symbols from carrier recovery, removes the post-cursor intersymbol
interference left by cascaded wavelength-selective switches with a widely linear
decision-feedback equalizer, and sends rows of soft values to the SD-FEC demapper. The symbol
stream is cut into sub-blocks of 15 rows, and eight identical tiles each run one chain at one
symbol per cycle. The top buffers the input, feeds the tiles, puts their outputs back in
stream order and adapts one shared tap set with a decimated LMS.

The block is hardened on ASAP7 at 1.0 GHz as two levels, ``dfe_tile`` (placed eight times) and
``dfe_top``. The ports and registers are specified in the interface description, and every
figure quoted from a run names that run's record in ``runs/``.

Data formats
------------

All values are two's complement. A symbol has four components in the order XI, XQ, YI, YQ
(component index k = 0 to 3), and polarization X owns components 0 and 1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
     - Bit position
   * - input component
     - 6
     - integer, [-32, 31]
     - row bits [24s + 6k + 5 : 24s + 6k] for symbol s, component k
   * - tap
     - 6
     - 4 fraction bits (16 = 1.0), [-32, 31]
     - tap set bits [6j + 5 : 6j] for tap j
   * - feedforward sum
     - 15
     - 4 fraction bits
     - full width, no rounding
   * - equalizer output z
     - 16
     - 4 fraction bits
     - full width, no rounding
   * - decision
     - 2
     - {negative, outer}: -24, -8, +8, +24
     - bit 1 negative, bit 0 outer
   * - soft value
     - 5
     - z >>> 5 (1 LSB = 2.0), saturated to [-16, 15]
     - output row bits [20s + 5k + 4 : 20s + 5k]
   * - error
     - 8
     - (z - 16 d) >>> 1 (1 LSB = 0.125), saturated to [-128, 127]
     - sample bits [8k + 7 : 8k]
   * - accumulator
     - 28
     - 22 fraction bits below the tap's LSB, saturated
     - accumulator macro word j

``>>>`` is an arithmetic shift right, so soft values and errors are truncated toward minus
infinity before they are saturated.

Equalizer
---------

For symbol n of a sub-block the tile forms, for each output component o,

.. code-block:: none

   ff[o] = sum over t < 3, i < 4 of  W[t][o][i] * x[n + 1 - t][i]
   fb[o] = sum over i < 4        of  B[o][i] * d[n - 1][i]
   z[o]  = ff[o] + fb[o]

with x the input components and d the previous symbol's decisions as integers (±8, ±24).
Tap t = 0 is the look-ahead tap, t = 1 the centre tap and t = 2 the previous symbol's tap.
The tap set index is j = 16t + 4o + i for W and j = 48 + 4o + i for B, so tap beat b
(0 to 3) carries taps 16b to 16b + 15 and beat 3 is the feedback matrix.

The decision for each component compares z with the three thresholds -256, 0 and +256 (that
is -16, 0 and +16 in symbol units):

.. list-table::
   :header-rows: 1

   * - z
     - decision
     - code
   * - z >= 256
     - +24
     - 01
   * - 0 <= z < 256
     - +8
     - 00
   * - -256 <= z < 0
     - -8
     - 10
   * - z < -256
     - -24
     - 11

A tie therefore goes to the upper level. The error is e = z - 16 d and the soft value is z
itself, each truncated and saturated as in the table above.

The sizing parameter ``FF_TAPS`` is 3 (planned) or 2. With 2, the look-ahead tap t = 0 is not
built and its six-bit fields in the tap set are ignored by the tile. The tap set stays 384
bits, and the adaptation still updates all 64 accumulators.

Schedule
--------

All engine timing counts enabled cycles (cycles in which the global enable is high) in a
256-cycle frame. The input rate is 15 rows every 32 cycles. A sub-block is 15 new rows, and a
chain processes it as 16 rows (one warm-up row and the 15 new rows) in 256 cycles, so eight
chains together take 120 new rows every 256 cycles.

Stream row r belongs to sub-block b = r div 15. Sub-block b runs on chain c = b mod 8 in
frame F = b div 8 and starts at frame phase 34c. Its rows are loaded at

.. code-block:: none

   T(b, i) = 256 F + 34 c + 16 i,    i = 0 to 15

where slot i = 0 carries the warm-up row, stream row 15b - 1, and slot i = j + 1 carries
stream row 15b + j. The warm-up row of sub-block 0 is a row of zeros. Because 34c mod 16 is
2c, each chain owns one even phase of the 16-cycle slot, so the row bus carries at most one
row a cycle.

Symbol n of a sub-block (n = 16i + s) is symbol s of slot i. The symbol before symbol 0 and
the decisions before symbol 0 are zero. The look-ahead input of symbol 255 is symbol 0 of the
first new row of sub-block b + 1 (stream row 15b + 15), which is on the bus 50 cycles after
T(b, 0) (34 cycles after it for chain 7). The tile captures that one symbol when its
``row_next`` strobe is high. The soft values of the warm-up row are computed and then dropped
by the output reorder.

After a reset the frame counter starts at phase 252 of frame -1, so chain 0 takes its tap
beats in phases 252 to 255 before its first sub-block at phase 0 of frame 0. Each chain has a
started flag that is set at its first sub-block start and cleared by reset. The slots,
strobes, soft outputs and samples of a chain that has not started are ignored. In frame 0 this
covers the tail of a chain 7 sub-block of frame -1 that never ran (phases 14, 30, and so on to
222).

Tap bus and tap sets
--------------------

The tap set is sent to chain c in four beats of 96 bits in phases 34c - 4 to 34c - 1 (phases
252 to 255 of the previous frame for chain 0), with that chain's ``tap_load`` high and beat b
in phase 34c - 4 + b. The tile assembles the beats into its next-set register and takes that
set for the sub-block that starts at the following ``row_start``. Every pipeline stage
switches to the new set in the cycle in which the sub-block's first warm-up symbol reaches
it, so the last symbols of the previous sub-block finish with the old set.

The feedback products are precomputed when a set is taken, as B times +8, +24, -8 and -24.
For the first warm-up symbol the product registers hold zero (old products, then zeros for one
symbol, then the new set's), which gives the zero feedback state without a term in the loop.

The top commits a new tap set only at phase 240 of a frame, which lies outside every chain's
tap window. A set committed in frame F is therefore used by every sub-block that starts in
frame F + 1 or later, and no tile assembles a mixed set.

Input buffer and feeder
-----------------------

``in_row`` is registered at the west edge. A row presented with ``in_valid`` is accepted and
numbered with the next stream index, or dropped, in the cycle after it is registered. Accepted
rows are written to six 128x64 two-port macros at address r mod 128 in the cycle after that.

Rows are ignored until the first tap set after a reset has been committed. To make this
exact, edge 0 is the first rising edge of ``clk`` at which ``rst_n`` is sampled high, rows
sampled at edges 0 to 199 are ignored, and ``READY`` rises at edge 200. The initialization
of the accumulators (about 130 cycles) ends well before that. The first row accepted after
edge 200 is stream row 0, so the initialization stays out of the buffer's budget.

The occupancy is W - O, where W is the index that the next accepted row would take and O is
the oldest stream row that still has a read ahead of it (row 0 until its last read). A row is
accepted if W - O < 128, or if W - O = 128 and the oldest row's last read runs in the same
cycle, since the edge that writes the new row also frees the oldest row's address. Otherwise
it is dropped, does not take an index, and sets the sticky ``OVERFLOW`` flag. The occupancy
therefore never exceeds 128.

The feeder reads the row for each slot one cycle ahead and registers it onto the row bus.
A slot's row counts as present only if it was written at least two clock edges before the bus
register loads it, since a read of an address at the edge at which it is written returns the
old word. The global enable is low for a slot whose row is not present, and it is registered
once before it leaves for the tiles. The feeder's read address and its bus register are not
frozen, so during a stall the pending row is read again every cycle and the bus holds it when
the enable rises. Slots that carry no row (odd phases, chains not started) never drop the
enable.

The engine starts once ``START_ROWS`` rows (1 to 21, default 4) are held. Held rows are W
before the start, since nothing has been read yet.

Cycle timing. Edges are rising edges of ``clk``, and the cycle from edge X to X + 1 is
cycle X. A row sampled with ``in_valid`` at edge E is accepted or dropped in cycle E against W
and O as they stand after edge E. With W - O = 128 it is accepted only when cycle E runs the
slot of row O with the enable high, which is that row's last read. An accepted row is written
and counted in W at edge E + 1, the edge at which O moves on. The bus register loads a slot's row at edge X only if the row was written at edge
X - 2 or earlier, that is E <= X - 3. The slot then runs in cycle X with the enable high, the
tile loads the row at edge X + 1, and O moves past a row at edge X + 1 when that was the row's
last read. Otherwise the enable is low in cycle X, nothing in the engine moves, and the slot
is tried again in cycle X + 1. If W reaches ``START_ROWS`` at edge S, the engine's first
cycle, at phase 252 of frame -1 and enabled, is cycle S + 1.

Sizing. The oldest row still needed is chain 7's last new row, read at phase 478 of its
sub-block's frame 224 cycles after it arrived, while 105 more rows arrive. With input at the
nominal 15-in-32 pattern the occupancy therefore peaks at 107 + ``START_ROWS``, and each row
that arrives ahead of that pattern raises the peak by one. A start threshold of 21 with
nominal input fills the 128 rows exactly, which is why the threshold is capped at 21, and in
general input may run at most 21 - ``START_ROWS`` rows ahead of the nominal pattern. Late
input only stalls the engine.

Output reorder
--------------

Each tile emits one 20-bit soft symbol per enabled cycle, 256 per sub-block in symbol order.
The top drops the first 16 (the warm-up row) and writes each new row r into five 128x64
two-port macros at address r mod 128. Rather than collect a whole 320-bit row, each chain
keeps only its newest symbols and writes a 64-bit macro word as soon as the word's last
symbol arrives, which saves about 1,900 flops against eight row registers. The eight chains
own different phases of the 16-cycle slot, so each macro takes at most one write a cycle.

The read side is not frozen. It emits rows in stream order on ``out_row`` with ``out_valid``
as soon as the next row has been written, at most one row a cycle. The reorder holds about
35 to 50 rows in steady state, well inside its 128.

Adaptation
----------

The adaptation is a decimated LMS over one shared tap set.

Samples. Each tile captures a sample at symbol 128 of every sub-block: the errors e[128], the
input symbols x[129], x[128] and x[127], and the decisions d[127]. It sends the 112-bit
sample in four 28-bit beats, beat k carrying sample bits [28k + 27 : 28k], with
``sample_valid`` high on each beat. The top takes one sample a frame: from the sub-block
that starts in frame F on chain F mod 8. Sample k is the one of frame k after the start.

.. list-table::
   :header-rows: 1

   * - Sample bits
     - Field
   * - [31:0]
     - errors e[128], component k at [8k + 7 : 8k]
   * - [55:32]
     - symbol x[129] (look-ahead), in row format
   * - [79:56]
     - symbol x[128]
   * - [103:80]
     - symbol x[127]
   * - [111:104]
     - decisions d[127], component k at [2k + 1 : 2k]

History. Sample k is written to the 256x128 history macro at address k mod 256 (upper 16 bits
zero) at phase 201 of frame k + 1, after the old word at that address is read at phase 200.
Two running sums give the error energy of each polarization over the samples in the history
that were written since reset:

.. code-block:: none

   E_X = sum of eXI^2 + eXQ^2,   E_Y = sum of eYI^2 + eYQ^2

Sample k adds its energy, and from k = 256 on the overwritten sample's energy is subtracted.
Entries that were not written since reset never enter the sums.

Noise weight. Each polarization's error is scaled down by a shift s that grows with its
energy against the other's:

.. list-table::
   :header-rows: 1

   * - condition
     - s
   * - E_p <= 2 E_q
     - 0
   * - 2 E_q < E_p <= 4 E_q
     - 1
   * - 4 E_q < E_p <= 8 E_q
     - 2
   * - 8 E_q < E_p
     - 3

Update. Update m uses samples 8m to 8m + 7. Its pass starts at phase 0 of frame 8m + 9, reads
those eight samples from the history, and takes E_X, E_Y, ``ADAPT_EN`` and ``STEP_SHIFT`` as
they are at that moment. For every tap j it forms

.. code-block:: none

   ew[k][o] = e_k[o] >>> s(pol(o))
   g_j      = sum over k = 0..7 of ew[k][o] * r_k(j)
   acc_j    = sat28(acc_j - g_j * 2^STEP_SHIFT)        only when ADAPT_EN is 1

where r_k(j) is x_k[n + 1 - t][i] for a feedforward tap (j = 16t + 4o + i) and the decision
value d_k[n - 1][i] for a feedback tap (j = 48 + 4o + i). Every tap is then rounded half away
from zero from its accumulator and saturated:

.. code-block:: none

   tap_j = sat6(sign(acc_j) * ((|acc_j| + 2^21) >> 22))

The new set is committed after the enabled cycle at phase 240 of frame 8m + 9 and is used
from frame 8m + 10 on. Once started, a pass runs on every clock cycle, stalls included, so a
register access never waits on a stalled engine. It needs about 145 cycles, so it is done
long before phase 240 whatever the stalls. A
pass runs with ``ADAPT_EN`` low too, so accumulator writes from the register port reach the
taps at the next commit.

Initial set. After a reset the adaptation writes the 64 accumulators with 2^26 for the four
centre diagonal taps (j = 16, 21, 26 and 31, that is 1.0) and zero for all others, then reads
them back, rounds them and commits that set. This runs on every clock cycle, not only enabled
ones, and takes about 130 cycles. The engine accepts input only after it.

Step size. One step is 2^(STEP_SHIFT - 23) in tap units per unit of e times x. The default of
8 adapts over some tens of updates. Values up to 15 are allowed and move a tap by whole units
in one update, which the saturation tests use.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 300 ps
     - 8 ps

Timing is signed off at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% early and late
derates on cells and nets and 10% on the memories, whose only view is typical. In ``shift``
both clocks run at 100 MHz with ``scan_enable`` high.
Power is estimated at the typical corner (TT, 0.7 V, 25 C), the only corner of the memories'
views, with the activity of the testbench's workload run over its throughput window.

Each domain has its own reset. ``rst_n`` resets the ``clk`` domain (the engine, the register
file and the engine side of the register port). ``reg_rst_n`` resets the ``reg_clk`` side of
the register port. Both are synchronized by two flops in their own domain, and the engine reset
is registered once more at the top before it reaches the tiles. Engine flops use synchronous
resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it leaves
   * - ``rst_n``
     - 8 ``clk`` cycles
     - frame counter, started flags, tile pipelines, input and reorder pointers, adaptation,
       register file to its reset values, engine side of the register handshake
     - memory contents (accumulators are rewritten), ``reg_clk`` side of the port
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``clk`` running
     - ``reg_ack``, the request level and the captured read data
     - the whole engine and register file

No transfer on the register port starts while the logic at either end of it is in reset. For
this, each end keeps a copy of the other domain's reset:

.. list-table::
   :header-rows: 1

   * - Copy
     - Asserted
     - Released
     - While it is asserted
   * - ``rst_n`` on ``reg_clk``
     - at once when ``rst_n`` falls
     - at the second or third ``reg_clk`` edge after ``rst_n`` rises
     - the port raises no new request toward the engine and does not raise ``reg_ack``
   * - ``reg_rst_n`` on ``clk``
     - at the second or third ``clk`` edge after ``reg_rst_n`` falls
     - at the second or third ``clk`` edge after ``reg_rst_n`` rises
     - the engine side takes no request

The copy of ``rst_n`` clears its two flops directly, because an ``rst_n`` pulse of the minimum
length is shorter than one ``reg_clk`` period and could otherwise fall between two edges. Since
no ASAP7 scan flop has an asynchronous clear, these two flops are plain flops and stay off the
scan chains. The copy of ``reg_rst_n`` is an ordinary two-flop synchronizer. It is asserted a
few ``clk`` cycles after the pin, well before the port's own synchronizer clears the request
level at the third or fourth ``reg_clk`` edge after the fall. The cleared level reaches
``clk`` about 33 ns after the fall at the latest, and the copy is released no earlier than
two ``clk`` edges after the pin rises, over 41 ns after the fall, so the fourth ``reg_clk``
cycle of ``reg_rst_n`` is the margin between the two. Edge counts here are windows, because
the first edge after a pin changes may or may not see the change.

Only the copy's assertion is asynchronous on the register side, so at the ``reg_clk`` edge at
which it lands the port may or may not take the step it was about to take. The port's state is
therefore kept in two flops, the request level and the held acknowledge, and each step that
reads the copy sets only one of them. Either result at that edge is one of the outcomes that
the interface description lists.

At power-up both reset pins must be low while ``clk`` and ``reg_clk`` start, and each must
stay low until it has lasted its minimum length with its clock running (for ``reg_rst_n``,
with ``clk`` running as well). ``rst_n`` must not rise before ``clk`` has had two rising edges
(2 ns in mode ``func``) with ``reg_rst_n`` low, which the rule above always gives. Until
``reg_rst_n`` has acted, the register side holds its power-up state, and only the engine side's
copy of ``reg_rst_n`` keeps the engine from taking a request out of it. A testbench reaches
that state by starting every flop at a random value. Either reset may end first, and after
that each may be asserted alone at any time. The requester raises no request before both
resets have ended once.

A reset of ``rst_n`` alone stops the block within three cycles, clears ``out_valid``, and
drops rows until the initial tap set is committed again. A register request that has not been
acknowledged when ``rst_n`` falls, or that is raised while ``rst_n`` is low, is carried out
after the reset, and ``reg_ack`` rises only after that. A reset of ``reg_rst_n`` alone never
disturbs the engine. The engine side finishes an access that it had already taken, without an
acknowledge, however long an ``ACC_DATA`` access waits for the accumulators. It takes the next
request only after that access and after its copy of ``reg_rst_n`` is released, so the next
``reg_ack`` can come up to one update pass (about 145 ``clk`` cycles) late. The interface
description gives the outcome of every access that meets a reset.

These rules hold in mode ``func``. They rest on ``clk`` running at least ten times as fast as
``reg_clk``, so that each copy and each handshake level crosses in a few ``clk`` cycles, well
inside one ``reg_clk`` period. With both clocks at 100 MHz the margin above is gone. In mode
``shift`` the register port has no defined behaviour, and both resets are applied again, in
the power-up order, before it is used.

Scan
----

Scan uses SDFH flops, which have only a QN output, so every chain inverts at each stage.
Each tile has two chains. The top has four chains on ``clk`` and one on ``reg_clk``, and
each chain has its own ``scan_in`` and ``scan_out`` bit at the top. Clock gates pass the clock
while ``scan_enable`` is high. No chain ends on the first stage of a synchronizer. The two
flops of the register side's copy of ``rst_n`` (``u_engine_reset_to_port``) need an
asynchronous clear, which no ASAP7 scan flop has, so they are on no chain and no scan pattern
tests them.

Floorplan
---------

The floorplan follows the data flow: rows enter from the west, pass along an east-west spine
of memories, fan out to eight tiles above and below it, and leave to the east.

A tile is a 3:2 rectangle at 58% utilization, long edge horizontal, with every signal pin on
the long edge that faces the spine, on M3 and M5, and its supply pins on M6. It routes on M1
to M6. The outline is fixed by the first synthesis and recorded in ``runs/``.

The top is a 2:1 rectangle that routes on M1 to M7. Two rows of four tiles flank the spine,
north tiles with their pins facing south and south tiles mirrored to face north, with channels
of at most 12 um. The spine holds, west to east: the input registers and input buffer
(six 128x64 macros), the feeder, the adaptation macros and logic with the control block below
them near the south channels, the reorder (five 128x64 macros), and the output registers.
Every memory stays upright (R0 or MY), since a FinFET bit cell cannot be turned by 90
degrees, so the spine is as high as the 84 um history macro plus its halo. Every third M7
track is blocked over the whole die for neighbouring subcarriers' buses, and M8 and M9 carry
power only.

Power is fed at the chip's bumps on M9, with VDD and VSS feed points at most 100 um apart.
The static IR drop budget of 3% per rail is shared as 0.5% inside a tile and 2.5% at the top,
with 4 mW for each two-port macro, 5 mW for the 256x128 and 1 mW for the 64x28.

Power grid
~~~~~~~~~~

The bumps stand on a 50 um grid centred on the die, VDD and VSS alternating along every row
and column, and each bump is a 16 um pad on the M9 straps below it. The grid is sized for the
power that sign-off uses, which adds the macro figures above to each macro's simulated power
(about 5.5 mW for a 128x64), so a 128x64 counts 9.5 mW. At 0.7 V the regions draw:

.. list-table::
   :header-rows: 1

   * - Region
     - Load
     - Power (mW)
     - Current (mA)
   * - spine, west end (x below 75 um)
     - six 128x64, input registers
     - 57 + 3
     - 86
   * - spine, east end (x above 325 um)
     - five 128x64, output registers
     - 48 + 3
     - 72
   * - spine, centre
     - 256x128, 64x28, feeder, adaptation, control
     - 12 + 7
     - 27
   * - tile rows
     - eight tiles at 9.4 mW
     - 75
     - 107

The ends of the spine draw four times the die's mean density, and a single 128x64 draws
13.6 mA over its 8.36 x 33.6 um, about 48 uA/um2. The current reaches it through a stack whose
resistances follow from the extraction rules' sheet and cut resistances:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch per net in um)
     - Resistance
   * - M9, M8
     - 2.0 at 6.0, the widest strap and closest spacing the rules allow
     - 0.20 ohm/um; 1.2 ohm/sq as a mesh
   * - V7
     - 25 cuts at 80 nm under each M7 strap
     - 0.33 ohm
   * - M7
     - 0.032, one VSS and VDD pair in every second free track pair (0.384 um)
     - 12.5 ohm/um
   * - V6
     - 4 cuts
     - 2.1 ohm
   * - M6
     - 0.288 at 10.8 in the core, at 5.4 over the memories
     - 1.3 ohm/um
   * - V5
     - 5 bar cuts under a 0.312 um M5 strap
     - 2.4 ohm
   * - M5
     - 0.12 at 5.4 in the core, 0.312 at 1.08 over the memories
     - 3.9 and 1.5 ohm/um

The largest share used to come from M7. Each M7 wire carries the current of a strip of the
memory (M6 pitch by M7 pitch) from the nearest M8 strap to the M6 strap, and its 12.5 ohm/um
over a quarter of the M8 pitch gives a drop that grows with the product of the M6, M7 and M8
pitches. For the worst 128x64 at the west end we estimate:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Old grid (mV)
     - Grid above (mV)
   * - M8 and M9 mesh from the bumps (about 25 mA a bump)
     - 14.4
     - 6.4
   * - M7 wire and V6
     - 42
     - 2.1
   * - V5
     - 6.7
     - 0.8
   * - M5 along the memory, V4
     - 5.8
     - 0.6
   * - total
     - 69
     - 9.9

The sum for the old grid (M7 pair every 36 tracks, M8 and M9 at 1.6 um on a 10.8 um pitch,
M5 of 0.12 um and M6 at 10.8 um over the memories) lies above the 53.5 mV that sign-off
measured on it, because M6 spreads the current of a sparse M7 wire to its neighbours. The
new grid's 9.9 mV is 1.4% of the supply against the top's 2.5%, which leaves 7.6 mV for what
the estimate leaves out, such as the logic between the memories and the current that the
tiles next to the spine ends draw from the same bumps.

The memories get their own M6 straps over the macro and its 2 um halo only. They take about
14% of the M6 tracks there, where the routed top used about 40% for the buses, so the
spine's east-west wiring keeps its room. Power takes half of the free M7 track pairs, and
signals keep a third of all M7 tracks. The outermost M8 straps lie at the die edge, where
the M7 straps end flush with them, so the V7 arrays use an 80 nm cut pitch to leave 24 nm
of M7 beyond the last cut, against the 11 nm that the rules need.

Clock tree
----------

``clk`` enters on the south edge, rises to the centre of the spine, and a balanced trunk
feeds the eight tile clock pins, the top's register groups and the memory clock pins.
Insertion delay at every flop is at most 595 ps and skew across tiles and top at most 100 ps.
Inside a tile the root clock gate and its tree take at most 250 ps, so the top delivers the
tile clock pins at about 345 ps and its own registers at 595 ps. Memory clock pins hang on the
register tree 60 to 80 ps ahead of the register leaves, because their typical-only hold of
50 ps (55 ps derated) would otherwise fail at FF. The read side has about 600 ps to spare.
The input row registers at the west edge are clocked at least 30 ps ahead of the mean leaf,
since rows from the neighbour leave at the mean arrival with no minimum delay.

Clock edges
~~~~~~~~~~~

The tile's latency depends on the edge at its clock pin. Measured on the routed tile, the
mean register latency at SS is 161.3 ps with an ideal edge, 168.0 ps with 20 ps, 173.1 ps
with 40 ps and 182.7 ps with 100 ps, and at FF 95.4, 99.6, 101.9 and 106.1 ps. The top
therefore drives each tile clock pin from a buffer beside it, which gives 12 to 15 ps at
SS, and the tile's timing views are written with a 15 ps edge at the clock port and no
driving cell. Within 0 to 20 ps the views place the tile's registers within 5 ps of their
flat arrival at SS and 4 ps at FF.

Every other clock pin at both levels must see at most 100 ps at SS, a tenth of the period
(``set_max_transition -clock_path 100`` in each SDC). A gate or buffer with that edge at its
input adds about 20 ps over a sharp one, and a branch with such an edge stays within the
100 ps skew budget. The placement estimate of a clock wire reads low against the routed one,
so after the tree is built no clock net may spread its sinks over more than 60 um (half
perimeter of sinks and driver): its driver is copied, and each group of sinks within 40 um
gets a copy fed from the driver's own input, which keeps the number of buffers on every path.
A clock gate that ends up driving several copies gets a tree buffer beside it. The first clean
build's longest clock nets spread over 214 um (the sample gate's first level) and 121 um (a
feeder strobe leaf), and gave 155 ps at SS and 82 ps at TT there. Split at 80 and 60 um, the
second clean build still had a net of twelve leaf buffers over 75 um at 133 ps and the sample
gate driving five copies at 165 ps, both at SS. A driver fed by a port would hang its copies on
the port's own wire, where no buffer drives them: the tree's root, which ``clk`` feeds before
its port buffer is placed, gets a feeder of its own kind beside it, which drives the root and
its copies, so every ``clk`` path has one buffer more. The port buffer's sinks more than 40 um
from it hang on one buffer halfway to them. A memory branch's delay buffers stand evenly along
the way from its tap to the memory's buffer, so that no single wire carries the branch: a
wire's delay is the same at SS and FF, and a long one takes the FF lead that the memories need
(run record "Top of release 2.0, ninth build").

A span does not bound the way that the wire must take. In the build at ``5d8a63f`` one net
of nine leaf buffers within 58.4 um had its driver east of the history memory and six of its
loads west of it. M4 is blocked over the memory and M6 above it is crowded by the grid and
the spine's buses, so the route crossed on M6 33 um south of the driver: about 130 um of
wire, 22 fF and 3.1 kOhm. The six far inputs saw up to 136.1 ps at SS and 134.3 ps at FF, so
the wire, not the driver, sets that edge. A clock session ahead of the top's ECO (part of
``make top-eco``; ``ECO_CLOCK=0`` leaves it out) repairs such nets on the extracted wires of
the routed top. Each clock net with a load over 90 ps at SS (the limit less a 10 ps margin)
gets a repeater, a copy of its driver at the centre of those loads, which then drives them. The changed nets are
routed and extracted again, and data slew and hold are then repaired on those parasitics. On
that routed top (trial ``ecoW`` in the run record "Top closure") one repeater took the worst
clock tree pin from 136.1 ps to 88.8 ps at SS, and flat skew from 88.4 ps to 74.2 ps. In the
clean build at ``6c17164`` its detailed route stopped on a pin without an access point
(DRT-1231), as did the single session's, at a wire that a pass of the base route had cut
inside its own pin. Both ECO sessions now route such wires again first (run record "Top
closure", section ECO route past DRT-1231). On the routed top of the clean build at
``ba9be93`` the session took the worst clock tree pin to 88.8 ps at SS (variant ``ecoC``),
and the clean build at ``17d19e4``, which runs it by default, gave the same figure.

Release 2.0 gives the session these rules (run records "Top of release 2.0, first builds",
"Top of release 2.0, tenth build" and "Top of release 2.0, eleventh build"):

- Register clock pins. Sign-off holds every register clock pin to 60 ps at TT. On the fifth
  build one gated leaf of the adaptation's capture unit drove ten registers 24 um away on M1
  to M3 and gave 62.2 ps at TT (65.4 ps at SS, 62.0 ps at FF), and a stronger or faster driver
  lowered it only to 61.0 ps. The session has no TT view, and on such wire-bound leaves SS
  reads the highest of the three corners, so a register clock pin over 55 ps at SS fails
  there. Its leaf driver is cloned: the copy hangs on the driver's input net, takes the
  failing registers and every load nearer to them than to the driver, and stands at their
  centre, which keeps the number of stages and leaves no register of the group on the
  driver's long wire.
- Memory leads at both corners. Each memory clock pin must lead the mean register leaf by at
  most 80 ps at SS and at least 40 ps at FF (section "Memory port clock gates"). The input
  buffer branches keep only 0.56 to 0.61 of their SS lead at FF, so their window at SS is
  about 70 to 80 ps, narrower than one delay buffer. The session reads both corners, tries
  the memory buffer and its own delay buffer in each flavour (SLVT, LVT, RVT; same footprint)
  in the timer, counts a removed or added delay buffer by the measured stage delay (17.0,
  20.5 and 26.6 ps at SS, 10.6, 11.9 and 14.3 ps at FF, by flavour), and keeps the candidate
  with the widest margin to 77.5 ps at SS and 39 ps at FF in its own reading. An own delay
  buffer is removed only where it stands within 10 um of the memory buffer, since removing
  one that stands along the way joins two wires into one that is slower than both. Its FF
  lead reads 1.4 to 5.9 ps under the flat check's on the same database, and on a branch
  whose wires the later repair session moves, by up to 13.9 ps.
- Memory chains. A branch that no such candidate brings inside the limits hangs on a chain
  of its own: up to 20 BUFx12f in LVT, at most 30 um apart, evenly along the way from a tap
  higher up the tree (a buffer that reaches ``clk`` through buffers alone) to the memory
  buffer, and the old branch's delay buffers go. A wire's delay is the same at SS and FF and
  a buffer's falls to 0.52 to 0.61 of it, so a memory clock that runs in short buffer
  stages of its own keeps more of its SS lead at FF than one that runs in the tree's long
  wires. The session counts a stage as a + b * length, fitted to the tree's own single-load
  buffer stages read in LVT on the extracted wires, and takes the tap and the number of
  stages with the widest margin to both limits. A branch whose best candidate adds delay
  buffers beside the memory buffer also takes a chain where one has a margin above 0: such a
  buffer takes the long wire's edge at its input, and its estimate has read well off the
  routed result. The chain stands in the middle flavour, so that the flavours on the
  extracted wires can move it either way.
- Register window. Skew across tiles and top is at most 100 ps. The session holds every top
  register at most 20 ps ahead of the mean register leaf at SS, and every register of the top
  and the tiles at most 62 ps after it, which leaves 18 ps for what its estimates miss and
  the later sessions' changes. Early registers are delayed: a leaf of such registers by delay
  buffers ahead of its driver, the early registers of a mixed leaf by a tap beside them. A
  bank's clock gate counts as a load that stands for the registers behind it, at their mean
  arrival, so a leaf of gates is delayed like a leaf of registers. The tree builder's dummy
  loads do not count as loads: on the fifth build one of them kept ``sample_data[88]`` 56 ps
  early and the skew at 103.1 ps. The input row registers keep their lead over the mean, but
  one more than 40 ps ahead of the input row registers' own mean, or more than 20 ps ahead of
  the mean, gets a tap too, since sign-off holds the port registers within 50 ps of their
  mean (port skew).
- Repair shift. A slew repeater or clone also unloads the net that it relieves, and so moves
  every other clock below that net: on the eleventh build the repeater on the root's feeder
  net took the registers below the feeder's other loads 20 to 25 ps earlier. The extracted
  wires of a changed net are lost in the timer, so the session reads the shift of every clock
  pin on placement estimates, with the repairs and without them, and adds it to the
  extracted arrivals that its rules read until its own changes are extracted.
- Late tiles. The session times a tile through its views, which hold no register, so it
  counts a tile's latest register 221 ps after the tile's clock pin at SS, as the flat check
  reads it. A tile more than 3 ps over the late limit loses the delay buffers that stand
  beside its pin buffer (placed by the tree stage to balance the tile pins on placement
  estimates), nearest first, each by its own stage delay read in the timer, until it is 3 ps
  under the limit.
- Flavours on the extracted wires. Once the changes are routed and extracted, the session
  changes flavours, which need no new route, while one gains: for each memory branch, one
  cell at a time among its chain buffers, its own delay buffer and its memory buffer, the
  change that widens the margin to both lead limits most; then, while the latest register or
  tile lies over the late limit, the faster flavour of the clock tree cell on its path that
  takes it earliest; and while the earliest top register lies over the early limit, the
  slower flavour that takes it latest. A cell changes for the window only where nothing below
  it is a memory or leaves the window. A database written after the extraction was followed
  by connectivity breaks and a crash in the repair session's detailed route, twice, so these
  flavours go to a file that the repair session applies to the database written before the
  extraction.

The first routed top had views written with an ideal edge while its tree delivered up to
190 ps at some tile pins. Flat timing then clocked those tiles about 13 ps later at FF than
the views did, which is why the row strobes held by only 1.0 ps flat with more margin in the
hierarchical run.

Data edges at the tile pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every data input of a tile must see at most 200 ps at SS. The tile's timing views give each
input's setup and hold as one number, taken at the edge that the input had when the view was
written, so each view is written at the bound that is worse for its check: the slow and typical
views at 200 ps, the fast view with an ideal edge. The views carry the bound as
``max_transition`` on each data input, which makes the top's repair and sign-off's slew check
hold it. The bound is a fifth of the period.

The first clean build wrote the views with an ideal edge at every input, while the top brought
up to 620 ps to some tile pins (238 ps at the row bus pins of the east column). Flat timing
then read the row bus 68 ps slower than sign-off did through the views (setup -35.5 ps flat
against +33.5 ps through the views at ``u_tile7``), since the tile's input buffer and hold
buffers are slower behind a slow edge. Written at 200 ps, the slow view's setup at that pin
rises from -14.5 ps to +32.0 ps.

Every tile flop is clocked through one integrated clock gate at the tile's root, enabled by
``enable`` and forced on during reset and scan shift. The enable register at the top is
launched at 595 ps and must reach the eight root gates, clocked at about 345 ps, before the
next rising edge.

Budgets
-------

Port budgets count from the mean clock arrival at the block's own registers, because the
neighbouring blocks are clocked by the same balanced chip clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - top inputs (west)
     - 400 ps
   * - top outputs (east)
     - 450 ps
   * - register port (south)
     - 4.5 ns each way
   * - tile inputs
     - at least the minimum delay below and at most 0.55 ns after the mean clock at the
       tile's registers, with an edge of at most 200 ps at SS
   * - tile outputs
     - at most 0.25 ns after it, from a register through one buffer, and held until 35 ps
       after it
   * - SLVT cells
     - at most 35% at each level
   * - standard cells, synthesized (``FF_TAPS`` = 3)
     - about 21,400 a tile and 22,200 at the top, about 193,000 with eight tiles
   * - standard cells, placed (with hold, repair, port and clock tree buffers)
     - about 22,100 a tile and 29,400 at the top, about 206,000 with eight tiles
   * - throughput
     - 15 rows every 32 cycles, 468.75 rows per 1000 cycles

The tile output budget leaves the top 0.75 ns for the return route of about 330 um.

From release 2.0 on, tile inputs also have a minimum delay, the earliest time after the mean
clock arrival at the tile's registers at which the top may change them at FF. It is 30 ps on
the row bus, 20 ps on the tap bus, 15 ps on the row strobes and the enable, 5 ps on the reset
and 35 ps on ``scan_in``, in both modes. The tile holds ``soft_*`` and ``sample_*`` until
35 ps after the mean arrival, and ``scan_out`` may change 40 ps before it. With these figures
the tile needs no hold buffers on its ports. Each figure is the larger of the earliest flat
arrival in release 1.2 less its margin (20 ps or a third of the arrival) and what the tile
needs to hold the port without buffers, plus 5 ps. The second figure decides on the buses,
because the top brings the row bus to the two west tiles within 6 to 11 ps of their mean
arrival, where the first rule would give a negative budget and hold buffers on every tile.
The top's hold repair delays those branches itself, from the requirement in the tile's fast
view: about 150 buffers in the release 1.2 layout, against about 750 in each tile before
(run record "Tile budgets from flat arrivals").

RTL freeze
----------

The RTL is frozen from the first routed tile on. From then on an RTL change needs a reason
from a report, a review finding or a failing test, and the frozen outlines below change only
with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (um2)
     - Basis
   * - ``dfe_tile``
     - 91.044
     - 60.480
     - 5,506
     - 3:2, 58% utilization of 3,016 um2 of cells with scan
   * - ``dfe_top``
     - 423.36
     - 211.68
     - 89,617
     - 2:1, four tiles a row with 11.9 um channels and a 90.7 um spine

Changes after the freeze leave these outlines as they are:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Each end of the register port keeps a copy of the other domain's reset, and neither end
       starts a transfer while its copy is asserted (``dfe_top``, ``dfe_ctrl``,
       ``dfe_ctrl_port``, ``dfe_reset_sync``). The port's state now lives in its request level
       and held acknowledge, so the change adds four flops and removes the two-bit port state.
     - The gate simulation of the top's final netlist (signoff gatesim, ``+test=regs +seed=2``,
       third random start) read ``ACC_INDEX`` as 0x21 after reset where 0 was expected. With
       both resets at their minimum lengths, ``rst_n`` ended before ``reg_rst_n`` had cleared
       the request level and fields left from power-up, and the engine side carried out that
       write (design review DR-18).

Low-water ECO (release 1.2)
---------------------------

From release 2.0 on, ``LOW_WATER`` is part of the RTL of ``dfe_ctrl`` and the testbench, and
the ECO stage, its patches and its sign-off configuration are no longer in the build. This
section describes the build of release 1.2 (commit ``2cdf42e``), which still makes it.

Release 1.2 adds one register, ``LOW_WATER`` at 0x30, as a functional ECO on the signed-off
routed top of release 1.1. The tile does not change. The register sits in the register file
(``dfe_ctrl``) on ``clk``, beside ``OCCUPANCY``, which it reads. It is 8 flops that take the
occupancy before the engine starts and on a write to 0x30, and otherwise the lower of their
value and the occupancy, and it adds one case to the read multiplexer. Its behaviour at the
port is given in the interface description. No other register, port or clock changes.

The ECO is made the way a taped-out block takes it. The RTL, constraints and scripts of
release 1.1 stay as they are, so that ``make signoff`` still rebuilds that database, and the
change lives in ``eco/`` as patches to the RTL, the testbench and the design description.

1. ``make eco-copy`` applies the patches to a copy of the sources under ``build/``, and the
   patched top is synthesized from there with the release's settings.
2. The registers whose next state differs between the two syntheses are found by random
   simulation of both netlists from the same flop, macro and port values, with registers that
   synthesis named apart paired by their function. The script stops unless they are exactly
   the new ``u_ctrl.low_water`` flops and the low 8 bits of ``u_ctrl.response_data``. Their
   fan-in cones are copied from the patched netlist into the routed database, up to flop
   outputs, macro and tile pins and ports, which are found there by name, and the script stops
   on a name that the database lacks. The changed registers keep their names and their scan
   pins, only their D pins move to the new cones, and the cells of the old cones that no
   longer drive anything are removed. The new flops clear through their D logic on the
   engine reset, as every engine flop does, so ``reg_rst_n`` does not reach them.
3. The new cells are placed around the cells that they connect to, with every other cell
   locked. The new flops hang on the clock net of the ``u_ctrl.response_data`` flops, which
   runs during stalls, since register accesses complete then, and the script checks that
   their clock pins trace to the same source. They are scan flops. The four ``clk`` chains are
   balanced to within one flop, so the new flops go in pairs, one pair in front of the flop
   of each ``clk`` chain that lies nearest to them, and each chain grows by two.
4. The changed nets get slew and hold repair, then the ECO route with the same layers, M7
   track reservation and grid, fill, extraction and GDS, each step saving its database.

The ECO has its own sign-off configuration, which includes the top's locked limits. Its
``[frozen]`` table starts from the release 1.1 routed top and keeps pins, pin order, outline,
placement and the clock tree, except for the removed cone cells and the new flops. Cells that
the ECO adds are not start cells, so the table needs no exception for them. Equivalence
proves the ECO netlist against the patched RTL in mode ``func``, and the scan shift
simulation covers the longer chains.

Release 2.0
-----------

Release 2.0 is a power and area revision of release 1.2 at the same outline, pins, clocks,
limits and function, with ``LOW_WATER`` in the RTL. Release 1.2 spends power and cells where
the function does not need them. Every flop that loads a few times a frame still takes every
clock edge behind a mux that holds its value, both clock pins of every two-port memory take
every edge, each tile buys its hold margin on every ``row_data`` bit, and the row and tap
buses are repeated by the placer's repair, about ten buffers a bit. The levers below recover
this. Their estimates come from the run records "Release 1.2 baseline" and "Power with the
workload's activity" and from counts of the load conditions over the workload window of the
top bench (5,888 cycles, ``enable`` high in all of them, no stall and no reset). The baseline
is measured on release 1.2's own databases with the scripts that will measure release 2.0.

Bank clock gates
~~~~~~~~~~~~~~~~

A register bank whose load condition is true in a small share of the cycles gets its own
clock gate (``dfe_clock_gate``), and its hold mux goes. In the tile the gates hang below the
root gate, so ``enable`` low still freezes every flop at the next edge, and reset opens the
root gate and each gate whose bank has a synchronous reset. The other banks are loaded before
their first use after a reset. Each gate's enable is the bank's load condition, with ``rst``
added where the bank has a synchronous reset, and its test enable is ``scan_enable``, so scan
shift clocks every flop. A sub-gate's latch is open while the gated clock is low, so a load
that falls due during an enable gap is taken at the first enabled edge.

The top has no root gate. Each top gate's enable is the select of the hold mux that it
replaces, with that select's stall term. The reorder and sample banks keep the term, while the
adaptation banks and the commit of the initial tap set, which run with ``enable`` low, have
none. Top gate enables come from top registers, never from tile pins, since a tile return
arrives too late in the cycle for a gate. A bank gate latches ``scan_enable`` ahead of its
bank's flops, so a change that reached the gate and not yet the flops would repeat one bit of
a chain and lose another. Mode ``shift`` times ``scan_enable`` at the SE pins and at the gates'
test enables against its port budget of 4.5 ns on both clocks, and mode ``func`` holds it at 0.
It must therefore change only while ``clk`` is stopped or runs at the shift rate.

.. list-table::
   :header-rows: 1

   * - Level
     - Bank
     - Flops
     - Load condition
     - Share of cycles
   * - tile
     - feedback products
     - 416
     - first warm-up symbol of a sub-block (clear) or its first forward stage
     - 0.78%
   * - tile
     - active weights of the three matrices
     - 288
     - ``held_flags.first``
     - 0.39%
   * - tile
     - next weights of the three matrices, next feedback taps
     - 384
     - ``tap_load`` and the beat
     - 0.39%
   * - tile
     - adaptation sample (symbols, errors, decisions), look-ahead symbol
     - 136
     - the sample strobes and ``row_next``
     - 0.39%
   * - top
     - committed tap set, and the tap update count with its own gate
     - 384 and 33
     - a commit, and for the count also reset
     - 0.03%
   * - top
     - next tap set, one gate a tap
     - 384
     - a write of that tap
     - 0.05% a tap
   * - top
     - sample capture buffer, one gate an entry
     - 224
     - a store into that entry
     - 0.2% an entry
   * - top
     - history read word, energy sums, gradient sum, finished gradient, scaled gradient,
       accumulator word
     - 390
     - their valid strobes, with reset where they have one
     - 0.4% to 6.8%
   * - top
     - reorder row addresses, one gate a chain
     - 96
     - the last beat of a row's last word, or reset
     - 5.9%

The feedback products launch into the decision loop, the tile's critical path. Each gate takes
the place of a buffer level that its bank's leaves already have, so the tile's tree stays
within 250 ps at SS and the top's insertion within 595 ps. At the top the tree builder does
not do this by itself: it balances a gate's clock pin as a leaf, so the gate's own delay comes
on top, and it puts buffers under every gate. In the third top build of release 2.0 the 64
next-tap gates (six registers each) ended 45 to 58 ps behind the mean leaf after the tree
stage, and on the routed wires the flat insertion was 599.1 ps and the skew 126.1 ps. The
top's tree stage therefore lets a gate with at most 16 registers within 40 um drive them
itself, feeds late gates, grouped by their driver, from a buffer of their own taken earlier on
their path, and delays leaf nets that arrive more than 30 ps early (``flow/dfe_top``,
``clock_branches.tcl`` and ``post_cts.tcl``). The enable path to the root gates
and the decision loop are timed again after the tree. The next-weight gates take ``tap_load`` and ``tap_beat``, which
arrive up to 550 ps after the mean clock. The gate's latch closes at the next rising edge, so
about 300 ps remain after its decode.

At about 0.85 fJ a flop clock edge (the clock pin's internal energy and pin charge at TT), the
tile gates save 57.4 million flop edges a window over eight tiles, about 8.3 mW, and about as
much again in the clock tree buffers that now sit behind them. They remove the hold muxes of
1,224 flops a tile and add 10 gates. The top's gates save about 8.8 million flop edges (at
most 8.9 million), about 1.3 mW, and take 1,521 flops off the free clock behind 90 gates. Banks that load in most cycles, and
the input row register, whose enable comes from a port with a 400 ps budget, keep the root
clock.

Memory port clock gates
~~~~~~~~~~~~~~~~~~~~~~~

Each memory clock pin gets one clock gate in its wrapper, enabled by that port's own enable,
with ``scan_enable`` as its test enable. The input buffer reads in every cycle of the window, so
its six read gates save no edge there, but they keep every memory clock pin one gate from the
tree, and the macro ignores an edge without its enable anyway. A read gate held open by a tie
cell was tried first, and the timer then gave the read clock no arrival. The gates do not take ``enable``, because the memory
ports run on the free clock (design review DR-1). The macro models of the testbench act only
at an edge with their enable high and hold their outputs otherwise, so a stopped clock
behaves as a low enable. The read and write gates of one two-port macro skew its two clocks.
No result depends on a read and a write of one address at the same edge, which returns the
old word. Each memory clock pin, behind its gate, must lead the register leaves by at most
80 ps at SS and at least 40 ps at FF.

.. list-table::
   :header-rows: 1

   * - Memories
     - Pin
     - Active edges in the window
     - Edges saved
   * - input buffer (six two-port)
     - write clock
     - 2,760 a macro
     - 18,768
   * - input buffer
     - read clock
     - 5,888 a macro (read in both cycles of each slot)
     - 0
   * - reorder (five two-port)
     - read and write clocks
     - 2,760 each a macro
     - 31,280
   * - history (single-port)
     - clock
     - 423
     - 5,465
   * - accumulators (single-port)
     - clock
     - 364
     - 5,524

Of the 141,312 rising clock pin edges of the window, 61,037 are saved (43%). The memories'
Liberty charges a fixed 1.345 pJ on each rising and each falling edge of a two-port clock pin,
so the 50,048 two-port edges save about 22.9 mW at TT, and the single-port pins save what their
own Liberty charges. This figure rests on the typical-only memory views and is an estimate. A read skip in
the input buffer, which repeats the read of each slot's first cycle, would save 17,664 more
edges, but it changes the feeder and is not part of this release.

Tile budgets from the flat arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Section Budgets gives the tile a minimum input budget for each pin group (row bus, tap bus,
strobes, enable, reset, scan inputs) and mode, from the earliest arrivals at its pins in the
flat design of release 1.2 at FF and the tile's own hold need (run record "Tile budgets from
flat arrivals"). The bus minimum is a floor that the top's repair meets at FF.
The output minimums follow from the clocks of the top's capture registers. The flat check
fails a tile pin that arrives earlier than its budget. The maximum budgets stay. The tile then buys no hold on the row
bus, and the top answers for the minimum arrival through the tile's fast view and the flat
check. The timer's model of the tile asks at each input only for what the registers behind
it need, which lies up to the input's hold slack earlier than the budget (98.5 ps after the
clock pin on ``row_data[5]`` against 145.5 ps for the 30 ps budget, in the tile of release
2.0). The fast view therefore raises each data input's hold requirement to its minimum
budget after the mean clock arrival at the tile's registers (``flow/common/write_views.tcl``),
so that the top's repair and sign-off keep to the budget itself. On the third top build of
release 2.0, timed with the model alone, the flat check found seven pins early: one row
strobe, two tap strobes and four scan inputs (run record "Top of release 2.0, first
builds"). The tile's 756 hold cells, 728 of them on ``row_data``, are to fall to at most 100,
about 5,200 cells less over eight tiles.

Top hold and bus repeaters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets stay. The ``in_row`` capture registers and the registers that take the
tile returns into the reorder and the adaptation get their hold at the cause: their clock
arrival is set against the budget's reference within the skew target, and hold is repaired
with the cell that gives the most delay per cell. The row and tap buses get a planned
repeater tree a bit from the spine to the eight tiles, placed by script, so that no buffer is
left off its net's path after the global route repair (about 176 were in release 1.1). Hold
cells at the top are to fall from 3,409 to at most 2,200, and bus repeaters from 4,466 (3,682
row and 784 tap) to at most 3,200, with the tile pin edge within 200 ps at SS and FF (run
record "Top hold and bus repeaters").

Spare cells
~~~~~~~~~~~

Each level gets spare cells for later metal-only changes, about 1% of its placed cells: small
clusters of scan flops and common gates with their inputs tied and their outputs open, spread
so that every unit has a cluster near it, named apart from the rest and on no scan chain or
clock net. Each input of a spare cell, the spare flops' clock pins included, is tied through a
tie cell, so timing sees every spare input as a constant and no SDC names a spare cell. The
flow's constraint check leaves the spare flops, found by name, out of its count of unclocked
registers (run record "Spare cells"). Their use is described in the integration notes.

Targets
~~~~~~~

Release 2.0 is measured against release 1.2 with the same scripts and settings (run record
"Release 1.2 baseline"). ``make signoff`` ends with ``scripts/release_targets.py``, which reads
the two releases' figures and fails on a miss. Hold cells count the flow's ``hold`` buffers and
the ECO's ``eco_hold_`` buffers, and bus repeaters the placement buffers that serve the row and
tap bus pins of the tiles with the planned repeaters (``broadcast_``, which also repeat the
enable, 40 cells in release 1.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - standard-cell power of the block (eight tiles and the top's own cells), workload
       window, TT
     - 109.625 mW
     - at most 98.663 mW
   * - memory clock pin edges over the workload window
     - 141,312, every edge at every clock pin
     - at most 84,787
   * - hold cells a tile
     - 756
     - at most 100
   * - hold cells at the top
     - 3,420 (3,409 ``hold`` and 11 ``eco_hold_``)
     - at most 2,200
   * - row and tap bus repeaters at the top
     - 4,466
     - at most 3,200, tile pin edge within its limit at SS and FF
   * - spare cells
     - none
     - 0.8% to 1.5% of each level's other placed cells

Everything else holds: SIGNOFF PASS at both levels with setup and hold slack of at least 0,
throughput 468.75, and every own check on the final layouts.

Sign-off's ``power_mw`` gets a goal at each level from these estimates. The tile's figure comes
from the tile bench's ``tile_all`` run, 9.374 mW in release 1.2. The tile's gates remove about
a fifth of its workload power (8.3 mW of flop clock pins and about as much in tree buffers,
against 85.9 mW for eight tiles), which gives about 7.6 mW, and the goal is at most 8.0 mW.
The top's figure adds its own cells over the whole workload run, eight times the tile's figure,
the memories' Liberty power and the 50 mW that the specification assumes for the memories, 206.7
mW in release 1.2. With the tiles at 7.6 mW, the top's cells 10% lower, and the memory ports
gated through the 10,000 cycles of register reads that end the run, it comes to about 155 mW,
and the goal is at most 170 mW.
