Integration notes
=================

Barmouth-RAST is delivered as one hard macro, ``rast_top``, 573.696 x 358.56 um, with the eight ``rast_slice`` macros and the 24 SRAM macros placed inside it. These notes give what a chip integrator needs without the rest of the repository: the hand-off sets, the pins, the supplies, the clocks, the resets, the clear sequence, scan and the spare cells. The delivered sets are those of release 1.5 (commit 588b4bf, run 051, ``runs/051_release.rst``): the block at 1.45 GHz, its 1.50 GHz grade and the compact derivative, each the top of release 1.2, 1.3 or 1.4 with a metal-only change that holds a register read's data through a core reset. The sections after the hand-off set say what changed in release 1.5, in release 1.2, what the 1.50 GHz grade of release 1.3 adds, what the compact derivative of release 1.4 is and which views belong to which product, and what changed from release 1.0. Every other section describes the block at 1.45 GHz. Its figures come from run 040, ``make signoff`` of release 1.2 (``runs/040_release.rst``, excerpt ``runs/signoff/release_040.txt``), unless another run is named: release 1.5 changes four nets of that top, and run 051 read the same sign-off figures and the same flat timing on it. Figures that rest on the SRAMs' typical-only timing and power views, or on the DRC windows that the sign-off command draws, are marked *(estimate: SRAM views)* or *(sampled DRC)*.

Hand-off set
------------

``make handoff`` gathers release 1.5's sets from the build: the block at 1.45 GHz into ``build/handoff/rast_top`` and ``build/handoff/rast_slice``, the grade into ``build/handoff_1g50/rast_top`` and ``build/handoff_1g50/rast_slice``, and the derivative's top into ``build/handoff_compact/rast_top`` (its slice is ``build/handoff/rast_slice``). Each set's ``MANIFEST.txt`` gives each file's size, SHA-256 and the commit that it was built from, marked clean or with uncommitted changes, and marks each file as ``same`` as the file of that name in the set of the release that it changes or ``changed``. Those sets are gathered beside them: release 1.2's into ``build/handoff_release_1.2`` (``make handoff-1.2``, with release 1.1's in ``build/handoff_release_1.1``), release 1.3's into ``build/handoff_release_1.3`` (``make grade-handoff``) and release 1.4's into ``build/handoff_release_1.4`` (``make compact-handoff``). The tops' files come from ``build/mend/final`` and ``build/mend/views`` (the grade's and the derivative's from ``build/1g50/mend`` and ``build/compact/mend``). ``make signoff`` builds them all before the sign-off runs. Nothing of the sets is committed; they are rebuilt from the sources.

