Barmouth-RAST specification
===========================

Barmouth-RAST is the stereo tile rasterizer of a VR desktop GPU. It takes one primitive per cycle from the setup unit, bounds both views as one disparity-widened region, walks that region one 16x16-pixel tile per cycle, rejects tiles against coarse depth, and queues the surviving tiles per slice and per view. Eight identical slices test the pixels of each queued tile, one 4x4 group per view per cycle, and send coverage to their shader cluster. The design is hardened on ASAP7 as a two-level macro: the top level ``rast_top`` holds the front end, the 24 SRAM macros and eight instances ``u_slice_0`` to ``u_slice_7`` of the hardened slice ``rast_slice``. The core clock is 1.45 GHz (689.655 ps).

The ports and the AHB-Lite registers are given in the interface specification (Barmouth-RAST interface, all sections). Integration figures are in the integration notes.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Function
     - Cycles
   * - Input
     - top
     - Registers ``prim_*`` at the west edge. ``prim_ready`` comes from a register.
     - 1
   * - Setup
     - top
     - Edge coefficients, the six start values (twelve exact 19x19 products in carry-save), signed area as the sum of the edge values, normalisation per view, top-left flags, tile boxes clamped to the eye, slice mask.
     - 3
   * - Setup FIFO
     - top
     - Decouples setup from traversal.
     - 4 entries
   * - Allocate and broadcast
     - top
     - Takes one register file entry in each slice of the slice mask, then writes the coefficients to those slices over a pipelined bus.
     - 3
   * - Traversal
     - top
     - Walks the tile rows of the widened box, one tile per cycle, visiting only the columns of the two views' own boxes. Keeps the six edge values at the tile origin.
     - 1 per tile
   * - Tile test
     - top
     - Edge rejection per view at the tile's extreme sample, coarse depth read for both views, depth comparison, saturation of the origin values.
     - 3
   * - Queue write
     - top
     - Holding register and two-entry write buffer per (slice, view) queue. The last tile of a primitive in each queue carries the end flag.
     - 1 to 3
   * - Queue read
     - top
     - Reads the next entry of each queue exactly when its fine pipe can take it.
     - 2 to the slice port
   * - Fine test
     - slice
     - Register file read, two evaluators per view each testing a 4x2 half of one 4x4 group, coverage register.
     - 4 to the coverage port, then 1 per group

A queue read reaches the coverage port in 6 cycles: read request register, SRAM read, slice input register, register file read, group base, pixel signs with the coverage register. The specification allows 8.

In an idle block group 0 of a one-tile primitive leaves 19 cycles after the primitive is taken, and group k leaves k cycles after group 0. A group with no covered pixel raises no ``valid``.

Arithmetic
----------

Vertices carry a per-view x and a shared y in signed 14.4 fixed point, that is 18-bit integers in units of 1/16 pixel. All edge arithmetic below is exact integer arithmetic in those units.

Edge k (k = 0, 1, 2) runs from vertex k to vertex (k + 1) mod 3. For view v:

* A_k = y_k - y_(k+1), shared by both views (19 bits signed).
* B_k = x_(k+1) - x_k of view v (19 bits signed).
* E_k(p) = A_k (p_x - x_k) + B_k (p_y - y_k), in units of 1/256 square pixel.

The signed area of view v is S = E_0 evaluated at vertex 2. If S is negative, A_k and B_k of that view are negated, so that the interior of every view is where all three E_k are positive. If S is zero, the view produces no tiles and no coverage. A triangle can therefore be front-facing in one view and of zero area in the other.

Samples are pixel centres: pixel (X, Y) of an eye, with X and Y in 0..2047, has its sample at p = (16X + 8, 16Y + 8). The sample is covered when, for every edge, E_k > 0, or E_k = 0 and the edge is a top-left edge. After normalisation an edge is top-left when A_k > 0, or when A_k = 0 and B_k > 0 (a left edge, or a top edge with y growing downward). Two primitives that share an edge therefore never both cover a sample on it.

The sample coordinates lie in [8, 32760] and vertex coordinates in [-131072, 131071], so |p - x| is below 2^18 and |A|, |B| are below 2^18. Every E_k fits 38 signed bits, which is the width of the traversal's edge registers.

A tile is 16x16 pixels. Tile (tx, ty), with tx and ty in 0..127, has its origin sample at (256 tx + 8, 256 ty + 8). Pixel (i, j) of the tile has E_k = E_k(origin) + 16 A_k i + 16 B_k j. Within a tile E_k moves by at most 2 x 240 x 2^18, which is below 2^27. The queue therefore carries the origin values saturated to 29 signed bits (to [-2^28, 2^28 - 1]), and the sign of every sample is still exact after saturation. A saturated value is never zero.

Tile box and traversal order
----------------------------

