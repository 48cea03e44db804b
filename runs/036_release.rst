Run 036: release 1.0 sign-off from a clean clone
================================================

Run 036 is ``make signoff`` in a fresh clone of commit 3cef64d, placed beside the specification's limits as CI sees them, with an empty ``build/`` and 8 threads. It synthesizes both levels, lays them out to GDS with their ECO stages, writes the views, the register file port report and the hand-off set, runs the sign-off command on the slice and on the top with ``--release``, and then the own checks. It took 72 minutes and exited with 0. The excerpt ``runs/signoff/release_036.txt`` was written from its log by ``runs/excerpt.py``; the port report is ``runs/signoff/prf_ports_036.txt``. Release 1.0 is commit 3cef64d; the commit that declares it adds only documents and run records.

Run 035 was the same command in a clean clone of commit 051742a, which differs from 3cef64d only in the excerpt script (which reads a run's files after it ends) and in documents: the flow notes, the flat timing record and the tool notes. It passed in the same way, in 65 minutes, with the same figures. The excerpt script was then extended to quote the flow's final timing lines and each level's drop per net, and the run was repeated on the final commit as run 036, so that the released commit is the one that was run.

Against run 034, the commits before the runs change no layout input: they add the pin summaries to the hand-off set, feed the top's sign-off ``ir`` check at the assumed bumps (``signoff/rast_top.sources.toml`` and its check), add the clock arrival at TT and FF to the flat timing check, and add the excerpt script. The clone rebuilt the layouts of slice run 029 and top run 033: the final DEF, netlist and SPEF of both levels equal those of the project's build byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run 034
     - Slice, run 036
     - Top, run 034
     - Top, run 036
   * - Sign-off verdict with ``--release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``lock``, ``goals``, ``record``
     - pass, pass (7,246.8 um^2), pass
     - pass, pass (7,246.8 um^2), pass
     - pass, pass (205,704 um^2), pass
     - pass, pass (205,704 um^2), pass
   * - Setup WNS at SS, sign-off (ps)
     - +12.0
     - +12.0
     - +13.4
     - +13.4
   * - Hold WNS at FF, sign-off (ps)
     - +7.2
     - +7.2
     - +7.6
     - +7.6
   * - Static IR drop at SS
     - 0.35% (VSS), 0.32% (VDD)
     - 0.35% (VSS), 0.32% (VDD)
     - 0.90% (VDD), 0.80% (VSS), each net fed over its whole M9 straps
     - 1.67% (VDD), 1.41% (VSS), fed at the 567 bump points of each net
   * - Power at SS (mW)
     - 6.48
     - 6.48
     - 287.45
     - 287.45
   * - Die and cell area (um^2)
     - 7,246.8 and 4,776.1
     - 7,246.8 and 4,776.1
     - 205,704 and 12,507
     - 205,704 and 12,507
   * - Flat timing, setup at SS and hold at FF (ps)
     -
     -
     - +10.2 and +7.3, func and shift
     - +10.2 and +7.3, func and shift
   * - Clock insertion, earliest, mean and latest (ps), flat
     -
     -
     - SS 465.9, 517.3, 562.8
     - SS 465.9, 517.3, 562.8; TT 358.3, 396.5, 430.4; FF 296.6, 331.1, 361.7
   * - Mean arrival of the port budgets, ``clk`` and ``hclk`` (ps), sign-off ``clocks``
     -
     -
     - SS 488.0 and 71.0, TT 375.7 and 51.1, FF 313.7 and 40.7 (read from its report)
     - SS 488.0 and 71.0, TT 375.7 and 51.1, FF 313.7 and 40.7
   * - Skew and SLVT share, flat
     - 12.2% SLVT
     - 12.2% SLVT
     - 96.9 ps, 14.6% SLVT
     - 96.9 ps, 14.6% SLVT

``signoff/pending`` is empty. Every own check passed: the floorplan checks of both levels, the check of the feed point list against the floorplan, the router's DRC count, the equivalence tool's proofs of both final netlists (the top through its synthesized netlist), the four-state check, the scan shift of all 4 slice chains and all 45 top chains, and the flat timing in func and shift at SS and FF with the clock arrival at SS, TT and FF. ``make handoff`` wrote the hand-off set, whose manifest names commit 3cef64d as clean.

Not checked: the DRC deck ran on the windows that the sign-off command draws, 36 of the slice's 80 and 418 of the top's 2,088, not on the whole die. The kit has no LVS deck and no antenna rules. The SRAMs have typical-only timing and power views, so the figures that rest on them (the paths through the SRAMs at SS and FF, their clock arrival, their power and its share of the IR drop) are estimates. Each mutant check passes with one survivor that no port shows, as before. The CI test (``.ci/run`` with an empty HOME, in a clean clone) ran on commit 051742a and exited with 0 in 34 minutes (2,041 s); the commits after it change the excerpt script, the tool notes and documents.
