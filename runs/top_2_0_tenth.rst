Top of release 2.0, tenth build
===============================

The tenth build runs the ECO of ``make top-eco`` again on the ninth build's routed top (run
record "Top of release 2.0, ninth build"), with the ECO clock session of ``0a0110a``. The
tile, the top's RTL, constraints and flow up to the routed base are those of the ninth build,
whose ``build/`` this build reused: the tile's views and sign-off report under
``build/dfe_top/tile_views`` and the top's base variant from synthesis to ``6_final``. The
ECO ran at ``TOP_CORES=12``.

What the ninth build's sign-off failed on
-----------------------------------------

Sign-off of the ninth build failed ``clocks`` on two items, both made or left by the ECO's
clock session:

- Register clock pins over 60 ps at TT: all ten lay on one capture leaf
  (``clknet_1_0__leaf_u_adapt.u_capture.g_parity[0].g_entry[3].entry_clk``). Its driver stood
  at (241.3, 119.7) with 3 registers beside it and 13 about 24 um west. The session cloned
  the driver for the 3 of the 13 that read over 55 ps at SS, which left the other 10 on the
  driver's wire, rerouted, at 74.2 to 76.7 ps at TT. Every other register clock pin read at most
  46.6 ps at TT.
- Port skew: ``u_input_buffer.in_row_q[173]``, ``[174]`` and ``[175]`` shared an early leaf
  (``clknet_leaf_16_clk_regs``) with five feeder registers. The session gave the five a tap
  and left the input row registers, which it exempted from the early-register rule, at
  425.1 ps against a port-register mean of 478.5 ps at SS.

The own clock check failed on the memory leads. The session had removed the own delay buffer
of input buffers 0 and 1, which since ``96ee9a0`` stands along the way to the memory buffer,
so that the two wires became one, and the branches came out at 40.2/14.0 and 27.8/6.5 ps
(SS/FF) where it had estimated 63.8/25.7 and 73.5/36.8. The input buffer branches were in any
case outside the window by their make-up: from the root's feeder to the memory pin they kept
0.63 to 0.65 of their SS delay at FF, against 0.58 for a branch near the root.

Changes to the clock session
----------------------------

``0a0110a`` gives the session four rules, which the specification states (section Clock
edges):

- a clone takes the failing registers and every load nearer to them than to the driver;
- an input row register more than 40 ps ahead of the input row registers' own mean gets a tap;
- an own delay buffer is removed only where it stands within 10 um of the memory buffer;
- a memory branch that no flavour or delay candidate brings inside the limits, or whose best
  candidate adds delay buffers, hangs on a chain of up to 20 BUFx12f_R from a tap higher up
  the tree, and the chain's flavours are set on the extracted result.

The session fitted its stage model to 123 single-load stages of the tree on the base's
extracted wires, read in RVT::

    [INFO FLW-1018] memory chain: a stage reads 21.0 + 0.360 ps/um at SS and 11.1 + 0.239
      ps/um at FF (123 stages of 0.3 to 48.8 um)

First run
---------