For view v with non-zero area, the pixel box is the smallest range of pixels whose samples lie within the vertices' minimum and maximum x and y, clamped to the eye. Its tile box is [lx0, lx1] (left view) or [rx0, rx1] (right view) in x and [ty0, ty1] in y, which is shared. A view whose pixel box holds no sample produces no tiles. A primitive whose views both have zero area or no sample, or whose box lies outside the eye, is dropped at the head of the setup FIFO: it takes no register file entry and produces no tile.

The traversal walks rows ty0 to ty1 in increasing order. In each row it visits the tile columns of the union of the two views' x intervals in increasing order. Where the intervals overlap or touch, that is one interval; where they do not, the traversal steps from the end of the first interval to the start of the second in one cycle. Every visited tile is tested for each view whose own box contains it.

The six edge values of the visited tile are updated every cycle by one 38-bit addition of a step selected from registered values. Each view keeps its edge values at its own box and holds them while the walk is outside that box, so its steps are the next column (256 A_k), and the next row, taken from a row-start register that adds 256 B_k. No gap or row-span product is needed. The selects (end of interval, end of row, hold) are registers. For a view whose box does not contain a visited tile, the edge values carried with the tile are those of the nearest column of its box, and the view does not pass. This is the one-cycle loop of the design. The traversal may send tiles of one slice in consecutive cycles: queue write bandwidth is handled at the queues (see Queues).

Tile to slice map
-----------------

A tile goes to slice s = tx[2:0] XOR {ty[0], ty[1], ty[2]}. Any 8 consecutive tiles of a row or of a column, and every aligned 4x2 or 2x4 block of tiles, reach 8 different slices.

The slice mask of a primitive is the set of slices of all tiles in its widened box (the x range from the first to the last visited column, over all its rows). It is computed from the residues of the x and y ranges modulo 8. A slice in the mask that receives no tile of one view has that view's entry use released at the end of the primitive (see Register file ring).

Tile test
---------

For each view whose box contains the tile, the tile is rejected when any edge is negative at the tile's extreme sample, the sample of the tile with the largest E_k, at offset (15 if A_k > 0 else 0, 15 if B_k > 0 else 0) pixels from the origin. The test uses the same top-left rule as the samples: an edge value of zero at the extreme sample rejects the tile unless the edge is top-left. It never rejects a tile that has a covered sample.

Coarse depth holds, per view, the maximum depth of each tile of the eye. The tile is rejected for view v when the primitive's minimum depth is greater than the stored maximum. An equal value passes. A tile that is rejected for both views writes no queue.

Register file ring
------------------

Each slice holds ``PRF_ENTRIES`` entries (one package parameter, 4 to 16, no instance override). An entry holds A_k, B_k and the top-left flags of both views and the primitive ID (``prf_data_t``). It is built from standard cells, has one write port and four read ports (one per fine evaluator), and data written in one cycle is readable in the next.

The top allocates and frees each slice's entries as a ring, in order. A primitive leaves the setup FIFO only when every slice of its slice mask has a free entry. The top then writes the primitive's coefficients into the allocated entry of each of those slices. Each queued tile carries the entry index of its slice.

An entry is in use by view v until either the tile that carries the end flag in that view's queue has been evaluated, or the primitive has ended with no tile in that queue. The top releases the entry for view v no earlier than 19 cycles after the flagged tile was presented at the slice port, because the slice reads the register file for a tile up to 18 cycles after it arrives. When both views have released the oldest entry of a slice, the ring's free pointer advances past it. A slow slice therefore stalls the broadcast sooner with fewer entries.

The broadcast reaches a slice's port at least 3 cycles before the first tile of the same primitive, since a tile takes at least 7 cycles from the traversal to the slice port.

Queues
------

Each (slice, view) pair has a circular queue of 256 entries of 128 bits in one fakeram_256x128 macro. A queue entry (``queue_entry_t``) holds the end flag, the register file index, the tile x and y and the three saturated origin edge values. The remaining bits are written as zero.

Queue write. The last tile of each queue is held in a holding register until the next tile of that queue arrives or the primitive ends, so that the last tile of a primitive in each queue is written with its end flag and no separate end entry exists. At the end of a primitive every holding register that holds a tile of it is flushed with the end flag set. A holding register writes at most one entry per cycle into its queue's two-entry write buffer. The write buffer writes into the macro in every cycle in which the queue reader does not read that macro. A read and a write of one macro in the same cycle are resolved in favour of the read, and the write waits in the buffer.

Back pressure. The write buffers and the queues' fill levels stop the traversal through a registered hold. The hold is raised when a write buffer holds an entry that it cannot write in the next cycle, or when a queue holds 248 entries or more, and it reaches the traversal through pipeline registers. At most six tiles are then still in flight to one queue, which the holding register, the buffer and the 8 spare queue entries absorb. The write buffer never overflows and every entry that is written is read exactly once. Both are assertions in the RTL.

