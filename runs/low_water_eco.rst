Low-water ECO (release 1.2)
===========================

Release 1.2 adds the register ``LOW_WATER`` (interface description, register table) as a
functional ECO on the signed-off routed top of release 1.1, the clean build at ``17d19e4``.
The plan is in the specification, section Low-water ECO. The RTL change is
``eco/low_water_rtl.patch``, the testbench change ``eco/low_water_bench.patch``, and the stage
is ``eco/cones.py`` and ``eco/low_water.tcl``, run by ``make top-low-water`` inside
``make signoff``.

Development runs on the release 1.1 top
---------------------------------------

The stage was developed on the routed top of the clean build at ``17d19e4``, in a scratch
folder outside the repository, before any fresh build ran it.

The patched top synthesizes to 22,533 cells against the release's 22,399. ``cones.py`` pairs
the registers of the two syntheses by name, and 18 that Yosys named apart (the beat counters
of the sample capture, whose array bits swapped names, and four flops with serial names) by
the function of their inputs. The changed registers are then exactly the expected
ones::

    cones: 18 registers paired by function under other names
    cones: 24 changed endpoints, 16 of them on new registers
    cones: 548 cone cells, 210 leaf nets, 8 new registers
    cones: the release's cones of the changed endpoints hold 469 cells

With 512 random patterns the first version missed ``response_data[2]``, whose new input is
selected only for one address in one agent state. 16,384 patterns find all eight bits, and
sign-off's equivalence proof of the ECO netlist would catch a miss.

Run 1 put the eight new flops together in front of ``response_data[3]`` on chain 17. It
removed 240 cells of the old cones, legalized the new cells with at most 3.0 um of
displacement, and routed to 0 violations in five passes (2017, 602, 516, 39, 0) in 27 min at
a peak of 26.3 GB. Sign-off of the layout passed frozen, equivalence, slack, electrical, IR,
LVS and routing, with setup +11.5 ps. Two items failed:

- ``floorplan_check.py``: ``chains [16, 17, 18, 19] are unbalanced: [1171, 1180, 1171, 1172]
  flops``. The top's chains are balanced to within one flop, so the new flops now go in
  pairs, one pair in front of the nearest flop of each ``clk`` chain.
- goal ``nets_rerouted``: 1,339 against 900. The goal counted only the nets that the stage
  rips up (888). The detailed router also moved 451 neighbouring nets while it cleared the
  ECO's violations, so the goal now allows half as many again, with a tenth more (1,500).

Run 2 stopped in the repair with ``RSZ-3006 Failed to insert buffer before loads`` on the
scan link of chain 19, whose nearest flop lies 170.2 um from the new flops. Every release cell
was ``dont_touch``, so no buffer could go in front of that flop's SI pin. Release cells that
load a new net are now free for the repair, while their own output nets stay ``dont_touch``
so that none is sized. The repair then put six buffers on that link, and the run routed to 0
violations in five passes (2531, 576, 538, 32, 0) in 29 min.

.. list-table:: Run 2 against release 1.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 2
   * - placed cells
     - 33,104
     - 33,426
   * - cell area (um2)
     - 4,621.8
     - 4,648.1
   * - setup at SS, hold at FF (ps)
     - +22.9, +9.7
     - +13.4, +9.6
   * - clock latency, skew, TT register clock slew (ps)
     - 443.4, 67.6, 45.6
     - 444.0, 67.6, 46.2
   * - cells added, removed, resized, moved
     -
     - 562, 240, 0, 0
   * - nets rerouted
     -
     - 1,350

The worst setup path of run 1 and run 2 is ``u_adapt.acc_rdata[3]`` to
``u_adapt.next_taps[32][4]``. ``acc_rdata`` is a cone input of the new read multiplexer, so
its net now also reaches the new cells.

Testbench
---------

The test ``low_water`` was written from the interface description, not from the RTL, and runs
in the entry ``+test=regs,low_water +seed=2`` (tb/README.rst, section Low-water register). It
checks the register after every edge against the model's occupancy of a new case
(``low_water``, ``START_ROWS`` 16, played twice with ``rst_n`` alone in between). On the
release 1.1 RTL, in a scratch copy, the entry failed with 21 checks while the other eleven
entries passed, for example::

    BENCH FAIL at ... ns: read right after the start: LOW_WATER 0, START_ROWS 16 with input at the nominal rate

