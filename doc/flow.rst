Barmouth-RAST flow
==================

Both levels are built by make from the checkout. Synthesis writes a gate netlist from the RTL and the functional constraints, and OpenROAD-flow-scripts (ORFS) takes that netlist through floorplan, placement, clock tree and routing, with the project's own floorplan, pin, power-grid and scan scripts as hooks. The tools that run each step, and their versions, are listed in the tool notes (Tools, Versions and Steps).

Stages and targets
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Inputs hashed
   * - ``slice-synth``
     - ``build/slice/synth/rast_slice.v`` and reports
     - the slice RTL of ``designs/rast_slice.json``, ``constraints/rast_slice.func.sdc``, the synthesis script
   * - ``slice-floorplan``
     - ``build/slice/rast_slice.floorplan.odb`` and ``.def``
     - the netlist, the constraints, ``flow/common``, ``flow/rast_slice``
   * - ``slice-place``
     - ``build/slice/rast_slice.place.odb`` and ``.def``, ``build/slice/timing_place.*``
     - the floorplan and the same scripts
   * - ``slice-cts``
     - ``build/slice/rast_slice.cts.odb`` and ``.def``, ``build/slice/timing_cts.*``
     - the placement and the same scripts
   * - ``slice-grt``
     - ``build/slice/rast_slice.grt.odb`` and ``.def``, ``build/slice/timing_grt.*``
     - the clock tree and the same scripts
   * - ``slice-route``
     - ``build/slice/rast_slice.route.odb`` and ``.def`` with filler cells, ``build/slice/timing_route.*``
     - the global route and the same scripts
   * - ``slice-eco``
     - ``build/slice/rast_slice.eco.odb`` and ``.def``, ``build/slice/timing_eco.*``
     - the detailed route, the same scripts and the ECO script
   * - ``slice-final``
     - ``build/slice/final/rast_slice.odb``, ``.def``, ``.gds``, ``.v``, ``.sdc`` and ``.spef``, ``build/slice/timing_final.*``
     - the ECO stage and the same scripts
   * - ``slice-views``
     - ``build/slice/views/rast_slice.lef`` and ``rast_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the final database and parasitics
   * - ``slice-prf-ports``
     - ``build/slice/reports/prf_ports_SS.rpt`` and ``prf_ports_FF.rpt``
     - the final database and parasitics
   * - ``top-synth``
     - ``build/top/synth/rast_top.v`` and reports
     - the top RTL of ``designs/rast_top.json`` (the slice as a black box), ``constraints/rast_top.func.sdc``, the synthesis script
   * - ``top-floorplan``
     - ``build/top/rast_top.floorplan.odb`` and ``.def``
     - the top netlist, its constraints, the slice's LEF and SS and FF models, ``flow/rast_top``, the scan scripts of ``flow/common``
   * - ``top-place``
     - ``build/top/rast_top.place.odb`` and ``.def``, ``build/top/timing_place.*``
     - the floorplan and the same scripts
   * - ``top-cts``
     - ``build/top/rast_top.cts.odb`` and ``.def``, ``build/top/timing_cts.*``
     - the placement and the same scripts
   * - ``top-grt``
     - ``build/top/rast_top.grt.odb`` and ``.def``, ``build/top/timing_grt.*``
     - the clock tree and the same scripts
   * - ``top-route``
     - ``build/top/rast_top.route.odb`` and ``.def``, ``build/top/timing_route.*``
     - the global route and the same scripts
   * - ``top-eco``
     - ``build/top/rast_top.eco.odb`` and ``.def``, ``build/top/timing_eco.*``
     - the detailed route, the same scripts and ``flow/rast_top/eco.tcl``
   * - ``top-final``
     - ``build/top/final/rast_top.odb``, ``.def``, ``.gds``, ``.v``, ``.sdc`` and ``.spef``, ``build/top/timing_final.*``
     - the ECO stage, the same scripts and the slice's merge GDS
   * - ``top-views``
     - ``build/top/views/rast_top.lef`` and ``rast_top_SS.lib``, ``_TT.lib``, ``_FF.lib``, the hand-off views
     - the final database and parasitics, and the slice's model of the same corner
   * - ``top-timing``
     - setup and hold at both corners of a saved top stage (``STAGE=place``, ``cts``, ``grt``, ``route``, ``eco`` or ``final``)
     -
   * - ``top-image``
     - ``doc/images/rast_top_place.png`` and ``doc/images/rast_top.png``
     - the placed and the final DEF
   * - ``slice-timing``
     - setup and hold at both corners, and the clock arrivals, of a saved stage (``STAGE=place``, ``cts``, ``grt``, ``route``, ``eco`` or ``final``)
     -
   * - ``slice-image``
     - ``doc/images/rast_slice_place.png`` and ``doc/images/rast_slice.png``
     - the placed and the final DEF