Queue read. A fine pipe takes one tile every 16 cycles. The reader of each queue issues the read of the next entry so that the tile reaches the slice port exactly 16 cycles after the previous one while the queue is not empty, or as soon as an entry is written while the pipe is idle. The tile's valid comes from a register aligned with the macro's read data, which goes straight to the slice port.

Coarse depth
------------

Coarse depth holds 16-bit tile maxima for a 2048x2048 eye per view, in four fakeram7_256x256 macros per view. The bank is ty[1:0], the word address {ty[6:2], tx[6:4]}, and the lane within the 256-bit word tx[3:0], 16 bits per lane.

The traversal reads one bank per view per cycle, the bank of its current row, and has priority. A depth update (view, tile x, tile y, maximum) replaces one lane. It is a read-modify-write, because the macros have no write mask. An update waits until its bank is free, reads the word, merges its lane and writes the word back. A second update to a word that is between its read and its write is merged into the pending word and is not read again (forwarding). An update that has waited 8 cycles takes its bank through a registered hold of the traversal. Each time an update takes its bank, the traversal holds for at most three cycles. An update is written at most 26 cycles after it is taken. Updates are applied in the order in which they were accepted.

The order of a depth update and a traversal read of the same tile is free. A traversal read that meets an update of the same tile returns either the maximum before the update or the one after it, and never any other value.

Clear. After core reset, and on the register command CLEAR, the top clears coarse depth. It first drops ``prim_ready`` and ``depth_ready`` and waits until no accepted primitive can still read coarse depth (input register, setup, setup FIFO, allocation, traversal and tile test all empty) and the update path (waiting, read, merge and forwarding registers) is empty. It then writes 0xFFFF into every lane of every word, all macros in parallel, in 256 cycles, and raises the ready signals again. The queues and slices are not drained by a clear, because they never read coarse depth.

Depth updates that the depth units return for tiles still queued when a clear starts would land in the cleared store. Software must therefore wait for the IDLE status (Barmouth-RAST interface, AHB-Lite registers) and for the depth updates of the finished frame to be accepted before it writes CLEAR. The interface specification states this rule.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - ``clk``
     - 0.689655 ns
     - 5.0 ns
     - everything but the AHB slave
   * - ``hclk``
     - ``hclk``
     - 1.25 ns
     - 5.0 ns
     - AHB-Lite slave, asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and both clocks run at 200 MHz. There is no test-mode pin. All flops use synchronous reset.

``rst_n`` is asynchronous and is synchronised by ``rast_reset_sync`` into the core's synchronous reset. ``hresetn`` is synchronous to ``hclk`` and resets the AHB slave directly, so that a transfer in the first ``hclk`` cycle after it rises is taken. Each domain also receives a synchronised copy of the other domain's reset state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 8 ``hclk`` cycles
     - Every core register is reset: primitives, tiles, queue contents, register file rings, depth updates in flight and counters are lost. The slices are reset. After reset the top clears coarse depth, with ``prim_ready`` and ``depth_ready`` low. AHB accesses to core registers that start while the core is in reset complete with an ERROR response. An access that the core acknowledged before the reset keeps its data (Barmouth-RAST interface, Resets).
   * - ``hresetn`` alone
     - 8 ``hclk`` cycles and 16 ``clk`` cycles
     - The AHB slave is reset and an access in progress is abandoned. The core is not reset. A core-side register access already requested completes in the core, and the AHB side waits until the core has dropped its acknowledge before it issues a new request.
   * - both
     - the longer of the two
     - Both of the above.

The core reset takes effect with a fixed latency. ``rast_reset_sync`` has two stages, and its output is registered once more for each region of the die (front end, back end, each slice row). The top's registers are therefore reset by the fourth rising ``clk`` edge after ``rst_n`` falls, the queues, which register their strip's reset again, by the fifth, and the slices, which register their reset input, by the fifth as well. From the sixth rising edge on, and until ``rst_n`` has been high for the same number of edges, no coverage ``valid`` and neither ready output is 1. The release follows the same latency.

The minimum lengths cover the two-stage synchronisers of both domains, one cycle for the synchronous reset to act, and the request and acknowledge handshake. Clock gates (``rast_clock_gate``, ICGx1 with SE on ``scan_en``), synchronisers (``rast_sync``) and the reset synchroniser (``rast_reset_sync``) are wrappers.

Unit interfaces of the top
--------------------------

