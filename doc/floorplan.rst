Barmouth-RAST floorplan
=======================

Top floorplan
-------------

The top level ``rast_top`` is laid out along its data flow. Primitives, depth updates, AHB-Lite, the clocks and the resets enter on the west edge, where the front end and the coarse depth store sit. The eight slices form one packed array of two rows east of them, and each slice's queue pair stands in the outer strip between the slice and the north or south edge, where that slice's coverage leaves. The scripts in ``flow/rast_top`` find every macro by its master name, place it from the die, the core and the masters' own sizes, and stop with an error when a size no longer fits.

Outline
~~~~~~~

The slices and their queue strips set the height. A slice of the final layout is 97.956 x 73.98 um, and its queue macros (fakeram_256x128, 16.72 x 84 um) stand in the outer strip between the slice and the die edge, with a band of 14.34 um between the macros and the slice for the broadcast bus and the queue logic. The two rows meet at a channel of 9.6 um at mid-height, which carries the clock trunk and the drivers of the slices' inner pins. The west column of four coarse depth macros (4 x 84 um) is 18.24 um shorter than that. Its outer macros stand against the core edges and the inner ones 2.16 um from them, because a pin at the end of an abutting macro's edge had no route past its neighbour. The gap of 13.92 um between the upper and lower pair takes in the slice row channel.

The core height is kept to a whole number of 2.16 um steps, the common multiple of the row height (0.27 um) and the M4 pitch (0.048 um) on which the macros' pins land, so that a macro placed against the core edge stays on the pin grid. The height above is 164 steps. A channel of 11.76 um (one step more) would still be within the specification's 12 um, but it would leave no margin, and one step less would leave a band of 13.26 um.

The width follows from the 1.6:1 outline and is checked against the smallest width that the west region and the slice array need.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Slice
     - final layout of the slice
     - 97.956 x 73.98 um
   * - Outer strip
     - 84 um queue macro + 14.34 um band
     - 98.34 um
   * - Core height
     - 2 x 98.34 + 2 x 73.98 + 9.6 um channel
     - 354.24 um (164 steps)
   * - West column
     - 4 x 84 um, against the core edges
     - 340.32 um, pairs 2.16 um apart, gap of 13.92 um at mid-height
   * - Core margin
     - 8 rows, 40 sites
     - 2.16 um
   * - Die height
     - 354.24 + 2 x 2.16
     - 358.56 um
   * - Die width
     - 1.6 x 358.56, on whole sites (10,624)
     - 573.696 um (1.600:1)
   * - Slice array width
     - 4 x 97.956 + 3 x 4.32
     - 404.784 um
   * - West columns
     - 21.6 + 33.25 + 16.2 + 33.25
     - 104.30 um
   * - Front end column
     - what remains of the core width (569.376 um)
     - 60.29 um
   * - Die area
     -
     - 0.2057 mm^2

The netlist of run 005 has 53,228 cells with 13,844 flip-flops. The front end holds about 6,400 of the flip-flops and most of the arithmetic. At the first estimate of 25 um of column over the core height for the front end, the 60 um column leaves room for the pipeline registers still to come. The strips, not their logic, set the area of the east part: their height is that of a queue macro and the band, and their logic fills well under a tenth of them.

The outline holds a slice of up to 106.8 um by 84.0 um before it has to grow. Past that width the front end column drops under 25 um, and past that height the band between a slice and its queue macros drops under two row halos (4.32 um).

Regions
~~~~~~~

Coordinates are in um from the die origin at its south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - Edge column
     - 2.16 to 23.76
     - core height
     - input registers, depth update logic of the west depth column, AHB-Lite slave, reset synchroniser, clock root
   * - West depth column
     - 23.76 to 57.01
     - 2.16 to 170.16, 188.40 to 356.40
     - view 0 (left), banks 0 to 3 from north to south
   * - Column logic
     - 57.01 to 73.21
     - core height
     - depth update logic of the east depth column
   * - East depth column
     - 73.21 to 106.46
     - as the west column
     - view 1 (right), banks 0 to 3 from north to south
   * - Front end
     - 106.46 to 166.75
     - core height
     - setup, setup FIFO, allocation and broadcast, traversal, tile test
   * - Slice array
     - 166.75 to 571.54
     - 100.50 to 174.48, 184.08 to 258.06
     - ``u_slice_4`` to ``u_slice_7`` (MX) south, ``u_slice_0`` to ``u_slice_3`` (R0) north
   * - Slice row channel
     - 2.16 to 571.54
     - 174.48 to 184.08
     - clock trunk, drivers of the slices' inner pins
   * - Outer strips
     - 166.75 to 571.54
     - 2.16 to 100.50, 258.06 to 356.40
     - queue macros and queue logic, broadcast bus

