Run 051: release 1.5's make signoff from a clean clone
=====================================================

Run 051 is ``make signoff`` in a fresh clone of commit 588b4bf, beside the specification's limits, with an empty
``build/`` (a link to a folder under ``/var/cache``), started at 17:18 with nothing else running but reads of its finished reports. 588b4bf differs
from run 050's eeeb302 in ``make signoff``, which now signs off the three tops one at a time (ae56de4), in
``runs/excerpt.py`` and ``runs/power_split.py``, and in documents and run records. It signs off both slices side by side and then release 1.5's
three tops one after the other, each with ``--release`` at 5 jobs.

**The run passed: exit 0 after 251.7 minutes.** Release 1.5 is commit 588b4bf.

Parts of the run
----------------

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - Builds of every level, the hand-off sets
     - 17:18 to 17:40 (22 minutes)
     - every layout rebuilt; release 1.5's three tops' final DEFs equal those of this repository's working build, and so run 050's, byte for byte
   * - Both slices' sign-off with ``--release``, side by side
     - 17:40 to 17:53 (13 minutes)
     - SIGNOFF PASS, 28 checks each
   * - The 1.45 GHz top's sign-off with ``--release``, alone
     - 17:53 to 18:48 (55 minutes)
     - SIGNOFF PASS, 31 checks
   * - The grade's top's sign-off with ``--release``, alone
     - 18:48 to 19:44 (56 minutes)
     - SIGNOFF PASS, 31 checks
   * - The derivative's top's sign-off with ``--release``, alone
     - 19:44 to 20:32 (48 minutes)
     - SIGNOFF PASS, 31 checks
   * - Own checks of every product, both digest lists
     - 20:32 to 21:30 (58 minutes)
     - every one passed; release 1.2's 12 and 1.3's 8 final files equal their digests
   * - Whole run
     - 251.7 minutes
     - exit 0

The machine's memory in use, sampled every 30 s, peaked at 26,586 MiB (19:02, during the grade's top sign-off). With the tops one at a time, no
process was ended by the kernel.

Figures
-------

Every sign-off figure of the five levels equals run 049's and run 050's (050b's for the 1.45 GHz top), and so does
every flat timing figure of the own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.45 GHz
     - 1.50 GHz grade
     - Compact derivative
   * - Slice sign-off: setup at SS, hold at FF
     - +12.0, +7.2 ps
     - +14.9, +7.1 ps
     - the 1.45 GHz slice
   * - Top sign-off: setup at SS, hold at FF; power at SS on the workload
     - +4.1, +4.0 ps; 286.66 mW
     - +9.4, +5.5 ps; 291.76 mW
     - +13.3, +8.3 ps; 248.22 mW
   * - Static IR drop at SS, VDD and VSS
     - 1.67%, 1.41%
     - 1.70%, 1.43%
     - 1.36%, 1.48%
   * - Synthesized cells of release 1.5's RTL, cell area, wire (sign-off)
     - 54,364; 11,678 um^2; 1.6386e6 um
     - 54,056; 11,666 um^2; 1.6349e6 um
     - 54,202; 11,612 um^2; 1.5707e6 um
   * - The top's own instances by Liberty (SRAMs, clock network, flip-flops, other), by ``runs/power_split.py``
     - 122.82 mW (97.06, 12.08, 9.44, 4.24)
     - 127.35 mW (100.43, 12.15, 9.97, 4.79)
     - 52.37 mW (26.92, 11.52, 9.47, 4.46)
   * - Flat timing: setup at SS, hold at FF (func); insertion delay and skew at SS; SLVT share of top and slice
     - +8.5, +7.3 ps; 567.1, 102.6 ps; 16.0%, 12.2%
     - +9.4, +0.2 ps; 555.3, 81.6 ps; 23.0%, 11.7%
     - +10.2, +4.1 ps; 587.0, 66.4 ps; 18.4%, 12.2%

Excerpt
-------

``runs/signoff/release_051.txt`` was written by ``runs/excerpt.py`` from run 051's log, to which the line
``EXIT 0`` was added from the run's exit status, the sign-off reports and the hand-off sets. Apart from its
header it differs from run 050's excerpt only in the order of the checks' lines and in their times. The hand-off
manifests mark each top's LEF, pin summary and both SDCs the same as in the set of the release that it changes, and
its GDS, netlist, SPEF and three Liberty models changed; each set was built from 588b4bf, clean.

Release 1.5 is commit 588b4bf.