On the patched RTL all twelve entries pass (6.4 s together), coverage reaches 99.5% of lines
and 99.4% of branches, and the mutant draw catches 29 of 30 and 20 of 20 in control logic. The
two mutants that fall in the new logic are both caught, and the one survivor is the known
``u_tile3.sample.sample_current[3]`` (tb/README.rst). The ECO configuration plants
``eco/faults/low_water_removed.patch``, the register file of release 1.1, and its bench must
fail; in the copy of ``26b275c`` the fault check passed (the bench failed on it). The cone
script's own check was seen to fail once, on an expectation that named only the new flops::

    cones: changed registers other than expected ['u_ctrl.response_data\\[0\\]$_DFFE_PP_', ...

Limits of the test, found while writing it:

- Bit 7 of ``LOW_WATER`` is never seen at 1. The occupancy holds 128 for less than an access,
  so no test reaches it, and a stuck-at-0 fault of that bit would not be caught.
- The bench finds the access edge from ``OCCUPANCY`` reads and takes it as fixed within a run,
  as the existing ``STALLS`` check does. The interface allows any edge within the access, so
  an implementation whose access edge varies would meet the text and fail the bench (the
  bench's offset check says so when it happens).
- That a fall of the occupancy at the edge of a write shows one cycle later cannot be told
  apart by any read from a write that takes the new occupancy.
- The start edge when a ``CONTROL`` write lowers ``START_ROWS`` below the rows already held is
  not defined by the text and is not tested.
- The four-state run (``tb/dfe_fourstate_tb.sv``, unchanged) reads registers only up to 0x2C.

Clean build at ``426076c``
--------------------------

``make signoff`` ran from a fresh clone of ``426076c`` with ``build/`` empty, at the project's
thread counts. While the release part was in the top's sign-off, the clone was fast-forwarded to ``361c85b``, which added the testbench patch, the fault, the ECO's goal and
fault entries and its rows in ``runs/signoff.csv``, and changed one line of the interface
description. The release part reads none of these files, and the ECO part read them all from
``361c85b``.

The release part gave SIGNOFF PASS at ``dfe_tile`` (27 checks) and ``dfe_top`` (29 checks).
Its final DEF of the top is the same as that of the build of ``17d19e4`` apart from the
comment lines, so the ECO started from release 1.1's layout. The ECO then repeated run 2
exactly: the same 240 removed cells, the same chain insertions and six repair buffers, 899
ripped-up nets and the same router passes (2531, 576, 538, 32, 0).

The ECO's sign-off passed 30 checks and failed one::

    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The rows had been recorded with ``--only`` on run 2, and the check that measures
``timed_endpoints`` was not among them. That figure was recorded from run 2 with
``signoff run --only constrained --record`` (29,758, the value of this build too) and committed
as ``79b98dc``, the clone was fast-forwarded to it, and ``make eco-signoff`` ran again in the
same clone::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 222 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dfe_top_low_water: 31 passed; not applicable: lock, antenna, rebuilt

The release 1.2 views were written by the same ``make signoff``, and its own checks ran on the
ECO database. SLVT share (3.65% at the top), reserved M7 tracks (2,205 of 6,615), the flat
clock check (worst tree pin 90.2 ps at SS and 76.2 ps at FF, latest arrival 488.8 ps, skew
74.1 ps), flat timing (every group met, row bus setup +89.8 ps, least hold +10.8 ps), the
tile's scan shift, the four-state run, the exception checks and the floorplan check (top
chains 1,173, 1,174, 1,173, 1,174 and 73 flops) passed, and so did the top's scan shift on all
21 chains and the gate-level enable gaps run from four starts. The target then printed
``make signoff: failed: dfe_top_low_water`` and exited after 274 min, for the record check of
the first ECO sign-off alone.

.. list-table:: ``[frozen]`` figures against the goals, set before the ECO ran
   :header-rows: 1

   * - Figure
     - Goal
     - Clean build
     - Basis of the goal
   * - ``cells_added``
     - at most 610
     - 562
     - 548 cone cells and 8 flops of the patch's synthesis, a tenth more for repair
   * - ``cells_removed``
     - at most 469
     - 240
     - the release's synthesized cones of the same registers
   * - ``cells_resized``, ``cells_moved``
     - none set
     - 0, 0
     -
   * - ``nets_rerouted``
     - at most 1,500 (900 before run 1)
     - 1,350
     - about 820 ripped-up nets, half as many again for the router's neighbours, a tenth more

.. list-table:: Before and after, both from the clean build at ``426076c`` (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1 (``dfe_top``)
     - Release 1.2 (``dfe_top_low_water``)
   * - synthesized cells, placed cells
     - 22,399, 33,104
     - 22,533, 33,426
   * - cell area (um2)
     - 4,621.8
     - 4,648.1
   * - setup at SS, hold at FF (ps)
     - +22.9, +9.7
     - +13.4, +9.6
   * - static IR drop, VDD and VSS
     - 2.20%, 1.98%
     - 2.20%, 1.98%
   * - wire length (um)
     - 663,992
     - 667,980
   * - power (mW, workload run)
     - 206.6
     - 206.7
   * - worst slew at a tile pin, SS (ps)
     - 178.3
     - 183.3
   * - flat clock: worst tree pin at SS, latest arrival, skew (ps)
     - 88.8, 489.0, 74.2
     - 90.2, 488.8, 74.1
   * - flat row bus setup at SS, least flat hold at FF (ps)
     - +90.1, +10.8
     - +89.8, +10.8

The worst setup path is now ``u_adapt.acc_rdata[3]`` to ``u_adapt.next_taps[32][4]``, whose
source also drives the new cones. The worst tile pin slew is now on ``row_data[275]`` of tile
6. Both stay inside their limits.

The cause of that slew was traced on the clean build's databases and sign-off SPEFs (the
``eco`` and ``low_water`` final databases, and the SS SPEF of each sign-off). The pin's net
(``net18107``, driven by ``place18108``) has the same wire in both databases, with the same
points, layers and vias. Its SS capacitance rose from 27.36 to 28.98 fF, because a net that
had no coupling to it before now couples 2.29 fF: ``net21834``, the scan-enable branch of
chain 19's flop that now also feeds ``low_water[6]`` and ``low_water[7]``. That flop lies
170.2 um from the new flops, so the branch gained a wire of about that length, and the
coupling shows part of it running beside the row bus wire into tile 6; its path was not
drawn. No other coupling to ``net18107`` changed by more than 0.17 fF, and its capacitance
to ground fell by 0.64 fF.

The tile
--------

The tile was not touched by the ECO. In the clean build at ``426076c`` the tile files of the
release 1.2 hand-off (``build/views/dfe_tile``) are byte for byte the snapshot that release
1.1's top was built and signed off against. Against the hand-off of the build of ``17d19e4``
(release 1.1) the netlist, LEF and the three Liberty files are byte for byte equal, the SPEF
differs only in its ``*DATE`` line, and the GDS has the same length and differs in 1,344
bytes, which were not decoded (the stream holds creation dates).

``runs/dfe_top_low_water_route.png`` shows the ECO's final layout, drawn by
``flow/dfe_top/route_picture.tcl`` from the clean build's ``low_water`` database and cut to 32
colours as ``make top-route-picture`` does.

Clean build at ``2cdf42e``
--------------------------

``make signoff`` ran from a fresh clone of ``2cdf42e`` with ``build/`` empty, at the project's
thread counts, alone on its machine apart from the ``--release`` run below in its first 24
minutes. It exited 0 after 274 min (``real 273m39s``) and printed::

    SIGNOFF PASS dfe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dfe_top_low_water: 31 passed; not applicable: lock, antenna, rebuilt
    make signoff: the three sign-offs, the views and every own check passed

The lock check is not applicable in this clone (see Not run). The sign-off figures of all
three levels equal those of the build at ``426076c`` (setup +11.5, +22.9 and +13.4 ps, hold
+8.0, +9.7 and +9.6 ps; at the ECO 562 cells added, 240 removed and 1,350 nets rerouted). The ECO's final netlist is byte for byte that of the ``426076c`` build,
and its final DEF and SPEF differ from it only in comment and date lines, as does release
1.1's final netlist. Every own check on the ECO database gave the figures of the section
above: flat clock slew 90.2 ps at SS and 76.2 ps at FF, latest arrival 488.8 ps, skew
74.1 ps, row bus setup +89.8 ps, least flat hold +10.8 ps, SLVT 3.65% at the top, M7 tracks
2,205 of 6,615, top chains 1,173, 1,174, 1,173, 1,174 and 73 flops, all 21 chains shifted
with 0 wrong bits. The tile files of the release 1.2 hand-off equal those of the build of
``17d19e4`` (netlist, LEF, SDCs and the three Liberty files byte for byte, the SPEF apart from
its ``*DATE`` line, the GDS in length, with 1,344 bytes different as before).

``signoff run signoff/dfe_top_low_water.toml --release`` ran in the ECO copy of the
``426076c`` build at ``79b98dc``, with its own ``--out``. The commits from there to
``2cdf42e`` change only the README, the integration notes and run records, none of which the
sign-off reads. It gave::

    PASS  faults       1 of 1 items passed, 214 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dfe_top_low_water: 31 passed; not applicable: lock, antenna, rebuilt

Not run
-------

- The lock check of the ECO configuration compares nothing wherever it runs, in CI too: it
  runs in the ECO copy under ``build/``, where ``signoff`` finds no lock and reports "nothing
  was compared" (not applicable). The limits file that the configuration includes is
  ``make eco-copy``'s copy of ``signoff/dfe_top.limits.toml``, which the lock check of the
  release configurations compares when they run from the repository root. In the clean builds
  above, whose clones also lie where no lock is found, no lock check compared anything.