Coarse depth columns
~~~~~~~~~~~~~~~~~~~~

The macros are not rotated, so their pins, all on M4 on the west edge, face west. 512 of the 523 pins of each macro are the word written and read, whose only partners are the update path (read, merge, forwarding and clear) and the lane select of the traversal's read. That logic sits in the rows west of each column, between the macros and the ``depth_*`` pins, so the wide words stay local and only the two 16-bit lanes and the address cross a column on their way to the tile test. The macros are taken in name order, view 0 into the west column and view 1 into the east one.

The edge column is 21.6 um wide and the column logic 16.2 um. Both lose 2.16 um of rows to the halo beside each macro, which keeps the macro's pin face free of cells, and the rest holds the update logic and the vias that take the 523 pins from M4 up to M5.

Slice array
~~~~~~~~~~~

The array is packed against the east core edge. The channels between slice columns are 4.32 um, two row halos, so no row is left between two slices: such a short row would get no tap, and the slices have no pins on their sides. The channel between the rows is 9.6 um (see Outline). Both are within the specification's 12 um. North slices are placed R0 and south slices MX, so that each slice's outer edge, which holds its data pins, faces the die edge, and its clock, reset and ``scan_en`` pins face each other across the channel.

Queue strips
~~~~~~~~~~~~

Each strip reaches from a slice's outer edge to the core edge, 98.34 um. The slice's two queue macros stand against the core edge, which leaves the band of 14.34 um between the macros and the slice. The broadcast bus runs in that band and on M6 over the macros, because M7, the top's only layer over a slice, is vertical.

A queue macro is found from the slice port that its ``rd_out`` drives, and is placed 2.16 um east of that view's ``tile_*_entry`` pins, so that ``rd_out``, in the lower 37 um of the macro's west edge, drops straight onto them. The south macros are mirrored (MX), which keeps the pins on the west edge and brings ``rd_out`` next to the south slice. The queue logic fills the rows west of each macro. This needs each entry window on the slice's outer edge to be followed by room for a macro inside the slice's width. From west to east the outer edge therefore holds the left coverage, the left queue entry, one half of the register file write, the right queue entry, the other half of the register file write and the right coverage.

The queue logic fills under a tenth of a strip, and without a limit the global placer spread the front end into the south strip under slices 4 and 5, up to 255 um from its input pins. Each strip therefore carries a placement blockage with a density limit of 25% during global placement, well above what the queue logic needs. The limit is removed before legalisation, because the legaliser refuses the taps that lie under such a blockage. In run 005 it halved the total negative slack at placement.

Pins
~~~~

West and east edge pins are on M4 and M6, north and south edge pins on M5 and M7.

The placement puts a buffer behind every input port. The reset inputs ``rst_n`` and ``hresetn`` get theirs at the end of the floorplan stage instead (``KEEP_PORT_BUFFERS``, ``flow/rast_top/reset_buffers.tcl``), and the buffer and the port's net are kept from every repair. In run 025 the repair at the clock tree took out the buffer between ``rst_n`` and its synchroniser, which sign-off's ``electrical`` check refuses (``port_buffers``), and in the first start of run 027 the timing-driven placement had already put an inverter pair there before any later hook could keep the buffer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``clk``
     - west
     - middle of the slice row channel, at the head of the clock trunk
   * - ``rst_n``, ``scan_en``
     - west
     - within the slice row channel
   * - ``scan_in``, ``scan_out`` of the top's chains and of slices 0, 1, 4 and 5
     - west
     - within 30 um of the channel, which takes the slice chains east
   * - ``scan_in``, ``scan_out`` of slices 2, 3, 6 and 7
     - east
     - within the slice row channel, where the array meets the core edge
   * - ``prim_*``
     - west
     - from 30 um above the channel to the north corner
   * - ``depth_*``
     - west
     - 30 to 100 um below the channel
   * - ``hclk``, ``hresetn``, ``ahb_*``
     - west
     - from the south corner to 100 um below the channel
   * - ``cov0_*`` to ``cov3_*``
     - north
     - over slices 0 to 3, each within its slice's width
   * - ``cov4_*`` to ``cov7_*``
     - south
     - under slices 4 to 7, each within its slice's width

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (each net)
     - Where
     - Joined to
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rows
     - M7 by via stacks
   * - M5
     - 0.12 um
     - 5.4 um
     - over each SRAM, vertical
     - the SRAM's M4 pins
   * - M6
     - 0.288 um
     - 5.4 um
     - over each SRAM, horizontal
     - M5 and M7
   * - M7
     - 0.288 um
     - 5.4 um
     - whole core, vertical
     - M2, the SRAM straps, the slices' M6 pins, M8
   * - M8
     - 1.6 um
     - 10.8 um
     - whole core, horizontal
     - M7, M9
   * - M9
     - 1.6 um
     - 10.8 um
     - whole core, vertical, the block's supply pins
     - M8, the feed points

