Run 021: make signoff from a clean checkout
===========================================

Run 021 is ``make signoff`` in a fresh clone of commit 0b5a2fc, with an empty ``build/``, at 8 threads. It synthesizes both levels, lays out the slice and the top to GDS with their ECO stages, writes the views of both levels, runs the sign-off command on the slice and then on the top, and then the own checks. It took 74 minutes. The excerpt is in ``runs/signoff/release_0b5a2fc.txt``.

RTL change before the run
-------------------------

Commit 0b5a2fc changes only the simulation code of the frozen RTL. The four-state ``both_reset`` run from random two-state contents failed on assertions at the first two clock edges, before the bench's reset had reached the modules (Barmouth-RAST testbench, Results). A reset register that started low counted as the module's first reset, and at the edge that ended it ``disable iff`` read the new values and judged the random state sampled before the edge. Every guarded assertion now starts one edge after its module's first reset edge. The synthesized netlists of both levels are byte for byte those of commit 3b3e40e, so the layout inputs did not change.

Results
-------

The flow repeated run 020 exactly. The slice's final DEF, the top's final DEF and netlist, and the top's SS Liberty model are byte for byte those built in the working folder for run 020.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Sign-off verdict
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 29 checks
   * - Setup slack at SS (ps)
     - +9.5
     - +10.6
   * - Hold slack at FF (ps)
     - +7.0
     - +7.2
   * - Static IR drop
     - 0.30%
     - 0.93%
   * - Cells, synthesized and placed
     - 25,229 and 28,869
     - 54,046 and 87,207
   * - Flat timing, setup at SS and hold at FF (ps)
     -
     - +7.1 and +6.0, func and shift
   * - Insertion delay and skew, flat (ps)
     -
     - 554.7 and 93.5
   * - Longest scan chain (flip-flops)
     - 1,627 (listed as pending)
     - 1,188

The run was made outside the project's usual folder, so the sign-off command's ``lock`` check had no specification limits to compare and reported N/A. ``signoff lock`` in the project passes. Every own check passed but the slice's chain length, which ``signoff/pending`` lists, so ``make signoff`` exited 0. The DRC check judged the windows that the command draws by default, as in run 020.
