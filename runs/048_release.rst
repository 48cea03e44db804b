Runs 047 and 048: release 1.4 sign-off from a clean clone, and CI's disk
========================================================================

CI of the landing commit 4fbd742
--------------------------------

The project's CI of 4fbd742 failed after 2,264 s: the disk filled while the ECO top's final stage wrote its database
(``cannot write the database: No space left on device``), and the drop-in comparison then found no ECO top to read.
CI of d5d5542, which runs the same targets, had passed in a clean clone on this machine (run record 046), where the
disk had room; its build folder held 31 GB at the end: 6.2 GB for release 1.1's top, 7.8 GB for the grade, 5.7 GB for
the derivative, 2.4 GB for the ECO top, 1.5 GB for the slice and 6.0 GB of sign-off folders. Three of every top's
3.4 GB in the flow's results folder were stage databases and their copies (``2_*`` to ``5_*.odb``, ``6_1_*``,
``route.guide``), and the build kept another database per stage (``rast_top.<stage>.odb``) and the stage timing
parasitics, none of which a later CI target reads.

Commits 6d03fed and b4065de give CI targets that remove them (``ci-prune-slice``, ``ci-prune-top``,
``ci-prune-eco``, ``grade-ci-prune``, ``compact-ci-prune``): every file of a level's results folder but
``6_final.*``, the stage databases in the level's folder and its ``timing_*.spef``. The stage DEFs and netlists, which
are the make targets, the final files, views, reports and logs stay, so no later target redoes a stage. In b4065de CI
makes each level's final files and views, removes, and only then runs sign-off's layout checks on it; the slice's go
at once after its views. ``make signoff`` and the layout targets remove nothing. The target fails when the results
folder is missing (seen with ``BUILD=/nonexistent``).

.. list-table::
   :header-rows: 1

   * - CI run
     - Commit
     - Result and time
     - Build folder at most
     - Beside it
   * - landing CI
     - 4fbd742
     - failed after 2,264 s, disk full
     - not known; the whole build is 31 GB (d5d5542)
     - not known
   * - 048 (``.ci/run``, empty HOME, clean clone)
     - 6d03fed
     - passed in 3,162 s
     - 20.3 GiB, sampled once a minute (``du``)
     - run 047's builds, slices' sign-off and first top sign-offs
   * - 049 (``.ci/run``, empty HOME, clean clone)
     - b4065de
     - passed in 2,927 s
     - 15.1 GiB, sampled every 30 s
     - run 047's top sign-offs until run 047 was stopped, 9 minutes before CI ended

Removed in CI run 049, by its own lines: 4,049 MB at release 1.1's top, 740 MB at the ECO top, 984 MB at the slice,
982 and 4,093 MB at the grade's slice and top, 3,729 MB at the derivative's top. Both runs rebuilt release 1.2's 12
and the grade's 8 final files equal to their digests, and the drop-in comparison found 0 of 4 slice items and 0 of 8
top items different. Neither run was alone on the machine, so neither time stands for CI alone; CI of d5d5542, with
the same targets less the removals, passed alone in 2,850 s.

The CI host's free disk is not known here. CI passed there before the derivative's chains were added, with a build
of about 24 GB (estimated as d5d5542's build less the derivative's folders, not measured); CI run 049 stays under
that at every sample.

Run 047: stopped
----------------

Run 047 was ``make signoff`` in a fresh clone of 4fbd742 with an empty ``build/``, started at 16:08. It built every
level in 23 minutes and passed sign-off with ``--release`` on both slices (SIGNOFF PASS, 28 checks each). At 16:57,
while release 1.1's top and the grade's top were signed off side by side and CI run 048 ran beside them, the kernel's
out-of-memory killer ended release 1.1's top sign-off (14.5 GiB resident). The run could not pass whole after that, and
it was stopped at 17:49, with the grade's top sign-off in its ``drc`` check. Running CI beside the release run's top
sign-offs was the cause; run 048 ran with nothing beside it.

Run 048
-------

