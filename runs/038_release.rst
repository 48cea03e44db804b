Run 038: release 1.1 sign-off from a clean clone
================================================

Run 038 is ``make signoff`` in a fresh clone of commit 600e1e3, placed beside the specification's limits as CI sees them,
with an empty ``build/`` and 8 threads. It synthesizes both levels, lays them out to GDS with their ECO stages, writes the
views, the register file port report and the hand-off set, runs the sign-off command on the slice and on the top with
``--release``, and then the own checks. It took 66 minutes and exited with 0. The excerpt ``runs/signoff/release_038.txt``
was written from its log by ``runs/excerpt.py``; the port report is ``runs/signoff/prf_ports_038.txt``; the hold record
of its final top, made afterwards by ``make top-hold-record`` on the clone's build, is
``runs/hold/release_1.1_final_FF.txt``. Release 1.1 is commit 600e1e3; the commit that declares it adds only documents
and run records.

Against release 1.0 (run 036, commit 3cef64d), the commits change the top's hold repair (``tools/layout_settings.tcl``),
its ECO stage (``flow/rast_top/eco.tcl``, ``flow/rast_top/config.mk``), add the hold record script and its target, add a
power goal to the top's sign-off configuration, and renew the top's figures in ``runs/signoff.csv`` from the layout of
run 037d (``runs/037_hold_record.rst``). The RTL, the testbench, the constraints, the floorplan and every slice input are
unchanged. ``signoff lock`` passed before the work began with the locked testbench, and no locked file changed.

The clone rebuilt the layouts of run 037d: the final DEF, netlist and SPEF of the top equal those of the project's build
byte for byte. The slice's final DEF equals release 1.0's byte for byte, and so do its LEF, Liberty models, netlist, SPEF
and port report in the hand-off set; its GDS differs only in the dates of its library and structure records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run 036
     - Slice, run 038
     - Top, run 036
     - Top, run 038
   * - Sign-off verdict with ``--release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``lock``, ``goals``, ``record``
     - pass, pass (7,246.8 um^2), pass
     - pass, pass (7,246.8 um^2), pass
     - pass, pass (205,704 um^2), pass
     - pass, pass (205,704 um^2 and 287.09 mW, at most 287.45), pass
   * - Setup WNS at SS, sign-off (ps)
     - +12.0
     - +12.0
     - +13.4
     - +4.1
   * - Hold WNS at FF, sign-off (ps)
     - +7.2
     - +7.2
     - +7.6
     - +4.0
   * - Static IR drop at SS
     - 0.35% (VSS), 0.32% (VDD)
     - 0.35% (VSS), 0.32% (VDD)
     - 1.67% (VDD), 1.41% (VSS)
     - 1.67% (VDD), 1.41% (VSS)
   * - Power at SS (mW)
     - 6.48
     - 6.48
     - 287.45
     - 287.09
   * - Die and cell area (um^2)
     - 7,246.8 and 4,776.1
     - 7,246.8 and 4,776.1
     - 205,704 and 12,507
     - 205,704 and 11,678
   * - Final standard cells, hold cells (``make top-hold-record``)
     - 29,916
     - 29,916
     - 86,373, 16,682
     - 75,238, 6,388
   * - Flat timing, setup at SS and hold at FF (ps)
     -
     -
     - +10.2 and +7.3, func and shift
     - +8.5 and +7.3, func and shift
   * - Clock insertion, earliest, mean and latest (ps), flat
     -
     -
     - SS 465.9, 517.3, 562.8; TT 358.3, 396.5, 430.4; FF 296.6, 331.1, 361.7
     - SS 464.5, 520.6, 567.1; TT 356.9, 399.5, 434.2; FF 295.3, 333.9, 363.5
   * - Mean arrival of the port budgets, ``clk`` and ``hclk`` (ps), sign-off ``clocks``
     -
     -
     - SS 488.0 and 71.0, TT 375.7 and 51.1, FF 313.7 and 40.7
     - SS 490.4 and 71.5, TT 377.9 and 51.4, FF 315.9 and 41.0
   * - Skew and SLVT share, flat
     - 12.2% SLVT
     - 12.2% SLVT
     - 96.9 ps, 14.6% SLVT
     - 102.6 ps, 16.0% SLVT

Release 1.1's bounds: hold cells in the final top at most 8,000 (6,388), final top cells at most 76,000 (75,238), the
top's power at SS on the workload no higher than 287.45 mW (287.09 mW, and sign-off's ``goals`` check holds it). The
top's 287.09 mW is 123.24 mW of its own instances by Liberty (97.08 mW of that the SRAMs' Liberty power, from sign-off's
per-instance table; 12.21 mW clock network; 9.59 mW flip-flops), 51.85 mW of the eight slices at 6.48 mW each, and
112 mW of the specification's per-macro SRAM figures that sign-off adds on top of the SRAMs' Liberty power: the SRAMs
count twice. The hold cells draw 0.15 mW (release 1.0: 0.62 mW) and the rebuffers 1.55 mW (1.54 mW).

``signoff/pending`` is empty. Every own check passed: the floorplan checks of both levels, the check of the feed point
list against the floorplan, the router's DRC count, the equivalence tool's proofs of both final netlists (the top through
its synthesized netlist), the four-state check, the scan shift of all 4 slice chains and all 45 top chains, and the flat
timing in func and shift at SS and FF with the clock arrival at SS, TT and FF. ``make handoff`` wrote the hand-off set,
whose manifest names commit 600e1e3 as clean.

Not checked: the DRC deck ran on the windows that the sign-off command draws, 36 of the slice's 80 and 418 of the top's
2,088, not on the whole die. The kit has no LVS deck and no antenna rules. The SRAMs have typical-only timing and power
views, so the figures that rest on them (the paths through the SRAMs at SS and FF, their clock arrival, their power and
its share of the IR drop) are estimates. Each mutant check passes with one survivor that no port shows, as before.
Sign-off's ``rtl`` check rests 2 of 52,254 compare points on 20,000 random cycles (``u_front.u_tile_test.first_pass[0]``
and ``[1]``). The top's setup margin at sign-off is thinner than release 1.0's (+4.1 against +13.4 ps), on a port path
that carries a delay cell for hold.

The CI test (``.ci/run`` with an empty HOME, in a clean clone of commit 600e1e3 with no lock beside it) exited with 0 in
31 minutes (1,858 s); the commits after 600e1e3 change documents and run records only.
