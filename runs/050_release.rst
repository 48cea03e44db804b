Run 050: release 1.5's make signoff from a clean clone
=====================================================

Run 050 is ``make signoff`` in a fresh clone of commit eeeb302, beside the specification's limits, with an empty
``build/`` (a link to a folder under ``/var/cache``), started at 11:50 with nothing else running until 15:30, when run 050b started beside its own checks. eeeb302 differs
from run 049's b1cdd9b in documents, in ``make handoff``, which now gathers release 1.5's three sets, and in the
folders of the earlier releases' sets. It signs off both slices and release 1.5's three tops with ``--release``,
the slices side by side and then the 1.45 GHz top and the grade's top side by side, as eeeb302's ``make signoff``
did.

**The run failed: the kernel's out-of-memory killer ended the 1.45 GHz top's sign-off at 13:18.** Release 1.5 is
not declared.

Parts of the run
----------------

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Builds of every level, the hand-off sets
     - 11:50 to 12:25 (35 minutes)
     - every layout rebuilt; release 1.5's three tops' final DEFs equal run 049's byte for byte
   * - Both slices' sign-off with ``--release``, side by side
     - 12:25 to 12:47 (22 minutes)
     - SIGNOFF PASS, 28 checks each; figures equal to run 049's
   * - The 1.45 GHz top's and the grade's top's sign-off with ``--release``, side by side
     - 12:47 to 14:12 (85 minutes)
     - the 1.45 GHz top's ended by the kernel at 13:18, no verdict; the grade's top SIGNOFF PASS, 31 checks
       (``record`` now compares with run 049's figures), every figure equal to run 049's
   * - The derivative's top's sign-off with ``--release``, alone
     - 14:12 to 15:10 (58 minutes)
     - SIGNOFF PASS, 31 checks, every figure equal to run 049's
   * - Own checks of every product, both digest lists
     - 15:10 to 16:16 (66 minutes)
     - every one passed; release 1.2's 12 and 1.3's 8 final files equal their digests
   * - Whole run
     - 265.8 minutes
     - exit 2 (the make target failed on the killed sign-off)

The kill
--------

At 13:18:13 the kernel's log reads ``Out of memory: Killed process 22181 (python3)``, with ``global_oom``: the
sign-off command's own process of the 1.45 GHz top, 11.3 GB resident. Beside it stood the grade's top sign-off's own
process (10.9 GB) and seven OpenROAD jobs of the two runs (2.1, 2.1, 2.1, 3.2, 3.2, 8.6 and 6.1 GB), about 50 GB
against the machine's 47 GB. Nothing else ran. The 1.45 GHz top's log ends after its ``macros`` check (1,313 s),
with no verdict. Run 048 had signed off two tops side by side at five jobs each without a kill, so two side by side
fit only when their heavy checks fall apart in time.

Commit ae56de4 signs off the three tops one at a time in ``make signoff``. One top alone at five jobs is its own
process of about 11 GB and its jobs; that commit has not yet been run whole.

Own checks
----------

Every own check of the three products passed in the run, in the same clone and build (the excerpt holds every result
line). From 15:30 run 050b (below) ran beside them.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.45 GHz
     - 1.50 GHz grade
     - Compact derivative
   * - The starts' own checks (floorplan, feed points, router DRC, equivalence, four-state, scan shift, flat
       timing), digests, ``compact-unit``, correlation
     - pass; 12 of 12 digests (release 1.2)
     - pass; 8 of 8 digests (release 1.3)
     - pass; 120,000 cycles of the unit test
   * - Release 1.5's (``make mend-checks-all``): ``mend-diff``, router DRC, floorplan with the spares in use,
       equivalence with the patched RTL, scan shift, four-state
     - pass (``mend-diff``: 2 files differ in each copy)
     - pass
     - pass
   * - Release 1.5's flat timing: setup at SS, hold at FF (func)
     - +8.5, +7.3 ps
     - +9.4, +0.2 ps
     - +10.2, +4.1 ps
   * - Insertion delay and skew at SS; SLVT share of the top and the slice
     - 567.1, 102.6 ps; 16.0%, 12.2%
     - 555.3, 81.6 ps; 23.0%, 11.7%
     - 587.0, 66.4 ps; 18.4%, 12.2%

Run 050b: the 1.45 GHz top's sign-off again
-------------------------------------------

At 15:30 the 1.45 GHz top's sign-off was started again in the same clone and build, with the same command as
``make signoff`` gives it (``signoff run signoff/rast_top_mend.toml --release -j 5``), beside run 050's own checks
until 16:16 and then alone. It took 3,538 s and passed: **SIGNOFF PASS rast_top_mend, 31 checks** (``lock``,
``goals`` and ``record`` among them; ``record`` compares with run 049's figures). Every figure equals run 049's:
setup +4.1 ps at SS, hold +4.0 ps at FF, 286.66 mW, 11,678 um^2 of cells, 1.6386e6 um of wire, 54,364 synthesized
cells. The machine's memory in use, sampled every 30 s, peaked at 33.6 GB (15:34, with the own checks beside it).

Run 050b is not part of a ``make signoff`` run, so run 050 stays failed, and release 1.5 is not declared.

Figures of the three tops' reports (run 050 for the grade and the derivative, 050b for the 1.45 GHz top):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.45 GHz
     - 1.50 GHz grade
     - Compact derivative
   * - Static IR drop at SS, VDD and VSS
     - 1.67%, 1.41%
     - 1.70%, 1.43%
     - 1.36%, 1.48%
   * - The top's own instances by Liberty (SRAMs, clock network, flip-flops, other), by ``runs/power_split.py``
       from sign-off's per-instance table
     - 122.82 mW (97.06, 12.08, 9.44, 4.24)
     - 127.35 mW (100.43, 12.15, 9.97, 4.79)
     - 52.37 mW (26.92, 11.52, 9.47, 4.46)
   * - Hand-off manifest against the set that each top changes
     - LEF, pin summary and both SDCs the same; GDS, netlist, SPEF and the three Liberty models changed
     - as the 1.45 GHz set
     - as the 1.45 GHz set

``runs/power_split.py`` was seen to stop on a table with an unparsed line and on a missing table. Its clock class
(the clock tree's ``clkbuf``, ``clkload`` and ``clk_`` instances and every ICG) is not the split that the earlier
run records took from the flow's power report: the grade's clock network reads 12.15 mW here against 12.16 mW in
run record 045.

Excerpt
-------

``runs/signoff/release_050.txt`` was written by ``runs/excerpt.py`` from run 050's log with the killed sign-off's
lines replaced by run 050b's whole log of the same sign-off in the same clone, as its header says. It is the
script's first run on a log with release 1.5's five levels; it was seen to fail on run 050's own log
(``excerpt: no verdict after line 1146 before the next sign-off run``); the script now also stops at the next run's first line when it looks for a verdict, and on a missing sign-off report, where before it read on into the next run's lines.