Each stage keeps a stamp beside its result that holds the tool versions and a SHA-256 sum of every input. A stamp is rewritten only when that content changes, so a stage is redone after an edit of its inputs and not after a checkout that only touched their dates. ORFS runs under ``build/slice/orfs`` and is called stage by stage, so that it never decides on its own to synthesize again. Placement and the clock tree time with parasitics estimated from the placement, global route with those of the routes, and the detailed route, the ECO stage and the final database with parasitics extracted from the metal, one set for both corners.

Synthesis
---------

Synthesis reads the SS libraries of all three thresholds, with LVT first as the base threshold. RVT cells are not used, so that logic is LVT and SLVT goes only where a path needs it. The one RVT cell left is ICGx1, which ``rast_clock_gate`` instantiates. Registers keep their names and polarity, and the instantiated clock gates stay. The only flip-flop offered is DFFHQNx1 in LVT, since DFFHQx4 has no scan twin and every flip-flop is later swapped for SDFHx1. The slow cells (``xp`` and ``x1p``) are not used. Clock latency is set to zero for synthesis, so that port delays count from the registers' own clock edge, as they do at sign-off.

Floorplan
---------

The slice outline follows from its synthesized area. Every DFFHQNx1 counts as the SDFHx1 that replaces it, and the core is sized for 62% utilization. The floorplan script computes the outline at every run, so the figures below, from run 004, move with the RTL until it is frozen, when the outline is fixed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area (25,229 cells)
     - 3789.7 um^2
   * - Area after the scan swap (6,506 flip-flops)
     - 4264.0 um^2
   * - Core at 62% utilization
     - 6877 um^2
   * - Core (height to width 0.75, whole sites and row pairs)
     - 95.796 x 71.820 um
   * - Die (1.08 um margin for pins)
     - 97.956 x 73.980 um

A height-to-width ratio of 0.75 packs the slices into the 2x4 array of a die of about 1.6:1. Four slices and three channels of 12 um give 427.8 um, and the west region of about 120 um brings the die to about 548 um. Two slices, the channel between the rows and two outer strips of 92 um (an 84 um queue macro and its halo) give about 344 um. The die is therefore about 548 x 344 um (1.59:1). The ratio also leaves the outer edge long enough for its pins.

The slice's 615 data pins lie on the outer edge (north in R0) on M5, three tracks (0.144 um) apart, which takes 88.6 um of the 98.0 um edge. From west to east they are the left coverage, the left queue entry, the first half of the register file write, the right queue entry, the second half of the register file write and the right coverage. Each view's pins face its own queue macro, and the right queue entry sits near the middle so that the right queue macro, which lies east of the pins it drives, stays over the slice. The mirrored south row keeps this order. The clock, reset, ``scan_en`` and the scan pins lie at the middle of the inner edge, ten tracks apart, with ``clk`` in the centre. The pins are placed by name from the port list, and the script stops if a port has no pin or the outer edge is too short.

The grid has M1 and M2 rails on every row, M5 straps of 0.12 um at a 2.7 um pitch and M6 straps of 0.288 um at a 5.4 um pitch. The M6 straps are the slice's supply pins, which the top reaches from M7. The M5 pitch is half of the platform's, which halves the rail length between vias for the 0.75% drop budget inside the slice. Signals route on M2 to M6.

Scan
----

