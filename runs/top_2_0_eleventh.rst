Top of release 2.0, eleventh build
==================================

The eleventh build is ``make signoff`` in a fresh clone of main with an empty ``build/``,
at ``TOP_CORES=12`` and the tile at ``NUM_CORES=6``. It ran first at ``a25690b``, whose
ECO clock session is that of ``94ded77``, and stopped in the ECO's repair session. The ECO
clock session was then mended (``2912ef1``), and ``make signoff`` ran again in the same
clone, pulled to that commit. The second run kept the first run's tile, whose files had not
changed, but wrote the tile's views again (``make tile-handoff`` always does), and
``top-tile-snapshot`` copied them with their new dates, so make rebuilt the whole top from
synthesis, its ECO and everything after it. Of the second run's results only the tile's
layout, from synthesis to ``6_final``, comes from the first run.

Tile and routed base
--------------------

The tile gave SIGNOFF PASS (27 checks under signoff 1.6d; ``record`` 14 of 14 items equal
to ``runs/signoff.csv``)::

    figures: synth_cells=18787 die_area_um2=5506.3 core_area_um2=5183.7 cell_area_um2=2933.4
             wire_length_um=83959 power_mw=7.7006 period_ns=1 setup_slack_ns=0.030748
             hold_slack_ns=0.005925 timed_endpoints=14632 exceptions=1 excepted_endpoints=0

The top's base from synthesis to ``6_final`` repeated the ninth build's (run record "Top of
release 2.0, ninth build"): detailed routing ended with 0 violations after the same seven
iterations (10,020, 1,618, 1,094, 35, 2, 2 and 0) and 642,513 um of wire, after 42.7 min at
12 threads. The first ``make signoff`` reached the ECO 88 min after it started.

First ECO clock session (``94ded77``)
-------------------------------------

The session read the base as the tenth build's did (worst tree pin 126.7 ps and worst
register clock pin 61.9 ps at SS, six nets failing; 4,690 registers, mean 494.3 ps at SS).
It made the six slew repairs of the tenth build, eight memory chains in LVT, 14 delayed leaves
and six taps, and took delay buffers from beside the pin buffers of ``u_tile0`` (one),
``u_tile1`` (one), ``u_tile4`` (one) and ``u_tile5`` (two), which it read 64.1 to 75.7 ps after
the mean. On its own extraction, after the flavour step, every memory branch lay inside its
window in the session's reading (58.3 to 72.8 ps at SS, 39.9 to 52.0 ps at FF), but the
register window did not::

    [INFO FLW-1030] register window, extracted: latest u_adapt.u_capture.g_parity[1].g_entry[0].entry_data[22]$_DFF_P_/CLK
      61.8 ps after the mean at SS, earliest u_adapt.g_next_tap[27].tap_value[2]$_DFF_P_/CLK 42.2 ps ahead, 104.0 ps apart

The repair session then stopped at once::

    [ERROR FLW-1023] clock session flavours: no cell u_adapt.u_capture.g_parity[1].g_entry[0].u_gate.u_icg or master ICGx2_ASAP7_75t_L

The session wrote the escaped database names of the two capture gates that its late trim
had changed as plain text, and ``eco.tcl`` read each line as a Tcl list, which took the
backslashes away. No earlier run had changed a cell whose name holds a bracket.

Why ``g_next_tap[27]`` came early
---------------------------------

Before the session, ``g_next_tap[27]``'s registers lay 20.2 ps ahead of the mean, inside the
30 ps early limit, and the session left them. Their clock paths, read at SS on the base's SPEF
and on the session's own extraction as the capture path of a setup check (arrival at each
output in ps, with the SDC's early derate of 0.95):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - After the session
   * - ``clkbuf_halfway21_clkbuf_port_clk``
     - 46.0 (fanout 1)
     - 49.1 (fanout 3, two chains added)
   * - ``clkbuf_feed11_clkbuf_0_clk``, the root's feeder
     - 94.0 (fanout 6, 37.4 fF)
     - 89.8 (fanout 4, 24.7 fF)
   * - ``clkbuf_split11_1_clkbuf_0_clk``
     - 138.1
     - 118.5
   * - ``u_adapt.g_next_tap[27].tap_value[2]`` clock pin
     - 426.0
     - 406.3

