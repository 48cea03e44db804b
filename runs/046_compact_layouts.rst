Run 046: layouts of the compact derivative
==========================================

Run 046 lays out the compact derivative's top from its plan (Barmouth-RAST specification, Compact derivative) on release 1.2's final slice, with release 1.2's top scripts where they serve and the derivative's own floorplan. Each try changed what the paths, the placement picture or the cell counts of the try before pointed at. The flow's figures are its stage reports (both corners in one session, placement estimates up to the tree, the router's extraction after routing); sign-off's are its ``slack`` check, run on its own (``--only slack``, own output folder).

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Stage
     - Flow setup / hold (ps)
     - Result
   * - 046a
     - the plan's floorplan, release 1.2's settings
     - placement
     - -233.2 (TNS -4,650.4) / +13.7 at SS, hold -11.0 at FF
     - 1,480 um^2 of queue cells placed in the front end and the west region, 770 um^2 in each strip; stopped at placement
   * - 046b
     - strip density cap 50% instead of 25%
     - placement
     - -119.6 (TNS -800.7) / -12.9 at FF
     - 549 um^2 of queue cells outside the strips; carried on
   * -
     -
     - clock tree
     - -40.8 (TNS -633.5) / +5.2 at FF
     - the slices' scan inputs from the west edge at -9 to -41 ps, on estimates
   * -
     -
     - global route
     - -2.2 (TNS -3.3) / -0.9 at FF
     - 331 gcell edges over the adjusted capacity, all with free tracks, as in release 1.2
   * -
     -
     - routed, ECO, final
     - +11.6 / +11.5
     - 0 router DRC violations; sign-off ``slack`` +23.9 / +7.0 ps; ``electrical`` refused seven delay cells' output slews and ``scan_in[44]``'s missing port buffer, and ``ir`` a feed point beyond the VSS straps
   * - 046c
     - the top's own chain inputs keep a port buffer after the stitch; the ECO buffers a delay cell whose routed output slew breaks 320 ps; feed points only on the strap under each pad
     - placement
     - -71.6 (TNS -1,686.5) / -12.8 at FF
     - the slices' scan inputs and the queue occupancy of slice 7 worst
   * -
     -
     - global route
     - -17.7 (TNS -69.9) / +4.3 at FF
     - the depth store's wait gate enable (``u_back.u_depth.u_wait_gate``) worst, then slice 3's release timers
   * -
     -
     - routed, ECO, final
     - +3.6 / +12.1
     - seven delay cells buffered in the ECO's second round; sign-off ``slack`` +13.3 / +8.3 ps, ``electrical`` passes (13 of 13)

046a
----