The top is built from a front end (``rast_front``: input, setup, setup FIFO, allocation and broadcast, traversal, tile test) and a back end (``rast_back``: coarse depth store with update and clear, the 16 queues with their writers and readers, the register block and the AHB slave with its crossing). Their interface is listed here because both sides and the testbench's assertions depend on its timing.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``depth_read_valid``, ``depth_read_tile_x``, ``depth_read_tile_y``
     - front
     - The traversal's tile register. The back end applies it to the bank ty[1:0] of both views in the same cycle.
   * - ``depth_read_left``, ``depth_read_right``
     - back
     - The two 16-bit lanes of that tile, two cycles after the request.
   * - ``traversal_hold``
     - back
     - Registered. When it is 1 in cycle c, the traversal presents no tile in cycle c + 1, so that the depth banks are free in that cycle.
   * - ``tile_valid``, ``tile_x``, ``tile_y``, ``tile_pass[1:0]``, ``tile_left_edge``, ``tile_right_edge``, ``tile_prf_index``, ``tile_prim_end``
     - front
     - The tile test's output register: one visited tile, which views passed, both views' saturated origin values, the register file index of its slice, and whether it is the last visited tile of its primitive. A rejected last tile still arrives, with ``tile_pass`` zero.
   * - ``release_valid[s][v]``, ``release_index[s][v]``
     - back
     - The queue reader releases an entry for one view, 19 cycles after the flagged tile reached the slice port.
   * - ``clear_request``
     - back
     - While 1, the front end drops ``prim_ready`` and drains.
   * - ``front_idle``
     - front
     - Registered. No accepted primitive is in the input register, setup, setup FIFO, allocation, traversal or tile test.
   * - ``prim_accepted``
     - front
     - One pulse per accepted primitive, for the performance counter.

Three buses cross from the west region to the outer strips and are staged in the top: the tile bus from the tile test to the queues gets one register stage, the releases from the queue readers to the rings get one, and the register file broadcast gets two, the second of them one copy for each slice row. The queues' back pressure allows for the tile in the stage, and the broadcast still reaches a slice at least two cycles before the first tile of its primitive. IDLE also waits for the front end's tile register, which the stage follows.

The front end releases, by itself, the entry use of every (slice, view) of the slice mask in which no tile of the primitive passed, at the primitive's end.

Floorplan
---------

The outline is a rectangle of about 1.6:1, wider than tall. A west region holds the input pins, the front end and the eight coarse depth macros. East of it the eight slices form one packed array of two rows, slices 0 to 3 in the north row and 4 to 7 in the south row, with channels of at most 12 um between any two slices, the channel between the rows included. Each slice's queue pair sits in an outer strip between the slice and the die edge, with the top's queue logic beside it. The slice has its data pins on its outer edge and its clock, reset and ``scan_en`` pins at the middle of its inner edge. North slices are placed R0 and south slices MX. Long horizontal buses (queue writes, the broadcast) run in the outer strips, because M7, the top's only layer over a slice, is vertical. Coverage crosses the strip to the die edge over the queue macros. Macros are not rotated, because their pins are M4 shapes on one vertical edge.

The slice, outline and die sizes are derived from the first synthesis in the flow notes (Barmouth-RAST flow, Floorplan).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 2bce7c6. Later RTL changes need a reason from a report, a review or a failing test, and each is recorded in the run records. Commit 0b5a2fc changed only simulation assertions in ``rtl/``, and both synthesized netlists stayed the same. The outline below follows from the frozen RTL and is fixed with it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Slice cell area
     - 25,229 cells after synthesis, 6,506 flip-flops counted as the scan flip-flops that replace them
     - 4264.0 um^2
   * - Slice core
     - 4264.0 / 0.62, height to width 0.75, on whole sites and row pairs
     - 95.796 x 71.820 um
   * - Slice
     - core and a 1.08 um margin for pins
     - 97.956 x 73.980 um (7,246.8 um^2)
   * - Core height
     - two outer strips of 98.34 um (84 um queue macro and a 14.34 um band), two slices and a 9.6 um channel
     - 354.24 um
   * - Die height
     - core height and two 2.16 um margins
     - 358.56 um
   * - Die width
     - 1.6 x die height, on whole sites; it holds the 404.784 um slice array (channels of 4.32 um), the 104.30 um of depth columns and a 60.29 um front end column
     - 573.696 um
   * - Die area
     - 573.696 x 358.56 um
     - 205,704 um^2 (0.2057 mm^2)

Every channel between slices is within 12 um: 4.32 um between columns and 9.6 um between the rows.

The specification's limits hold this outline as goals on the die area, which each level's sign-off checks in its ``goals`` line: ``die_area_um2`` at most 7,247 for ``rast_slice`` (97.956 x 73.98 um) and at most 205,705 for ``rast_top`` (573.696 x 358.56 um).

Timing budgets
--------------

