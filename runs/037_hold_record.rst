Run 037: the hold cells and rebuffers of release 1.0's top, their cause, and the repair that follows from it
==========================================================================================================

Release 1.0 (commit 3cef64d, run 036) closed every target with 86,373 cells in the final top, 54,046 of them from
synthesis. This record finds what the rest pad and why, from the final layout of run 036, before the flow was changed.

The record script
-----------------

``make top-hold-record`` runs ``flow/common/hold_record.tcl`` in the router on a saved top (``HOLD_ODB``, by default the
final one) with one corner loaded (``HOLD_CORNER``, default ``fast``), the func constraints with ``scan_en`` left free as
the flow has them, and the stage's parasitics (``HOLD_SPEF``: the final SPEF, or ``placement`` for the flow's estimates
of an earlier stage). It writes facts: every repair cell (``hold*`` and ``rebuffer*``) and the nets around it, every
clock pin with its clock group (found by walking up the tree to the group roots that ``flow/rast_top/cts_pre.tcl``
names) and its early and late clock arrival, and for each hold cell the worst hold path through its input, with that
path's slack, arrival, requirement and the delay of its hold cells. ``flow/common/hold_record.py`` turns the facts into
the record. It stops on a fact line that it cannot read, on a hold cell without a path line, on a file without a cell
count, a run line, repair cells or clock pins, and on a master without an area. Seen to fail on bad input (run here on
run 036's facts with one kind of line taken out or a broken line put in; each exited 1):

::

    hold_record: 16682 hold cells but 0 paths through them     (the "through" lines taken out)
    hold_record: line 101 is not a fact: load	broken line      (a line of two fields put in)
    hold_record: no cell count in the facts                    (the "cells" line taken out)

The records of release 1.0 are generated files, each with the script's header line:
``runs/hold/release_1.0_final_FF.txt`` (the final layout at FF), ``runs/hold/release_1.0_final_SS.txt`` (at SS) and
``runs/hold/release_1.0_cts_FF.txt`` (the clock tree stage on the flow's estimates, at FF). Each took under 10 seconds.

What the record of release 1.0 says (final layout, FF)
------------------------------------------------------

Standard cells 86,373 (the flow's count, fill and taps aside): 16,682 hold cells (11,013 BUFx2, 5,656 BUFx4, 13 SLVT)
of 1,381.2 um^2, and 10,925 rebuffers of 983.0 um^2.

Hold cells by the end of the worst hold path through each:

====================================  =======
End                                   Cells
====================================  =======
queue SRAM write data (``wd_in``)     7,156
flip-flop data inputs                 6,359
flip-flop scan inputs                 2,034
queue SRAM address and enables        641
depth SRAM inputs                     478
slice inputs, clock gate enables      14
====================================  =======

9,345 stand behind a flip-flop or SRAM with only buffers between, 6,388 behind logic (on the queue write data, the
write data multiplexer sits between ``buffer_head`` and the hold cells), and 949 behind the ``prim_*``, ``depth_*``,
``scan_*`` and ``ahb_*`` inputs. These counts take the worst hold path through each cell, so they differ from a count
that walks the netlist back from each cell (which gave 13,764, 1,978 and about 940 on the same netlist).

The first finding is the slack that the hold cells leave. At FF the worst hold path through every one of the 16,682
cells keeps at least 10 ps of slack, and through 16,535 of them at least 20 ps (8,165 at 20 to 30, 4,620 at 30 to 40,
3,340 at 40 to 50, 410 above 50). At SS none keeps under 30 ps. The flow repaired hold to a margin of 5 ps.

By launching and capturing clock group, over the worst hold paths through the cells (ps, means; *need* is the hold
requirement at the end less the launch's early clock arrival, so the shared tree's credit is in it; *path* the arrival
at the end without the hold cells' delay, from the same launch; *skew* the capture's late clock arrival less the
launch's early one, without that credit):

========  ==================  ==================  ======  ======  ======  =======  ======
Cells     Launch              Capture             Skew    Need    Path    Hold     Slack
========  ==================  ==================  ======  ======  ======  =======  ======
1,336     west_north_gated    west_north_gated    41.4    30.9    40.5    18.0     27.6
1,046     south_2_gated       south_2_sram        44.0    83.0    51.7    59.7     28.4
1,000     north_2_gated       north_2_sram        40.6    79.6    52.3    55.3     28.0
945       south_1_gated       south_1_sram        39.9    78.8    51.5    54.2     26.9
918       north_1_gated       north_1_sram        38.9    77.9    51.4    53.4     27.0
830       north_0_gated       north_0_sram        40.0    78.9    53.3    53.1     27.5
778       south_0_gated       south_0_sram        41.1    80.0    55.6    52.7     28.3
676       west_north_gated    west_north          42.2    39.8    40.4    37.7     38.2
644       west_south_gated    west_south_gated    45.4    32.3    39.3    19.1     26.1
344       west_south          south_0             71.3    71.3    60.2    47.2     36.2
301       west_north          north_0             72.8    72.8    56.1    53.4     36.7
========  ==================  ==================  ======  ======  ======  =======  ======

- Between registers of one clock group the path alone meets hold: need 30.9 ps against a path of 40.5 ps in
  ``west_north_gated``, and the same in every other group. The registers of one group arrive within a few picoseconds
  of each other (standard deviation of the early arrival 0.4 to 4.5 ps by group); the 41 ps between the capture's late
  and the launch's early arrival is the 5% derate, early and late, over the whole 270 to 300 ps of tree, of which the
  timer credits back all but the part below the two registers' common buffer. So these cells do not measure skew: the
  inference that every short register-to-register stage with hold cells has a later capturing clock is corrected here
  for the same-group stages, about 3,000 cells.
- Into the queue SRAMs the need is real: the SRAM's hold of 50 ps and the uncertainty of 8 ps, with the SRAM clocked
  about 20 ps after its registers once the credit is taken, against a path of 52 ps (``buffer_head``'s clock to output,
  the write data multiplexer and the wire). That is 24 to 31 ps of padding by group (need less path), which the repair gave as 50 to 60 ps.
- From the west groups into the strips the capture is later by design: ``STRIP_CLOCK_DELAY`` sets the strips' target
  45 ps later at SS, 30 ps at FF in the final layout. Those stages need 11 to 17 ps and got about 50.

The register-to-register stages with the most hold cells are ``buffer_head`` into the queue SRAMs (4,092 left and 3,064
right), ``hold_data`` to ``buffer_tail`` (670 and 280), ``lane_word`` into the depth SRAMs (435), ``buffer_tail`` to
``buffer_head`` (351, 345), ``prf_data`` to ``broadcast_data`` (311), ``tile_*_edge`` to ``staged_tile_*_edge`` (311,
288), ``row_tile_left_edge`` to ``hold_data`` (239), ``first_edge`` to ``second_edge`` (214) and ``broadcast_data`` to
``north_prf_data`` and ``south_prf_data`` (191, 170).

At the SRAM inputs, per end pin (ps, means):

==================================  =====  ============  ======  ======  =======  ======
SRAM inputs                          Pins   Requirement   Path    Skew    Cells    Slack
==================================  =====  ============  ======  ======  =======  ======
queue SRAM write data (``wd_in``)   1,646  77.5          55.0    38.4    4.3      28.9
queue SRAM address and enables      161    87.5          67.7    47.2    4.1      32.2
depth SRAM inputs                   167    96.6          101.5   54.8    3.0      44.1
==================================  =====  ============  ======  ======  =======  ======

When the cells came: counted by instance number in the saved netlists of run 036, 10,286 of the final hold cells were
put in by the repair after the clock tree, 3,456 at global route and 2,940 in the ECO (two calls). At the end of the
clock tree stage, on the flow's own estimates at FF, the paths through the clock tree stage's cells already kept 10 to
30 ps (``runs/hold/release_1.0_cts_FF.txt``: 8,252 of 10,286 at 10 to 30 ps): the padding beyond the margin comes from
the repair, not from the wires that routing added later. The router's own documentation says why: by default its hold
repair also pads ends that meet the margin, and aims past the margin, to keep slack in hand (``tools/README.rst`` names
the settings). In run 036's global route stage, the hold repair's table shows the worst slack at +6.4 ps from its eighth
row on, while 2,600 more hold buffers went in.

The rebuffers, by the loads at the end of their chains: 3,789 serve the slices' ``prf_data`` pins, 2,998 end only at
gates, 1,648 at the queues' ``hold_data``, 551 at the depth SRAMs, 459 at ``north_prf_data`` and ``south_prf_data``.
One bit of ``north_prf_data`` traced through the final layout: the register stands at the west end of the north strip
(x 160 um) and its net runs 290 um east along the strip to the four slices of the row, through four pairs of
inverters, one pair in front of each slice's pin and one between slices, about 50 um apart. Eight repair cells a bit
serve 250 bits in each row.

What follows from it
--------------------

1. Hold repair pads only the ends that miss the margin, and only to the margin (set in ``tools/layout_settings.tcl``,
   for the flow's repair calls and the ECO's). This is the cause of most cells.
2. Hold repair may use the kit's delay cells HB1xp67 to HB4xp67 (LVT), for the SRAM inputs' 24 to 31 ps: one delay
   cell where two or three buffers stood. They stay barred in every other repair.
3. The cross-group stages (the strips' later target, the SRAMs' 20 ps) are left as they are. Their need, 11 to 30 ps a
   path on about 4,000 paths, is what remains once 1 and 2 are in; the strips' delay and the SRAMs' advance were set by
   measured setup and skew (runs 013 and 012) that a change would have to win back.
4. The broadcast buses are left as the repair buffers them. The record shows where their rebuffers go, not that the
   repair chose worse than the wire length calls for; no hand-made repeater chain was built or compared.

The layout runs that test these are below.

Run 037: the fixes at layout
----------------------------

All three runs start from the floorplan, on commit 3cef64d with the changes named, at 8 threads; a top to GDS took
under five minutes. Figures are the flow's own (SS setup, FF hold, extracted at route and after).

037a, hold to the margin alone and the delay cells freed for the whole flow. At global route: 73,790 cells against
83,433 in run 036, hold +4.9 ps at FF, but setup -27.1 ps at SS against +4.2. Repair_design and setup repair had taken
HB1xp67 and HB2xp67 as small buffers on about 1,200 nets (339 of the rebuffers, 92 port buffers, 23 slew buffers in
LVT alone). Not carried on.

037b, the delay cells freed for hold repair alone: each repair call runs setup first with them barred, then hold with
them freed. At global route 73,695 cells, 4,845 hold cells, setup -6.2 ps (run 036: +4.2), hold -13.5 ps at FF (the
remaining misses go to the ECO, as before: run 036 read -11.5 there). Final: 74,000 cells, 5,150 hold cells, setup
+20.0 ps, but hold -3.5 ps at FF on one port path, ``prim_id[1]`` to ``held_id[1]``: the ECO had padded it to the 5 ps
margin on its global route, and the routed wire was shorter.

037c, as 037b and the ECO takes up to three rounds: after routing it extracts again and, where an end misses hold,
repairs and routes again. Its third round found none. Final: 74,009 cells, 5,159 hold cells (1,311 HB4xp67, 1,027
HB2xp67, 927 HB3xp67, 817 HB1xp67, 591 BUFx2, 484 BUFx4, 2 SLVT) of 430.1 um^2, 9,952 rebuffers of 983.0 um^2; setup
+20.0 ps at SS, hold +4.8 ps at FF, no router DRC violation.

Sign-off's ``slack``, ``electrical``, ``clocks`` and ``power`` checks on the final top of 037c
(``signoff run signoff/rast_top.toml --only slack,electrical,clocks,power``): ``electrical`` and ``power`` passed,
``slack`` failed on hold at FF, -2.0 ps on a scan hop from ``u_back.g_queue[5].u_left.buffer_head[17]`` into
``u_back.row_tile_right_edge[119]/SI``, with 2 of 36,445 endpoints missing; its ten worst clk paths were -2.0 to +1.1 ps
(scan hops between queue groups and the south strip, a depth SRAM's input, two queue SRAM inputs). The flow read the
same scan hop at +5.4 ps. Sign-off's clock arrivals were 4.8 ps later at the launching register and 10.3 ps later at
the capturing one (most of it on the strip's feed after ``clk_column_0``, 32.2 against 27.6 ps for the first pad), and
the register's clock to output 2.1 ps shorter. Release 1.0's hold repair had hidden such differences under the slack
that it kept in hand; the flow's own count of endpoints under 12 ps of hold at FF in 037c is 1,211.

037d, as 037c with a hold margin of 12 ps in the ECO alone (``ECO_HOLD_MARGIN``; the earlier stages keep 5 ps), and a
further ECO round wherever an end is under 5 ps once routed (its second round found none). Final: 75,238 cells, 6,388
hold cells (1,843 HB1xp67, 1,318 HB4xp67, 1,186 HB2xp67, 974 HB3xp67, 580 BUFx2, 485 BUFx4, 2 SLVT) of 505.6 um^2,
9,952 rebuffers; the flow reads setup +19.9 ps at SS and hold +11.9 ps at FF, and the router left no violation. The
margin cost 1,229 cells over 037c: 492 of them now pad stages inside ``west_north_gated``, whose paths meet hold by
5.8 ps without any (need 30.6, path 36.4 ps), and the rest are spread over the other groups. Sign-off's ``slack`` check
passed: hold +4.0 ps at FF (a depth lane's ``lane_word`` into a depth SRAM), setup +4.1 ps at SS (``depth_valid`` into
``u_back.u_depth.update_idle``, in a north strip group, through an HB1xp67 that the ECO put in for hold, 50 ps at SS).
The flat timing check passed: setup +8.5 ps, hold +7.3 ps, insertion 567.1 ps at SS, skew 102.6 ps, SLVT 16.0% of the
top. Record of 037d: ``runs/hold/release_1.1_final_FF.txt`` (the same record, line for line, comes from the build of release 1.1, run 038, whose final top equals 037d's byte for byte).

Before and after, the flow's own figures (setup at SS, hold at FF; worst path named):

==========  =================================  ==================================  ======  ===========
Run         Global route                       Final                               Cells   Hold cells
==========  =================================  ==================================  ======  ===========
036 (1.0)   setup +4.2 (``held_y[24]`` to      setup +22.6 (``u_slice_4`` to       86,373  16,682
            ``u_box.digit_two[26]``), hold     ``cov4_left_id[12]``), hold +7.6
            -11.5 (``prim_right_x[34]`` to     (``row_prf_index[28]`` to
            ``held_x[88]``); 13,742 hold       ``row_prf_write[7]/SI``)
            cells
037a        setup -27.1, hold +4.9 (paths      not run                             73,790  not counted
            not kept)                                                              at GR
037b        setup -6.2 (``north_prf_data       hold -3.5 (``prim_id[1]`` to        74,000  5,150
            [201]`` to ``u_slice_3``), hold    ``held_id[1]``), setup +20.0
            -13.5 (``depth_tile_y[3]`` to
            ``wait_tile_y[3]``); 4,845 hold
            cells
037c        as 037b                            setup +20.0 (``u_slice_4`` to       74,009  5,159
                                               ``cov4_left_id[12]``), hold +4.8
                                               (``u_sum.depth[5]`` to
                                               ``u_traverse.depth[9]``)
037d        as 037b                            setup +19.9 (``u_slice_4`` to       75,238  6,388
                                               ``cov4_left_id[12]``), hold +11.9
                                               (``u_depth.patience[0]`` to
                                               ``held_x[29]``)
==========  =================================  ==================================  ======  ===========

Not done: the strips' later clock target, the SRAMs' clock advance, the scan walk and the port registers were not
changed (their stages' remaining need is what the hold cells of 037d pad), and no repeater chain for the broadcast buses
was built. The slice is unchanged: the record found no cause in it.
