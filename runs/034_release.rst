Run 034: release sign-off from a clean clone
============================================

Run 034 is ``make signoff`` in a fresh clone of commit ebe4b0e, placed beside the specification's limits as CI sees them, with an empty ``build/`` and 8 threads. It synthesizes both levels, lays them out to GDS with their ECO stages, writes the views, the register file port report and the hand-off set, runs the sign-off command on the slice and on the top with ``--release``, and then the own checks. It took 63 minutes and exited with 0. The excerpt is ``runs/signoff/release_ebe4b0e.txt``, the port report ``runs/signoff/prf_ports_034.txt``.

The clone rebuilt slice run 029 and top run 033: the final DEF and netlist of both levels equal those of the project's build byte for byte. The GDS files differ from the project's copies, which were written at other times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run 021
     - Slice, run 034
     - Top, run 021
     - Top, run 034
   * - Sign-off verdict
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS with ``--release``, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS with ``--release``, 30 checks
   * - ``lock``, ``goals``, ``record``
     - N/A, not configured, no row
     - pass, pass (7,246.8 um^2), pass
     - N/A, pass, pass
     - pass, pass (205,704 um^2), pass
   * - Setup WNS at SS, sign-off (ps)
     - +9.5
     - +12.0
     - +10.6
     - +13.4
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS at FF, sign-off (ps)
     - +7.0
     - +7.2
     - +7.2
     - +7.6
   * - Global route overflow
     - 0
     - 0
     - 269 edges, free tracks
     - 246 edges, free tracks
   * - Router DRC after the ECO
     - 0
     - 0
     - 0
     - 0
   * - Static IR drop at SS
     - 0.30%
     - 0.35% (VSS), 0.32% (VDD)
     - 0.93% (VDD), 0.81% (VSS)
     - 0.90% (VDD), 0.80% (VSS)
   * - Die and cell area (um^2)
     - 7,246.8 and 4,690.0
     - 7,246.8 and 4,776.1
     - 205,704 and 12,738.9
     - 205,704 and 12,507
   * - Cells, synthesized and final
     - 25,229 and 28,865
     - 25,229 and 29,916
     - 54,046 and 86,849
     - 54,046 and 86,373
   * - Flat timing, setup at SS and hold at FF (ps)
     -
     -
     - +7.1 and +6.0
     - +10.2 and +7.3, func and shift
   * - Insertion delay and skew, flat (ps)
     -
     -
     - 554.7 and 93.5
     - 562.8 and 96.9
   * - SLVT share, flat check
     - 12.7%
     - 12.2%
     - 19.9%
     - 14.6%
   * - Longest scan chain (flip-flops)
     - 1,627, listed as pending
     - 1,627
     - 1,188
     - 1,188
   * - Spare cells
     - none
     - 30 groups, 0.94%
     - none
     - 84 groups, 1.01%

``signoff/pending`` is empty. Every own check passed: the floorplan checks of both levels, the router's DRC count, the equivalence tool's proofs of both final netlists (the top through its synthesized netlist), the four-state check, the scan shift of all 4 slice chains and all 45 top chains, and the flat timing in func and shift at SS and FF. ``make handoff`` wrote the hand-off set, whose manifest names commit ebe4b0e as clean.

Not checked: the DRC deck ran on the windows that the sign-off command draws, 36 of the slice's 80 and 418 of the top's 2,088, not on the whole die. The SRAMs have typical-only timing and power views, so the figures that rest on them (the paths through the SRAMs at SS and FF, their power and its share of the IR drop) are estimates. Each mutant check passes with one survivor that no port shows, as before. The CI test (``.ci/run`` with an empty HOME) was run on commit efd6b43, which has the same flow, and exited with 0 in 35 minutes; commits after it change the floorplan check's spread limit, records and documents.
