Run 045: release 1.3 sign-off from a clean clone
================================================

Run 045 is ``make signoff`` in a fresh clone of commit 8eb3608, beside the specification's limits, with an empty
``build/``, layouts at 8 threads, the two slices' and the two first tops' sign-off runs at 5 threads each and the ECO
top's at 8. It rebuilt release 1.2 as run 040 did (the slice, release 1.1's top, the ECO top, their views and hand-off
set), then the 1.50 GHz grade of both levels with its views and hand-off set, ran the sign-off command with
``--release`` on the two slices side by side, then on release 1.1's top and the grade's top side by side, then on the
ECO top alone, and then every own check of release 1.2 and of the grade. It took 158.5 minutes and exited with 0. The
excerpt ``runs/signoff/release_045.txt`` was written from its log, the sign-off reports and the hand-off sets by
``runs/excerpt.py``, which now also keeps the grade's correlation tables. Commit 8eb3608 differs from 8643655, whose
``make signoff`` runs at most two top sign-offs side by side, only in documents and run records.

Release 1.3 is commit 8eb3608.

Times of the run's parts, from the files it wrote: builds of both releases 15 minutes (06:04 to 06:19), the two slices'
sign-off 15 minutes, release 1.1's and the grade's top side by side 58 minutes (the ``drc`` check 58 minutes of it in
each), the ECO top alone 40 minutes, the own checks 30 minutes. The machine's memory held: no run was ended by the
kernel.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with ``--release``
     - Setup at SS / hold at FF (ps)
     - Other figures
   * - release 1.2's slice
     - SIGNOFF PASS, 28 checks
     - +12.0 / +7.2
     - equal to run 040's
   * - release 1.1's top
     - SIGNOFF PASS, 30 checks
     - +4.1 / +4.0
     - equal to run 040's
   * - release 1.2's ECO top
     - SIGNOFF PASS, 31 checks
     - +4.1 / +4.0
     - equal to run 040's: 286.66 mW, ``frozen`` 19 of 19 items
   * - grade's slice
     - SIGNOFF PASS, 28 checks
     - +14.9 / +7.1
     - 6.55 mW, IR 0.33% VDD and 0.34% VSS, 178,466 um of wire, 4,761.5 um^2 of cells, 255.9 pixel tests a cycle
   * - grade's top
     - SIGNOFF PASS, 30 checks
     - +9.4 / +5.5
     - 291.76 mW (goal 297.36), IR 1.70% VDD and 1.43% VSS, 1,634,871 um of wire, 255.8 pixel tests a cycle, port
       registers within 25.0 ps of the mean clock arrival (486.0 ps at SS, 374.2 at TT, 312.5 at FF)

``lock``, ``goals`` and ``record`` passed on every level that they apply to, and ``signoff/pending`` is empty. Every
sign-off figure equals that of run 043 (and of 043b for the ECO top): the clone rebuilt the same layouts.

Own checks, all passed (the excerpt holds every result line):

- release 1.2's, as in run 040: floorplan checks of the slice and both tops, feed points, router DRC 0 on every level,
  the equivalence tool's proofs, four-state, scan shift through 4 and 45 chains, flat timing of release 1.1's top and
  of the ECO top (+8.5 / +7.3 ps, insertion 567.1 ps, skew 102.6 ps, SLVT 16.0% and 12.2%), the cone of the change
  (4 differing points), and the comparison of release 1.1's 10 worst endpoints (none loses more than 1.0 ps);
- ``make release-1.2-check``: all 12 of release 1.2's final files (DEF, netlist, SPEF and date-masked GDS of the
  slice, release 1.1's top and the ECO top) equal the digests of run 040's build;
- the grade's: floorplan checks of both levels and the feed points (567 VDD and 567 VSS points), router DRC 0 on both
  levels, equivalence of both final netlists with the patched RTL, scan shift through 4 and 45 chains, four-state,
  flat timing (setup +9.4 ps at SS, hold +0.2 ps at FF in both modes, insertion 555.3 ps, skew 81.6 ps, SLVT 23.0% and
  11.7%), and the drop-in comparison (every item of both levels equal: LEF size, 626 and 1,222 signal pins, supply
  pins, the top's die area, M8 and M9 special wiring and its vias, and the feed points).

The grade's hand-off manifest marks both abstract LEFs, both pin summaries and both shift SDCs as the same as release
1.2's, and every GDS, netlist, SPEF, Liberty model, port report and functional SDC as changed.

Correlation of the grade's final layouts (``make grade-correlation``, session ``order``), the flow's slack less
sign-off's, worst per class; equal to run 043's:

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
     - -0.1 / -2.7 / 0.0 / -2.4 / -0.0 / 0.0

The classes over 3 ps (top strip and other in setup, top slice pins in hold, slice fine evaluators, coverage, scan and
other in setup) miss the 3 ps target of the correlation, all with the flow pessimistic; sign-off decides the release,
and they are listed in the README.

Worst paths in sign-off's ``slack`` check of the grade, mode ``func``:

- top, setup at SS (+9.4 ps): ``u_front.u_input.held_y[3]`` into ``u_front.u_setup.u_box.digit_positive[5]``, in the
  setup stage's ``u_box`` logic whose registers 042e gave a second skew buffer where one left them short;
- top, hold at FF (+5.5 ps): a scan hop, ``u_back.g_queue[0].u_right.hold_last`` into the scan input of
  ``u_back.g_queue[0].u_left.read_pointer[2]``;
- slice, setup at SS (+14.9 ps): the input port ``tile_right_valid`` into ``u_pipe_right.edge_value[6]``;
- slice, hold at FF (+7.1 ps): a scan hop, ``u_pipe_right.edge_value[58]`` into the scan input of
  ``u_pipe_right.edge_value[34]``.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit 52e1387, started after run 045 had ended and with nothing
else running on the machine, passed in 2,871 s (47.9 minutes). From 52e1387 on, ``make test`` makes the patched
sources first and then runs two serial makes side by side: release 1.1 and 1.2's targets in the foreground, the
grade's layouts with their layout checks, router DRC, floorplan checks and equivalence under ``build/1g50`` in the
background, and the drop-in comparison after both. The targets are those of 8eb3608's CI. The grade's part ended
after 16 minutes; the release part is the long pole. Release 1.2's 12 files equalled run 040's digests here too, and
the drop-in comparison found 0 of 4 slice items and 0 of 8 top items different. Before, CI ran the targets one after
the other: 62.9 minutes on 8643655, partly beside run 043b, and 63.4 minutes on 92568b3 beside other runs. The
release commit's own CI was not timed alone.