The first run of these rules wrote the database again after its extraction, with the chain
flavours set. The clock session itself read the input buffer memories at 62.9 to 71.5 ps at
SS and 50.2 to 58.9 ps at FF, except input buffer 2 at 90.1/68.5, and reorder memory 3, which
had taken an added delay buffer, at 41.4/27.2. The repair session (``eco.tcl``) on that
database then reported ``checkConnectivity break`` on 805 nets, and detailed routing
stopped with a segmentation fault (make's error 139). Which of those nets the repair had
changed was not read. The seventh build's trial of ``513dd36`` had stopped the same way
after a session that also wrote its database after an extraction, so the write after the
extraction is the suspected cause, not a proven one. The session now writes the chain
flavours to ``5_3_clock_flavours.txt``, which the repair session applies to the database
written before the extraction, and the second run's repair session routed without a break. A branch whose best candidate adds delay buffers
now takes a chain too.

Second run
----------

The clock session made six slew changes (the capture leaf's clone now takes 13 registers),
two taps for early registers (the three input row registers, 58.8 ps ahead of the input row
mean, on a tap of three buffers), and eight memory chains, and read its own result on its
extraction::

    [INFO FLW-0967] clock slew after the repair, extracted: worst 78.8 ps at tree pins,
      0 over 100 ps; worst 62.6 ps at register clock pins, 12 over 55 ps

.. list-table::
   :header-rows: 1

   * - Memory branch
     - Chain
     - Lead at SS/FF, extracted, chain in RVT
     - After the flavours (session's reading)
   * - input buffer memories 0 to 5
     - 10, 10, 10, 10, 10 and 9 BUFx12f_R
     - 63.6/53.5, 70.6/58.6, 89.1/68.2, 62.0/52.3, 54.9/47.3 and 68.5/53.6 ps
     - 63.6/53.5, 65.0/56.8, 83.2/66.2, 62.0/52.3, 64.5/50.3 and 62.9/51.8 ps
   * - reorder memory 1
     - 4 BUFx12f_R
     - 72.1/56.0 ps
     - 66.7/54.4 ps
   * - reorder memory 3
     - 6 BUFx12f_R
     - 84.6/65.2 ps
     - 78.9/63.4 ps
   * - reorder memories 0, 2 and 4, accumulators, history
     - none
     - not listed by the session
     - 52.7/36.8, 58.9/42.8, 78.5/49.0, 59.0/42.0 and 56.7/44.5 ps

Each chain's estimate and its extracted lead at SS agreed within 10 ps but for input buffer 2,
whose chain from ``delaybuf_80_clk`` by the clock port read 27.6 ps earlier than estimated
and kept it in RVT throughout, at 83.2 ps, 3.2 ps over the 80 ps limit. Reorder memory 0,
which took no change, read 36.8 ps at FF in the session, which reads FF leads 2.6 to 5.9 ps
under the flat check.

The clock session took 47 min, most of it in its detailed route (0 violations left). The
repair session (``eco.tcl``) applied the flavour file (six cells), repaired hold in four
rounds on the extracted wires (worst -23.1, -18.8, -8.1 and +2.5 ps, 19 buffers at endpoint
pins), rerouted 923 nets, and its detailed route ended with 0 violations after 31 min. The
whole ECO, from the clock session to the GDS, took 86 min.

Sign-off
--------

``signoff run signoff/dfe_top.toml -j 8 -D variant=eco --record --out
build/signoff_top_full`` (signoff 1.6d) gave SIGNOFF PASS with 30 checks passed and
``frozen``, ``antenna``, ``rebuilt`` and ``record`` not applicable::

    PASS  clocks       16 of 16 items passed
            slew/func/TT: 46.718 ps (at most 60), 0 of 4765 pins over
            port_skew/func/SS/clk: 0.025846 ns (at most 0.05), 0 of 713 port registers over
    PASS  ir           drop/VDD 1.557 %, drop/VSS 1.6527 % (at most 2.5)
    figures: synth_cells=20118 cell_area_um2=4296.6 wire_length_um=6.4376e+05
             power_mw=150.17 setup_slack_ns=0.040245 hold_slack_ns=0.007929
             timed_endpoints=34857

The run was made with ``--record``, and ``runs/signoff.csv`` now holds the tenth build's
figures for the top in place of the sixth build's.

Views and own checks
--------------------

``make views`` wrote both levels' views. ``make -j4 --keep-going own-checks`` passed every
own check but ``own-clock``: VT share, M7 tracks on the database and on the delivered
abstract, the tile's clock, both scan shift runs, four-state, exceptions, flat timing, and the
gate-level runs, in which the margin bench passed its 60 cases from each start state on the
final netlists. The flat check of ``own-clock`` on the final netlists and SPEF (one
corner a session) reads:

- tree pins: worst 86.7 ps at SS, at ``u_input_buffer.g_macro[2].u_ram.u_write_gate.u_icg/GCLK``,
  none over 100 ps;
- insertion: latest 576.8 ps at ``u_tile1/next_feedback[9]`` (limit 595);
- skew across tiles and top: 124.5 ps (limit 100), from ``sample_data[75]`` at 452.3 ps to
  ``u_tile1`` at 576.8 ps. The top's registers spread from 452.3 to 561.7 ps and the tiles'
  latest registers from 543.8 (``u_tile7``) to 576.8 ps (``u_tile1``);
- memory leads at SS (at most 80 ps): input buffer memory 2 at 82.1 and 82.7 ps, every other
  memory clock pin inside;
- memory leads at FF (at least 40 ps): reorder memory 0 at 38.2 and 38.5 ps, every other pin
  inside; the input buffer memories read 53.3 to 71.2 ps, where the ninth build's read 6.5 to
  36.7 ps in the session.

The clock paths of ``u_tile0`` and ``u_tile1`` both pass the clock session's slew repeater
on the root's feeder net (``eco_clkbuf_5``), and ``u_tile1`` then the tree stage's four delay
buffers ahead of its pin buffer; why ``u_tile1`` comes 23.8 ps after ``u_tile0`` has not been
isolated. ``sample_data[75]`` is 38.7 ps ahead of the top's mean, under the session's 40 ps
early limit, so the session left it. The next steps are for the session to judge early
registers against the latest tile register as the flat check does, and for a chain to be
planned so that its flavours can move it both ways (input buffer memory 2's chain came out
27.6 ps earlier than estimated with every buffer already in RVT). Neither has been made or
run.

``make release-targets`` was started after the own checks and had not ended when this record
was written, so the release targets of the tenth build are not known.

.. image:: dfe_top_2_0_tenth_route.png
   :width: 700
   :alt: routed top of the tenth build, eco variant
