Release 1.2 digests and drop-in check on bad inputs
===================================================

Release 1.2 must stay exactly as built while the 1g50 grade is added beside it. ``make release-1.2-check`` runs
``flow/common/release_digests.py check`` on ``$(BUILD)`` against the committed list ``runs/release_1.2_digests.txt``.
The list holds the SHA-256 of the final DEF, netlist, SPEF and GDS of the slice, of release 1.1's top and of the ECO
top (12 files). It was written from the build folder of run 040, a clean build of commit 92bd142, with::

    python3 flow/common/release_digests.py write BUILD runs/release_1.2_digests.txt \
        --origin "the build folder of run 040, a clean build of release 1.2's commit 92bd142 (make signoff in a fresh clone)"

The GDS writer stamps the time of writing into the BGNLIB record and into every BGNSTR record, so the same layout
written twice gives different bytes (run 040's three GDS files carry 20:26, 20:30 and 20:31). Each GDS is therefore
read record by record and the twelve date fields of those records are set to zero before it is hashed. Its lines in
the list are marked ``gds-dates-masked``. A record with a bad length or type, a BGNLIB or BGNSTR that is not 28
bytes of two-byte integers, a stream that ends inside a record or without ENDLIB, and anything but zero padding after
ENDLIB all fail the check.

``make dropin-check`` runs ``checks/dropin.py`` once for the slice and once for the top. Each run compares the grade's
files under ``$(BUILD)/1g50`` with release 1.2's and prints one line for each item.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - 1g50
     - Compared
   * - LEF macro and pins (slice)
     - ``slice/views/rast_slice.lef``
     - ``1g50/slice/views/rast_slice.lef``
     - every macro statement but OBS (SIZE, CLASS, FOREIGN, ORIGIN and SYMMETRY when given), and every pin's
       statements and ports, signal and supply pins as two items
   * - LEF macro and pins (top)
     - ``eco/views/rast_top.lef``
     - ``1g50/top/views/rast_top.lef``
     - as for the slice
   * - DEF DIEAREA, M8 and M9 special wiring, and the vias used there
     - ``eco/final/rast_top.def``
     - ``1g50/top/final/rast_top.def``
     - DESIGN and DIEAREA, every SPECIALNETS wire on M8 or M9 with its width, shape and end points, every via that
       has a layer on M8 or M9 with its position, and those vias' definitions
   * - Feed points
     - ``signoff/rast_top.sources.toml``
     - ``1g50/top/orfs/reports/asap7/rast_top/base/power_sources.toml``
     - the VDD and VSS point lists as written by the floorplan stage, parsed

The slice's supplies stop at M6, so its DEF is not compared. Coordinates are compared as decimal numbers in microns,
so ``74.40`` equals ``74.4`` and DEFs of different database units compare by value. Pins, ports, shapes, wires, vias
and feed points are compared as multisets, so the order of identical content in the text never matters, while a
shape, wire or point that is missing, added, duplicated or moved by any amount fails. Every path is a make variable
(``DROPIN_SLICE_LEF``, ``DROPIN_TOP_LEF``, ``DROPIN_TOP_DEF``, ``DROPIN_TOP_SOURCES`` and their ``RELEASE_`` twins),
and the kit's technology LEF (``DROPIN_VIA_LEF``) supplies the layers of any fixed via that a DEF uses. A file that
is missing or cannot be parsed fails the items that need it, and a LEF without pins or a DEF without M8 or M9 wiring
fails as well. The top's DEF is read as a stream up to ``END SPECIALNETS``. Both levels take 9 s together and about
33 MB.

Runs
----

The inputs were scratch build folders (``scratch/`` below) whose files are links into run 040's build, except the
one changed copy that each run names. The include line for ``checks/dropin.mk`` was not yet in the Makefile, so each
target was run as ``make -f Makefile -f checks/dropin.mk TARGET BUILD=scratch/...``. The commands below give the
target and the variables only.

.. list-table:: ``make release-1.2-check``
   :header-rows: 1

   * - ``BUILD``
     - Change
     - Result
   * - run 040's build folder
     - none
     - pass, ``12 of 12 files equal, 0 failed``
   * - ``scratch/bad``
     - a copy of the slice's DEF with the DIEAREA's 73980 made 73981, and a copy of the slice's GDS with one bit of
       the first XY record flipped (byte 127)
     - exit 1, ``FAIL slice/final/rast_slice.def: SHA-256 a18a523a... (raw), listed 1bc87b0e...`` and
       ``FAIL slice/final/rast_slice.gds: SHA-256 5086602b... (gds-dates-masked), listed a74dfdcb...``,
       ``10 of 12 files equal, 2 failed``
   * - ``scratch/dates``
     - a copy of the slice's GDS with the BGNLIB's year of modification made 2025 and the first BGNSTR's minute of
       access made 3 (the raw SHA-256 changes from c5e8e13e... to 71091780...)
     - pass, ``pass slice/final/rast_slice.gds: a74dfdcb... (gds-dates-masked)``, ``12 of 12 files equal``
   * - ``scratch/cut``
     - the slice's GDS cut after its first half
     - exit 1, ``FAIL slice/final/rast_slice.gds: malformed GDS: ... stream ends inside a record at byte 21830176``
   * - ``scratch/missing``
     - no ECO top SPEF
     - exit 1, ``FAIL eco/final/rast_top.spef: missing in scratch/missing``

The masked digest of the slice's GDS was also computed by a separate script that reads the whole file, zeroes the
24 data bytes of the one BGNLIB and the 162 BGNSTR records, and hashes the result. Both give a74dfdcb.... The raw
lines equal ``sha256sum`` of the same files.

.. list-table:: ``make dropin-check BUILD=scratch/same``, where ``scratch/same/1g50`` links to release 1.2's own files
   :header-rows: 1

   * - Variable set
     - Change
     - Result
   * - none
     - none
     - pass, ``0 of 4 items failed`` (slice) and ``0 of 8 items failed`` (top)
   * - ``DROPIN_TOP_LEF=scratch/pin_moved.lef``
     - ``ahb_haddr[0]``'s M4 rectangle moved up one 0.048 um track, to 74.448 to 74.472
     - exit 1, the one item ``FAIL rast_top LEF signal pins: 1 of 1222 pins differ``, with
       ``only in release 1.2: RECT M4 0 74.4 0.084 74.424`` and ``only in 1g50: RECT M4 0 74.448 0.084 74.472``
   * - ``DROPIN_TOP_DEF=scratch/strap_moved.def``
     - the VDD M9 strap at x = 561.06 um moved by one 0.08 um M9 pitch (line 427595 of the DEF)
     - exit 1, the one item ``FAIL rast_top DEF M8 and M9 special wiring``, with
       ``only in release 1.2: VDD M9 width 1.6 STRIPE ( 561.06 2.151 ) ( 561.06 356.66 )`` and
       ``only in 1g50: VDD M9 width 1.6 STRIPE ( 561.14 2.151 ) ( 561.14 356.66 )``
   * - ``DROPIN_TOP_SOURCES=scratch/feed_moved.toml``
     - the first VDD point moved from y = 4.667 to 4.767 um
     - exit 1, the one item ``FAIL rast_top feed points: 567 VDD, 567 VSS points, differ``, with
       ``VDD: only in release 1.2: M9 10.260 4.667`` and ``VDD: only in 1g50: M9 10.260 4.767``
   * - ``DROPIN_TOP_LEF=scratch/pins_reordered.lef``
     - the top LEF's 1,224 pins written in reverse order
     - pass, ``0 of 8 items failed``
   * - ``DROPIN_TOP_DEF=scratch/cut_short.def``
     - the top DEF cut at line 600,000, inside SPECIALNETS
     - exit 1, ``FAIL rast_top DEF: cannot be compared`` (``ends inside a statement or section, at line 600000``)
   * - ``DROPIN_SLICE_LEF=scratch/none.lef``
     - no such file
     - exit 1, ``FAIL rast_slice LEF: cannot be compared`` (``No such file or directory``), and the top still runs
   * - ``RELEASE_TOP_DEF=`` release 1.1's top DEF
     - release 1.1's top against the ECO top
     - pass, as expected of a change that touched M1 to M3 only

In each failed run the script exited with 1 and make with 2, and every other item passed. The release's top has 33
M8 and 52 M9 wires and 5,181 vias in VDD and 33 M8 and 53 M9 wires and 5,247 vias in VSS (via7_8_288_1600_21_4_78_78
and via8_9_1600_1600_14_14_114_114), 1,222 signal pins and 2 supply pins with 105 M9 rectangles, and 567 feed points
on each net. The slice has 626 signal pins and 2 supply pins with 28 M6 rectangles.

Not checked
-----------

The 1g50 grade's own files did not exist yet, so no grade was compared. The engineer's ``build/`` was not checked
against the digests because a build was running in it. A LEF port written with ITERATE is refused as not understood
rather than expanded. A POLYGON is compared by its points in the order written, so the same outline written from
another vertex would fail. Via definitions from a DEF are compared in that DEF's database units. Antenna and other
pin statements are compared as written, so a grade that adds antenna figures to its LEF will fail the pin items.