The one-cycle loop is the traversal update, a 38-bit addition and a select among registered steps. The feeder path from a queue macro into a slice input register is the macro's clock-to-output (218 ps plus 10%) and about 100 um of wire, about 400 ps of 670. The register file read mux is the slice's critical path, a select of about 133 bits out of ``PRF_ENTRIES`` for each of four ports. LVT is the base threshold, and SLVT is used only where a path needs it, within 28% of the cells at each level.

Insertion delay is at most 650 ps from ``clk`` to every flop and SRAM, slice flops included, and skew at most 120 ps. The budget is 200 ps inside a slice and 400 ps for the top's tree to a slice clock pin, with the top's own sinks balanced to the slices' flops. The SRAM clock pins are hung on the register tree after clock tree synthesis.

Power
-----

The slice's grid ends on M6, with its supply pins on M6. The top uses M1 and M2 rails, M5 and M6 straps over every SRAM, M7 vertical connections and M8 and M9 for the main mesh. Static IR drop is 3% per rail in total, shared as 2.25% for the top and 0.75% inside the slice, at the SS corner, with 6 mW per fakeram7_256x256 and 4 mW per fakeram_256x128 macro. The top's analysis also carries the slices' own current at their M6 supply pins.

Scan and clock gating
---------------------

Full scan at both levels with SDFHx1 flops (QN only, so chains invert). The slice has four chains, declared in its RTL with their outputs tied low. The top has twelve core-clock chains and one ``hclk`` chain of its own, and brings every slice chain to its own ports. No chain holds more than 1,700 flops, and each of the top's own chains is shorter than the slice's longest. The earlier figure of about 1,500 was estimated with 12 register file entries. With ``PRF_ENTRIES`` at 16, as the sizing rule gives, the slice has 6,506 scan flip-flops, 1,626 or 1,627 on each of the four chains that its port list fixes. No chain ends on a synchroniser's first stage. Clock gates sit at register file entries, evaluator pipelines and the traversal's registers.

Release 1.2 change
------------------

Release 1.2 takes byte reads and halfword reads at even offsets on the AHB-Lite slave (Barmouth-RAST interface, AHB-Lite registers). It is made as a production block takes a late functional fix. ``rtl/``, ``tb/``, ``tests/`` and ``designs/`` stay as released, and the lock compares them with the release files. The change is one patch, ``eco/release_1.2.patch``, with the slave's RTL, the reference model, the testbench and the case file ``tests/cases/rast_ahb_cases.sv``. ``make eco-source`` applies it to a copy under ``build/eco/src``, which the change's synthesis, simulation and equivalence read.

In the RTL only the slave's ``refused`` changes. On the layout the change is made in metal alone on release 1.1's routed top, with three spare cells of the group beside the slave, and the slice is unchanged. The plan of the change (Release 1.2 change plan) gives the cone, the spares and the nets. The testbench notes (Barmouth-RAST testbench, Release 1.2) give the tests, which fail on the frozen slave. The ECO top is signed off with its own configuration, ``signoff/rast_top_eco.toml``, which also judges that no cell was added, removed, moved or resized and that no layer from V3 up changed.


Speed grades
------------

Release 1.3 adds a 1.50 GHz grade beside release 1.2 at 1.45 GHz. The grade has the same function, the RTL of release 1.2 (the frozen RTL with ``eco/release_1.2.patch`` applied), and the same outline, pins, supply straps and bump feed points, so that a chip takes either grade in the same place. It is a new implementation of both levels with its own constraints, synthesis, layout and views. Only the core clock and the figures derived from its period differ.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - 1.50 GHz grade
   * - ``clk`` period (func)
     - 689.655 ps
     - 666.667 ps
   * - ``clk`` setup uncertainty
     - 20.7 ps
     - 20 ps
   * - bound on the ``clk`` and ``hclk`` crossings and on ``rst_n``
     - 689.655 ps
     - 666.667 ps
   * - top power at SS on the workload
     - 287.45 mW
     - 297.36 mW
   * - slice port budgets
     - Barmouth-RAST flow, Slice port budgets
     - Barmouth-RAST flow, Speed grade budgets

The power bound is release 1.2's scaled with the clock (287.45 x 1.50 / 1.45). The SRAM figures of the Power section are not scaled, so the rest of the block may draw 185.36 mW instead of 175.45 mW. Every other target of this specification holds for the grade unchanged: the port budgets in ps, hold uncertainty, ``hclk`` at 800 MHz, shift at 200 MHz, insertion delay and skew, the SLVT share, static IR drop, the outline and channels, spare cells, full scan, and the testbench's throughput and queue latency figures.

