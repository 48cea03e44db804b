Runs 022 to 033: spare cells, and both levels closed again
==========================================================

Runs 022 to 033 add the spare cells to both levels (Barmouth-RAST floorplan, Spare cells) and close both levels again to the same targets. Every run is ``make slice-final`` or ``make top-final`` at 8 threads from the synthesized netlists of run 021, which did not change. Each fix below went into the next run of its level.

Slice
-----

Run 022 placed 30 groups on one grid over the core. The routed slice met setup by 8.8 ps at SS, and the ECO's hold repair, allowed to spend setup slack down to 0, left +0.6 ps after 313 hold buffers. With a setup margin of 10 ps for the ECO (``ECO_SETUP_MARGIN``) the same routed slice ended at +10.9 ps and +4.3 ps of hold at FF. Run 024 renamed the tie nets (``spare_<n>_low``), because a net and an instance of the same name (``spare_<n>_tie``) stopped sign-off's netlist reader, and the layout repeated run 022's figures. Run 026 placed the groups on the grid of each region, as the floorplan notes describe. Its sign-off ``equiv`` check found 18 registers of ``u_pipe_right.u_eval_1`` whose next states differ from the synthesized netlist, as the top's repair had done in run 013, so run 029 repairs with the logic kept as synthesized (``tools/slice_settings.tcl``). Run 029 ends at +4.9 ps of setup at SS in the flow's timing and +12.0 ps in sign-off's, and its whole sign-off run passed (27 checks) with ``--record``.

Top
---

Run 022 placed 72 groups on one grid over the core, with the slice of run 022. Its allocation loop missed by 123 ps at global route: a ring register placed in the south strip, on the strip's clock group, launched 100 ps after the capturing register on the west group, with on-chip variation on both branches::

   575.9   clock network delay (propagated)   launch, u_front.u_alloc.g_ring[5].free (group south_0)
   475.3   clock network delay (propagated)   capture, u_front.u_alloc.g_ring[6].free (group west_south)
  -122.7   slack (VIOLATED)

Its ECO then put a useful-skew buffer (BUFx2) on the clock pin of an SRAM, whose Liberty view does not mark it as a macro, and the macro's clock came 190 ps late with 280 ps of slew, -82.4 ps at SS. Run 023 kept the ring's registers on the west groups and left every block out of the useful-skew step, and ended at +17.0 ps. Run 025 repeated it with the renamed tie nets. Its whole sign-off failed ``electrical``, because the repair at the clock tree had taken out the port buffer of ``rst_n``, ``levels``, because the slice of run 024 had no whole sign-off run of its own yet, and ``record``.

Run 027 placed 84 groups on the grid of each region and gave the reset inputs their port buffers before placement. Its ECO ended at -22.1 ps at SS, on four clock gate enables of the front end and again on the allocation loop, whose ring registers of the two west halves read 40 ps of skew and variation. Run 028 put all 426 registers of the loop on one west group and gave the ECO a useful-skew step for clock gates, and ended at -0.8 ps. It ran while the slice of run 029 was being written, so its later stages read a mix of two slice views. Run 030 repeated it with the slice of run 029 alone, and its placement missed by 371.9 ps, again on the loop (``u_front.head_slice_mask``), and ended at -146.4 ps. Its worst path after the ECO crosses the front end column three times, with 13 repeaters and about 180 ps of wire::

   u_front.u_traverse.flags[0] -> pop (_062025_) -> 6 repeaters -> ring count (_075602_)
     -> 5 repeaters -> FIFO head -> u_front.head_slice_mask[1]      -146.4   slack (VIOLATED)

The rings sit in the strips north and south of the slice rows, beside the register stage through which each takes its slice's releases (``release_valid``, ``release_index``). The placer put that stage beside its slice, up to 210 um east of the front end column, in run 020 as in run 030, and whether the loop closed depended on the rest of the draw. Run 031 held the loop's 426 registers to the front end column with a placement region. The placer treats every region as a fence that no other cell may enter, so 24,000 front end cells left the column, global routing found 1,170 congested edges against about 250, and the run ended at -115.4 ps. The region was dropped. Run 032 gave long late nets wider wires (a setting of the router's repair), which changed no figure, and was dropped as well. A run of the same flow with the repair at high effort ended at -144.4 ps and was not kept.

Run 033 fixes the release stage's 80 registers at the floorplan at the west end of the bands beside the slice rows (``flow/rast_top/release_stage.tcl``), so that the rings follow them to the front end. The long wire is then on the stage's input from the queue reader, which has a whole cycle. The placement's worst slack went from -371.9 to -98.3 ps and its total from -24,704 to -1,158 ps, the loop left the list of misses, and the final layout meets setup by 22.6 ps at SS and hold by 7.6 ps at FF.

.. list-table:: Setup WNS at SS and hold WNS at FF of the flow's own timing, ps
   :header-rows: 1

   * - Run
     - Level
     - Placement
     - Clock tree
     - Global route
     - Detailed route
     - Final
   * - 022
     - slice
     - +10.4
     - -1.6
     - +8.5
     - +8.8
     - +0.6 / +7.1 (ECO margin 0), +10.9 / +4.3 (margin 10)
   * - 026
     - slice
     - -0.4
     - +2.5
     - +7.8
     - +10.0
     - +10.1 / +7.9
   * - 029
     - slice
     - +1.7
     - -5.9
     - +0.4
     - +1.1
     - +4.9 / +7.3
   * - 022
     - top
     - -214.9
     - -154.9
     - -122.7
     - -67.4
     - -82.4 / +5.6
   * - 023
     - top
     - -214.9
     - -51.3
     - -29.6
     - -0.7
     - +17.0 / +7.0
   * - 027
     - top
     - -218.6
     - -153.1
     - -65.3
     - -45.3
     - -22.1 / +7.8
   * - 028
     - top
     - -218.6
     - -132.8
     - -44.4
     - -44.4
     - -0.8 / +3.6
   * - 030
     - top
     - -371.9
     - -198.5
     - -202.3
     - -146.5
     - -146.4 / +7.5
   * - 031
     - top
     - -281.7
     - -72.4
     - -37.6
     - -138.5
     - -115.4 / -11.9 (setup at FF missed)
   * - 032
     - top
     - -371.9
     - -198.5
     - -202.3
     - -146.5
     - -146.4 / +7.5
   * - 033
     - top
     - -98.3
     - -11.3
     - +4.2
     - +13.2
     - +22.6 / +7.6

Run 033's global route ended with 246 congested edges on free tracks (run 020: 269), and the router's DRC count after the ECO is 0 at both levels. The floorplan check passes on both final layouts: the slice holds 30 groups (44.6 um^2, 0.94% of its other standard cells, every cell within 10.7 um of a group) and the top 84 groups (124.9 um^2, 1.01%, every cell outside the corridor within 34.0 um of a group, the 299 cells in the corridor within 89.2 um). The top's chains hold 48 to 1,188 flip-flops and the slice's 1,626 or 1,627.

Not checked here: the flow's timing is its own extraction. The sign-off figures of both levels are in the release run's record.