Run 048 is ``make signoff`` in a fresh clone of commit 668c8af, beside the specification's limits, with an empty
``build/``, started at 17:58 with nothing else running. 668c8af differs from 4fbd742 in CI's targets and in documents
only.
It took 196.3 minutes (11,780 s) and exited with 0. The excerpt ``runs/signoff/release_048.txt`` was written from its
log, the sign-off reports and the hand-off sets by ``runs/excerpt.py``, which now also keeps both digest comparisons
and the wrapper unit test's lines, and was seen to fail on run 048's log with the digest lines taken out
(``excerpt: 0 digest comparisons after the sign-off runs, 2 expected``).

Release 1.4 is commit 668c8af.

Times of the run's parts, from the files it wrote: builds of every level 22 minutes (17:58 to 18:20), the two slices'
sign-off side by side 16 minutes, release 1.1's and the grade's top side by side 61 minutes, the ECO top's and the
derivative's side by side 60 minutes (the derivative's alone 53), the own checks of all three products 38 minutes.
Nothing else ran on the machine, and no run was ended by the kernel.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with ``--release``
     - Setup at SS / hold at FF (ps)
     - Other figures
   * - release 1.2's slice
     - SIGNOFF PASS, 28 checks
     - +12.0 / +7.2
     - equal to runs 040 and 045
   * - release 1.1's top
     - SIGNOFF PASS, 30 checks
     - +4.1 / +4.0
     - equal to runs 040 and 045
   * - release 1.2's ECO top
     - SIGNOFF PASS, 31 checks
     - +4.1 / +4.0
     - equal to runs 040 and 045: 286.66 mW
   * - grade's slice
     - SIGNOFF PASS, 28 checks
     - +14.9 / +7.1
     - equal to run 045
   * - grade's top
     - SIGNOFF PASS, 30 checks
     - +9.4 / +5.5
     - equal to run 045: 291.76 mW (goal 297.36)
   * - derivative's top
     - SIGNOFF PASS, 30 checks
     - +13.3 / +8.3
     - equal to run 046c's sign-off: 248.22 mW (goal 287.45), die 177,323 um^2 (goal 180,000), IR 1.36% VDD and
       1.48% VSS, 1.5706e6 um of wire, 11,612 um^2 of cells, 255.8 pixel tests a cycle, port registers within 26.4 ps of
       the mean clock arrival (512.2 ps at SS, 394.4 at TT, 328.9 at FF); the top's own instances 52.37 mW by Liberty,
       26.92 of it in the SRAMs (sign-off's per-instance power)

``lock``, ``goals`` and ``record`` passed on every level that they apply to, and ``signoff/pending`` is empty. Every
sign-off figure of the five earlier levels equals that of run 045 and every figure of the derivative that of run 046c:
the clone rebuilt the same layouts.

Own checks, all passed (the excerpt holds every result line):

- release 1.2's and the grade's, as in run 045, with the same figures;
- ``make release-1.2-check``: 12 of 12 files equal to run 040's digests; ``make release-1.3-check``: 8 of 8 files
  equal to run 045's;
- the derivative's (``make compact-checks``): floorplan check (the 40 macros where planned, outline 2.320:1), feed
  points, router DRC 0, equivalence of the final netlist with the derivative's RTL, four-state, scan shift through 45
  chains with the memories' clock check off, flat timing with release 1.2's slice (setup +10.2 ps at SS, hold +4.1 ps
  at FF, insertion 587.0 ps, skew 66.4 ps over 66,334 clock pins with 40 SRAMs, SLVT 18.4% and 12.2%), and
  ``compact-diff`` (4 files differ from release 1.2's patched copy);
- ``make compact-unit``: 120,000 cycles of both wrappers against release 1.2's, no fault planted, passed.

Correlation of the derivative's final layout (``make compact-correlation``, session ``order``), equal to run 046c's:
setup at SS worst -5.7 ps in the other class (5 ends over 3 ps) and hold at FF -31.3 ps at the slice pins (8 ends),
both with the flow pessimistic; every other class within 3 ps. The grade's tables equal run 045's.

The derivative's hand-off manifest (``build/handoff_compact/MANIFEST.txt``) marks all ten of the top's files as
changed from release 1.2's.
