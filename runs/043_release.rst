Run 043: release 1.3 sign-off from a clean clone
================================================

Run 043 is ``make signoff`` in a fresh clone of commit 0315f14, beside the specification's limits, with an empty ``build/``, layouts at 8 threads and the sign-off runs at 5 threads each. It rebuilt release 1.2 as run 040 did (the slice, release 1.1's top, the ECO top, their views and hand-off set), then the 1.50 GHz grade of both levels with its views and hand-off set, ran the sign-off command with ``--release`` on the two slices side by side and then on the three tops side by side, and then the own checks of release 1.2 and of the grade. It took 127 minutes and exited with 2: the kernel's out-of-memory killer ended the ECO top's sign-off 3 minutes after it started, at 8.5 GB, while the three top sign-offs and their sessions held the machine's 47 GB. Every other step passed. The ECO top's sign-off was then run alone in the same clone, from the same build (run 043b), and passed.

``make signoff`` has since run release 1.1's top and the grade's side by side and the ECO top's after them (commit 8643655). Run 044, ``make signoff`` in a fresh clone of 8643655, was started beside run 043b; its two slices passed (SIGNOFF PASS, 28 checks each), and it was stopped by hand during its tops' sign-off, since it could not end before the work had to land and it put run 043b at risk of the same memory shortage. Release 1.3 is not declared on run 043. Run 045 (``045_release.rst``), ``make signoff`` of 8eb3608 in a clean clone, later passed whole, and release 1.3 is that commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with ``--release``
     - Setup at SS / hold at FF (ps)
     - Other figures
   * - release 1.2's slice
     - SIGNOFF PASS, 28 checks
     - +12.0 / +7.2
     - as run 040
   * - release 1.1's top
     - SIGNOFF PASS, 30 checks
     - +4.1 / +4.0
     - as run 040
   * - release 1.2's ECO top
     - killed in run 043; SIGNOFF PASS, 31 checks, in run 043b
     - +4.1 / +4.0
     - as run 040
   * - grade's slice
     - SIGNOFF PASS, 28 checks
     - +14.9 / +7.1
     - 6.55 mW, IR 0.34%, 178,466 um of wire, 255.9 pixel tests a cycle
   * - grade's top
     - SIGNOFF PASS, 30 checks
     - +9.4 / +5.5
     - 291.76 mW (goal 297.36), IR 1.70% VDD and 1.43% VSS, 255.8 pixel tests a cycle, port registers within 25.0 ps of the mean (486.0 ps at SS)

``lock``, ``goals`` and ``record`` passed on every level that they apply to, and ``signoff/pending`` is empty. The grade's figures equal those of its ``--record`` runs (commit 0315f14), since the clone rebuilt the same layouts.

Own checks, all passed: release 1.2's as in run 040 (floorplan, feed points, router DRC, equivalence, four-state, scan shift, flat timing, the cone and the ECO's checks, the endpoint comparison); ``make release-1.2-check`` found all 12 of release 1.2's final files equal to the digests of run 040's build, the GDS with their dates masked; the grade's floorplan checks of both levels and its feed points, router DRC (0 on both levels), the equivalence tool's proof of both final netlists against the patched RTL through the synthesized netlists, scan shift through 4 and 45 chains, four-state, flat timing (setup +9.4 ps at SS, hold +0.2 ps at FF in both modes, insertion 555.3 ps, skew 81.6 ps, SLVT 23.0% and 11.7%), and the drop-in comparison (0 of 4 slice items and 0 of 8 top items differ).

The grade's hand-off manifest marks both abstract LEFs, both pin summaries and both shift SDCs as the same as release 1.2's, and every GDS, netlist, SPEF, Liberty model, port report and functional SDC as changed.

Correlation of the grade's final layouts (``make grade-correlation``, the flow's session with the parasitics read before the constraints), the flow's slack less sign-off's, worst per class:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - top
     - strip / SRAM / slice pins / ports / scan / other
     - -3.3 / -0.2 / -0.3 / -0.4 / -0.3 / -3.9
     - +0.1 / +0.9 / -30.2 / +0.6 / +0.6 / -0.1
   * - slice
     - register file / fine evaluators / coverage / ports / scan / other
     - +0.5 / -5.4 / -24.8 / +0.5 / -24.8 / -4.1
     - -0.1 / -2.7 / 0.0 / -2.4 / 0.0 / 0.0

Cell and net parts are 0.0 in every class: the flow's final SPEF is OpenROAD's, as sign-off's. The differences sit in the remainder (clock reconvergence pessimism removal up to 14.6 ps on the slice and 7.7 ps on the top) and, for the slice's outputs and the top's slice pins, in the router's timer, which reads them the same with sign-off's SPEF.

CI (``.ci/run`` with an empty HOME in a clean clone of 92568b3, whose tests are those of 0315f14) passed in 3,806 s, 63.4 minutes, beside the grade top's ``--record`` run and then run 043. It was not timed alone.

CI of 8643655 (``.ci/run`` with an empty HOME in a clean clone) passed in 3,776 s, 62.9 minutes. Its first 36 minutes ran beside the mutant and DRC checks of run 043b at 3 threads, and the rest alone. Both figures are over the 60 minutes that CI should stay under alone, which is a missed target of this release.