The slices' own grids end on M6 straps, which are their supply pins, and every M7 strap that crosses a slice joins them. Via arrays from M6 up are spaced at 0.078 um (V6, V7) and 0.114 um (V8), because the generator's default spacing breaks the kit's cut spacing rules. The M7 pitch keeps every rail within 2.7 um of a via stack. The SRAM grids have no halo, since a halo took the stacks off the rows beside each macro.

The top's share of the static IR drop is 2.25% at SS, 14.2 mV of 0.63 V. The load is 6 mW for each fakeram7_256x256 and 4 mW for each fakeram_256x128 (112 mW), 30 mW for each slice (240 mW) and the top's own logic, which was taken as 60 to 100 mW. The block is fed from bumps on both rails, 40 um apart in each direction, with the VSS array half a pitch off the VDD array in both directions (VDD at x, y = 10 + 40i, 10 + 40j, VSS at 30 + 40i, 30 + 40j) and pads of 16 um. A hook after the grid writes the feed points for sign-off to ``power_sources.toml`` in the reports, three on every M9 strap of the net under each pad, 567 for each net. ``signoff/rast_top.sources.toml`` holds them for the top's sign-off configuration (``make top-sources`` writes it, and ``make sources-check-top`` fails when it differs from the build's).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Bump pitch
     - Top logic
     - Worst drop VDD
     - Worst drop VSS
   * - first synthesis of the top
     - 40 um
     - 80 mW
     - 1.10%
     - 0.92%
   * - trial
     - 40 um
     - 60 mW
     - 1.14%
     - 1.16%
   * - trial
     - 40 um
     - 100 mW
     - 1.86%
     - 1.91%
   * - trial
     - 60 um
     - 60 mW
     - 1.37%
     - 2.11%
   * - trial
     - 80 um
     - 60 mW
     - 3.21%
     - 3.30%

These drops are estimates from the flow's analysis after placement, with a placeholder slice abstract, each macro's power spread over its pins and the logic power spread over the cells by area. The trial netlist carried half the cell area of the top for the same power, which makes its rail drops about twice as high. Sign-off repeats the analysis on the routed layout, fed at these points, with each slice's own power (6.48 mW from the slice's sign-off) at its M6 supply pins. In run 036 it reads 1.67% on VDD and 1.41% on VSS, within the top's 2.25%. Up to run 034 the sign-off configuration named no feed points, so the check fed each net over the whole length of its M9 straps and read 0.90% and 0.80%, which understated the drop.

Clock
~~~~~

``clk`` enters at the middle of the west edge and runs east along the channel between the slice rows. The trunk is built before the tree, from fixed BUFx12f LVT buffers found and placed by script: a root at the pin, repeaters at most 100 um apart to the middle of the array, and from there two branches, each to a buffer between two slice columns, which drive one buffer under each column. That column buffer drives the clock pins of the two slices of its column, which face it across the channel, so the eight slice pins see the same path length from the middle of the array. A return branch leaves the trunk at its last repeater and runs back west along the channel to the west region.

The top's own sinks are grouped by region: the north and the south half of the west region, and the north and south strip of each slice column. The strip roots stand beyond each slice's outer edge and are fed over the slice on M7, and the roots of the west halves stand in the front end column at the middle of each half. A clock gate whose registers lie in more than one region is copied once for each further region, on the same enable and scan enable, so that no gate's tree spans two regions. Gates are then moved to the middle of their registers, and the gates of a region form a group of their own, fed one stage higher on the trunk, because a gate and the tree behind it add about one trunk stage. The tree builder then builds a tree of SLVT buffers under each group root, under each gate and for ``hclk``, and leaves the trunk as it is.

The 426 registers of the allocation loop (``CLOCK_LOOP_SINKS``: the rings ``u_front.u_alloc.g_ring*`` and the FIFO head ``u_front.head_*``) all join one west group, that of the half that holds most of them, wherever they are placed. The loop runs from each slice's free flag through the broadcast's pop and the FIFO head to every ring's count. In run 022 a ring register on a strip group launched 100 ps after the capturing one on a west group, with on-chip variation on both branches, and the path missed by 123 ps at global route. In run 027 ring registers of the two west halves still read 40 ps of skew and variation. On one group the tree branches between the loop's registers only below that group's root.