.. list-table::
   :header-rows: 1

   * - File (in each level's folder)
     - How it is made
     - Read in this repository by
   * - ``rast_top.gds``
     - The final layout of the top, streamed with the cells' layouts and each slice's own cell (``rast_slice_merge.gds``) merged in. The SRAMs are LEF abstracts with no layout.
     - the top's sign-off (``drc``, ``lvs``, ``macros``)
   * - ``rast_top.lef``
     - Abstract of the final database (``write_abstract_lef -bloat_occupied_layers``): the die outline, the signal pins on the edges, the M9 supply straps as supply pins, and M1 to M9 obstructed over the whole die.
     - no consumer in this repository
   * - ``rast_top_SS.lib``, ``rast_top_TT.lib``, ``rast_top_FF.lib``
     - ``write_timing_model`` on the final database and SPEF, one session a corner with only that corner's cells and the slice model of that corner loaded, from the functional SDC without ``set_driving_cell``, propagated clock, source latency 0. The SRAMs' typical view stands in at every corner, with the SDC's 10% derate. *(estimate: SRAM views)*
     - no consumer in this repository
   * - ``rast_top.v``
     - The final netlist of the layout (after the ECO and fill stages), with each slice as an instance of ``rast_slice``.
     - the equivalence check against the synthesized netlist, the scan shift check, the flat timing check
   * - ``rast_top.spef``
     - Extraction of the final layout with the kit's one rule set (it serves every corner).
     - the flat timing check
   * - ``rast_top.func.sdc``, ``rast_top.shift.sdc``
     - The constraints of the two modes, as committed in ``constraints/``. They source the sign-off command's helper (``at_mean_arrival``), which an integrator's timer does not have; the port budgets below give the same figures.
     - the top's sign-off, the flat timing check
   * - ``rast_top.pins.txt``
     - ``flow/common/pin_table.py`` on the top's LEF: each edge with its layers, and each bus with its count, direction and span.
     - no consumer in this repository
   * - ``rast_slice.gds``
     - The final layout of the slice with the cells' layouts merged.
     - the top's sign-off (``macros``, ``drc``, ``lvs``); the top's own merge uses the slice's cell alone (``build/slice/views/rast_slice_merge.gds``)
   * - ``rast_slice.lef``
     - Abstract of the final slice: the pins on M5 at the outer and inner edges, the M6 supply straps as supply pins, M1 to M6 obstructed.
     - the top's floorplan, placement and routing, and the top's sign-off
   * - ``rast_slice_SS.lib``, ``rast_slice_TT.lib``, ``rast_slice_FF.lib``
     - As for the top, one session a corner, from the slice's functional SDC without ``set_driving_cell``.
     - the top's layout (SS and FF), the top's Liberty models (each its corner), the top's sign-off at each corner
   * - ``rast_slice.v``, ``rast_slice.spef``
     - The slice's final netlist and extraction.
     - the flat timing check (one copy of each under every slice instance), the top's scan shift check, the slice's equivalence check
   * - ``rast_slice.func.sdc``, ``rast_slice.shift.sdc``
     - The slice's constraints, as committed.
     - the slice's sign-off
   * - ``prf_ports_SS.rpt``, ``prf_ports_FF.rpt``
     - ``make slice-prf-ports``: the worst setup and hold of each of the register file's four read ports and of its write port, at SS and FF, on the final slice with its SPEF.
     - no consumer in this repository
   * - ``rast_slice.pins.txt``
     - As for the top.
     - no consumer in this repository

Each Liberty model was written with its corner alone loaded, so its arcs are that corner's: the clock-to-output of ``cov0_left_valid`` at the smallest load is 622.8 ps in ``rast_top_SS.lib``, 478.6 ps in the TT model and 400.3 ps in the FF model (read from the hand-off models of run 040, the same as release 1.1's of run 038; release 1.0's were 622.1, 476.9 and 397.9 ps). The models cover the functional mode only.

Changes in release 1.2
----------------------

Release 1.2 changes what the block does on the AHB-Lite port, in metal alone on release 1.1's routed top. Byte reads at any offset and halfword reads at even offsets, which releases 1.0 and 1.1 refuse with ERROR, now complete as word reads of the addressed register, with every byte on its own lane of ``ahb_hrdata``. Narrow writes, odd halfword reads and sizes 3 to 7 still get ERROR (Barmouth-RAST interface, AHB-Lite registers). Software that reads a counter with two narrow reads makes two accesses and may see two different counts. For an integrator:

* Not changed: the pins, their layers and positions, the outline, the supplies and their straps (M8 and M9 were not touched), the clocks, resets, scan chains and budgets, the slice and all its views. The top's LEF and pin summary equal release 1.1's byte for byte (the hand-off manifest marks each file as the same as in release 1.1 or changed).
* Regenerated: the top's GDS, netlist, SPEF and its Liberty models at SS, TT and FF. The change is on M1, V1, M2, V2 and M3 alone: three spare cells of group ``spare_1`` (``spare_1_ao32_0``, ``spare_1_oa21_0``, ``spare_1_and2_0``) now drive the slave's size and offset decode, and ten nets were routed again. No cell was added, removed, moved or resized.
* Spare cells left: group ``spare_1``, next to the AHB slave at the west edge, keeps 12 of its 15 cells (two inverters, the buffer, two NAND2, two NOR2, the OR2, AO21, AOI22, OAI22 and XOR2) on its tie net. The other 83 groups of the top and all of the slices' are unused.
* Timing: the AHB inputs' worst setup path at SS, from ``ahb_hsize[1]`` to the slave's address clock gate, is now 292.2 ps (release 1.1: 362.0 ps from ``ahb_haddr[2]``) with the 560 ps budget outside. The block's worst paths are unchanged.

Changes in release 1.5
----------------------

Release 1.5 (commit 588b4bf, run 051) holds a register read's data through a core reset, in metal alone on each product's routed top: release 1.2's top, the grade's top and the derivative's top. In releases 1.0 to 1.4 a core reset that reaches the register block just after it acknowledges a read starts the access again in every reset cycle and reloads the read data, which the AHB slave may be capturing for an OKAY response, so the read can return the register's value in reset or a word that the register never held (Barmouth-RAST interface, Resets). Release 1.5 starts no access while the core is in reset. For an integrator:

* Not changed: the pins, their layers and positions, the outline, the supplies and their straps (M7 to M9 were not touched), the clocks, resets, scan chains and budgets, and the slices. Each top's LEF, pin summary and SDCs equal those of the release that it changes byte for byte (``make handoff``, whose manifests mark each file as the same or changed).
* Regenerated: each top's GDS, netlist, SPEF and its Liberty models at SS, TT and FF.
* The change: one spare AND2 gates the enable of the read data's clock gate (``u_back.u_regs.u_read_gate``) with the core reset, ``spare_2_and2_0`` in release 1.2's top, ``spare_1_and2_0`` in the grade's and ``spare_0_and2_0`` in the derivative's. Four nets were routed again in each top, on M2 and M3, except that the register block's core reset branch, which takes the spare's second input in release 1.2's and the grade's tops, was routed again on M2 to M6. No cell was added, removed, moved or resized (Release 1.5 change plan, ``mend/plan.rst``).
* Spare cells left: in release 1.2's top ``spare_1`` keeps 12 of its 15 cells and ``spare_2`` 14; in the grade's top ``spare_1`` and in the derivative's top ``spare_0`` keep 14. Every other group is unused.
* Timing: sign-off with ``--release`` reads each top's worst setup and hold as before the change (run 051: +4.1 and +4.0 ps, the grade's +9.4 and +5.5 ps, the derivative's +13.3 and +8.3 ps), and read the read gate's enable from the core reset at +30.3 ps at SS in release 1.2's top (run 049, sign-off with ``--record``). The power at SS on the workload is unchanged (run 051: 286.66, 291.76 and 248.22 mW).
* Hand-off: ``make handoff`` gathers the three tops into ``build/handoff``, ``build/handoff_1g50`` and ``build/handoff_compact``, with manifests against the sets of releases 1.2, 1.3 and 1.4, which ``make handoff-1.2``, ``make grade-handoff`` and ``make compact-handoff`` gather into ``build/handoff_release_1.2``, ``build/handoff_release_1.3`` and ``build/handoff_release_1.4``. The slices are those of releases 1.2 and 1.3.

The 1.50 GHz grade (release 1.3)
--------------------------------

Release 1.3 (commit 8eb3608, run 045) adds a faster grade beside release 1.2: the same function, footprint, pins and supplies, with ``clk`` at 1.50 GHz (666.667 ps). It left release 1.2's set unchanged. ``make grade-handoff`` gathers the grade's set into ``build/handoff_release_1.3/rast_top`` and ``build/handoff_release_1.3/rast_slice``, with the same file names as release 1.2's set, and its ``MANIFEST.txt`` marks each file as the same as release 1.2's or changed. The grade's functional SDCs are ``constraints/rast_top_1g50.func.sdc`` and ``constraints/rast_slice_1g50.func.sdc``, and stand in the set as ``rast_top.func.sdc`` and ``rast_slice.func.sdc``. The shift SDCs are release 1.2's.

* The same as release 1.2: the outline, every signal pin's layer and rectangle, the supply pins, the M8 and M9 straps and the bump feed points (``make dropin-check`` compares the abstract LEFs without obstructions, the M8 and M9 special wiring and the feed points exactly), the resets, the clear sequence, the scan chains and the AHB-Lite timing. Both abstract LEFs, both pin summaries and both shift SDCs equal release 1.2's byte for byte (the manifests of runs 043 and 045).
* Belonging to the grade alone: every GDS, netlist, SPEF and Liberty model of both levels, the register file port report and the functional SDCs. The grade's Liberty models carry the grade's slices and must not be mixed with release 1.2's. The grade's SPEFs are extracted by OpenROAD, as sign-off extracts, and release 1.2's by the router.
* Clock arrival of the grade, timed flat (flat timing check): at SS 473.7 ps earliest, 509.3 ps mean and 555.3 ps latest to the 66,318 clock pins, skew 81.6 ps; at TT 366.9, 391.2 and 426.0 ps; at FF 305.3, 326.9 and 355.8 ps. ``hclk`` reaches its 48 flip-flops at 26.8, 76.2 and 90.6 ps at SS.
* Port budgets are the specification's in ps, counted from the mean clock arrival at the port registers that sign-off measures on the grade's top (see the README's table of the grade for each corner).

The compact derivative (release 1.4)
------------------------------------

Release 1.4 (commit 668c8af, run 048) adds the compact derivative. The compact derivative ``rast_top_compact`` is release 1.2's block for a slot of at most 180,000 um^2: the same function (release 1.2's patched RTL with each queue memory on two fakeram_256x64 macros and every memory clock gated), the same clocks, ports, modes and port budgets, release 1.2's slice, and a shorter outline of its own (Barmouth-RAST specification, Compact derivative). It is not a drop-in replacement for release 1.2. ``make compact-handoff`` gathers its top into ``build/handoff_release_1.4/rast_top``, with the file names of release 1.2's set, and its ``MANIFEST.txt`` marks each file as the same as release 1.2's or changed. The slice's files are release 1.2's own (``build/handoff_release_1.2/rast_slice``). The derivative's SDCs are ``constraints/rast_top_compact.func.sdc`` and ``constraints/rast_top_compact.shift.sdc``, release 1.2's with the memory derates on the derivative's macros, and stand in the set as ``rast_top.func.sdc`` and ``rast_top.shift.sdc``.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 (1.45 GHz)
     - 1.50 GHz grade (release 1.3)
     - Compact derivative (release 1.4)
   * - ``rast_slice`` GDS, LEF, Liberty, netlist, SPEF, port report
     - ``build/handoff_release_1.2/rast_slice``
     - ``build/handoff_release_1.3/rast_slice``
     - release 1.2's
   * - ``rast_top`` GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs, pin summary
     - ``build/handoff_release_1.2/rast_top``
     - ``build/handoff_release_1.3/rast_top``
     - ``build/handoff_release_1.4/rast_top``
   * - outline
     - 573.696 x 358.56 um
     - release 1.2's
     - 641.358 x 276.48 um
   * - SRAM macros inside
     - 8 fakeram7_256x256, 16 fakeram_256x128
     - release 1.2's
     - 8 fakeram7_256x256, 32 fakeram_256x64

A model, LEF or GDS of one product must not be mixed with another's: each top's Liberty models carry its own slice views and its own memories.

* Outline: 641.358 x 276.48 um, 177,323 um^2, 2.32:1 against the block's 1.6:1, which is the one change of intent (at 1.6:1 and 180,000 um^2 the die could be at most 536.7 um wide, less than the slice array and the depth columns need).
* Pins: the same 1,222 signal pins on the same edges and layers as release 1.2's, placed by the same script from the slice positions, so their coordinates differ (``rast_top.pins.txt`` of the derivative's set). On the west edge, ``clk`` is at y = 138.25 um in the middle of the slice row channel, ``scan_en`` and ``rst_n`` within the channel (133.84 and 142.67 um), the AHB-Lite port and ``hclk`` from 0.78 to 33.42 um, ``depth_*`` from 97.04 to 103.44 um, the west scan ports from 108.30 to 168.21 um and ``prim_*`` from 173.07 to 242.12 um. ``cov0_*`` to ``cov3_*`` leave on the north edge and ``cov4_*`` to ``cov7_*`` on the south edge over their slices, and the scan ports of slices 2, 3, 6 and 7 on the east edge within the slice row channel.
* Supplies: the M9 straps are the supply pins, as in release 1.2, over the new core (y = 2.16 to 274.32 um). The sign-off drop assumes the same 40 um bump array on both rails from the die's corner, VDD at (10 + 40i, 10 + 40j) um and VSS at (30 + 40i, 30 + 40j) um with pads of 16 um, and feeds each net at three points on every one of its M9 straps under each pad, only where the strap runs (504 VDD and 460 VSS points, ``signoff/rast_top_compact.sources.toml``). The top row of VSS pads, at y = 270 um, reaches 1.5 um past the die's edge.
* Clock arrival, timed flat with release 1.2's slice netlist and parasitics (flat timing check, runs 046c and 048): at SS 520.6 ps earliest, 539.6 ps mean and 587.0 ps latest to the 66,334 clock pins (14,246 top flip-flops, 52,048 slice flip-flops and 40 SRAMs), skew 66.4 ps; at TT 398.7, 415.5 and 451.8 ps; at FF 330.5, 347.7 and 383.2 ps. ``hclk`` reaches its 48 flip-flops at 27.7, 77.9 and 92.4 ps at SS. The SRAM clock pins sit behind their clock gates and a buffer of the tree.
* Port budgets are the specification's in ps, counted from the mean clock arrival at the port registers that sign-off measures on the derivative's top (check ``clocks``, the sign-off of run 046c and of run 048): ``clk`` 512.2 ps at SS, 394.4 ps at TT and 328.9 ps at FF, ``hclk`` 70.3, 50.7 and 40.5 ps. The port registers lie within 26.4 ps (``clk``) and 45.3 ps (``hclk``) of these means at SS.
* Power and drop at SS on the workload, and the figures that sign-off measured on the derivative, are in the README's table and Barmouth-RAST releases, Release 1.4.

