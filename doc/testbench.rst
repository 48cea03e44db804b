Barmouth-RAST testbench
=======================

The top-level testbench ``rast_tb`` drives one instance ``dut`` of ``rast_top`` through its ports alone and checks it against a reference model written from the specification (Barmouth-RAST specification, all sections) and the interface specification (Barmouth-RAST interface, all sections). The model shares no code with the RTL. The queue read latency check also reads a log of reads that the bench's own model of the queue SRAM macro keeps. Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line and prints one ``check`` line per check.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/rast_model.sv``
     - Package ``rast_model_pkg``: per-view setup (edge coefficients, normalisation, top-left flags, pixel and tile boxes), the edge test at the extreme sample, the coarse depth store with updates and clears, the expected coverage stream of each (slice, view) in order, and the expected ``GROUPS_LEFT``, ``GROUPS_RIGHT`` and ``PRIMITIVES`` counts. All edge arithmetic is exact 64-bit integer arithmetic.
   * - ``tb/rast_tb.sv``
     - Clocks, resets, the primitive and depth update drivers, a pipelined AHB-Lite master with a second bus slave, the port monitors, the queue read latency check and the twelve runs.
   * - ``tests/models/fakeram_256x128.v``
     - Model of the queue SRAM macro, and package ``fakeram_256x128_reads`` with the log of its reads.
   * - ``tests/cases/rast_edge_cases.sv``
     - Package ``rast_edge_cases_pkg``: 47 primitives typed from the specification's rules (range ends, off-eye and straddling boxes, zero area, degenerate shapes, and five sets of triangles that tile a region along edges through sample centres).
   * - ``tests/cases/rast_model_check.sv``
     - Stand-alone check of the model against hand-worked coverage, tile boxes, slice numbers and depth results. It prints ``MODEL CHECK PASS``.