The SRAM clock pins are off the net while the tree is built, since the tree builder would clock them on a separate macro tree well ahead of the flip-flops that launch their inputs. After the tree each is hung on its region's SRAM branch, which also leaves the trunk one stage higher, through a buffer at its clock pin.

Every group is then balanced to the slices' flip-flops. The target is the mean arrival at the slice clock pins plus the slice's own mean insertion at SS (``SLICE_CLOCK_INSERTION``, 170 ps from the slice's final layout). Buffers are added in front of each group root until its mean register arrival is within 10 ps of the target, in front of each gate for the registers behind it, and in front of each SRAM clock pin. The SRAMs are balanced to 10 ps ahead of the target (``SRAM_CLOCK_ADVANCE``), because the macros want 50 ps of hold on every input at every corner. At the registers' own arrival that took about 10,500 hold buffers on the write data alone. The read paths gain the advance, and the write paths, which start at a register, have it to spare. An advance of 40 ps, set on the tree's estimates, put the SRAMs 66 ps ahead of the registers' mean arrival in the flat timing of the routed top (run 012), and 140 ps before the latest register, over the 120 ps of skew that the specification allows. After the tree the scan chains are walked again along its leaves, as in the slice.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival
   * - Slice clock pins
     - 354.5 to 356.7 ps
   * - Slice flip-flops (pins plus the slice's 179 to 194 ps)
     - 534 to 551 ps
   * - Top registers on ungated groups, group means
     - 516.0 to 532.3 ps
   * - Top registers behind gates
     - 512.1 to 619.0 ps
   * - SRAM clock pins
     - 465.2 to 505.9 ps
   * - Target (slice pins plus 170 ps)
     - 525.9 ps

These are estimates after the tree of run 005, with placement parasitics, and they rest on the SRAMs' typical-only model where an SRAM is involved. The latest registers, 619 ps, stand behind the setup pipeline's gates in the south half of the west region, whose registers cover about 100 x 100 um.

On the routed top of run 036, timed flat with every slice's netlist and parasitics at SS, the clock reaches its 66,318 pins (top flip-flops, slice flip-flops and SRAMs) between 465.9 and 562.8 ps, 517.3 ps on average (358.3 to 430.4 ps, mean 396.5, at TT; 296.6 to 361.7 ps, mean 331.1, at FF). The skew of 96.9 ps runs from the earliest SRAM to the latest queue register, within the specification's 120 ps, and the insertion stays within its 650 ps (``runs/flat_timing_checks.rst``).

Scan
~~~~

The top's own flip-flops form thirteen chains, twelve on ``clk`` (``scan_in[32]`` to ``scan_in[43]``) and one on ``hclk`` (``scan_in[44]``), swapped to SDFHx1 after the floorplan and stitched by location after a first global placement, like the slice's. The synchroniser stages (``*sync_stage1*``, ``*sync_stage2*``) lead the first chain of their clock, so that no chain ends on a first stage. The RTL drives each top scan output low through a buffer, and the buffers left without a load by the stitch are removed. Chains 0 to 31 are the slices' and are wired in the RTL.

In run 005 the top had eight ``clk`` chains of 1,724 or 1,725 flip-flops, longer than the 1,500 that the plan then gave, so the top now has twelve. The plan allows at most 1,700 flip-flops a chain and keeps the top's own chains shorter than the slice's longest (Barmouth-RAST specification, Scan and clock gating). In run 020 the top's thirteen chains hold 48 (``hclk``) to 1,188 flip-flops, and the slices' four chains 1,626 or 1,627 each. The floorplan check holds both levels to these two bounds.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for logic fixes made in metal alone. ``flow/common/spare_cells.tcl`` places them at the end of the floorplan stage, after the taps and the grid and before global placement, on the slice through ``POST_PDN_TCL`` and on the top after the bump points (``flow/rast_top/pdn_post.tcl``). Each group lies in one row and holds the cells of ``SPARE_GROUP`` and one ``TIELOx1`` that drives every input of the group. Outputs are left open. The cells are named ``spare_<group>_<function>_<copy>``, the tie cell ``spare_<group>_tie`` and its net ``spare_<group>_low``. They are fixed and ``dont_touch``, so that no repair, resizing or buffer removal changes them, and the top's scan stitch keeps the spare buffer, which has no load like the scan output buffers that it removes. They hold no flip-flop, so no chain passes through them.

The mix follows the functions that the synthesized logic uses most. In the slice netlist these are inverters (6,882), AO332 (2,110), AO32 (1,704), full adders (1,125), AO221, AND2, OR2, AO21, OR5 and OA21, and in the top netlist inverters (13,255), AO32 (5,734), full adders (2,937), XOR2 (2,496), AND2, AO332, AO21, OR2, OA21 and NOR2. A group takes two inverters, one buffer, two NAND2 and two NOR2, from which any small function can be built, and one each of AND2, OR2, AO21, OA21, AOI22, OAI22, XOR2 and AO32. Full adders and the five- and eight-input gates are left out, since a fix can build them from the rest. The cells are LVT in the drive strengths that the layout itself uses (x1 and x2, no ``xp`` cell). A group is 15 cells and a tie cell, 5.508 um long and 1.487 um^2.

The groups stand on a regular grid in each region of rows. A region is a run of abutting rows of one extent outside the clock trunk's corridor (the soft blockage of the slice row channel), that is one of the standard cell areas between the macros, and the rows stop 2.16 um from every macro, so no group enters a macro's halo. Each region is cut into equal cells of at most 1.414 times ``SPARE_DISTANCE`` a side, and a group stands at the middle of each cell, in the nearest row with room, clear of taps. No point of a region is then farther than ``SPARE_DISTANCE`` from the point that its group was placed for. The distance is chosen per level so that the spare cells come to about 1% of the final standard cell area. The top's narrow regions (the depth columns' logic strips, the bands beside the slices and the strips between the queue macros) need their own groups, so the top takes more groups than a grid over its whole area would at the same distance.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice
     - Top
   * - ``SPARE_DISTANCE``
     - 12 um
     - 40 um
   * - Regions, grid cell side
     - 1, 16.97 um
     - 28, 56.57 um
   * - Groups
     - 30 (6 x 5)
     - 84
   * - Spare cells and area
     - 480, 44.6 um^2
     - 1,344, 124.9 um^2
   * - Share of the standard cell area at the floorplan
     - 1.05% of 4,264.0 um^2
     - 1.36% of 9,213.5 um^2

A metal-only change connects a spare's inputs to the logic in place of the tie net and its output to the new load, and leaves the other cells of the group on the tie cell.

The floorplan check reads each level's final layout and requires complete groups, fixed cells, every spare input on its own group's tie cell and every output open, no spare cell within a macro's halo or the corridor, spare cells of 0.8 to 1.5% of the other standard cells, and every standard cell outside the corridor within ``SPARE_DISTANCE`` and a group's length (5.5 um) of a group's centre. The corridor's own cells, the trunk and the drivers of the slices' inner pins, cannot have a group beside them, and the check reports their farthest distance apart.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative's floorplan is derived and planned in the specification (Barmouth-RAST specification, Compact derivative), with its outline, regions, queue macro rule, clock tree and grid. ``flow/rast_top_compact/floorplan.tcl`` places it, and the other scripts of this section serve it unchanged, with the settings of Barmouth-RAST flow, The compact derivative. Run 046c's layout follows the plan to within the macro placer's snap of one M4 pitch (floorplan check). Its strips hold 7,380 um^2 of rows each, so the strips' density cap at global placement is 50%, not 25%.

.. figure:: images/rast_top_compact.png

   The routed top of the compact derivative, run 046c, 641.358 x 276.48 um: three depth columns at the west edge, the front end column, and the two slice rows with four half-width queue macros over or under each slice.

Placement
~~~~~~~~~

.. figure:: images/rast_top_place.png

   The placed top of run 033, with the density of its cells, north at the top.

The allocation loop runs from each slice's free flag through the broadcast's pop and the FIFO head to every ring's count. Each ring takes its slice's releases through one register stage in the top (``release_valid``, ``release_index``), and placed freely that stage stood beside its slice, up to 210 um east of the front end column, with the ring logic beside it. The loop then missed by 215 to 372 ps at placement in runs 022 to 032, most of it in wires. The stage's 80 registers are therefore fixed at the floorplan at the west end of the bands beside the slice rows, north for the north row (``flow/rast_top/release_stage.tcl``). The rings follow them to the front end, and the long wire is on the stage's input from the queue reader, which has a whole cycle. In run 033 the placement's worst slack went from -371.9 to -98.3 ps, and the loop left the list of misses.

The front end stands in its column on both sides of the channel, and the queue logic in thin bands beside each queue macro. The density limit on the strips keeps the front end out of them (see Queue strips). The highest density is at the west end of the channel, where the front end meets the edge column, and global route finds its congestion there, in the gap between the two pairs of depth macros that all the west pins' wires pass.