The slew repeater on the feeder net (``eco_clkbuf_5``, which takes the three root copies that
read 125.8 to 126.7 ps) unloads that net, so the feeder's stage and the next fell from 92.1 to
69.4 ps, and every clock below the feeder's other loads came earlier. In the late arrivals at
SS without derates, the registers below them came 20 to 25 ps earlier (``u_reorder.out_row``
by 24.9 ps, ``g_next_tap[27]`` by 21.7 ps), ``u_tile6`` and ``u_tile7`` by 9.3 ps with no
change of their own, and the tiles whose delay buffers went by more than the session had
counted (``u_tile5`` by 54.7 ps against 32.1 ps). The tenth build made the same repeater, so the same shift is a likely part of its
124.5 ps flat skew; that build's paths were not read again. The session judged its rules on
the arrivals from before its repairs.

The ``g_next_tap`` registers stand behind their bank gates, on leaves that drive gates and no
register. The session's early rule counted registers alone, so it could not have delayed
them even had it read them early, and the flavour step after the extraction found no slower
flavour on their path within its limits.

Changes to the clock session (``2912ef1``)
------------------------------------------

- The session reads the shift of its slew repairs on placement estimates: it takes every
  clock pin's arrival with the repairs and without them in the same estimate, undoes the
  repairs, reads the SPEF again and checks that every extracted arrival comes back, and adds
  the shift to each arrival that its rules read until its own changes are extracted. On the
  base it read the shift at -14.8 to +24.3 ps; at ``g_next_tap[27]`` it read -12.6 ps, where
  the first session's extracted result had moved it by -21.7 ps.
- A bank's clock gate counts as a load at the mean arrival of the registers behind it.
- Top registers are held at most 20 ps ahead of the mean (was 30), since the estimated shift
  reads short of the extracted one.
- The flavour file holds one Tcl list a line.

A dry run on the base planned 24 delayed leaves and 16 taps, among them taps for the
``g_next_tap`` gates on six leaves.

Second ECO clock session (``2912ef1``)
--------------------------------------

The second run's base repeated the first run's again (642,513 um of wire, the same seven
detailed routing iterations). The session read the slew repairs' shift on placement
estimates and planned with it::

    [INFO FLW-1034] repair shift: 7135 clock pins read -14.8 to +24.3 ps at SS on placement estimates with the repairs
    [INFO FLW-0998] clock leaves: 4690 registers, mean 491.4 ps at SS and 291.9 ps at FF, without derates

It made the same six slew repairs, eight memory chains in LVT (7 to 12 stages for the input
buffers, 3 for reorder memories 1 and 3), 24 delayed leaves and 16 taps, six of them for
``g_next_tap`` gates, and took delay buffers from beside the pin buffers of ``u_tile0``,
``u_tile5`` and ``u_tile6`` (one each), ``u_tile1`` and ``u_tile4`` (two each), 59 changes of
the tree's connections in all, and rerouted 166 clock nets. On its own extraction, after the
flavour step:

- every memory branch lay inside its window in the session's reading, at 59.0 to 73.8 ps at
  SS and 40.2 to 52.0 ps at FF (accumulators 59.0 and 40.2 ps);
- the late trim took the two capture gates to LVT (63.7 to 56.8 ps after the mean) and
  ``u_tile2``'s pin buffer to SLVT (63.1 to 59.8 ps), and the early trim took four cells to
  RVT;

::

    [INFO FLW-1030] register window, extracted: latest u_tile2 59.8 ps after the mean at SS,
      earliest u_reorder.g_chain[7].symbols[37]$_DFF_P_/CLK 30.2 ps ahead, 90.0 ps apart

The earliest register lies 10.2 ps over the session's 20 ps early limit, and the session
found no slower flavour for it within its limits; the window of 90.0 ps in the session's
reading is under the flat check's 100 ps.