The grade's files carry the suffix ``_1g50``: ``constraints/rast_slice_1g50.func.sdc`` and ``constraints/rast_top_1g50.func.sdc``, the flow settings in ``flow/rast_slice_1g50`` and ``flow/rast_top_1g50``, the make targets in ``grade/grade.mk``, and the sign-off configurations ``signoff/rast_slice_1g50.toml`` and ``signoff/rast_top_1g50.toml`` with the limits of the same names. The shift constraints take no figure from the core period, so both grades read the same shift SDC. The grade is built under ``build/1g50``.

Compact derivative
------------------

Release 1.4 adds the compact derivative ``rast_top_compact`` for a slot of at most 180,000 um^2. It is release 1.2's block, the frozen RTL with ``eco/release_1.2.patch`` applied, at 1.45 GHz, and every target of this specification holds for it. Each tile queue is built from two fakeram_256x64 macros (16.72 x 42 um) side by side, entry bits [63:0] in ``u_macro_low`` and [127:64] in ``u_macro_high``, on one address, write enable and chip enable, so that the queue strips and the die get shorter. The slice is release 1.2's slice, reused unchanged. The outline is the one thing that the derivative changes by intent: at 276.48 um of height it is 2.32:1, not the block's 1.6:1, because at 1.6:1 and 180,000 um^2 the die could be at most 536.7 um wide, less than the 562.9 um that the depth columns, the slice array and the margins need. The floorplan check reports the ratio.

The kit's SRAM Liberty charges every macro 1.345 pJ of clock energy on each clock edge, whatever its size or chip enable, which is 3.90 mW a macro at 1.45 GHz, so sixteen more macros would add 62 mW. Each SRAM wrapper of the derivative therefore gates its macros' clock through ``rast_clock_gate``, enabled by the chip enable. In mode ``shift`` the gate's test input (``scan_en``) holds it open, as it does every clock gate of the design, so the macros see the free clock in shift as release 1.2's macros do and the gate's enable path needs no timing in that mode. After reset the chip enables are low and every gate is closed. A macro's read data is still used only in the cycle after its read. Only the two SRAM wrappers and the ``scan_en`` connection of the two modules that hold them (``rast_queue``, ``rast_depth_store``) differ from release 1.2's patched sources. The change is ``compact/release_1.4.patch``, applied by ``make compact-source`` to a copy of release 1.2's patched sources under ``build/compact/src``, and ``make compact-diff`` fails if any other file differs.

The derivative's files carry the name ``compact``: the constraints ``constraints/rast_top_compact.func.sdc`` and ``constraints/rast_top_compact.shift.sdc`` (release 1.2's, with the memory derates on the derivative's masters), the flow settings in ``flow/rast_top_compact``, the make targets in ``compact/compact.mk``, and the sign-off configuration ``signoff/rast_top_compact.toml`` with its limits and supply feed points (``signoff/rast_top_compact.limits.toml``, ``signoff/rast_top_compact.sources.toml``). Module, clocks, modes, ports and the bench figure are those of ``rast_top``. The derivative is built under ``build/compact``.

Outline
~~~~~~~

The outline is derived as release 1.2's is (Barmouth-RAST floorplan, Outline). The strips take the macro pair's height, and the band between the macros and the slice keeps release 1.2's 14.34 um at least. The core height is rounded up to whole steps of 2.16 um, and the 1.92 um left over widens both bands to 15.30 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Slice
     - release 1.2's final layout
     - 97.956 x 73.98 um
   * - Outer strip
     - 42 um queue macro + 14.34 um band, rounded as below
     - 57.30 um (band 15.30 um)
   * - Core height
     - 2 x 56.34 + 2 x 73.98 + 9.6 um channel = 270.24 um, rounded up to 126 steps of 2.16 um
     - 272.16 um
   * - Depth columns
     - three columns of 33.25 um: 3, 3 and 2 macros of 84 um
     - 3 x 84 + 2 x 10.08 = 272.16 um in the first two
   * - Die height
     - 272.16 + 2 x 2.16
     - 276.48 um
   * - West region
     - 21.6 + 3 x 33.25 + 2 x 16.2 (edge logic, columns, column logic)
     - 153.75 um
   * - Front end column
     - release 1.2's 60.29 x 354.24 um (21,357 um^2) over 272.16 um
     - 78.50 um (21,366 um^2)
   * - Slice array width
     - 4 x 97.956 + 3 x 4.32
     - 404.784 um
   * - Die width
     - 2.16 + 153.75 + 78.50 + 404.784 + 2.16, on whole sites (11,877)
     - 641.358 um
   * - Die area and ratio
     - 641.358 x 276.48
     - 177,323 um^2 (2,677 um^2 or 1.5% under 180,000), 2.32:1
   * - Macros
     - 8 fakeram7_256x256, 32 fakeram_256x64
     - 40 (release 1.2: 24)

