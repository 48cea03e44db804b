Floorplan check on bad inputs
=============================

The floorplan check (``checks/floorplan_check.tcl``) was run once on each bad input below, each a copy of a final layout written by ``checks/bad_floorplan.tcl`` into ``build/checks/floorplan_faults``, from the final databases of slice run 029 and top run 033. The unchanged layouts pass every item of the check.

.. list-table::
   :header-rows: 1

   * - Input (``FAULT``)
     - Change
     - Items that failed
   * - slice, ``join_chains``
     - the first flip-flop of chain 1 follows the last of chain 0, ``scan_out[0]`` takes chain 1's end and ``scan_in[1]`` is left open
     - ``FAIL 3 scan chains from scan_in to scan_out, 1626 to 3253 flip-flops of 6506 scan flip-flops (at most 1700)``, the only failed item
   * - slice, ``spares``
     - the spare cells west of the core's middle removed, one more cell of another group removed, one tie cell unfixed, one spare output wired
     - group count and completeness, area share 0.47%, fixed, ties and open outputs, farthest cell 55.5 um (at most 17.5)
   * - top, ``spares``
     - as on the slice, and one spare moved into the clock trunk's corridor
     - the same five items (0.43%, farthest cell 299.6 um against at most 45.5), and ``spare cells outside the 32 macros' 2.16 um halos and 1 corridors, not: spare_83_xor2_0``

The first top run of the ``spares`` input read its limit of distance from the measured length of each group, which the moved cell stretched to 441.8 um, so the spread item passed. The limit now comes from the cells that ``SPARE_GROUP`` names, and the same input fails it.

Each run exited with 1 and ended with ``floorplan check of rast_slice: 1 failed``, ``5 failed`` and ``floorplan check of rast_top: 6 failed``. The keep-out item cannot fail on the slice, which has no macro and no corridor.

The compact derivative's items
------------------------------

With ``FLOORPLAN_PLAN=compact`` the check counts 40 macros, holds the outline to 180,000 um^2 and the plan's 2.32:1, and puts each depth and queue macro where the plan does, within one M4 pitch (0.048 um). The first run on the derivative's routed top (046b) failed every mirrored south queue macro at y = 2.184 um against the plan's 2.160 um. Release 1.2's mirrored macros stand at 2.184 um too: the macro placer moves a macro by up to one pitch to put its pins on the tracks, so the tolerance is that pitch. Two bad inputs were then given to the check.

.. list-table::
   :header-rows: 1

   * - Input
     - Change
     - Items that failed
   * - release 1.2's final ECO top (run 045's build), ``FLOORPLAN_PLAN=compact``
     - the block's outline and macros
     - ``FAIL 24 SRAM macros (40)``, ``FAIL outline 573.696 x 358.560 um, 205704 um2, 1.600:1 (at most 180000 um2, planned 2.32:1)``, ``FAIL 8 macros where the derivative's plan puts them`` (the 256x128 macros have no place in the plan), and the spares that release 1.2's change uses
   * - the derivative's final DEF of run 046c
     - ``u_back.g_queue[3].u_right.u_sram.u_macro_high`` moved 4 um east
     - ``FAIL 40 macros where the derivative's plan puts them, not: {u_back.g_queue[3].u_right.u_sram.u_macro_high at 612.688 232.320 R0, planned 608.688 232.320 R0}``, and a spare group now inside its halo

Both runs exited with 1.