After the floorplan every DFFHQNx1 is replaced by an SDFHx1 of the same threshold and under the same name, with SE on ``scan_en``. After a first global placement the flip-flops of each clock are ordered along a serpentine over bands of ten rows and cut into equal chains, one for each ``scan_in`` and ``scan_out`` pair. The slice has four chains of 1,626 or 1,627 flip-flops. SDFHx1 has only QN, so each chain inverts at every stage. The tie cells that hold ``scan_out`` low in the RTL are removed, and the last flip-flop of each chain drives its port. Each flip-flop keeps its chain and position as properties in the database.

Once the clock tree is built, each chain is walked again with the same flip-flops and the same ends: the flip-flops of one leaf clock net follow each other, and the leaf groups follow the serpentine. A hop between flip-flops of different leaf buffers sees their skew as a hold requirement, so keeping most hops inside one leaf cuts the hold buffers that the shift paths need. In run 004, 345 of the slice's 1,803 hold buffers stand in front of a scan input. Flip-flops whose names match ``SCAN_HEAD_PATTERNS`` (synchroniser stages) lead their clock's first chain in name order, so that no chain ends on a first stage. At the top each chain ends on the nearest flip-flop without a clock gate (``SCAN_TAIL_UNGATED``), whose clock lies near the mean arrival that the ``scan_out`` budget counts from, and the walk after the tree keeps that flip-flop last (``SCAN_KEEP_TAIL``). Its output can reach ``scan_out`` through a buffer that also drives functional loads, and moving the tail connection to another flip-flop moved those loads too (run 017).

Clock tree
----------

The slice's tree is built from SLVT buffers of x12 to x24, with clusters of 20 sinks and a skew limit of 30 ps, which keeps the registers on port paths close to the mean arrival that the port budgets count from. The constraints are then read again with the tree built, so that the port delays take a reference pin at the mean arrival, and setup and hold are repaired against them. The scan chains are walked again before that repair (see Scan).

Every gated register sits behind an ICGx1 of the RTL and two buffer levels below it, and the tree builder balances the free registers to them, so the tree is five to six levels deep. Built from LVT buffers it reached 209 to 232 ps at SS, over the slice's 200 ps (run 002). SLVT buffers take it to 179 to 194 ps, for 463 buffers or 1.6% of the cells. The figures below are the sign-off timer's on the final layout of run 004, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Mean arrival at the registers, SS, TT, FF
     - 170.2, 127.7, 105.6 ps
   * - Skew
     - 15.3 ps
   * - Port registers, farthest from the mean arrival
     - 9.3 ps
   * - Largest clock-pin slew at TT
     - 23.8 ps

Routing
-------

Global routing uses the platform's layer adjustments on M2 to M6 and repairs setup and hold once more with the routes' parasitics. Detailed routing starts only from a global route without overflow and with both corners met at the route estimate. In run 004 the global route left no overflow, its tightest gcell at 86% of what the detailed router can fill, and the detailed router ended with no violations and 173,631 um of signal wire. The empty sites are then filled with LVT filler and decap cells.

Misses that remain after detailed routing are repaired by an ECO stage on the routed database. It extracts the parasitics, takes the fillers out, repairs setup and hold at both corners with the flow's hold margin of 5 ps and a setup margin of 10 ps (``ECO_SETUP_MARGIN``), legalizes the new cells, routes again only the nets that the repair touched and fills the rows again. In run 004 it cleared a hold miss of 1.7 ps at FF from ``scan_in[0]`` into the first flip-flop of its chain. It added 314 hold buffers, since it also brings every other end up to the 5 ps margin, and the router again ended with no violations. The hold repair may spend setup slack down to the setup margin. At a margin of 0 it took the routed slice of run 022, which carries the spare cells, from +8.8 to +0.6 ps at SS with 313 hold buffers, so the margin now keeps the setup that routing left.