Two macros of 84 um and one between them fill the column, so a column of three stands across the slice row channel. Its outer macros stand against the core edges and the middle one is centred on the channel, a whole number of M4 pitches (0.048 um) from the core edge, which leaves 10.08 um between neighbours for the wires that cross the column. The third column holds two macros against the core edges and leaves its middle, 104.16 um high, to rows beside the front end. The depth macros are taken in name order, view 0's banks 0 to 2 into the first column, view 0's bank 3 and view 1's banks 0 and 1 into the second, and view 1's banks 2 and 3 into the third. Each column's update logic stands in the rows west of it, as in release 1.2.

The front end column keeps release 1.2's area, so its cell density and its routing demand per area stay those of release 1.2, whose global route used at most 24% of any layer. The slice array, its channels (4.32 and 9.6 um), the slices' orientations and the pin edges are release 1.2's (Barmouth-RAST floorplan, Pins), placed by the same script from the slice positions.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Edge column
     - 2.16 to 23.76
     - core height
     - input registers, depth update logic of the first column, AHB-Lite slave, reset synchroniser, clock root
   * - Depth columns
     - 23.76 to 57.01, 73.21 to 106.46, 122.66 to 155.91
     - 190.32 to 274.32, 96.24 to 180.24 (first two only), 2.16 to 86.16
     - the eight fakeram7_256x256, with column logic at 57.01 to 73.21 and 106.46 to 122.66
   * - Front end
     - 155.91 to 234.41
     - core height
     - setup, setup FIFO, allocation and broadcast, traversal, tile test
   * - Slice array
     - 234.41 to 639.20
     - 59.46 to 133.44, 143.04 to 217.02
     - ``u_slice_4`` to ``u_slice_7`` (MX) south, ``u_slice_0`` to ``u_slice_3`` (R0) north
   * - Slice row channel
     - 2.16 to 639.20
     - 133.44 to 143.04
     - clock trunk, drivers of the slices' inner pins; crossed by the middle macros of the first two depth columns
   * - Outer strips
     - 234.41 to 639.20
     - 2.16 to 59.46, 217.02 to 274.32
     - queue macros (2.16 to 44.16 and 232.32 to 274.32), bands with the queue logic and the broadcast bus

Queue macros
~~~~~~~~~~~~

Release 1.2 places a queue macro 2.16 um east of its view's ``tile_*_entry`` pins, so that ``rd_out`` drops straight onto them. That rule does not fit two macros a view: the ``tile_right_entry`` pins end 67.27 um from the slice's west edge, and a pair with a pin gap would end near 105 um, past the slice's 97.956 um and outside the die at slices 3 and 7. In the derivative the four macros of a slice stand in one row in the order left low, left high, right low, right high, the first 4.32 um (two row halos) inside the slice's west edge and each next one 4.32 um east of the one before. Every macro's pins are on its west edge, so each pin face has a gap of two halos clear of rows, and the four end at 84.16 um, which leaves 13.8 um of rows over the slice's east end and the channel beside it for queue logic. The macros are found from the slice ports that their ``rd_out`` drive (``tile_*_entry[0]`` for the low half, ``tile_*_entry[64]`` for the high half). South macros are mirrored (MX), which keeps ``rd_out`` next to the slice.

.. list-table::
   :header-rows: 1

   * - Half
     - Macro x from the slice's west edge
     - Entry pins
     - Run along the band
   * - left, bits [63:0]
     - 4.32 to 21.04
     - 12.10 to 21.17
     - 7.8 to 16.8 um east
   * - left, bits [127:64]
     - 25.36 to 42.08
     - 21.31 to 30.38
     - 4.0 um west to 5.0 um east
   * - right, bits [63:0]
     - 46.40 to 63.12
     - 48.96 to 58.03
     - 2.6 to 11.6 um east
   * - right, bits [127:64]
     - 67.44 to 84.16
     - 58.18 to 67.25
     - 0.2 to 9.3 um west

``rd_out`` leaves the lower 18.2 um of each pin face (the upper for the mirrored south macros), which faces the band, and runs along the band's 15.30 um to the slice's M5 entry pins, which do not move. A bit's wire is then at most about 50 um, against about 100 um and one repeater in the slice's budget. The feeder path is the macro's clock-to-output of 218 ps at SS, 240 ps with the memories' 10% late derate, plus that wire, from a macro clock that the tree brings 10 ps ahead of the slice registers' mean, against the slice's 450 ps input budget for ``tile_*`` (Barmouth-RAST flow, Slice port budgets), about 190 ps of margin.

Memory activity and power
~~~~~~~~~~~~~~~~~~~~~~~~~

A gated macro draws its clock energy only in the cycles with its chip enable high. The share of such cycles on the workload comes from the bench's ``workload`` run. Sign-off's activity of release 1.2's ECO top (run 045) gives the chip enable high 11.3% of the time on the sixteen queue memories (11.1 to 11.6%) and 22.9% on the eight depth macros (22.4 to 23.4%), and the derivative's function is the same. The derivative's own count, per macro in a simulation of the derivative's RTL, is in Barmouth-RAST testbench, Compact derivative.