The first placement missed by 233 ps on a loop through ``u_back.g_queue[3].u_right.release_slot_index[3]``, whose hold multiplexer took the register's output through an inverter placed at x = 232 um in the front end column and back to the register at x = 543 um over the slice row channel, 800 ps of repeaters. The next worst paths were the queues' ``pressure``, ``read`` and pointer registers of slices 6 and 7, with slews up to 293 ps on nets that crossed the die. Counted by instance name, 1,480 um^2 of the queues' registers and gates stood outside the strips and 770 um^2 in each strip, where release 1.2's final placement (run 045's build) has 1,850 um^2 in each strip and 123 um^2 outside.

The strips of the derivative hold 7,380 um^2 of rows each against release 1.2's 24,333 um^2, because the macros are half as tall and there are twice as many of them. The global placer's density cap of 25% on the strips, release 1.2's setting, then leaves room for 1,845 um^2, about what the queue logic needs on average and less than it needs beside its macros, so the placer moved it out. The cap exists to keep the front end out of the strips and has no other use.

.. code-block:: text

   -233.2 u_back.g_queue[3].u_right.release_slot_index[3]$_DFFE_PP_/D
   -219.1 u_back.g_queue[6].u_left.pressure$_DFF_P_/D
   -168.0 u_back.g_queue[6].u_left.read$_DFF_P_/D
   -165.1 u_back.g_queue[7].u_left.pressure$_DFF_P_/D
   -112.3 u_back.g_queue[3].u_left.u_sram.u_macro_low/wd_in[4]

The same try found the release stage's 80 registers off their rows' site grid (``DPL-0006``): the script steps from the array's edge in whole sites, and the band's rows of the derivative start at a depth macro's halo, which is not a whole number of sites from the array. The registers now start from their row's own grid. Release 1.2's rows start on that grid, so its layout does not change.

046b
----

With the cap at 50% the placement's worst path is -119.6 ps, from ``u_back.row_tile_y[9]`` through the tile decode to ``u_back.g_queue[7].u_right.pressure``, across the array to its east end, against release 1.2's -98.3 ps at the same stage. After the tree the slices' scan inputs from the west edge (``u_slice_1``, ``u_slice_5``) read -9 to -41 ps on the placement estimates: the die is 68 um wider, and the ports' input budget counts from the mean arrival, whose estimate at this stage is a late strip register (626 ps against the slice pins' 350 ps). The repair at global route met them. The routed top has no router DRC violation, and the flow reads +11.6 ps of setup at SS and +11.5 ps of hold at FF after the ECO.

.. list-table::
   :header-rows: 1

   * - Clock group, estimates after the tree
     - Sinks
     - Mean arrival (ps)
   * - slice clock pins
     - 8
     - 398.5 (release 1.2: 365.3)
   * - west groups and gates
     - 9,260
     - 570.2 to 576.0
   * - strip groups and gates
     - 4,986
     - 608.8 to 624.7
   * - SRAM clock pins, behind their gates
     - 40
     - 607.6 (560.0 to 626.0)
   * - target, registers and SRAMs
     -
     - 572.3 and 562.3

The slice pins arrive 33 ps later than in release 1.2, one more trunk stage over a trunk 68 um longer. The clock trunk's first repeater would have stood on the middle macro of the second depth column and was placed at the nearest row end, at x = 69.9 um, so the trunk's first two repeaters are 106 um apart.

046c
----

Sign-off's ``electrical`` check refused 046b on three counts. Seven HB1xp67 delay cells that hold repair put on the queues' shared address and write enable nets, each of which drives two macros, had output slews of 320.9 to 362.9 ps against the kit's 320 ps. The flow's own extraction read them alike (320.4 to 366.6 ps), so the fault was the repair's, on global routes, and not the extraction's. The kit's larger delay cells have the same output stage (HB2xp67 to HB4xp67 read 367 to 371 ps on the same net, BUFx4f 68 ps), so the ECO now puts a BUFx2 behind such a cell, which only adds delay, in a further round that runs while any slew limit is broken (``ECO_DELAY_CELL_SLEW``, ``ECO_SLEW_BUFFER``). The timing-driven placement had also taken out the port buffer of ``scan_in[44]``, which then drove its chain head directly; the top's own chain inputs now get a kept port buffer once stitched (``KEEP_SCAN_PORT_BUFFERS``). Sign-off's ``ir`` check refused a VSS feed point at y = 275.333 um, since the top row of VSS pads, at y = 270 um, reaches past the straps' end at the core's 274.32 um; the hook now writes only points that lie on the strap under a pad, 460 VSS points instead of 483.

The kept port buffers moved the placement (-71.6 ps, against -119.6 ps in 046b), and global route left the depth store's wait gate enable at -17.7 ps. The ECO met it, and its second round buffered the seven delay cells, after which the third read +3.7 ps of setup and +12.0 ps of hold. Sign-off reads +13.3 ps of setup and +8.3 ps of hold, and ``electrical`` passes.

Sign-off of 046c
----------------

Run 046c's layout was signed off whole (``signoff run signoff/rast_top_compact.toml --record``, 5 jobs, 55 minutes) in a build of its own, where release 1.2's slice was built and signed off first (SIGNOFF PASS, 27 checks), so that the ``levels`` check finds the slice's own run on the same GDS. The clone stood outside the project's folder, so ``lock`` had nothing to compare and reads N/A, and the run was not made with ``--release``. The excerpt is ``runs/signoff/compact_046c.txt``, and the run wrote the derivative's rows of ``runs/signoff.csv``.

::

    SIGNOFF PASS rast_top_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: power_mw=248.22 setup_slack_ns=0.013332 hold_slack_ns=0.008288 die_area_um2=177323 cell_area_um2=11611.8
             wire_length_um=1.57064e+06 synth_cells=54230 ir_drop_pct=1.4837

The first whole sign-off, on 046b with the first memory models (61 minutes), had failed ``design``, ``gatesim``, ``electrical``, ``ir``, ``levels`` and ``record``. ``electrical`` and ``ir`` led to 046c (above). ``design`` refused the clock check, which a checker bound into ``rast_top`` and the macros had made (``bench/inside``), so the check moved into the derivative's two memory models. ``gatesim`` failed every run from its third random start on both netlists: two queue reads logged at time 0, where a random start gives some gated clock nets a rising edge, stood on no edge of the bench's history; the half-width model now makes no entry for a read at time 0 (Barmouth-RAST testbench, Compact derivative). ``levels`` and ``record`` failed for want of the slice's own run in that build and of the derivative's rows in ``runs/signoff.csv``. Without the slices' own figures, which ``levels`` refused, that run's power read 195.83 mW.

Own checks of 046c
------------------

``make compact-checks compact-unit`` on the same build passed every check: the source diff (4 files), the floorplan check with the 40 macros where the plan puts them and the outline of 641.358 x 276.480 um, 177,323 um^2 and 2.320:1, the feed points (504 VDD, 460 VSS), the router's DRC count (none), the equivalence tool's proof of the final netlist against the derivative's RTL through the synthesized netlist, the scan shift through 45 chains with ``+macro_clock_off``, the four-state check, the flat timing (below) and the wrapper unit test (120,000 cycles). The derivative's floorplan check first failed its chain item on the new build, because the slice's own check log it reads did not exist there yet; the derivative's check now runs the slice's check into a log of its own. The scan shift first failed on a comment that cut its script's line continuation, which also lost release 1.2's include folder; the comment now stands above the command.

.. list-table::
   :header-rows: 1

   * - Flat timing (``make compact-flat-timing``)
     - 046c
   * - setup at SS, func / shift
     - +10.2 / +3,404.5 ps
   * - hold at FF, func / shift
     - +4.1 / +4.1 ps
   * - clock insertion at SS, latest / mean / earliest
     - 587.0 / 539.6 / 520.6 ps over 66,334 pins (40 SRAMs)
   * - skew at SS
     - 66.4 ps
   * - SLVT, top / slice
     - 18.4% / 12.2%

Correlation of 046c
-------------------

``make compact-correlation`` against the sign-off's ``slack`` of 046c (the run of the ``electrical`` fix, on the same layout), with the session that reads the parasitics before the constraints, as release 1.3's target is judged. Two classes miss 3 ps, both with the flow pessimistic: slice pins in hold at FF by 31.3 ps (8 ends) and the other class in setup at SS by 5.7 ps (5 ends). Every other class is within 2.1 ps. The pattern is release 1.3's.

Release 1.2 and the grade beside the derivative
-----------------------------------------------

A clean clone of 9ec1637, after the shared scripts' changes of the derivative's first layouts (the clock hooks, the grid's SRAM straps, the release stage's site grid, the derivative's make variables), rebuilt release 1.1's top, the ECO top and the grade of both levels from an empty build (``make eco-layout grade-top``). ``make release-1.2-check`` found all 12 of release 1.2's files equal to run 040's digests and ``make release-1.3-check`` all 8 of the grade's equal to run 045's. The later shared changes (the scan input buffers, the ECO's delay cell buffers and its slew round, the feed points on their straps and the scan shift's plusargs) act only where a derivative's setting asks or a point lies off its strap, and CI's clean build of d5d5542, which holds all of them, again found release 1.2's 12 and the grade's 8 final files equal to their digests (below).

The digest script was seen to fail on bad inputs with its new ``--levels``: the grade's list checked without them fails all 20 of its entries and expected files (``0 of 12 files equal, 20 failed``), and the grade's build with one line added to the top's netlist fails that file alone (``7 of 8 files equal, 1 failed``).

CI
--

``.ci/run`` ran alone on the machine, with an empty HOME, in a clean clone of d5d5542 and an empty build folder, and passed in 2,850 s (47.5 minutes), under the 60-minute aim. After the patched sources, release 1.2's slice views and the derivative's sources, three chains ran side by side: release 1.1 and 1.2 (the longest), the grade and then the derivative's layout (the grade's part ended after about 19 minutes and the derivative's about 11 minutes later), and the derivative's source diff, unit test and bench.

.. list-table::
   :header-rows: 1

   * - Chain
     - Result
   * - release 1.1 and 1.2
     - every target passed, ``make release-1.2-check`` 12 of 12 files equal
   * - grade
     - layout checks, router DRC, floorplan checks, equivalence, ``make release-1.3-check`` 8 of 8 files equal
   * - derivative's layout
     - sign-off ``placement``, ``macros``, ``grid`` and ``slack`` (+13.3 / +8.3 ps, as in run 046c), router DRC, floorplan check with the 40 macros where planned, feed points, equivalence
   * - derivative's function
     - source diff, unit test, sign-off ``lock``, ``design`` and ``bench`` (16 of 16)
   * - after them
     - ``make dropin-check``: 0 of 4 items failed at the slice and 0 of 8 at the top

The derivative's layout in CI gave the same sign-off slack and floorplan figures as run 046c, built at the same thread counts.