The repair session applied the flavour file (the escaped gate names now read back), repaired
hold on the extracted wires and routed with 0 violations left; the GDS was written about
56 min after the clock session had started.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/dfe_top.toml -D variant=eco --out
build/signoff_top_full`` (signoff 1.6d, without ``--record``): SIGNOFF PASS with 30 checks
passed and ``lock``, ``frozen``, ``antenna`` and ``rebuilt`` not applicable; ``record`` found
the run's figures within 2% of ``runs/signoff.csv``, which keeps the tenth build's::

    slew/func/TT: 46.731 ps (at most 60), 0 of 4765 pins over
    port_skew/func/SS/clk: 0.026269 ns (at most 0.05), 0 of 713 port registers over
    drop/VDD 1.5541 %, drop/VSS 1.6487 % (at most 2.5)
    setup_slack_ns=0.037405 hold_slack_ns=0.003868 power_mw=150.19 cell_area_um2=4300.2
    wire_length_um=642,986 synth_cells=20118 timed_endpoints=34857

Own checks
----------

``own-clock`` passes (``scripts/flat_timing.sh clock`` on the final netlists and SPEF)::

    latest     556.2 ps at u_tile2/next_feedback[9]$_DFF_P_/CLK, limit 595 (584.0 derated)
    earliest   464.6 ps at u_reorder.g_chain[7].symbols[37]$_DFF_P_/CLK
    skew        91.6 ps across tiles and top, limit 100
    24 memory clock pins, 24 behind a clock gate, 0 outside the lead limit

The memory clock pins lead the mean top register leaf (494.8 ps at SS, 305.3 ps at FF) by
58.0 to 73.6 ps at SS and 44.6 to 55.7 ps at FF, estimates on the memories' typical-only
views; the worst clock tree pin reads 86.7 ps at SS against 100 ps. The top's registers
spread from 464.6 to 552.2 ps and the tiles' from 499.4 (``u_tile4``) to 556.2 ps
(``u_tile2``). In the session's reading the window was 90.0 ps; the flat check read 91.6 ps.

``own-flat`` fails on one group, the hold of the soft return at FF, in both modes::

    func   FF     hold   soft_return      168        0       168        -6.9  u_reorder.soft_data_q[113]$_DFF_P_/D

The path runs from ``u_tile5/soft_data[13]`` to ``u_reorder.soft_data_q[113]``; the least
margins of the other tiles' soft returns are +0.1 (``u_tile2``), +1.7 (``u_tile7``), +2.3
(``u_tile3``), +7.2 (``u_tile1``) and +11.3 ps (``u_tile6``). The tenth build's least soft
return margin in the same check was +7.8 ps. The clock session took ``u_tile5``'s clock
earlier (one delay buffer ahead of its pin buffer removed, and the feeder shift) and delayed
early top leaves, and the repair session, which times the tile through its views, saw no
hold miss there (sign-off hold +3.9 ps). Whether the capture register's leaf was among those
that the session delayed was not read. Every other group of the check passes (row bus setup
+85.8 ps at SS, sample return hold +8.2 ps at FF).

``own-vt``, ``own-m7`` (on the database and the delivered abstract), ``own-clock-tile``,
``own-scan-tile``, ``own-fourstate``, ``own-exceptions``, ``own-floorplan`` and the views
(``make views``, each hand-off SDC read in a plain ``sta`` session) passed, and so did ``own-scan-top`` and ``own-gate-sim`` (the gate-level runs, and the
margin bench's 60 cases with 0 failed, on the final netlists). ``make signoff`` then ended
with ``make signoff: failed: own-checks``, for ``own-flat`` alone.

Release targets
---------------

``make release-targets`` gave TARGETS PASS::

    standard-cell power of the block (mW)        109.625            88.081  at most 98.663    met
    memory clock-pin edges                       141,312            80,275  at most 84,787    met
    hold cells a tile                                756                33  at most 100       met
    hold cells at the top                           3420              1961  at most 2200      met
    row and tap bus repeaters at the top            4506              2014  at most 3200      met
    spare cells, tile                                  0       210 (1.09%)  0.8% to 1.5%      met
    spare cells, top                                   0       315 (1.18%)  0.8% to 1.5%      met

.. image:: dfe_top_2_0_eleventh_route.png
   :width: 700
   :alt: routed top of the eleventh build, eco variant