.. list-table::
   :header-rows: 1

   * - Power at SS on the workload
     - Release 1.2 (release 1.1's split, run 038)
     - Derivative, ungated
     - Derivative, gated
   * - SRAMs by Liberty
     - 97.08 mW (24 x 3.90 clock, 24 x 0.13 leakage, pins)
     - 161.8 mW (40 x 3.90, 40 x 0.13, pins)
     - 26.9 mW (32 x 3.90 x 0.113, 8 x 3.90 x 0.229, 40 x 0.13, pins)
   * - Clock network
     - 12.21 mW
     - 13.0 mW (24 more gates, one more trunk stage)
     - 13.0 mW
   * - Flip-flops
     - 9.59 mW
     - 9.6 mW
     - 9.6 mW
   * - Other logic
     - 4.35 mW
     - 4.4 mW
     - 4.4 mW
   * - Slices, at their own run's 6.48 mW
     - 51.85 mW
     - 51.85 mW
     - 51.85 mW
   * - Specification's SRAM figures
     - 112 mW (8 x 6 + 16 x 4)
     - 144 mW (8 x 6 + 32 x 3)
     - 144 mW
   * - Total
     - 287.09 mW (ECO top 286.66 mW)
     - 384.7 mW
     - 249.8 mW, against 287.45 mW

Ungated, the derivative would miss the power bound by 97 mW. A single gate tied open leaves the bound met, so the gates are checked in simulation as well (Barmouth-RAST testbench, Compact derivative).

Clock tree
~~~~~~~~~~

The tree is release 1.2's (Barmouth-RAST floorplan, Clock) with two changes. The trunk from the west edge to the middle of the slice array is 434.7 um instead of 367 um, so it takes five repeaters instead of four. Between the pin and the front end it crosses the first two depth columns over their middle macros, and a repeater that would fall on a macro stands at the nearest end of a row at the trunk's height. Each of the 24 memory clock gates (16 queue pairs, 8 depth macros) drives 50 or 25 fF of macro clock pins, over the ICGx1's 46 fF and, at 23 fF, about 200 ps of output slew at TT, so the gate is followed by the tree builder's own buffers to its macros. The gate takes the place that the macro's clock pin has in release 1.2: it is taken off ``clk`` before the tree, hung after it on its region's SRAM branch through a buffer, and padded in front until the mean arrival at its macros is 10 ps ahead of the registers' target (``SRAM_CLOCK_ADVANCE``). The branch leaves the trunk one stage higher than the register groups, which covers the gate and its buffer stage.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Path after the trunk
     - Budget at SS
   * - 8 slice clock pins
     - centre, quarter and column buffers
     - about 375 ps (release 1.2: 355 ps, plus one trunk stage)
   * - Slice flip-flops
     - slice pin plus the slice's own 179 to 194 ps
     - 554 to 569 ps
   * - Top registers
     - group roots balanced to the slice pins plus 170 ps
     - target about 545 ps, gated groups within 30 ps of it
   * - 40 macro clock pins
     - SRAM branch, pad buffers, gate (about 35 ps), one tree buffer (about 25 ps)
     - target minus 10 ps, about 535 ps
   * - Insertion, every sink
     -
     - at most about 585 ps, within 650 ps
   * - Skew, every sink
     - earliest macro to latest register, as in release 1.2 (96.9 ps, run 036)
     - at most about 100 ps, within 120 ps

Power grid
~~~~~~~~~~

The grid is release 1.2's (Barmouth-RAST floorplan, Power grid). The SRAM straps on M5 and M6 cover every memory master that the design instantiates, so all 40 macros, and M7, M8 and M9 cover the new core. The bumps stay 40 um apart in both directions, VDD at 10 + 40i, 10 + 40j and VSS half a pitch off, which gives 16 x 7 pads of each net on the new die. The hook that writes the feed points takes the die from the layout, and ``signoff/rast_top_compact.sources.toml`` holds them for sign-off.

With 3 mW a 256x64 macro the four macros over a slice draw 12 mW on 2,809 um^2, as much power on the same area as release 1.2's pair does at 4 mW a macro plus half again, and about 3.6 mW for each 40 x 40 um bump cell of the strip. That is about the load of a cell over release 1.2's depth columns (24 mW a column, 3.3 mW a cell), where the slices, the front end and the depth columns stay as they are. Release 1.2's top reads 1.67% on VDD and 1.41% on VSS at sign-off (run 036), so the derivative's static drop is estimated at 1.7 to 2.0%, within the top's 2.25%. Sign-off's ``ir`` check measures it on the routed layout.
