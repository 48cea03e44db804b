Run 040: release 1.2 sign-off from a clean clone
================================================

Run 040 is ``make signoff`` in a fresh clone of commit 92bd142, placed beside the specification's limits as CI sees
them, with an empty ``build/`` and 8 threads. It synthesizes both levels and lays them out to GDS as release 1.1 did,
applies ``eco/release_1.2.patch`` to a copy of the sources, synthesizes that copy, makes the metal-only change of
release 1.1's final top (``make eco-layout``), writes the views of both tops, the register file port report and the
hand-off set from the ECO top, runs the sign-off command with ``--release`` on the slice, on release 1.1's top and on
the ECO top, and then the own checks, those of the ECO top included. It took 108 minutes and exited with 0. The excerpt
``runs/signoff/release_040.txt`` was written from its log by ``runs/excerpt.py``. Release 1.2 is commit 92bd142; the
commits after it add documents, run records and the picture target of the change (``make eco-image``).

``signoff lock`` passed before the work began, with ``rtl/`` newly in the lock, and again on 92bd142; no locked file
changed since release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Release 1.1's top
     - ECO top (release 1.2)
   * - Sign-off verdict with ``--release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (``frozen`` applies here too)
   * - ``goals``
     - pass (7,246.8 um^2)
     - pass (205,704 um^2, 287.09 mW)
     - pass: cells added, removed, moved, resized 0, 0, 0, 0; nets rerouted 10 (at most 20); 286.66 mW (at most 287.45); 205,704 um^2; 255.8 pixel tests a cycle
   * - Setup WNS at SS / hold WNS at FF, sign-off (ps)
     - +12.0 / +7.2
     - +4.1 / +4.0
     - +4.1 / +4.0
   * - Static IR drop at SS
     - 0.35% VSS, 0.32% VDD
     - 1.67% VDD, 1.41% VSS
     - 1.67% VDD, 1.41% VSS
   * - Mutants, general / control
     - 96.7% / 100%
     - 100% / 95%
     - 100% / 95% (the patched bench on the patched copy)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.6% / 99.6%
     - 99.6% / 99.6%
   * - Port registers against the mean clock arrival at SS, ``clk`` / ``hclk``
     -
     - 27.0 / 44.7 ps (mean 490.4 / 71.5 ps)
     - 27.0 / 44.7 ps (mean 490.4 / 71.5 ps)

Own checks on the ECO top: the cone (four points, net ``_019586_``), the floorplan check with the three spares in use
(``note group spare_1: 3 cells in use, 12 unused and its tie cell``), the router's DRC (0 violations), the equivalence
of the patched RTL, the patched copy's synthesized netlist and the ECO's final netlist, the four-state check of the
patched RTL, the scan shift through all 45 chains, the flat timing (setup +8.5 ps at SS, hold +7.3 ps at FF, insertion 567.1 ps, skew 102.6 ps, SLVT 16.0%) and the comparison of release 1.1's ten worst
endpoints (no change above 0.1 ps; the slave's own hclk paths into the cone went from 359.8 to 281.8 ps in the flow's reading). Every own check of the slice and of release 1.1's top passed as in run 038.

The hand-off manifest marks the top's LEF, pin summary and both SDC files as the same as release 1.1's, and its GDS,
netlist, SPEF and the three Liberty models as changed. The slice's files are the same. The clone's final layouts of the
slice and of release 1.1's top equal those of run 038, and its ECO top equals run 039's (DEF, netlist, SPEF).

CI (``.ci/run`` with an empty HOME in a clean clone of 92bd142) passed in 42 minutes 47 seconds while run 040 ran on
the same machine at 8 threads, against release 1.1's 31 minutes alone (1,858 s in run 038's rehearsal).
