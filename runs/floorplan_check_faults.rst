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
