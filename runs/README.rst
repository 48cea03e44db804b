Runs
====

Each row is one run of the flow that decided something. Slack figures are at the SS corner with OCV and uncertainty in; hold at FF. Overflow is the global router's, DRC the detailed router's violation count. The records beside this file give the paths, the diagnosis and the fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um^2)
     - Record
   * - 001
     - slice
     - 7cfb015 with ``PRF_ENTRIES`` 12 and 16
     - synthesis
     - -25.5 (16 entries, estimate)
     - -451
     -
     -
     -
     - 25,525
     - 3,808
     - ``001_slice_sizing.rst``
   * - 002
     - slice
     - 620964f
     - clock tree
     - +10.8
     - 0
     - +5.5
     -
     -
     - 28,706
     - 4,561
     - ``002_slice_lvt_base.rst``
   * - 003
     - slice
     - 620964f
     - final, views
     - +6.5
     - 0
     - +8.0
     - 0
     - 0
     - 28,967
     - 4,727
     - ``003_slice_routed.rst``
   * - 004
     - slice
     - c6f71ae
     - final after ECO, views
     - +11.2
     - 0
     - +7.2
     - 0
     - 0
     - 28,865
     - 4,717
     - ``004_slice_pin_order.rst``
   * - 005
     - top
     - 128000b with the RTL of the working tree
     - global route
     - -145.0 (-163.2 at the clock tree)
     - -34,699
     - -19.9
     - 1,673 edges
     -
     - 104,096
     -
     - ``005_top_first_layout.rst``
   * - 006
     - top
     - 3b9f529
     - clock tree
     - -157.3 (-321.9 at placement)
     - -37,564
     - -0.7
     -
     -
     - 81,983
     -
     - ``006_top_staged_buses.rst``
   * - 007
     - top
     - c5a049e
     - detailed route (8 violations), stopped
     - -107.1 at global route (-63.6 at the clock tree)
     - -16,692
     - +4.1
     - 500 edges
     - 8
     - 108,990
     -
     - ``007_top_registered_allocation.rst``
   * - 008
     - top
     - 633077c
     - final, GDS
     - -1.4 (sign-off -18.5)
     - -12
     - +7.3 (sign-off +7.25)
     - 208 edges, free tracks
     - 0
     - 85,782
     -
     - ``008_top_routed.rst``
   * - 009
     - top
     - b8cb4ab
     - final, GDS
     - +6.8 (sign-off -15.3)
     - 0
     - +5.6 (sign-off +7.25)
     - 208 edges, free tracks
     - 0
     - 84,990
     -
     - ``008_top_routed.rst``
   * - 010 to 016
     - top
     - 68e54a6 to d23ad4c
     - final, GDS; whole sign-off of 013
     - +6.8 to +23.9
     - 0
     - +5.6 to +7.9
     - about 200 edges, free tracks
     - 0
     - 82,359 to 86,586
     -
     - ``010_top_signoff_repairs.rst``
   * - 017
     - top
     - 5a9c988
     - final, GDS
     - +21.5
     - 0
     - +7.5
     - 383 edges, free tracks
     - 0
     - 85,775
     -
     - ``010_top_signoff_repairs.rst``
   * - 018, 019
     - top
     - b85e242, b1fa7d0
     - final, GDS; whole sign-off of 019
     - -3.0 (sign-off +4.2)
     - -3
     - +7.2 (sign-off +7.2)
     - 269 edges, free tracks
     - 0
     - 86,631
     -
     - ``010_top_signoff_repairs.rst``
   * - 020
     - top
     - 286048b
     - final, GDS; whole sign-off, SIGNOFF PASS
     - +6.9 (sign-off +10.6)
     - 0
     - +7.2 (sign-off +7.2)
     - 269 edges, free tracks
     - 0
     - 86,849
     -
     - ``020_top_useful_skew.rst``
   * - 021
     - both
     - 0b5a2fc
     - ``make signoff`` from a clean checkout; SIGNOFF PASS at both levels
     - slice +11.2, top +6.9 (sign-off +9.5 and +10.6)
     - 0
     - slice +7.2, top +7.2 (sign-off +7.0 and +7.2)
     - as run 020
     - 0
     - 28,865 and 86,849
     -
     - ``021_release_rehearsal.rst``
   * - 022 to 028
     - both
     - working trees from a3e343c to ae45e0e
     - final, GDS; whole sign-off of slice 024 and top 025
     - slice +0.6 to +10.9, top -82.4 to +17.0
     - top to -2,087
     - slice +4.3 to +7.9, top +3.6 to +7.8
     - 235 to 289 edges, free tracks
     - 0
     -
     -
     - ``022_spare_cells.rst``
   * - 029
     - slice
     - 090fb23
     - final, views; whole sign-off with ``--record``, SIGNOFF PASS
     - +4.9 (sign-off +12.0)
     - 0
     - +7.3 (sign-off +7.2)
     - 0
     - 0
     - 29,916
     - 7,246.8 die, 4,776.1 cells
     - ``022_spare_cells.rst``
   * - 030 to 032
     - top
     - ae45e0e and working trees
     - final, GDS
     - -146.4 to -115.4
     - to -1,849
     - -11.9 to +7.5
     - up to 1,170 edges (run 031)
     -
     -
     -
     - ``022_spare_cells.rst``
   * - 033
     - top
     - 2a5eab6
     - final, GDS, views
     - +22.6
     - 0
     - +7.6
     - 246 edges, free tracks
     - 0
     - 86,373
     -
     - ``022_spare_cells.rst``
   * - 034
     - both
     - ebe4b0e
     - ``make signoff`` from a clean clone beside the limits; SIGNOFF PASS at both levels with ``--release``
     - slice +4.9, top +22.6 (sign-off +12.0 and +13.4)
     - 0
     - slice +7.3, top +7.6 (sign-off +7.2 and +7.6)
     - slice 0, top 246 edges, free tracks
     - 0
     - 29,916 and 86,373
     - slice 7,246.8 die, 4,776.1 cells; top 205,704 die, 12,507 cells
     - ``034_release.rst``
   * - 035
     - both
     - 051742a
     - ``make signoff`` from a clean clone beside the limits, the top's ``ir`` fed at the bumps; SIGNOFF PASS at both levels with ``--release``, repeated as run 036 after the excerpt script changed
     - as run 036
     - 0
     - as run 036
     - as run 036
     - 0
     - 29,916 and 86,373
     - as run 036
     - ``036_release.rst``
   * - 036
     - both
     - 3cef64d
     - release 1.0: ``make signoff`` from a clean clone beside the limits; SIGNOFF PASS at both levels with ``--release``, the top's ``ir`` fed at the bumps
     - slice +4.9, top +22.6 (sign-off +12.0 and +13.4)
     - 0
     - slice +7.3, top +7.6 (sign-off +7.2 and +7.6)
     - slice 0, top 246 edges, free tracks
     - 0
     - 29,916 and 86,373
     - slice 7,246.8 die, 4,776.1 cells; top 205,704 die, 12,507 cells
     - ``036_release.rst``
   * - 037
     - top
     - 3cef64d, with the hold settings of commits 552b074 to 5b09ce9 (a to d)
     - record of release 1.0's hold cells (``make top-hold-record``); then final, four layouts: a, hold to the margin and the delay cells freed for the whole flow (to global route); b, the delay cells for hold alone; c, ECO rounds; d, an ECO hold margin of 12 ps
     - a -27.1 at GR; b, c, d -6.2 at GR; final b +20.0, c +20.0, d +19.9 (sign-off +4.1)
     - 0
     - b -3.5, c +4.8 (sign-off -2.0), d +11.9 (sign-off +4.0)
     - 284 edges, free tracks
     - 0
     - a 73,790 at GR; b 74,000; c 74,009; d 75,238
     -
     - ``037_hold_record.rst``
   * - 038
     - both
     - 600e1e3
     - release 1.1: ``make signoff`` from a clean clone beside the limits; SIGNOFF PASS at both levels with ``--release``, the top's power goal met
     - slice +4.9, top +19.9 (sign-off +12.0 and +4.1)
     - 0
     - slice +7.3, top +11.9 (sign-off +7.2 and +4.0)
     - slice 0, top 284 edges, free tracks
     - 0
     - 29,916 and 75,238 (6,388 hold cells)
     - slice 7,246.8 die, 4,776.1 cells; top 205,704 die, 11,678 cells
     - ``038_release.rst``
   * - 039
     - top (ECO)
     - 2b363da to 92bd142
     - release 1.2: metal-only change of release 1.1's final top on three spares; tries on M2 to M7, M2 to M4 and M2 and M3 (kept); sign-off of the ECO top, SIGNOFF PASS without ``--release`` and recorded
     - flow +19.9 (sign-off +4.1), the same paths as release 1.1
     - 0
     - flow +11.9 (sign-off +4.0)
     - none, incremental route of 10 nets
     - 0
     - 75,238, none added, removed, moved or resized
     - 205,704 die, 11,678 cells
     - ``039_eco_layout.rst``
   * - 040
     - both and ECO top
     - 92bd142
     - release 1.2: ``make signoff`` from a clean clone beside the limits; SIGNOFF PASS with ``--release`` on the slice, release 1.1's top and the ECO top, the ECO's goals met
     - slice +4.9, top +19.9 (sign-off +12.0, +4.1 and +4.1)
     - 0
     - slice +7.3, top +11.9 (sign-off +7.2, +4.0 and +4.0)
     - as run 038; ECO incremental
     - 0
     - 29,916 and 75,238 (ECO: 0 added, 10 nets rerouted)
     - slice 7,246.8 die, 4,776.1 cells; top 205,704 die, 11,678 cells
     - ``040_release.rst``
   * - 041
     - both
     - 92bd142 (run 040's build)
     - correlation of the flow's final timing with sign-off's ``slack``, endpoint by endpoint
     - top's worst port path: flow +17.9, sign-off +4.1
     -
     -
     -
     -
     -
     -
     - ``041_correlation.rst``
   * - 042a
     - both, 1.50 GHz grade
     - 536c3d9 with the grade's first constraints and settings, uncommitted
     - final; ``slack`` alone
     - slice +10.1, top +0.7 (sign-off +9.7, +8.3)
     - 0
     - slice +8.5, top +11.9 (sign-off +8.4, +0.8)
     -
     - 0
     - 29,417 and 76,125
     - slice die 7,299.7 (outline from the cell area)
     - ``042_grade_layouts.rst``
   * - 042b
     - top, 1.50 GHz grade
     - 042a with one-corner port references in the ECO, uncommitted
     - final; ``slack`` alone
     - +0.6 (sign-off +8.1)
     - 0
     - +12.0 (sign-off +3.9)
     -
     - 0
     - 76,185
     -
     - ``042_grade_layouts.rst``
   * - 042d
     - both, 1.50 GHz grade
     - a683f72 without the second skew round
     - final; slice signed off, top ``slack`` alone
     - slice +10.0, top -6.5 (sign-off +14.9, -4.2)
     - 0
     - slice +7.1, top +12.0 (sign-off +7.1, +5.8)
     -
     - 0
     - 29,492 and 76,214
     - slice die 7,246.8
     - ``042_grade_layouts.rst``
   * - 042e
     - top, 1.50 GHz grade
     - a683f72
     - final; ``slack`` alone, then a full sign-off run with ``--record``
     - -3.0 (sign-off +9.4)
     - 0
     - +12.0 (sign-off +5.5)
     -
     - 0
     - 76,217
     - top die 205,704
     - ``042_grade_layouts.rst``
   * - 043
     - both, and both of the grade
     - 0315f14
     - release 1.3: ``make signoff`` from a clean clone; SIGNOFF PASS with ``--release`` on four levels, the ECO top's sign-off killed for want of memory (exit 2); 043b: the ECO top's sign-off alone in the same clone, SIGNOFF PASS
     - grade: slice +14.9, top +9.4 (sign-off); release 1.2 as run 040
     - 0
     - grade: slice +7.1, top +5.5 (sign-off); release 1.2 as run 040
     -
     - 0
     - grade: 29,492 and 76,217
     - grade: slice 7,246.8 die, 4,761.5 cells; top 205,704 die, 11,666 cells
     - ``043_release.rst``
   * - 045
     - both, and both of the grade
     - 8eb3608
     - release 1.3: ``make signoff`` from a clean clone, exit 0 in 158.5 minutes; SIGNOFF PASS with ``--release`` on all five levels, every own check passing, release 1.2's 12 final files equal to run 040's digests
     - grade: slice +14.9, top +9.4 (sign-off); release 1.2 as run 040
     - 0
     - grade: slice +7.1, top +5.5 (sign-off); release 1.2 as run 040
     -
     - 0
     - grade: 29,492 and 76,217
     - grade: slice 7,246.8 die, 4,761.5 cells; top 205,704 die, 11,666 cells
     - ``045_release.rst``
   * - 046
     - derivative's top
     - 9ec1637 (046b), 468de30 (046c); sign-off inputs of 5b1b867
     - 046a placement; 046b and 046c final, whole sign-off of each
     - 046b: +23.9 (sign-off), 046c: +13.3 (sign-off), +10.2 flat
     - 0
     - 046b: +7.0, 046c: +8.3 (sign-off), +4.1 flat
     - 331 gcell edges over the adjusted capacity, all with free tracks (046b)
     - 0
     - 046c: 54,230 synthesized, 74,779 final
     - die 177,323; cells 11,611.8
     - ``046_compact_layouts.rst``
   * - 047
     - every level
     - 4fbd742
     - ``make signoff`` from a clean clone, stopped: both slices SIGNOFF PASS with ``--release``, then the kernel ended release 1.1's top sign-off for memory while CI ran beside it
     - slices as run 040 and 045
     -
     -
     -
     -
     -
     -
     - ``048_release.rst``
   * - 048
     - every level, the grade's two and the derivative's top
     - 668c8af
     - release 1.4: ``make signoff`` from a clean clone, exit 0 in 196.3 minutes; SIGNOFF PASS with ``--release`` on all six levels, every own check passing, release 1.2's 12 and the grade's 8 final files equal to their digests
     - derivative: +13.3 (sign-off), +10.2 flat; the others as runs 040 and 045
     - 0
     - derivative: +8.3 (sign-off), +4.1 flat
     -
     - 0
     - derivative: 54,230 synthesized, 74,779 final
     - derivative: die 177,323; cells 11,611.8
     - ``048_release.rst``
   * - 049
     - top: release 1.5's metal change of release 1.2's, the grade's and the derivative's tops
     - b1cdd9b
     - metal change, sign-off with ``--record``, own checks
     - +4.1, +9.4, +13.3 (sign-off); flat +8.5, +9.4, +10.2
     - 0
     - +4.0, +5.5, +8.3 (sign-off); flat +7.3, +0.2, +4.1
     -
     - 0
     - as the start of each: 0 cells added, removed, moved or resized; 4 nets rerouted
     - as the start of each
     - ``049_release_1.5.rst``
   * - 050
     - both slices and release 1.5's three tops
     - eeeb302
     - ``make signoff`` from a clean clone, exit 2 after 265.8 minutes: the 1.45 GHz top's sign-off was ended by the kernel's out-of-memory killer beside the grade's; both slices, the grade's and the derivative's tops SIGNOFF PASS with ``--release``, every own check passing, both digest lists equal; run 050b signed off the 1.45 GHz top again in the same clone
     - as run 049
     - 0
     - as run 049
     -
     - 0
     - as run 049
     - as run 049
     - ``050_release.rst``
   * - 051
     - both slices and release 1.5's three tops
     - 588b4bf
     - ``make signoff`` from a clean clone, exit 0 after 251.7 minutes, the tops signed off one at a time: both slices and the three tops SIGNOFF PASS with ``--release``, every own check passing, both digest lists equal; release 1.5
     - as run 049
     - 0
     - as run 049
     -
     - 0
     - as run 049
     - as run 049
     - ``051_release.rst``