The top's ECO stage (``flow/rast_top/eco.tcl``) works the same way, with three additions. Setup is repaired to a margin of 25 ps (``ECO_SETUP_MARGIN``), and paths into the SRAMs, whose timing views are typical only, get 30 ps more (``ECO_MACRO_MARGIN``), because sign-off read the routed top 15 to 19 ps worse than the flow's extraction at such ends. Every SLVT cell outside the clock tree whose outputs keep 105 ps of setup slack takes its LVT twin (``ECO_RECOVER_SLACK``), which keeps the top's SLVT share near 20%. A register still under 5 ps of setup slack after the last repair takes one LVT buffer in front of its clock pin (``ECO_SKEW_*``), where the paths that it launches keep 30 ps of setup slack and the paths that it captures 15 ps of hold. In run 020 two registers took one, and the final setup went from -3.0 to +6.9 ps at SS. The SRAMs are left out of this step. Their Liberty does not mark them as macros, and in run 022 a BUFx2 in front of an SRAM clock pin (42 fF) read 280 ps of slew and clocked the macro 190 ps late, so the step now skips every instance whose master is a block. A clock gate whose enable is still under 5 ps of setup slack takes the same buffer in front of its clock pin, which delays the gate and every register behind it, where the paths that those registers launch keep 30 ps of setup slack and the paths that they capture, with the enable, 15 ps of hold. A gate's clock pin comes about 200 ps before its registers, the depth of the tree behind it, so an enable from a port or a far register has that much less time, and in run 027 four front end gates missed by 12 to 22 ps after repair.

Hold at the top (since run 037). Every repair of the top, after the clock tree, at global route and in the ECO, repairs
setup first and then hold, and hold repair pads only the ends that miss the margin, and only up to it (the settings are
in ``tools/layout_settings.tcl``). For the hold pass alone the kit's delay cells HB1xp67 to HB4xp67 in LVT are allowed,
so that an SRAM input that needs 24 to 31 ps takes one delay cell. Until release 1.0 the router's hold repair also kept
slack in hand: every one of the final top's 16,682 hold cells left at least 10 ps of hold slack at FF, and the paths
inside one clock group met hold without any (``runs/037_hold_record.rst``, recorded by ``make top-hold-record``). The
ECO repairs hold to 12 ps (``ECO_HOLD_MARGIN``), since sign-off reads the strip and SRAM branches of the tree later than
the flow's extraction does (7.4 ps worse on one scan hop in run 037c), and takes up to three rounds of repair and
routing (``ECO_ROUNDS``), a further one wherever an end is under 5 ps of hold once routed. The final top of run 037d has
6,388 hold cells and 75,238 cells in all.

Final database and views
------------------------

The final stage writes the database, DEF, netlist and SDC, extracts the parasitics into one SPEF (the platform has one rule set, used at both corners) and merges the GDS from the cells' layouts. Its timing report reads that SPEF for each corner.

The top needs the slice's abstract LEF and a timing model at SS, TT and FF. Each model is written in a session that loads only its own corner, since with several corners loaded every model takes the slow corner's clock-to-output. The model's SDC is the functional SDC without the ``set_driving_cell`` line, because a driving cell on ``clk`` would add its own delay to every arc. Source latency is zero and the clock is propagated, so every arc holds the slice's insertion delay. The LEF keeps the pins where the floorplan placed them, the signal pins on M5 at the outer and inner edges and the supply pins on the M6 straps, and blocks M1 to M6 over the whole slice, which leaves M7 and above to the top.

The top's own hand-off views (``top-views``) are written the same way from its final database and SPEF: one session a corner, the functional SDC without its driving cell, and in each session the slice's model and the kit's cells of that corner, with the SRAMs' typical view at every corner. The model keeps the port budgets' exceptions except those given with ``-through`` or ``-to``, which the model writer leaves out with a warning, so it may be tighter than the block. The LEF is the die outline with the top's pins, on M4 and M6 at the west and east edges and on M5 and M7 at the north and south edges, and the M9 supply straps as its supply pins.