The file list is ``rtl/rast_pkg.sv``, the other ``rtl/*.sv``, the two SRAM models and the clock gate cell model under ``tests/models/``, then ``tb/rast_model.sv``, ``tests/cases/rast_edge_cases.sv`` and ``tb/rast_tb.sv``. The bench takes ``+test=NAME``, ``+seed=N`` and ``+period_ns=P`` (default 0.689655), and ``+watchdog_ns=T`` (default 250,000 ns) for its watchdog.

Clocks and drive
~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` and ``hclk`` at 1.25 ns, with a start offset of ``hclk`` drawn from the seed. Inputs change 0.1 ns after a ``clk`` edge and 0.2 ns after an ``hclk`` edge. Outputs are sampled at the rising edge of their clock. The primitive and update drivers hold their fields while ``valid`` is 1 and ``ready`` is 0, insert the gaps that a run asks for, and in the random run drive random values on the fields while ``valid`` is 0. The AHB master drives ``ahb_hwdata`` with the complement of the write data during the address phase, so that a slave that samples write data one cycle early is seen.

Checks
~~~~~~

The sixteen coverage interfaces are sampled every cycle into per-(slice, view) streams and compared in order with the model, tile by tile and group by group. The first differing group is printed with its primitive ID, tile and mask. The model evaluates a primitive when it is taken at ``prim_*`` and applies an update when it is taken at ``depth_*``. Where the interface specification leaves the order free (an update and a traversal read of the same tile), the affected tile is marked optional and may be present or absent in full.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Coverage stream
     - A group differs from the model, arrives unexpected, or is still owed after the block reports IDLE.
   * - Counters
     - ``GROUPS_LEFT``, ``GROUPS_RIGHT`` or ``PRIMITIVES`` differ from the model after a drain.
   * - Reset
     - A coverage ``valid``, ``prim_ready`` or ``depth_ready`` is not 0 from the sixth rising ``clk`` edge after ``rst_n`` falls while it stays low, or ``prim_ready`` rises less than 256 cycles after ``rst_n`` rises.
   * - Unknown values
     - A coverage ``valid``, a ready signal, ``ahb_hreadyout`` or ``ahb_hresp`` is not 0 or 1 after reset.
   * - AHB response
     - An OKAY has ``ahb_hresp`` set, an ERROR is not the two-cycle response, or ``ahb_hreadyout`` is 0 during ``hresetn`` after its first cycle.
   * - Clear
     - A tile is tested against other maxima than the ones of its acceptance time, ``STATUS.CLEARING`` is never seen during a clear, or a clear does not last 256 to 355 cycles.
   * - Idle
     - ``STATUS.IDLE`` reads 1 while coverage of a taken primitive is still owed (during a render, during a stream of updates, and at each of 32 offsets after a lone one-tile primitive is taken), or reads 0 after the last group.
   * - Overlap
     - A sample of a tiled region in the edge-case run is covered twice, or the region's sample count differs from the hand count.
   * - Rate and timing
     - ``pixel_tests_per_cycle`` is below 230, a depth update keeps ``depth_ready`` low for more than 14 cycles (8 of waiting plus the read-modify-write), a stream of primitives is taken slower than the traversal's one tile per cycle, or, while all 16 entries of one slice are busy, the primitives of the other slices are not all taken within 150 cycles or do not finish before the busy slice's work.
   * - Queue read latency
     - A tile read from a queue reaches the coverage port of its slice and view more than 8 cycles after its read request, a group arrives with no open read of its tile, a logged read names no queue or falls on no ``clk`` edge, or two reads of one queue are less than 16 cycles apart.
   * - Watchdog
     - The run does not finish within ``+watchdog_ns``.

Queue read latency
~~~~~~~~~~~~~~~~~~

The specification counts six register stages from a queue read to the coverage port and allows 8 (Barmouth-RAST specification, Pipeline). The check measures every read of every queue in every run, through the bench's SRAM model, since no port shows the read.

The model logs a read for every rising ``clk`` edge at which it samples ``ce_in`` at 1 and ``we_in`` at anything but 1, which is exactly when it loads ``rd_out`` from the array. At the next edge it pushes an entry into the queue ``reads`` of package ``fakeram_256x128_reads``.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - ``path``
     - The instance path, from ``%m``
   * - ``read_time``
     - The time of the read edge, from the package's ``now()``
   * - ``address``
     - ``addr_in`` at the read edge
   * - ``data``
     - ``rd_out`` at the next edge, the word that the slice's tile input register loads

The log stays empty until the bench sets ``recording``, so that the four-state check and the scan shift check, which use the same model, log nothing. The model's ports behave as before. The package sits in the model's own file, because the macro's entry in ``signoff/rast_top.toml``, the bench lists of both design files and both own checks name that file alone.

The bench stamps each of its rising ``clk`` edges with ``now()`` and keeps the last 16 stamps. At every edge it empties the log and places each read on the edge with the same stamp, so that both sides use the package's time unit. The macros' clock edges fall in the same time step as the bench's, because the RTL and the sign-off netlist runs have no clock delays. A read that matches none of the last 16 stamps, or two edges with one stamp, fails the check.

The slice and view come from the text of the path. It must contain ``g_queue[N]`` with N from 0 to 7 and exactly one of ``u_left`` and ``u_right``, which the RTL hierarchy (``rast_tb.dut.u_back.g_queue[3].u_left.u_sram.u_macro``) and the flat netlist's escaped instance names (``u_u_back.g_queue[3].u_left.u_sram.u_macro``) both give. A path that does not map fails the check. The tile x and y are decoded from the logged word as ``rast_pkg::queue_entry_t``. The bench takes this one type from the RTL package, so a change of the entry layout in ``rtl/rast_pkg.sv`` moves the decode with it. Nothing else of the RTL is used.

Counting
^^^^^^^^

The count follows the specification's six stages. It starts at the edge that registers the read request, one edge before the macro samples ``ce_in``, and ends at the edge at which the coverage register loads the group. Both ends are counted, so the latency is the number of edges from the macro's read edge to the edge at which the bench samples ``valid`` with the group, plus one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Register
   * - R - 1
     - Read request register
     - ``read`` in ``rast_queue``
   * - R
     - SRAM read
     - the macro, with ``slice_valid`` beside it
   * - R + 1
     - Slice input register
     - tile input register, ``entry_valid`` in ``rast_fine_pipe``
   * - R + 2
     - Register file read
     - ``read_valid``, the operand register of each evaluator (``u_read``)
   * - R + 3
     - Group base
     - ``base`` of each evaluator, ``busy``, ``group`` at 0
   * - R + 4
     - Pixel signs with the coverage register
     - ``cov_valid`` and the coverage fields
   * - R + 5
     - (the bench samples ``valid``)
     -

The fine pipe steps its group counter from 0 to 15 in consecutive cycles and sets ``valid`` only for a group with a covered sample. Group g of a tile is therefore loaded g cycles after the slot of group 0, and the check subtracts g. Without that, a tile whose first groups cover nothing would look late by the number of empty groups, which is a property of the primitive and not of the pipeline.

Matching
^^^^^^^^

Reads are kept in read order in a list for each (slice, view). At each edge the check takes every group sampled with ``valid`` at 1. A group with the tile x and y and the group 0 slot of the tile that the previous match opened is a later group of that tile and needs nothing more. Any other group is the first group of a new tile. It is matched to the newest open read of its slice and view with the same tile x and y that was read no later than the slot of group 0. The latency is counted from that read, and the read and every older open read of the list are closed. The older ones are counted as reads without a group.

This is sound for the following reasons.

- Each (slice, view) has one queue and one fine pipe, and the pipe takes the tiles in the order the queue reader reads them, one at a time. A read older than the matched one was a tile that had its whole 16-cycle window before this one, so none of its groups can still arrive.
- Reads of one queue are at least 16 cycles apart, because the fine pipe takes one tile every 16 cycles. The check fails a run in which it sees two reads of one queue closer than that, and in all runs they were exactly 16 apart at the closest. An older open read of the same tile would therefore give a latency at least 16 higher than the newest, and the newest is the right read for every latency up to 16 cycles, twice the limit.
- A tile that passes the tile test at its extreme sample but covers no sample sends no group. Its read is closed as a read without a group when a later tile of the list is matched, or at the end of the run.
- A tile that the model marks optional (an update racing a traversal read of the same tile) is either queued and read like any other or rejected and never read, so it needs no rule of its own.

Taking the oldest open read of the same tile instead fails the ``edges`` run. Two primitives put the same tile into one queue back to back, the first of them covering no sample there, and the second one's groups were counted from the first one's read, 22 cycles (4 late reads). The line of a run counts the matches that passed over an older open read of the same tile.

The rule is not sound in these cases.

- In a design with a latency over 16 cycles, a group can be matched to a newer read of the same tile and measured 16 cycles short. Only tiles that the same queue reads again within the latency are affected, and the other reads of the run still show the true latency.
- The match knows the tile but not the primitive. A group with the right tile, slot and view but the wrong primitive is left to the coverage stream check.
- A later group that leaves outside its tile's slot (a stall inside a tile) is taken as the first group of a new tile. It then fails as a group without a read, unless a newer read of the same tile is open.
- A read whose tile sends no group has no latency to measure. Such reads are counted, not judged.

While ``rst_n`` is low, and before the bench arms its monitors, no coverage is judged. Every open read is then closed and counted as cut by reset, because the slices drop the tiles in flight, and reads made in that time are not taken. A group that matches no open read fails the check, which also keeps a broken log from passing on no reads.

The check prints one line at the end of every run, for example::

   check edges.queue_latency ok: 2412 reads, 6 to 6 cycles from read request to first group, limit 8; 14 reads without a group, 0 cut by reset, 2 matched past an older open read of the same tile

On a miss the line starts with the number of late reads, of groups without a read, of reads not placed and of reads too close, followed by the first miss with its slice, view, tile, address, read cycle, group and latency, and the run ends in ``BENCH FAIL``.

Runs
----

Every run ends with the queue read latency check, named after the run (``workload.queue_latency``).

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - Visible rectangles of 96 to 224 px in both eyes at 0 to 24 px disparity, ``prim_valid`` always 1, measured over 8,000 cycles after 1,500 cycles of warm-up.
     - ``FIGURE pixel_tests_per_cycle``, at least 230; coverage and counters. It gives the activity for power and wraps every queue.
     - Throughput goal, R2, R5
   * - ``+test=disparity``
     - Triangles of 8 to 128 px at 0, 27, 55 and 110 px disparity, 4,000-cycle windows.
     - ``FIGURE pixel_tests_per_cycle_disparity_D`` for each, coverage, counters.
     - R8
   * - ``+test=bar``
     - Vertical bars 16 px wide and 2,048 px tall on one tile column; then one triangle across the eye over 48 tile rows whose tiles are nearly all visible, at least 724 tiles for each queue of 256 entries.
     - ``FIGURE pixel_tests_per_cycle_vertical_bar``, coverage with every queue full and the traversal held by the queues.
     - R9, queue back pressure
   * - ``+test=tiles``
     - 12 one-tile primitives in one tile back to back; 16 boxes 5 tiles wide and 1 to 3 rows tall; a one-tile stream over all slices; 100 one-tile primitives in one tile and 100 over eight slices, all rejected by coarse depth; 40 rejected 10x1 and 40 rejected 5x2 boxes; for each slice and for both views, the left view alone and the right view alone, 16 one-tile primitives on that slice, which hold all its entries for 16 cycles of fine test each, followed by 48 on the other seven slices.
     - Coverage against the model, ``FIGURE pixel_tests_per_cycle_one_tile``, 100 rejected primitives taken within 110 cycles, the 5x2 box (whose row wrap sends two consecutive tiles to one slice) taken as fast as the 10x1 box, the 64 primitives of each busy-slice part taken within 150 cycles and the other slices' coverage finished before the busy slice's.
     - R1, R2
   * - ``+test=depth``
     - Updates to one word and one tile back to back; updates to the bank under traversal, under a stream of rejected one-tile primitives and under a 128-tile row; 200 updates and a CLEAR while a 40x12-tile primitive traverses; an update and a one-tile primitive at 21 relative offsets.
     - Exact maxima by probes at the maximum and one above it, ``depth_ready`` low time, every lane 0xFFFF after the clear (no tile rejected at depth 0xFFFF), either outcome of the race and no other value afterwards.
     - R3, R5, R11
   * - ``+test=clear``
     - CLEAR after IDLE with lowered maxima; a second CLEAR during a clear; CLEAR while primitives wait for the register file entries of slice 0; CLEAR while primitives stream through the input and setup stages; STATUS reads during a render, 0 to 31 cycles after each of 64 lone one-tile primitives is taken, and during a stream of updates alone.
     - Old maxima for primitives taken before the clear and 0xFFFF for later ones, ``STATUS.CLEARING``, clear length, both ready signals low after CLEAR, ``STATUS.IDLE`` 0 while coverage or updates are owed, also while the tile of a lone primitive is in the tile test, and 1 after the last group.
     - R3, IDLE and CLEAR rule
   * - ``+test=core_reset``
     - Random traffic and updates; ``rst_n`` at the minimum length in each of 8 ``hclk`` cycles of a register read, released at a random ``clk`` phase; a long reset with accesses.
     - Outputs quiet during reset, the read completes, an access in the first ``hclk`` cycle after release completes, counters read 0, a primitive is taken in the first cycle ``prim_ready`` is 1, ERROR while the core is in reset, coverage of the surviving traffic.
     - Core reset
   * - ``+test=fabric_reset``
     - Random traffic; ``hresetn`` at the minimum length in each cycle of a read and of a write crossing to the core, and once without an access.
     - The access in the first ``hclk`` cycle after ``hresetn`` rises is taken and returns ``PRIMITIVES`` within the model's range; the core keeps running (coverage, counters).
     - R4, fabric reset
   * - ``+test=both_reset``
     - Holds both resets low from time zero for 20 to 40 ``clk`` cycles, then four resets of both at the minimum length. Random starts of the netlists are run by the sign-off gate simulation.
     - As for the core reset, with the first access right after both rise.
     - R4, both resets
   * - ``+test=ahb``
     - Every register, 18 ERROR cases (size, alignment, unmapped, read-only, as single transfers, among them a byte and a halfword read of STATUS, which releases 1.0 and 1.1 refuse), IDLE and BUSY transfers, a second slave's transfer with 3 wait states, pipelined transfers, accesses with the core in reset, CLEAR.
     - Reset values, read data, two-cycle ERROR form, zero-wait OKAY, no effect of refused transfers, write data from the data phase, wait states.
     - Interface, AHB-Lite registers
   * - ``+test=edges``
     - The 47 edge cases twice, back to back and with random gaps.
     - Coverage, no sample covered twice in a tiled region, region sample counts, the shared fan vertex covered once per view.
     - Arithmetic, top-left rule, tile box
   * - ``+test=random +seed=1``
     - Eight batches of 20 to 50 random primitives of 1 to 400 px, -40 to 120 px disparity, random depths and gaps, updates to tiles that the batch does not read, random register reads, a CLEAR after every third batch; then two batches of 60 primitives whose vertices take random values over the whole 14.4 range, of both signs and independent in the two views, with boxes that meet the eye in at most four tiles per axis, at either end of the eye or inside it.
     - Coverage, counters.
     - General, setup arithmetic over the full vertex range

Results
-------

The table gives the twelve runs in Verilator 5.046 (``--binary --timing``, one thread per run) on commit c1893c0, whose RTL is that of 336e91b, and in the four-state simulator (seed 1) on the RTL of the assertion guard change below, which is the frozen RTL with only its simulation code changed. The ``both_reset`` run of the four-state simulator starts from random two-state contents of ``rast_top``. Verilator times are wall-clock seconds of the run without the build, four-state times include the compile. The sign-off command's ``bench`` check repeats the Verilator runs on every sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Time (s)
     - Four-state
     - Time (s)
   * - workload
     - pass
     - 0.78
     - pass
     - 1.66
   * - disparity
     - pass
     - 1.48
     - pass
     - 2.07
   * - bar
     - pass
     - 1.07
     - pass
     - 2.01
   * - tiles
     - pass
     - 1.38
     - pass
     - 1.70
   * - depth
     - pass
     - 0.30
     - pass
     - 1.26
   * - clear
     - pass
     - 0.57
     - pass
     - 0.99
   * - core_reset
     - pass
     - 0.39
     - pass
     - 0.80
   * - fabric_reset
     - pass
     - 0.13
     - pass
     - 0.86
   * - both_reset
     - pass
     - 0.20
     - pass (random start 1)
     - 0.94
   * - ahb
     - pass
     - 0.08
     - pass
     - 0.52
   * - edges
     - pass
     - 3.29
     - pass
     - 1.58
   * - random
     - pass
     - 1.10
     - pass
     - 0.50

All twelve runs take 10.8 s together in Verilator. The four-state run from a random start used to fail. Assertions of ``rast_alloc``, ``rast_depth_store``, ``rast_fine_pipe`` and ``rast_queue`` fired at the first two clock edges (0.345 and 1.035 ns), before the bench's reset had reached the modules, while the bench's own checks passed (``BENCH PASS``). A module's reset register could start low, and that counted as the module's first reset. At the edge that ended it, ``disable iff`` read the new values of the reset and of the guard flag and judged the random state sampled before the edge. Each guarded module now starts its checks one edge after its first reset edge (``reset_done``). The synthesized netlists of both levels are byte for byte those of the frozen RTL. From random starts 1 to 5 the ``both_reset`` run then passes with no failed assertion. A copy of ``rast_queue`` whose occupancy counts one tile too many on each arrival still fails the ``workload`` run on ``pointer_consistency``, so the guard does not mask a real fault.

The ``random`` run failed once in the sign-off coverage build alone, on a tile of slice 2 sent with the label of the tile before it. The cause was the bench's clock gate model: its latch, written with an event list, lost a falling clock edge in Verilator's coverage build when a bench thread began to wait on the clock in the same time step, and the gate passed a stale enable to the slice's tile register. The model is an ``always_latch`` since commit 4b30516, and the coverage build passes all twelve runs. The RTL was not at fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``pixel_tests_per_cycle``
     - 255.9
   * - ``pixel_tests_per_cycle_disparity_0``
     - 256.0
   * - ``pixel_tests_per_cycle_disparity_27``
     - 239.2
   * - ``pixel_tests_per_cycle_disparity_55``
     - 205.0
   * - ``pixel_tests_per_cycle_disparity_110``
     - 160.5
   * - ``pixel_tests_per_cycle_vertical_bar``
     - 256.1
   * - ``pixel_tests_per_cycle_one_tile``
     - 255.7

The counters advance by 16 when a tile is read from a queue, so a window can read up to 16 groups per queue more than were evaluated in it. Values slightly above the peak of 256 come from that.

The parts added for the sign-off mutant check measure the following on this RTL. The 64 primitives of each busy-slice part are taken in 63 cycles, and the other slices' coverage ends 122 cycles before the busy slice's, in all 24 parts. The full-queue triangle sends at least 724 tiles to each queue. ``STATUS.IDLE`` is 0 in every read of the lone-primitive sweep that overlaps owed coverage.

The queue read latency was measured on the RTL of commit a3e343c with the bench and SRAM model described here, in the four-state simulator (seed 1, each run's own seed, ``+seed=1`` for ``random``) and in Verilator 5.046 as the sign-off command builds it (``signoff run signoff/rast_top.toml --only design,bench``). Every first group of every run reached the port 6 cycles after its read request, in both simulators. The read counts differ between the simulators, as does the number of primitives that the time-windowed runs take (463 and 462 in ``disparity``). The sign-off gate-level check ran the twelve runs on the synthesized netlist and on the final netlist of top run 025 (``rast_top.v`` with MD5 8eaa5069), each from three random starts and from all ones. All 96 runs passed and printed the same line as the sign-off RTL run, 6 to 6 cycles. The ``both_reset`` run of the four-state simulator from random starts 1 to 3 of ``rast_top`` gives the same line as from reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Four-state reads
     - Without a group
     - Cut by reset
     - Verilator reads
     - Without a group
     - Cut by reset
     - Latency (cycles)
   * - workload
     - 12,131
     - 15
     - 0
     - 12,077
     - 11
     - 0
     - 6 to 6
   * - disparity
     - 18,509
     - 61
     - 0
     - 18,378
     - 86
     - 0
     - 6 to 6
   * - bar
     - 26,002
     - 0
     - 0
     - 26,002
     - 0
     - 0
     - 6 to 6
   * - tiles
     - 7,120
     - 80
     - 0
     - 7,118
     - 68
     - 0
     - 6 to 6
   * - depth
     - 3,428
     - 0
     - 0
     - 3,428
     - 0
     - 0
     - 6 to 6
   * - clear
     - 1,430
     - 0
     - 0
     - 1,430
     - 0
     - 0
     - 6 to 6
   * - core_reset
     - 1,084
     - 6
     - 34
     - 1,138
     - 19
     - 43
     - 6 to 6
   * - fabric_reset
     - 1,402
     - 26
     - 0
     - 1,155
     - 17
     - 0
     - 6 to 6
   * - both_reset
     - 1,443
     - 9
     - 6
     - 1,901
     - 13
     - 12
     - 6 to 6
   * - ahb
     - 58
     - 0
     - 0
     - 58
     - 0
     - 0
     - 6 to 6
   * - edges
     - 2,412
     - 14
     - 0
     - 2,412
     - 14
     - 0
     - 6 to 6
   * - random
     - 11,885
     - 319
     - 0
     - 10,176
     - 232
     - 0
     - 6 to 6

In ``edges`` (both simulators) and in ``tiles`` (Verilator), 2 first groups were matched past an older open read of the same tile. The closest reads of one queue were 16 cycles apart in every four-state run.

The check was seen to fail on a copy of the RTL with extra register stages on the queue read path (``build/scratch_latency/bad_rtl2``). Each stage delays ``rd_out`` and the tile's valid together in ``rast_queue``, after the macro and ahead of the release timers. The spacing count that ends the queue's idle state grows by one per stage, so the register file releases and ``STATUS.IDLE`` stay consistent and reads stay 16 cycles apart. Three stages are the fewest that exceed the limit. In the ``tiles`` run they fail the latency check and no other check.

.. list-table::
   :header-rows: 1

   * - Extra stages
     - Latency (cycles)
     - Result
   * - 0
     - 6
     - pass, all twelve runs
   * - 2
     - 8
     - pass, ``tiles``
   * - 3
     - 9
     - ``queue_latency`` fails in ``tiles``, every other check passes

The ``tiles`` run with three stages ends::

   MISS t=9653.367 ns cycle 13990: check tiles.queue_latency failed: 7042 late, 0 groups without a read, 0 reads not placed, 0 reads too close, first slice 3 left tile (5,3) address 0 read at cycle 298, group 5 at cycle 311, latency 9; 7122 reads, 9 to 9 cycles from read request to first group, limit 8; 80 reads without a group, 0 cut by reset
   summary: 61 checks, 4243 primitives, 58 updates, 50892 groups, 0 clears, 1 core resets, 1 misses
   BENCH FAIL

Each check was seen to fail once on a planted fault in a copy of the bench or the model: a corrupted expected mask, expected group counts off by one per tile, a rate goal above the peak, a model that ignores updates, a model that misses a clear, a race tile that is not optional, an ERROR expected for a legal access, a two-cycle ERROR not recognised, a double-recorded region, a wrong expected register value, an inverted IDLE expectation, a wrap bound one cycle tight, a ``depth_ready`` limit below the measured 10 cycles, a short watchdog, and a corrupted hand-worked mask in the model check. The checks of the later parts were seen to fail on RTL mutants, in a copy of the RTL and in the sign-off mutant check:

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant
     - Result on the mutant
   * - ``tiles.entries_busy_*_bypass``
     - The slice mask term of ``rast_setup_sum`` stuck at 1, so that a primitive takes an entry in slices that it does not touch.
     - In a copy of the RTL with every slice in every mask, the 64 primitives are taken in 325 cycles and the other slices finish 99 cycles after the busy slice. The sign-off draw adds slice 4 to the mask of left-view-only primitives, which the left-view parts catch.
   * - ``bar.full_queues`` coverage
     - The queues' back pressure into ``traversal_hold`` stuck at 0 in ``rast_back``.
     - A queue overflows: the RTL's overflow assertion fires, and without assertions the coverage differs from the model.
   * - ``random.far_*`` coverage
     - The sign of one radix-4 digit of the edge products of edge 1 inverted in ``rast_setup_box``.
     - Wrong groups in the first far batch.
   * - ``clear.idle_lone_tile``
     - ``first_valid`` stuck at 0 in the busy term of ``rast_tile_test``.
     - ``STATUS.IDLE`` reads 1 for one cycle while the tile of a lone one-tile primitive is in the tile test's second stage. No tile is lost or late, and a waiting clear starts two cycles earlier, which no port shows.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each level's sign-off mutant check passes with one survivor, and no test at the ports can catch either.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port shows it
   * - ``rast_top``
     - 94: ``!access_write`` stuck at 1 in the enable of ``u_back.u_regs.u_read_gate`` (``rast_regs``)
     - The core's read data register then also loads on a write. The AHB side copies that register into ``ahb_hrdata`` only when a read completes, and every read loads it again first, so only power changes. The proof that would set it aside did not finish within sign-off's limit.
   * - ``rast_slice``
     - 19: bit 2 of ``tile_y`` in ``u_pipe_left`` inverted at the register's output (``rast_fine_pipe``)
     - The inverted bit also feeds the register's own hold path, so the register toggles that bit in every cycle without a load, and the coverage fields, which read it inverted two cycles after the load, see it restored. Only a tile that follows the previous one within two cycles would show it, and the slice is given at least 16 cycles between tiles of one view. A bench that broke that rule would test no legal case.

Release 1.2
-----------

Release 1.2 changes one rule of the AHB-Lite slave. Releases 1.0 and 1.1 refuse every transfer whose ``ahb_hsize`` is not word (2) with the two-cycle ERROR response, and the frozen bench expects that in its ``ahb`` run. Release 1.2 takes a byte read at any offset, and a halfword read with ``ahb_haddr[0]`` at 0, as a word read of the register that ``ahb_haddr[7:2]`` selects. The whole register is returned on ``ahb_hrdata[31:0]`` with each byte on its own lane (little-endian), and the master takes the lanes that it asked for. Two narrow reads of one counter are two accesses and may see different counts.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Releases 1.0 and 1.1
     - Release 1.2
   * - Read, byte, any ``ahb_haddr[1:0]``
     - ERROR
     - Word read of the register
   * - Read, halfword, ``ahb_haddr[0]`` 0
     - ERROR
     - Word read of the register
   * - Read, halfword, ``ahb_haddr[0]`` 1
     - ERROR
     - ERROR
   * - Read, word
     - Word read, ERROR when ``ahb_haddr[1:0]`` is not zero
     - Unchanged
   * - Write, byte or halfword
     - ERROR
     - ERROR
   * - ``ahb_hsize`` 3 to 7
     - ERROR
     - ERROR

An unmapped address, a write to a read-only register and any access while the core is in reset still get ERROR, whatever the size.

Where the change is kept
~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/``, ``tb/``, ``tests/`` and ``designs/`` stay as released. The change is one patch, ``eco/release_1.2.patch``, which applies with ``patch -p1`` from the project root. It holds the slave's hunk in ``rtl/rast_ahb_slave.sv``, the bench and model changes described here, the new case file ``tests/cases/rast_ahb_cases.sv`` and a design description whose bench file list takes the case file after ``tests/cases/rast_edge_cases.sv``. ``make eco-source`` copies the four folders to ``build/eco/src``, applies the patch there and writes ``build/eco/src/rast_top.json`` with every path moved into the copy (``eco/design_json.py``). ``signoff/rast_top_eco.toml`` reads that copy, so the bench of the change runs with::

   make eco-source
   signoff run signoff/rast_top_eco.toml --only design,bench

Bench changes
~~~~~~~~~~~~~

The runs stay the same twelve, because sign-off's design check allows no more than twelve. The new tests are parts of the ``ahb``, ``workload``, ``core_reset`` and ``fabric_reset`` runs.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``tb/rast_model.sv``
     - The slave's rules as functions of ``rast_model_pkg``: ``ahb_refused`` (ERROR by direction, size, address and core reset), ``ahb_lanes`` (the byte lanes that a transfer takes) and ``ahb_lanes_within`` (whether read data shows on its lanes some value of a range, for counters that move during a read).
   * - ``tests/cases/rast_ahb_cases.sv``
     - Package ``rast_ahb_cases_pkg``: the five register words, nine unmapped words (0x14, 0x18 and 0x1C above PRIMITIVES, 0x20, 0x44, 0x88, 0xAC and 0xD0, which are register words with bits 7:5 not zero, and 0xFC), the six narrow reads of a word (byte lanes 0 to 3, halfwords 0 and 2), and the rows of the table above.
   * - ``tb/rast_tb.sv``
     - The parts below. The byte and halfword reads of STATUS that the frozen bench expects to fail are now reads with their lanes checked, and a halfword read at 0x05 joins the single ERROR cases.

A transfer that the model refuses must get the two-cycle ERROR response, and any other must get OKAY. A refused write carries 0x03030303, CLEAR and COUNTERS on every lane, so that one taken by mistake starts a clear or zeroes the counters, which ``ahb.errors_without_effect`` and the counter checks would see. Lanes are compared with the register's value read by word reads, which is itself checked against the model (``register_values``). A check named ``narrow_whole_word`` also requires the lanes that the master did not ask for to hold the rest of the register.

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Checks
   * - ``+test=ahb``
     - Single byte reads of STATUS and of byte 1 of GROUPS_LEFT, a single halfword read of PRIMITIVES. Then every size 0 to 7 in both directions at every byte offset, back to back, on the five registers (320 transfers) and on the nine unmapped words (576 transfers). The 320 again with ``rst_n`` low.
     - ``ahb.read_byte_status``, ``ahb.read_half_primitives``, ``ahb.read_byte_groups_left_1``, ``ahb.error_read_half_odd``. One check per table row on the registers (``ahb.table.read_byte`` to ``ahb.table.size_3_to_7``), outside the map (``ahb.table_unmapped.*``) and in core reset (``ahb.table_core_reset.*``), each with the response and lanes of every transfer. ``ahb.table.narrow_whole_word`` as well.
   * - ``+test=workload``
     - During the 1,500 warm-up cycles, sweeps of GROUPS_LEFT, GROUPS_RIGHT and PRIMITIVES in turn, each a word read, the six narrow reads and a word read back to back. After the drain, the six narrow reads of each register at counts of three bytes (GROUPS_LEFT 0x179E0).
     - ``workload.narrow_moving`` requires every narrow read to be OKAY with lanes that show some count from the first word read to the second, the word reads to lie within the model's counts, and the counter to move in at least one sweep. ``workload.narrow.read_byte``, ``.read_half`` and ``.narrow_whole_word`` check the still registers.
   * - ``+test=core_reset``
     - The register read that the core reset cuts is a narrow read at odd k (byte 1, byte 3, halfword 2, halfword 0). With ``rst_n`` held low, the six narrow reads of each register.
     - ``core_reset.access_K`` as before. ``core_reset.narrow_in_reset.read_byte`` and ``.read_half`` require ERROR for all 30.
   * - ``+test=fabric_reset``
     - After the existing parts, ten resets of ``hresetn`` at the minimum length, each followed in the first ``hclk`` cycle by one transfer: the six narrow reads of PRIMITIVES, halfword reads at 0x11 and 0x13, and a byte and a halfword write of CONTROL.
     - ``fabric_reset.first_read_size_S_at_A`` and ``first_write_size_S_at_A`` require OKAY with the lanes of a count within the model's, or ERROR where the model refuses.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rast_top_eco.toml --only design,bench`` passes design and bench with all twelve runs ending in ``BENCH PASS`` on the patched RTL. The same bench on the frozen slave (the patch without its RTL hunk, on a copy with its own design description) fails three runs, so the tests see the change:

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen slave
     - Release 1.2 slave
     - Verilator time (s)
     - Simulated time (us)
   * - ``ahb``
     - fail, ``ahb.read_byte_status`` first
     - pass
     - 0.15
     - 4
   * - ``workload``
     - fail, ``workload.narrow_moving`` first
     - pass
     - 0.41
     - 9
   * - ``fabric_reset``
     - fail, ``fabric_reset.first_read_size_0_at_10`` first
     - pass
     - 0.12
     - 2
   * - ``core_reset``
     - pass
     - pass
     - 0.17
     - 3

On the frozen slave ``workload`` ends with::

   MISS t=1235.648 ns cycle 1791: check workload.narrow_moving failed: 192 of 192 narrow reads miss, first read size 0 at 08: ERROR, lanes 000000ff, word reads 00000000 and 00000080
   MISS t=8966.898 ns cycle 12996: check workload.narrow.read_byte failed: 20 of 20 transfers differ from the model, first read size 0 at 00: ERROR, model OKAY
   MISS t=8966.898 ns cycle 12996: check workload.narrow.read_half failed: 10 of 10 transfers differ from the model, first read size 1 at 00: ERROR, model OKAY
   summary: 9 checks, 86 primitives, 0 updates, 150114 groups, 0 clears, 1 core resets, 3 misses
   BENCH FAIL

``core_reset`` passes on both, because a narrow read in core reset gets ERROR in every release. The rows of the table that did not change (odd halfwords, misaligned words, writes, sizes 3 to 7, and every unmapped row) also pass on both. The ``workload`` rate reads 255.8 instead of 255.9, because its window now starts when the last sweep of the warm-up ends, not at cycle 1,500.

``signoff run signoff/rast_top_eco.toml --only mutants,coverage`` passes. The draw catches 30 of 30 mutants over all modules (one more proved equivalent and one set aside) and 19 of 20 in control logic. The survivor is mutant 94 in ``rast_regs``, the one that release 1.1 leaves (Surviving mutants, above). Only two drawn mutants fall in ``rast_ahb_slave``, a state bit and a synchroniser bit, and none in the changed decode. The decode was therefore also mutated by hand in a copy of the patched slave, with a plusarg choosing the mutant, and the four changed runs were repeated on each. Every mutant fails at least one run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing runs
     - First failing check
   * - Byte writes taken
     - ``ahb``, ``fabric_reset``
     - ``ahb.error_write_byte_clear``
   * - Halfword writes taken
     - ``ahb``, ``fabric_reset``
     - ``ahb.error_write_half_counters``
   * - Odd halfword reads taken
     - ``ahb``, ``fabric_reset``
     - ``ahb.error_read_half_odd``
   * - Size 4 taken as a byte
     - ``ahb``
     - ``ahb.table.size_3_to_7``
   * - Sizes 3, 5 and 7 taken as halfwords
     - ``ahb``
     - ``ahb.error_read_double``
   * - Halfword alignment taken from bit 1
     - ``ahb``, ``fabric_reset``, ``workload``
     - ``ahb.error_read_half_odd``
   * - Misaligned word reads taken
     - ``ahb``
     - ``ahb.error_misaligned_01``
   * - Byte reads refused
     - ``ahb``, ``fabric_reset``, ``workload``
     - ``ahb.read_byte_status``
   * - Halfword reads refused
     - ``ahb``, ``fabric_reset``, ``workload``
     - ``ahb.read_half_primitives``
   * - Byte reads taken at offset 0 alone
     - ``ahb``, ``fabric_reset``, ``workload``
     - ``ahb.read_byte_groups_left_1``
   * - Halfword reads taken at offset 0 alone
     - ``ahb``, ``fabric_reset``, ``workload``
     - ``ahb.table.read_half``
   * - Byte reads at offset 3 refused
     - ``ahb``, ``fabric_reset``, ``workload``
     - ``ahb.table.read_byte``
   * - Address bits 7:5 ignored
     - ``ahb``
     - ``ahb.error_unmapped_40``
   * - Low byte of every read data cleared
     - all four
     - ``ahb.reset_value_04``

Coverage reaches 99.6% of the lines (769 of 772) and 99.6% of the branches (272 of 273). The part not reached is the abort branch of the slave's SETUP state (lines 109 to 111 of the patched ``rast_ahb_slave.sv``), which needs the core reset to reach the slave while an access waits in SETUP. The change does not touch it.

What the parts do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Byte 3 of every register is 0 in every run, since no counter reaches 2^24 in a short run, so lane 3 is compared only as zero. The ``ahb`` run's registers hold small counts (PRIMITIVES 5, GROUPS_LEFT 0x50), and only the ``workload`` run reads lanes 1 and 2 with counts above 255. PRIMITIVES did not move during the ``fabric_reset`` part, so its first-cycle reads are compared with a still count. The ``core_reset`` run now cuts a word read at four of its eight ``hclk`` offsets instead of all eight. Narrow reads are sent only as NONSEQ transfers with ``ahb_hsel`` at 1, never with SEQ. The ``workload`` run gives the activity for power, and its warm-up now carries AHB reads. In the ECO top's full sign-off run (run 039) sign-off's gate-level runs (``gatesim``) passed with the changed bench on the patched copy's synthesized netlist and on the ECO's final netlist, and the top's power at SS on the changed workload read 286.66 mW (release 1.1 on the frozen workload: 287.09 mW). The four-state check has its own bench (``checks/xstate_tb.sv``), which makes no narrow access; it passes on the patched RTL.

Limits of the bench
-------------------

The register file allocation, the queue fill levels and the traversal's holds are not visible at the ports. They are covered through their effects on coverage order, throughput and the acceptance times of primitives. The latency from a queue read to the coverage port is measured through the bench's SRAM model, not at a port. It therefore depends on that model standing for every queue macro, on the macros' clock edges falling in the time step of the bench's ``clk`` edge (true of the RTL and of the sign-off netlist runs, which have no delays), and on the queue entry layout of ``rast_pkg``. Its matching knows tiles, not primitives, and is exact only for latencies up to 16 cycles (Queue read latency, above). ``ahb_hrdata`` is checked only in the data phase of a read, where AHB-Lite defines it. The bench does not drive ``scan_en`` or the scan chains.

Own checks
----------

Two short checks stand beside the bench, each a make target whose script under ``checks/`` writes into ``build/checks/`` and ends with ``pass`` or ``fail: REASON``. A missing netlist, a simulator error and a time-out (20 minutes for a scan shift, 10 for the four-state run) are failures with a non-zero exit.

``slice-scan-shift`` and ``top-scan-shift`` (``checks/run_scan_shift.sh``, ``checks/scan_chains.py``, ``checks/scan_shift_tb.sv``)
   The script follows each ``scan_out[i]`` back through SI pins, buffers and inverters, and at the top through the slice instances, to ``scan_in[i]``, and counts the SDFH flip-flops on the way. It fails a chain that is open, loops or ends at another ``scan_in``, and a scan flip-flop on no chain or on two. It writes the chain lengths, an instance of the level's module with every other input held at 0, and wrappers that map the netlist's LVT and SLVT cells onto the kit's models with 10 ps from clock to QN, so that the zero-delay clock tree cannot race the shift path. The bench holds ``scan_en`` at 1, runs ``clk`` and ``hclk`` from one 200 MHz clock, shifts a different pattern into every ``scan_in`` at once (a walking one in the first 64 bits, then random bits, 200 bits longer than the longest chain) for the longest chain plus the pattern length, and requires each ``scan_out`` to show its whole pattern after exactly the chain's length, inverted when that length is odd. For a failing chain it searches every latency and reports the chain as shorter, longer, of the wrong polarity, or never showing its pattern. The netlist starts from X, with the kit's cell models and no delays or timing checks. ``top-scan-shift`` takes the newest top netlist under ``build/top/`` (``TOP_SCAN_NETLIST``) with the slice's final netlist and the SRAM models.

``xstate`` (``checks/run_xstate.sh``, ``checks/xstate_tb.sv``)
   Four-state simulation of the RTL of ``designs/rast_top.json`` with the clock gate and SRAM models. Both resets are low from time 0 until 16 ``clk`` and 8 ``hclk`` edges have passed and rise together 0.2 ns after the next ``hclk`` edge, with the ``hclk`` phase drawn from the seed. From the fifth ``clk`` edge after the release, every ``clk`` edge checks that ``prim_ready``, ``depth_ready`` and the sixteen coverage ``valid`` outputs are neither X nor Z, and from the second ``hclk`` edge every ``hclk`` edge checks ``ahb_hreadyout`` and ``ahb_hresp``. The run has 400 ``clk`` cycles without traffic, then four triangles, AHB reads of STATUS and PRIMITIVES, and 400 cycles more. It also fails when a triangle is not taken or no coverage is seen. The design's own assertions are off until the fifth ``clk`` edge of the reset: until the reset synchroniser is filled, ``disable iff`` sees an unknown reset, and at the first ``clk`` edge 83 assertions of ``rast_queue`` and ``rast_depth_store`` fail on unknown state. Any assertion that fails later fails the run.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Time (s)
   * - ``slice-scan-shift``
     - ``build/slice/final/rast_slice.v``
     - pass: chains of 1,626, 1,627, 1,626 and 1,627 flip-flops hold all 6,506, the odd ones inverting; 3,454 shift cycles
     - 2
   * - ``top-scan-shift``
     - no top netlist under ``build/top/`` yet
     - fail (no netlist)
     - 0
   * - ``xstate``
     - RTL of this checkout
     - pass with seeds 1 to 6: 836 ``clk`` and 462 ``hclk`` cycles checked, four triangles taken, 800 groups seen
     - 1

A netlist written from the placed top's DEF (``build/top/rast_top.place.def``) passed the top check in 8 s: 41 chains, the slices' 32 as above, the top's eight ``clk`` chains of 1,724 and 1,725 flip-flops and its ``hclk`` chain of 48, 65,892 flip-flops in all. The ``clk`` chains are longer than the 1,500 that the plan then gave.

Each check failed on a planted fault in a copy under ``build/checks/``: a slice netlist with the SI of one flip-flop left open (the trace reports the chain open and 303 flip-flops on no chain; ``scan_out[2]`` never shows its pattern), one with the SI nets of two flip-flops of chains 1 and 3 swapped (both chains end at the other's ``scan_in`` and never show their patterns), one with the SE of one flip-flop tied low, which the trace cannot see (``scan_out[0]`` never shows its pattern), and ``rast_fine_pipe.sv`` without the reset of ``busy`` (every coverage ``valid`` unknown in 437 checked ``clk`` cycles).

Release 1.3, the 1.50 GHz grade
-------------------------------

The grade carries release 1.2's function, so it takes release 1.2's testbench, model and cases unchanged: the top's from the patched copy under ``build/eco/src``, and the slice's, as for every release, through the top's bench at ``dut.u_slice_0``. Its design descriptions (``make grade-designs``, ``build/1g50/designs``) give ``clk`` a period of 0.666667 ns, so every bench run, the gate-level runs on the grade's synthesized and final netlists and the workload run that sign-off's ``power`` check reads all run the core clock at the grade's period. The throughput and queue latency figures are counted in cycles and do not depend on it. No test was added or changed for the grade.