Changes from release 1.0
------------------------

Release 1.1 (commit 600e1e3) changes how the top's layout meets hold and setup, not what the block does. For an integrator:

* Not changed: the pins, their layers and positions, the outline, the supplies and their straps, the clocks, resets, scan chains and budgets. The top's LEF and pin summary of run 038 equal release 1.0's byte for byte, and so do the slice's LEF, Liberty at SS, TT and FF, netlist, SPEF and port report; the slice's GDS differs only in the dates of its library and structure records (compared record by record).
* Regenerated: the top's GDS, netlist, SPEF and its Liberty models at SS, TT and FF. Their arcs moved by a few picoseconds (the clock-to-output example under the hand-off set, the port budget means and the clock arrival below), so a chip-level timing run must take the 1.1 models.
* Inside the top: 6,388 hold cells instead of 16,682 (most of them the kit's delay cells HB1xp67 to HB4xp67), 75,238 standard cells instead of 86,373, 11,678 um^2 of cell area instead of 12,507. Setup at sign-off is +4.1 ps at SS (release 1.0: +13.4 ps) and hold +4.0 ps at FF (+7.6 ps); flat, +8.5 and +7.3 ps.

Pins
----

The top has 1,222 signal pins, all on the die edge (``rast_top.pins.txt``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Ports, south to north or west to east
   * - west
     - 374
     - M4 216, M6 158
     - ``ahb_*``, ``hclk`` and ``hresetn`` from 0.8 to 74.4 um; ``depth_*`` at 142.7 to 144.4 um; ``scan_in``, ``scan_out`` of chains 0, 1, 4, 5 and 32 to 44 (29 each) from 149.3 to 209.2 um, with ``scan_en`` at 179.1 um, ``clk`` at 179.3 um and ``rst_n`` at 183.8 um; ``prim_*`` from 214.1 to 224.8 um
   * - north
     - 408
     - M5 255, M7 153
     - ``cov0_*`` to ``cov3_*``, each slice's left interface over the west part of that slice and its right interface over the east part, from 171.5 to 566.8 um
   * - east
     - 32
     - M4 18, M6 14
     - ``scan_in``, ``scan_out`` of slices 2, 3, 6 and 7 (chains 8 to 15 and 24 to 31), from 175.0 to 183.6 um, at the channel between the slice rows
   * - south
     - 408
     - M5 255, M7 153
     - ``cov4_*`` to ``cov7_*``, in the same order and at the same x as ``cov0_*`` to ``cov3_*``

Pins on the west and east edges are on M4 and M6, those on the north and south edges on M5 and M7. M8 and M9 carry only the supply. The LEF obstructs M1 to M9 over the whole die, so no chip-level wire may cross the block.

Drivers, loads and port budgets
-------------------------------

Every input is assumed driven by a BUFx4f_ASAP7_75t_R, clocks included, and every output drives 10 fF. The budgets are the specification's and are given as the time used outside the block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block, functional mode
   * - ``prim_*`` (in) and ``prim_ready`` (out)
     - 275 ps after ``clk``
   * - ``depth_*`` (in) and ``depth_ready`` (out)
     - 345 ps after ``clk``
   * - ``covK_*`` (out)
     - 345 ps after ``clk``
   * - ``ahb_*`` and ``hresetn``
     - 560 ps after ``hclk``, each way
   * - ``scan_in[0..43]``, ``scan_out[0..43]``
     - 200 ps after ``clk``, each way
   * - ``scan_in[44]``, ``scan_out[44]``
     - 560 ps after ``hclk``, each way
   * - ``rst_n``
     - asynchronous, bounded to one core period (689.655 ps) into its synchroniser

In the shift mode every scan port has 1,000 ps each way at the 5 ns shift period, and the other ports keep their functional budgets. Every hold budget is 0 ps.

Every budget counts from the mean clock arrival at the registers that sign-off sees in the top, where each slice is a Liberty model, not from the clock pin: the SDC takes as reference the register nearest that mean at each corner. The top's sign-off measured these means (check ``clocks``, items ``port_skew``, mode ``func``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean arrival
     - ``hclk``, mean arrival
   * - SS
     - 490.4 ps
     - 71.5 ps
   * - TT
     - 377.9 ps
     - 51.4 ps
   * - FF
     - 315.9 ps
     - 41.0 ps

The port registers lie within 27.0 ps (``clk``) and 44.7 ps (``hclk``) of these means at SS, inside the 5% of the period that the check allows. The slices' flip-flops come later than the top's, as the next section shows.

Clocks
------

``clk`` is the 1.45 GHz core clock (689.655 ps) and ``hclk`` the 800 MHz fabric clock (1.25 ns). The two are asynchronous: every path between them enters a two-stage synchroniser or is data held behind a synchronised handshake. ``hclk`` may stop between AHB transfers. In scan shift both run at 200 MHz.

The insertion delay from the ``clk`` pin to each of the block's 66,318 clock pins (14,246 top flip-flops, 52,048 slice flip-flops and 24 SRAMs), timed flat with every slice's netlist and parasitics (flat timing check), is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest
     - Mean
     - Latest
     - ``hclk`` (48 flip-flops): earliest, mean, latest
   * - SS
     - 464.5 ps
     - 520.6 ps
     - 567.1 ps
     - 29.9, 79.8, 94.2 ps
   * - TT
     - 356.9 ps
     - 399.5 ps
     - 434.2 ps
     - 21.8, 56.8, 66.9 ps
   * - FF
     - 295.3 ps
     - 333.9 ps
     - 363.5 ps
     - 18.0, 45.0, 52.8 ps

The specification allows at most 650 ps to every flop and SRAM and 120 ps of skew, at SS; the skew is 102.6 ps, from the earliest SRAM to the latest queue register. The SRAMs' clock pins are balanced 10 ps ahead of the slices' flip-flops, since the macros want 50 ps of hold at their inputs *(estimate: SRAM views)*. The block was timed with an ideal source at its pins: any latency ahead of the ``clk`` pin adds to all of these figures alike.

For the port budgets above, the shader clusters' and the setup unit's registers that meet the block's ports are clocked with the mean arrival of the previous section, 490.4 ps after the common root at SS, 377.9 ps at TT and 315.9 ps at FF; an earlier or later outside clock takes the difference from one side's budget and gives it to the other. Balanced with the whole block instead, the outside registers would sit at the flat mean, 520.6 ps at SS.

Resets
------

``rst_n`` is active low and may be asserted and released asynchronously. It enters only ``rast_reset_sync`` (two stages) and reaches the top's registers by the fourth rising ``clk`` edge after it falls, and the queues and slices by the fifth. From the sixth rising edge on, and until ``rst_n`` has been high for as many edges, no coverage ``valid`` is 1 and ``prim_ready`` and ``depth_ready`` are 0. ``hresetn`` is active low and synchronous to ``hclk``; it resets the AHB-Lite slave directly, and a transfer in the first ``hclk`` cycle after it rises is taken.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 8 ``hclk`` cycles
   * - ``hresetn`` alone
     - 8 ``hclk`` cycles and 16 ``clk`` cycles
   * - both
     - the longer of the two

Both clocks must run during either reset. AHB-Lite accesses to core registers that start while the core is in reset complete with ERROR, and the interface specification gives the outcome of one that the reset meets (Barmouth-RAST interface, Resets). Depth updates for coverage sent before ``rst_n`` are applied if they are offered after it, so the depth units must be reset with the block or drop them. The effect of each reset alone is in the specification (Barmouth-RAST specification, Clocks, resets and modes).

Clear sequence and STATUS.IDLE
------------------------------

After ``rst_n`` the block clears coarse depth, 256 cycles of writes, before ``prim_ready`` and ``depth_ready`` first rise. To start a new frame, software:

1. waits until ``STATUS.IDLE`` (address 0x04, bit 0, defined in the interface specification) reads 1;
2. waits until the depth units have returned, and the block has taken, every depth update of the finished frame;
3. writes 1 to ``CONTROL.CLEAR`` (address 0x00, bit 0). ``prim_ready`` and ``depth_ready`` fall, ``STATUS.CLEARING`` (bit 1) reads 1, every tile maximum of both eyes is set to 0xFFFF in 256 cycles, and the ready signals rise again. In an idle block the ready signals rise 256 to 355 ``clk`` cycles after the address phase of the CLEAR write.

A clear written before step 2 can be followed by late updates of the old frame, which would then reject visible tiles of the new one. The registers and their ERROR responses are in the interface specification (Barmouth-RAST interface, AHB-Lite registers).

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS. Its supply pins are the M9 straps: 52 of VDD and 53 of VSS, 1.6 um wide, vertical, each net every 10.8 um (VDD at x = 10.26 + 10.8k um, VSS at x = 4.86 + 10.8k um), from y = 2.15 to 356.4 um. M8 straps of the same width and pitch run horizontally under them. The chip's bumps must land on these straps: the sign-off drop assumes bumps on both rails every 40 um in each direction, VDD at (10 + 40i, 10 + 40j) um and VSS at (30 + 40i, 30 + 40j) um, with pads of 16 um, and feeds each net at three points on every one of its M9 straps under each pad (567 points a net, ``signoff/rast_top.sources.toml``). A sparser bump array drops more: in the floorplan's estimates, 60 um took VSS from 1.16% to 2.11% and 80 um to 3.30% (Barmouth-RAST floorplan, Power grid).

At that feed the static drop at SS is 1.67% on VDD and 1.41% on VSS in the top, with each slice's own 6.48 mW at its M6 pins, and 0.35% (VSS) and 0.32% (VDD) inside a slice, within the specification's 2.25% and 0.75% shares of 3% *(estimate: SRAM views, whose power is taken as 6 mW for each 256x256 macro and 4 mW for each 256x128 macro)*. The top's power at SS is 286.66 mW in release 1.2 (sign-off ``power``, activity of the patched bench's workload without glitches, whose warm-up carries AHB reads; release 1.1 on the frozen bench's workload: 287.09 mW, release 1.0: 287.45 mW). It is a conservative sum, since it counts the SRAMs twice. Of release 1.1's 287.09 mW (run 038), 123.24 mW is the top's own instances by their Liberty views, of which 97.08 mW is the SRAMs' Liberty power (summed from sign-off's per-instance table), 12.21 mW the clock network, 9.59 mW the flip-flops and 4.35 mW the other logic; 51.85 mW is the eight slices at their own run's 6.48 mW each; and 112 mW is the specification's per-macro SRAM figures (6 mW for each 256x256 and 4 mW for each 256x128 macro), which sign-off adds to each SRAM on top of its Liberty power *(estimate: SRAM views)*. Release 1.0's figure split the same way into 123.6, 51.85 and 112 mW.

Scan
----

The block has 45 scan chains and one ``scan_en``; there is no test-mode pin. Chain 4K + C (C = 0 to 3) is chain C of slice K, chains 32 to 43 are the top's own on ``clk`` and chain 44 is the top's own on ``hclk``. In the shift mode ``scan_en`` is 1, both clocks run at 200 MHz and every clock gate is held open by its scan enable. Each flip-flop is an SDFHx1, which has only an inverted output, so the value at ``scan_out`` after a chain's length of shift clocks is the value shifted in, inverted when the chain holds an odd number of inversions. The scan shift check traces each chain in the final netlists, counting the flip-flops and any inverter on the way, and confirms each length and polarity by simulation:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Output
   * - 0, 2, 4, ..., 30 (each slice's chains 0 and 2)
     - 1,626
     - as shifted in
   * - 1, 3, 5, ..., 31 (each slice's chains 1 and 3)
     - 1,627
     - inverted
   * - 32 to 36, 38 to 42
     - 1,187
     - inverted
   * - 37, 43
     - 1,188
     - as shifted in
   * - 44 (``hclk``)
     - 48
     - as shifted in

The 66,342 scan flip-flops are all on chains. No chain ends on a synchroniser's first stage: the synchroniser stages lead the first chain of their clock. The chains and the capture mode are not covered by an ATPG run; no pattern set is delivered.

Spare cells
-----------

Both levels carry groups of spare cells for logic changes made in metal alone: 30 groups in each slice and 84 in the top, each of two inverters, one buffer, two NAND2, two NOR2 and one each of AND2, OR2, AO21, OA21, AOI22, OAI22, XOR2 and AO32, all LVT, with one TIELOx1 that ties every input of the group (net ``spare_<group>_low``). Outputs are open. The cells are named ``spare_<group>_<function>_<copy>``, fixed and ``dont_touch``, and hold no flip-flop. Every standard cell of the slice is within 10.7 um of a group, and every standard cell of the top outside the clock trunk's corridor within 34.0 um; the 294 cells in the corridor are up to 89.5 um from one. They make up 0.94% of the slice's standard cell area and 1.08% of the top's.

A metal-only change moves the inputs of the spares it uses from the tie net to the logic, connects their outputs to the new loads and leaves the other cells of the group on the tie cell. It changes no base layer, so it is made as a script on the routed database, after which the GDS, netlist, SPEF and Liberty models of the level are written again and signed off. A change inside a slice changes every copy of the slice. Releases 1.2 and 1.5 are such changes of the top (Changes in release 1.2, Changes in release 1.5).

What these figures do not cover
-------------------------------

* The SRAMs have typical-only timing and power views. Every corner uses the typical view with a 10% derate, so the paths into and out of the SRAMs, their clock pins' arrival, their power and their share of the IR drop are estimates. The sign-off command notes this on its ``slack`` and ``power`` checks.
* The DRC deck ran on the windows that the sign-off command draws: 418 of the top's 2,088 windows and 36 of a slice's 80, not on the whole die *(sampled DRC)*. The router's own check found no violation on either level.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device. Inside each slice the top's LVS traces only to its pins; the slice's own run covers the inside.
* The kit has no antenna rules, so no antenna check ran.
* The power comes from a simulation without cell delays, so glitch power is left out.
* Sign-off's ``rtl`` check rests two of 52,254 compare points on 20,000 random cycles (``u_front.u_tile_test.first_pass[0]`` and ``[1]``); the equivalence tool proves the RTL, the synthesized netlist and the final netlist equal at both levels.