``slice-prf-ports`` reports, at SS and FF, the worst setup and hold slack of the register file's ports. For each of the four read ports it takes the paths into the port's operand register, that is through its read multiplexer. For the write port it takes the ``prf_*`` inputs into the write register, that register into the entries' data and into their clock gates, and each entry into every read port's operand register, the path on which data written in one cycle is read in the next. In run 034 the least setup slack at SS is 59.1 ps and the least hold slack at FF 16.9 ps, both from the ``prf_*`` inputs into the write register. Of the read ports the least setup slack at SS is 83.8 ps (the left pipe's second evaluator, from its index register) and the least hold slack at FF 26.4 ps. A written entry reaches every read port's operand register with at least 343.4 ps of setup slack at SS (``runs/signoff/prf_ports_034.txt``). ``make signoff`` writes this report with the views.

Metal-only change of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the top in metal alone, as a routed block takes a late functional fix (Release 1.2 change plan). ``make eco-source`` applies ``eco/release_1.2.patch`` to a copy of ``rtl/``, ``tb/``, ``tests/`` and ``designs/`` under ``build/eco/src``, ``eco-synth`` synthesizes the copy as the top was synthesized, and ``eco-cone`` compares that netlist with release 1.1's to find the registers whose next state changes. ``eco-layout`` (``flow/rast_top_eco/metal_eco.tcl``, flow variant ``eco``) then reads release 1.1's final database, which make still builds from the frozen sources, and makes the connections that ``eco/release_1.2.connections`` lists. Each line gives an instance, a pin, the net that the pin must be on in release 1.1 and the net it moves to, and the stage stops on the first difference. The spares and their tie nets are ``dont_touch``, which is lifted for the edit alone. The wires of the touched nets are destroyed and those nets alone are routed again, by an incremental global route and the detailed router, on M2 and M3 only (``ECO_SIGNAL_LAYERS``). On M2 to M4 one new wire pushed a wire of ``ahb_hrdata[15]`` up to M5, and on the flow's layers a touched net went up to M6 (run 039). No cell is added, removed, moved or resized. The stock final report, netlist, SPEF and GDS merge follow, into ``build/eco/final``, and ``eco-views`` writes the LEF and the Liberty models as for release 1.1's top. ``eco-timing`` times the result with the flow's extraction and compares release 1.1's ten worst endpoints before and after (``eco/path_compare.py``). The change is judged by its own sign-off configuration, ``signoff/rast_top_eco.toml``.

.. figure:: images/rast_slice.png

   The routed slice of run 029, outer edge at the top, without the supply grid.

.. figure:: images/rast_slice_place.png

   The placed slice of run 029.

The 1.50 GHz grade
------------------

``grade/grade.mk`` builds the grade of both levels with the same targets and scripts under ``build/1g50``, by calling make again with ``GRADE=1g50``. The Makefile then reads the grade's functional SDCs and adds the grade's settings (``flow/rast_slice_1g50/config.mk``, ``flow/rast_top_1g50/config.mk``) after the level's own. The top is synthesized from the patched copy of release 1.2 (``make eco-source``), never from the frozen sources. Release 1.2's stages, settings and results are unchanged, and ``make release-1.2-check`` compares its final files with the digests of run 040.

.. list-table::
   :header-rows: 1

   * - Setting
     - Grade
     - Reason
   * - slice core
     - release 1.2's, 95.796 x 71.82 um (``SLICE_CORE_SIZE``)
     - the floorplan sized the core from the cell area and made the grade's slice 0.54 um taller
   * - top pins
     - placed at the floorplan from ``flow/rast_top_1g50/pins_release_1.2.txt``, written by ``flow/common/pin_list.py`` from release 1.2's abstract LEF
     - the pin placer follows the cells and put 23 scan ports elsewhere
   * - ECO port budgets
     - reference pins of one-corner sessions on the routed top (``flow/common/port_reference.tcl``)
     - with both corners loaded, the input ports' hold read 11 ps better than at sign-off
   * - ECO hold margin
     - 12 ps, and 8 ps more on the SRAM inputs (``ECO_MACRO_HOLD_MARGIN``)
     - measured on the grade's routed top (run 042)
   * - ECO useful skew
     - up to two buffers in front of a register (``ECO_SKEW_ROUNDS``)
     - one left the setup stage's ``u_box`` registers short
   * - final parasitics
     - extracted by OpenROAD from the final DEF with the kit's rules and cut resistances (``flow/common/final_extract.tcl``)
     - the router's extraction read nets up to 41 ps faster than sign-off's (run 041)

``make grade-retime`` times release 1.2's final layouts at the grade's period, and ``make grade-correlation`` times the grade's final layouts endpoint by endpoint against sign-off's ``slack`` check. ``make grade-checks`` runs the grade's own checks and ``make dropin-check`` compares its abstracts, supply straps and feed points with release 1.2's.

The compact derivative
----------------------

``compact/compact.mk`` builds the compact derivative's top (Barmouth-RAST specification, Compact derivative) under ``build/compact``, by calling make again with ``GRADE=compact``, ``QUEUE_MACRO=fakeram_256x64`` and release 1.2's slice build (``SLICE=build/slice``), whose views the top reads as they stand and never rebuilds. ``make compact-source`` applies ``compact/release_1.4.patch`` to a copy of release 1.2's patched sources, and ``make compact-diff`` fails if the copy differs from release 1.2's in any file but the two memory wrappers and the two modules that feed them ``scan_en``. The derivative takes release 1.2's top scripts and settings and the grade's final extraction, port references and ECO hold margins, and adds these settings (``flow/rast_top_compact/config.mk``).

.. list-table::
   :header-rows: 1

   * - Setting
     - Derivative
     - Reason
   * - floorplan
     - ``flow/rast_top_compact/floorplan.tcl``: three depth columns of 3, 3 and 2 macros, four queue macros a slice in one row
     - the plan's outline and queue rule; release 1.2's rule places a queue macro beside its entry pins, which has no room for two a view
   * - strip density cap at global placement
     - 50%
     - a strip has 7,380 um^2 of rows against release 1.2's 24,333, and 25% pushed the queue logic into the front end (run 046a)
   * - scan input buffers
     - each of the top's own chain inputs gets a kept port buffer once stitched (``KEEP_SCAN_PORT_BUFFERS``)
     - the timing-driven placement took out ``scan_in[44]``'s, which sign-off's ``electrical`` check refuses (run 046b)
   * - delay cells on shared memory inputs
     - the ECO puts a BUFx2 behind a delay cell whose routed output slew is over 320 ps (``ECO_DELAY_CELL_SLEW``, ``ECO_SLEW_BUFFER``)
     - hold repair put HB1xp67 cells on queue addresses that drive two macros, read at up to 367 ps (run 046b)
   * - constraints
     - ``constraints/rast_top_compact.func.sdc`` and ``.shift.sdc``, release 1.2's with the memory derates on the derivative's masters
     - the SDC names the memory masters

The clock hooks hang a gated macro's clock gate on its region's SRAM branch in the place where release 1.2 hangs the macro's clock pin, and pad it until the macros behind it meet the SRAM target. A trunk repeater that would stand on a macro takes the nearest row end at the trunk's height. The grid's SRAM straps cover every memory master that the design instantiates, the release stage's registers stand on their rows' own site grid, and the feed points lie only on the strap under each pad. None of these changes release 1.2's or the grade's layout, which ``make release-1.2-check`` and ``make release-1.3-check`` show against the digests of runs 040 and 045. ``make compact-checks`` runs the derivative's own checks, ``make compact-unit`` the memory wrappers' unit test and ``make compact-correlation`` the flow against sign-off on the derivative's final layout.

Slice port budgets
------------------

Every slice port is registered inside the slice, and its budget is the delay outside the slice, counted from the mean clock arrival at the slice's registers. The top balances its own sinks to the slice flip-flops, so the same mean holds on both sides. The period is 689.655 ps, and setup uncertainty leaves 669.0 ps for the two sides together.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the slice
     - Estimate outside
     - Budget
     - Left inside
   * - ``tile_left_*``, ``tile_right_*``
     - queue macro ``rd_out`` (218 ps plus 10%), about 100 um of strip wire and one repeater
     - 300 ps
     - 450 ps in
     - 219 ps
   * - ``prf_*``
     - last register of the broadcast bus in the strip, up to 150 um of wire and two repeaters
     - 150 ps
     - 400 ps in
     - 269 ps
   * - ``rst_n``
     - the slice row's region reset register
     - 250 ps
     - 400 ps in
     - 269 ps
   * - ``cov_left_*``, ``cov_right_*``
     - one top buffer, 92 um of strip to the die edge, then the top's 345 ps output budget
     - 405 ps
     - 450 ps out
     - 219 ps
   * - ``scan_in``, ``scan_out`` (shift)
     - top scan ports at the west edge, up to 450 um away
     - 300 ps
     - 1500 ps in and out
     - 3350 ps

The wire estimates take the platform's M4 and M5 values (about 0.02 kOhm and 0.18 fF per um), so 100 um of wire behind a BUFx4 adds about 60 ps. Coverage that goes to one of the top's coverage registers instead of a port needs less than the port path. Every hold budget is 0 ps. Inputs are driven by BUFx4f_ASAP7_75t_R and outputs drive 10 fF, as at the top. In the functional mode the scan ports carry the functional budgets (400 ps in, 450 ps out), and in the shift mode the functional ports keep theirs.

Speed grade budgets
-------------------

The 1.50 GHz grade has a period of 666.667 ps and 20 ps of setup uncertainty, which leaves 646.7 ps for the two sides of a slice boundary path, 22.3 ps less than release 1.2's 669.0 ps. The cut is shared between the slice's side and the top's side of each path in proportion to the slack that each side had in release 1.2's sign-off at SS (build of commit 92bd142). The slice's side is the slack of the slice's own port paths against the 1.45 GHz budgets. The top's side is the slack of the whole path through the slice's timing view at the top, less the slice's side, which is what the top had left against the budget. A side without slack takes none of the cut.

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.45 GHz budget
     - Slack inside (ps)
     - Slack outside (ps)
     - Cut outside (ps)
     - Grade budget
     - Left inside
   * - ``tile_left_*``, ``tile_right_*``
     - 450 ps in
     - 12.0
     - 128.0
     - 20.0
     - 430 ps in
     - 216.7 ps
   * - ``prf_*``
     - 400 ps in
     - 61.0
     - -32.0
     - 0
     - 400 ps in
     - 246.7 ps
   * - ``rst_n``
     - 400 ps in
     - 85.2
     - 4.7
     - 1.2
     - 399 ps in
     - 247.7 ps
   * - ``cov_left_*``, ``cov_right_*``
     - 450 ps out
     - 64.9
     - 23.8
     - 6.0
     - 444 ps out
     - 202.7 ps
   * - ``scan_in`` (func)
     - 400 ps in
     - 71.0
     - -37.5
     - 0
     - 400 ps in
     - 246.7 ps
   * - ``scan_out`` (func)
     - 450 ps out
     - 75.4
     - 43.8
     - 8.2
     - 442 ps out
     - 204.7 ps

Each figure is the least over the port class's bits. The two queue classes share one budget, which takes the smaller cut of the two (20.1 ps for ``tile_left_*``, 20.5 ps for ``tile_right_*``, rounded to 20). The coverage classes likewise take 6.0 ps, the cut of ``cov_left_*`` (``cov_right_*`` would take 7.1). The shift budgets (1500 ps) and the hold budgets (0 ps) do not depend on the core period and stay.

At the top, the bounds on the ``clk`` and ``hclk`` crossings and on ``rst_n`` are one core period, 666.667 ps. The port budgets in ps are the specification's and stay. The scan ports keep 200 ps each way in the functional mode, since the top's side of the slice's ``scan_out`` path had 43.8 ps against its budget and takes 8.2 ps of the cut. The macros' extra setup margin in the top's ECO is added to the grade's 20 ps of setup uncertainty.

Top constraints
---------------

The top's port budgets on ``prim_``, ``depth_``, ``cov`` and the AHB-Lite ports are the specification's. ``clk`` and ``hclk`` are asynchronous, and every path between them is bounded to one core period (689.655 ps) without a hold check, since each crossing enters a ``rast_sync`` or is data held behind a synchronised handshake. ``rst_n`` is asynchronous and gets the same bound into ``rast_reset_sync``. The memories have a typical view only and carry a 10% derate. The scan ports of the 44 core-clock chains (bits 0 to 43) get 200 ps each way in the functional mode, which the slice's 450 ps output budget and about 500 um of buffered wire to the west edge leave, and 1000 ps each way in the shift mode, which leaves the slice's 1500 ps after the same wire. The ``hclk`` chain (bit 44) has the AHB-Lite budget in the functional mode.

Modes
-----

``constraints/`` holds one SDC per level and mode, in ps and fF. The functional mode holds ``scan_en`` low and the shift mode holds it high, both by case analysis. The layout flow reads the functional SDC with ``scan_en`` free, so that the shift paths between flip-flops are timed and repaired for hold as well. All port delays use ``at_mean_arrival`` from the sign-off helper, so they count from the mean clock arrival once the tree is built.
