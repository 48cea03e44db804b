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

The traversal reads one bank per view per cycle, the bank of its current row, and has priority. A depth update (view, tile x, tile y, maximum) replaces one lane. It is a read-modify-write, because the macros have no write mask. An update waits until its bank is free, reads the word, merges its lane and writes the word back. A second update to a word that is between its read and its write is merged into the pending word and is not read again (forwarding). An update that has waited 8 cycles takes its bank: the traversal holds, through a registered hold, for its read and its write. Updates are applied in the order in which they were accepted.

The order of a depth update and a traversal read of the same tile is free. A traversal read that meets an update of the same tile returns either the maximum before the update or the one after it, and never any other value.

Clear. After core reset, and on the register command CLEAR, the top clears coarse depth. It first drops ``prim_ready`` and ``depth_ready`` and waits until no accepted primitive can still read coarse depth (input register, setup, setup FIFO, allocation, traversal and tile test all empty) and the update path (waiting, read, merge and forwarding registers) is empty. It then writes 0xFFFF into every lane of every word, all macros in parallel, in 256 cycles, and raises the ready signals again. The queues and slices are not drained by a clear, because they never read coarse depth.

Depth updates that the depth units return for tiles still queued when a clear starts would land in the cleared store. Software must therefore wait for the IDLE status (everything from the input register to the last coverage, and the update path, empty) and for the depth updates of the finished frame to be accepted before it writes CLEAR. The interface specification states this rule.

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
     - Every core register is reset: primitives, tiles, queue contents, register file rings, depth updates in flight and counters are lost. The slices are reset. After reset the top clears coarse depth, with ``prim_ready`` and ``depth_ready`` low. AHB accesses to core registers complete with an ERROR response while the core is in reset.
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

Release 1.3 adds a 1.50 GHz grade beside release 1.2, which stays the product at 1.45 GHz. The grade has the same function, the RTL of release 1.2 (the frozen RTL with ``eco/release_1.2.patch`` applied), and the same outline, pins, supply straps and bump feed points, so that a chip takes either grade in the same place. It is a new implementation of both levels with its own constraints, synthesis, layout and views. Only the core clock and the figures derived from its period differ.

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
