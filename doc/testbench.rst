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
     - Outputs quiet during reset, the read completes, an access in the first ``hclk`` cycle after release completes, counters read 0, a primitive is taken in the first cycle ``prim_ready`` is 1, ERROR while the core is in reset, coverage of the surviving traffic. In release 1.5's copy also 144 reads under a core reset (Release 1.5, reads under a core reset).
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

Compact derivative
------------------

The compact derivative (release 1.4, ``compact/release_1.4.patch`` on release 1.2's patched copy) changes only the two SRAM wrappers and their ``scan_en`` connection. Each queue memory ``rast_sram_256x128`` is built from two ``fakeram_256x64`` macros that share the address, write enable and chip enable, with entry bits 63 to 0 in ``u_macro_low`` and bits 127 to 64 in ``u_macro_high``. Both wrappers clock their macros through ``rast_clock_gate`` (an ICGx1 cell, ``GCLK = CLK & latched(ENA | SE)``) with ``chip_enable`` as ``ENA`` and the wrapper's ``scan_en`` input as ``SE``. A macro therefore sees a clock edge only in a cycle with an access in mode func, and every edge in mode shift.

The testbench is release 1.2's ``rast_tb`` without change. The bench does not reach inside ``dut``, so the derivative's checks live in its two macro models, which read and write package variables only. The models cannot see ``rst_n`` or ``scan_en``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/models/fakeram_256x64.v``
     - Model of the half-width queue macro. It pairs the two halves of each read into one entry of the queue read log, checks every edge at its clock pin and counts its activity.
   * - ``tests/models/fakeram7_256x256_gated.v``
     - The derivative's model of module ``fakeram7_256x256``: the behaviour of ``tests/models/fakeram7_256x256.v``, which release 1.2 keeps using, with the same clock check and count
   * - ``tests/unit/compact/``
     - Unit test of release 1.2's and the derivative's wrappers side by side (``compact_tb.sv``, ``run.sh``)

The derivative's bench files are, in this order (each under ``build/compact/src/`` in the design description, as ``compact/design_json.py`` moves them):

#. ``tests/models/ICGx1_ASAP7_75t_R.v``
#. ``tests/models/fakeram7_256x256_gated.v``
#. ``tests/models/fakeram_256x128.v``
#. ``tests/models/fakeram_256x64.v``
#. ``tb/rast_model.sv``
#. ``tests/cases/rast_edge_cases.sv``
#. ``tests/cases/rast_ahb_cases.sv``
#. ``tb/rast_tb.sv``

The half-width model fills ``fakeram_256x128_reads::reads``, which ``tests/models/fakeram_256x128.v`` declares, so that file must come first wherever the half-width model is compiled. The gated depth model needs no other file. In the sign-off configuration the ``[[macro]]`` model of ``fakeram7_256x256`` is ``["tests/models/fakeram7_256x256_gated.v"]``, and that of ``fakeram_256x64`` is ``["tests/models/fakeram_256x128.v", "tests/models/fakeram_256x64.v"]``. The same three files replace ``COMPACT_MODELS`` in ``compact/compact.mk``, which feeds the scan shift and four-state checks.

Queue read log of the half-width macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's queue latency check needs one 128-bit entry per queue read in ``fakeram_256x128_reads::reads``, stamped with the time of a ``clk`` edge among the bench's last 16. Each half hands its read to package ``fakeram_256x64_reads``, and the second half of a pair pushes the entry. Halves belong to one pair when their paths are equal after ``u_macro_low`` or ``u_macro_high`` is cut back to ``u_macro``, which gives the entry the path that the full-width macro had (``rast_tb.dut.u_back.g_queue[3].u_left.u_sram.u_macro``). The RTL hierarchy and the escaped instance names of a flat netlist give the same path.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - ``path``
     - The pair's path, ending in ``u_macro``
   * - ``read_time``
     - The time of the read edge, from ``fakeram_256x128_reads::now()``
   * - ``address``
     - ``addr_in`` of the low half at the read edge
   * - ``data``
     - The high half's word above the low half's, as each loads it into ``rd_out`` at the read edge

The full-width model pushes its entry at the next edge of its clock. Behind the clock gate that edge only comes with the next access of the queue, which can be later than the tile's coverage and outside the bench's history, so the half-width model makes the entry at the read edge itself. A read at time 0 makes no entry, because the bench's clock has no edge at time 0 on which the entry could be placed (see the gate-level runs below).

A read that cannot be paired is an ``$error`` and is counted in ``fakeram_256x64_reads::faults``. This covers a half whose partner has not read by the next edge of either half or by the end of the run, two halves that read different addresses, two instances that claim the same half, and an instance named neither ``u_macro_low`` nor ``u_macro_high``. Pairing follows ``fakeram_256x128_reads::recording``, as the log does.

Macro clock check
~~~~~~~~~~~~~~~~~

A rising edge at the ``clk`` pin of a macro without ``ce_in`` at 1 costs clock energy and is a fault of the gate or of its enable. Such an edge can also occur in a correct design in the following cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Edge with ``ce_in`` not at 1
     - Treatment
   * - Random start of a netlist (two states)
     - A gated clock net can start at 0 while ``clk`` and the gate's latch start at 1. Verilator then sees the net rise at time 0, in the time step in which the bench first drives its clock low, with whatever ``ce_in`` the random registers give. Seed 3 of the synthesized netlist raises 12 queue macros at time 0, 4 of them with ``ce_in`` at 0.
     - Edges at time 0 are not judged
   * - All-ones start of a netlist
     - Every net starts at 1, so no gated clock rises at time 0
     - None needed
   * - The first cycle
     - Before the first edge, at half a period, the latch is transparent for the whole low phase and takes ``ENA``, so the first edge agrees with ``ce_in``. The only earlier edge is the one at time 0.
     - As for a random start
   * - X in the RTL
     - Until reset clears ``chip_enable``, the latch holds X and the gated clock rises from 0 to X with ``ce_in`` at X
     - A rise that does not end at 1 is not judged
   * - Mode shift
     - ``SE`` opens every gate, so each macro sees every edge with ``ce_in`` as the logic drives it
     - The run passes ``+macro_clock_off``

Every other rising edge must find ``ce_in`` at 1. That is, an edge is a fault when it comes after time 0, leaves ``clk`` at 1, and ``ce_in`` is 0, X or Z, in a run without ``+macro_clock_off``. Note that X on ``ce_in`` at a judged edge is a fault too. A latch that holds 1 has taken ``ENA`` at 1 in the low phase, and ``ce_in`` is ``ENA`` at the edge.

The model reads ``ce_in`` at its own edge, which is the value the macro acts on. Each instance prints at most 10 ``$error`` lines, and the first instance to end gives the total in a last ``$error``. Verilator stops the run at the first ``$error``.

``+macro_clock_off`` is read by every instance at time 0 and clears ``fakeram_256x64_clock::checking`` and ``fakeram7_256x256_clock::checking``. The locked bench's runs pass only the plusargs of the design description (``+test=``, ``+seed=``), sign-off's ``+period_ns=`` and, on request, ``+macro_activity``, none of which begins with ``macro_clock_off``. The project's scan shift run (``checks/run_scan_shift.sh``) must pass ``+macro_clock_off`` once it simulates these models. A bench of its own, such as the unit test, can instead clear and set the two variables around a stretch of shift.

Activity count
~~~~~~~~~~~~~~

Each instance counts the judged edges with ``ce_in`` at 1. With ``+macro_activity`` the first instance of each model to end prints one line per macro with that count and its share of the run's cycles, and the mean of its class (32 queue halves, 8 depth macros). The table follows the bench's last line, and sign-off requires that line to be ``BENCH PASS``, so the table is printed on request only.

The models do not see the free clock, so the cycles are counted from ``+period_ns`` (default 0.689655 ns) and the time at the end of the run. The bench toggles its clock every ``period_ns / 2``, which its 1 ps precision rounds to a half period ``h`` (0.345 ns, a period of 0.690 ns, as sign-off's own clock probe reports). The rising edges up to time ``t`` are then ``floor((t / h + 1) / 2)``. For the workload, which ends at 9,189.398 ns in Verilator, this gives 13,318 cycles, the count that the bench itself printed in sign-off's failing seed 3 run of the workload on the final netlist.

Every cycle of the locked bench is in mode func, so the count covers the whole run, reset included. Because the macro's clock only runs with ``ce_in``, a gate that stays closed in an access cycle is not counted. Such a cycle loses the access, and the unit test compares the counts with the accesses it drove. A netlist started from random values can add a few edges before reset, which is why the two views' macros of depth bank 3 differ by one edge on the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Workload, seed 1
     - Cycles
     - Queue halves, mean
     - Depth macros, mean
   * - RTL, simulator
     - 13,387
     - 11.33%
     - 22.89%
   * - Final netlist, simulator from X
     - 13,387
     - 11.33%
     - 22.89%
   * - RTL, Verilator from zeros
     - 13,318
     - 11.34%
     - 22.92%
   * - Synthesized netlist, Verilator from random values
     - 13,318
     - 11.35%
     - 22.92%
   * - Final netlist, Verilator from random values
     - 13,318
     - 11.34%
     - 22.92%

Verilator reseeds ``$urandom`` differently, so its workload differs from the simulator's. The simulator's RTL run gives these counts per macro, both halves of every queue alike and the two views' macros of one depth bank alike.

.. list-table::
   :header-rows: 1

   * - Queue
     - Left, both halves
     - Right, both halves
   * - ``g_queue[0]``
     - 1,546 (11.55%)
     - 1,522 (11.37%)
   * - ``g_queue[1]``
     - 1,514 (11.31%)
     - 1,494 (11.16%)
   * - ``g_queue[2]``
     - 1,488 (11.12%)
     - 1,524 (11.38%)
   * - ``g_queue[3]``
     - 1,492 (11.15%)
     - 1,520 (11.35%)
   * - ``g_queue[4]``
     - 1,512 (11.29%)
     - 1,506 (11.25%)
   * - ``g_queue[5]``
     - 1,558 (11.64%)
     - 1,526 (11.40%)
   * - ``g_queue[6]``
     - 1,500 (11.20%)
     - 1,538 (11.49%)
   * - ``g_queue[7]``
     - 1,498 (11.19%)
     - 1,524 (11.38%)

.. list-table::
   :header-rows: 1

   * - Depth macro
     - ``g_bank[0]``
     - ``g_bank[1]``
     - ``g_bank[2]``
     - ``g_bank[3]``
   * - ``g_view[0]`` and ``g_view[1]``
     - 3,028 (22.62%)
     - 3,130 (23.38%)
     - 3,078 (22.99%)
     - 3,022 (22.57%)

Unit test
~~~~~~~~~

``tests/unit/compact/run.sh OUT`` drives release 1.2's wrappers and the derivative's wrappers with the same pins every cycle, both ``rast_sram_256x128`` and both ``rast_sram_256x256``. Release 1.2's wrappers come from ``build/eco/src/rtl`` and the derivative's from ``build/compact/src/rtl``, so ``make compact-source`` must run first. The two versions share module names, so the script copies release 1.2's wrappers into ``OUT/release`` with ``_release`` added to the module names, and its depth macro becomes ``fakeram7_256x256_release`` from the shared model. The derivative's macros use the two models above, and the script passes ``+period_ns=1.0`` for the test's 1 ns clock.

Every address of both pairs is written first. Then each pair gets 120,000 cycles of random reads and writes, with about a third of the cycles idle and random write enable, address and data on the pins while ``chip_enable`` is low, and bursts of 2 to 12 back-to-back accesses. Half of the addresses come from a set of eight, so that reads meet recent writes. For 2,000 cycles halfway through, ``scan_en`` is 1 and the test clears both models' ``checking`` variables.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Read data
     - In the cycle after a read, the derivative's word differs from release 1.2's or from the last word written to the address
   * - Read log
     - A queue read gives no entry or more than one, or the entry's path, time, address or data differ from the read
   * - Pairing
     - ``fakeram_256x64_reads::faults`` is not 0
   * - Clock
     - A model counted a fault, or a macro's count of edges with ``ce_in`` differs from the accesses driven outside shift
   * - Shift
     - A macro misses an edge while ``scan_en`` is 1

The run ends with ``COMPACT UNIT PASS`` or ``COMPACT UNIT FAIL`` and the first miss, and the script prints ``pass compact unit`` or ``FAIL compact unit`` and exits with 0 or 1. It runs in the simulator through ``tools/simulate.sh`` unless ``tool=verilator`` is given, which builds it as sign-off builds benches and runs from a random two-state start. ``CYCLES`` and ``SEED`` change the length and the seed. ``fault=NAME`` edits the copy of the derivative's wrappers in ``OUT/compact`` and writes the edit to ``OUT/fault.diff``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Edit
   * - ``address``
     - ``addr_in`` of ``u_macro_high`` is ``address ^ 8'h01``
   * - ``partner``
     - ``ce_in`` of ``u_macro_high`` is ``chip_enable && write_enable``
   * - ``gate``
     - The queue wrapper's gate enable is ``1'b1``
   * - ``depth_gate``
     - The depth wrapper's gate enable is ``1'b1``

Note that the address fault changes no read data, because the high half writes and reads the same inverted address. Only the pairing check finds it, and sign-off's mutant analysis sets such a mutant aside as unobservable. The gate faults change no read data either, and only the clock check finds them.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator
     - Verilator
   * - good
     - pass, 44,888 queue reads and 44,743 depth reads
     - pass, 45,097 queue reads and 44,677 depth reads (seeds 2 to 4 pass too)
   * - ``fault=address``
     - FAIL, first ``u_macro_low read address 163 and ... u_macro_high address 162 at 257500``, 44,888 unpaired reads
     - FAIL, stopped at the first pairing ``$error`` (addresses 111 and 110)
   * - ``fault=partner``
     - FAIL, ``u_macro_high clocked at 257.500 ns with ce_in 0``, then 89,780 misses
     - FAIL, stopped at the same clock ``$error``
   * - ``fault=gate``
     - FAIL, ``u_macro_low clocked at 0.500 ns with ce_in 0``, 61,254 edges
     - FAIL, stopped at the same clock ``$error``
   * - ``fault=depth_gate``
     - FAIL, ``u_depth.u_macro clocked at 0.500 ns with ce_in 0``, 30,460 edges
     - FAIL, stopped at the same clock ``$error``

Each run takes under a second in the simulator and about 5 s with Verilator, most of it the build.

Runs of the derivative's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench ran on the derivative's RTL (the files of ``build/compact/src/rast_top.json``, then the bench files above, top ``rast_tb``, ``+period_ns=0.689655`` last) once for every plusargs entry. It ran in the simulator through ``tools/simulate.sh``, and in a Verilator build made with sign-off's own bench command (``build/signoff/c_full_a/bench/build.log.cmd``, ``--timing --x-initial unique --x-assign unique``, 4 build jobs, 534 s) with the model files exchanged. Every run ended with ``BENCH PASS`` and no ``$error``. Apart from the simulator's header and warnings, each simulator log equals release 1.2's run of the same plusargs line, read counts and latencies included. Each Verilator log equals sign-off's bench run with the earlier models line for line. Every read reached the first group in 6 cycles (limit 8).

.. list-table::
   :header-rows: 1

   * - Run
     - Queue reads, simulator
     - Simulator
     - Queue reads, Verilator
     - Verilator
   * - ``+test=workload``
     - 12,131
     - 1.4 s
     - 12,077
     - 0.48 s
   * - ``+test=disparity``
     - 18,509
     - 1.4 s
     - 18,378
     - 0.69 s
   * - ``+test=bar``
     - 26,002
     - 1.4 s
     - 26,002
     - 0.85 s
   * - ``+test=tiles``
     - 7,120
     - 1.3 s
     - 7,118
     - 1.00 s
   * - ``+test=depth``
     - 3,428
     - 0.9 s
     - 3,428
     - 0.19 s
   * - ``+test=clear``
     - 1,430
     - 1.1 s
     - 1,430
     - 0.24 s
   * - ``+test=core_reset``
     - 1,084
     - 0.9 s
     - 1,138
     - 0.20 s
   * - ``+test=fabric_reset``
     - 1,402
     - 0.9 s
     - 1,153
     - 0.08 s
   * - ``+test=both_reset``
     - 1,443
     - 0.8 s
     - 1,901
     - 0.16 s
   * - ``+test=ahb``
     - 58
     - 0.7 s
     - 58
     - 0.13 s
   * - ``+test=edges``
     - 2,412
     - 1.5 s
     - 2,412
     - 1.62 s
   * - ``+test=random +seed=1``
     - 11,885
     - 1.4 s
     - 10,176
     - 0.52 s

With the depth wrapper's gate enable tied to ``1'b1`` in a copy of the RTL, the workload fails in both tools. The simulator reports ``g_view[0].g_bank[0].u_sram.u_macro clocked at 0.345 ns with ce_in x`` at the first edge, since the tied gate passes the edge while ``chip_enable`` is still unknown, and 82,580 such edges in all. It exits with 1 although the bench prints ``BENCH PASS``. Verilator, started from zeros as sign-off runs the bench, stops at the same edge with ``ce_in 0``. The same copy passes in both tools with ``+macro_clock_off``, which shows that the switch takes the check out.

Gate-level runs
~~~~~~~~~~~~~~~

Sign-off's gate simulation (``build/signoff/c_full_a/gatesim``) failed every seed 3 run on both netlists, and passed every other run.

.. code-block:: text

   MISS t=3822.224 ns cycle 5539: check depth.queue_latency failed: 0 late, 0 groups without a read,
   2 reads not placed, ... first read of rast_tb.dut.u_u_back.g_queue[4].u_left.u_sram.u_macro on none of
   the last 16 clk edges

The bench stamps each ``clk`` edge in a 16-entry history and places a queue entry on the edge whose stamp equals its ``read_time``, searching only the edges it has seen. A copy of the half-width model that printed every edge showed the cause on the synthesized netlist with seed 3. The bench's clock and the gates' latches start at 1 and some gated clock nets at 0, so at time 0, in the step in which the bench first drives its clock low, Verilator raises the clock of 12 queue macros. The halves of ``g_queue[4].u_left`` and ``g_queue[5].u_left`` read at that edge, and the earlier model made two entries stamped 0. The bench popped them at its first edge (0.345 ns), when its history held only that edge, so neither could be placed. On the final netlist the start state differs and ``g_queue[0]`` is among the three unplaced reads.

Pushing the entry at the macro's next edge, as release 1.2's model does, would not have helped, because the entry still carries the stamp 0. The model now makes no entry for a read at time 0, and the clock check does not judge an edge there. Such a read comes from the start state alone, and the bench would drop it anyway because it falls in reset.

Both netlists were rebuilt in Verilator as sign-off builds them. Sign-off's flattened netlists (``flat.sv``) and build command were copied, and only the model files were exchanged. Each build took about 10 minutes with 4 jobs. The runs repeat sign-off's commands (``+verilator+rand+reset+2 +verilator+seed+N`` or ``+verilator+rand+reset+1``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Runs
     - Before (sign-off's models)
     - After
   * - Synthesized, ``build/compact/top/synth/rast_top.v``
     - 12 entries from seeds 1, 2 and 3 and all ones
     - 36 pass, 12 fail (seed 3)
     - 48 pass, 0.2 s to 4 s each
   * - Final, ``build/compact/top/final/rast_top.v`` as sign-off re-exports it
     - 12 entries from seeds 1, 2 and 3 and all ones
     - 36 pass, 12 fail (seed 3)
     - 48 pass, 2 s to 65 s each

The random values were the same as in sign-off's runs. Each seed 3 log differs from sign-off's only in the latency line and the verdict, and the other 36 logs of each netlist equal sign-off's line for line. Every edge after time 0 was judged in these runs, at every start, and none was a fault. The workload on each netlist with ``+macro_activity`` gives its row of the activity table.

Other checks with these models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own scripts were run by hand with the new models, with their results in a work folder outside the build tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Four-state check
     - ``XSTATE_DESIGN=build/compact/src/rast_top.json XSTATE_MODELS='tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram7_256x256_gated.v tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v' checks/run_xstate.sh OUT``
     - ``XSTATE PASS``, no clock fault
   * - Scan shift, final netlist
     - ``SCAN_MODELS='tests/models/fakeram7_256x256_gated.v tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v' checks/run_scan_shift.sh rast_top OUT build/compact/top/final/rast_top.v build/slice/final/rast_slice.v``
     - ``SCAN SHIFT PASS: 45 chains``, then the check fails with the simulator's exit 1, first ``g_queue[0].u_left.u_sram.u_macro_low clocked at 2.500 ns with ce_in x``, 49,372 queue and 19,764 depth macro edges
   * - Scan shift, final netlist, with ``+macro_clock_off``
     - The script's simulator command, repeated by hand with ``+macro_clock_off`` added
     - ``SCAN SHIFT PASS: 45 chains``, exit 0
   * - Workload on the final netlist in four states from X, with the slice netlist and the kit's cell models
     - ``SIM_GATES=1 tools/simulate.sh``, with the scan shift check's cell wrappers
     - ``BENCH PASS`` in 47 s, every bench line and the activity table equal to the RTL run

The scan shift result shows that ``checks/run_scan_shift.sh`` must pass ``+macro_clock_off`` before the derivative's check can use these models.

Not run
~~~~~~~

The netlist runs above were made from sign-off's copies of the flattened netlists, not flattened again, and the gate-level runs of sign-off itself are recorded with the derivative's sign-off (Barmouth-RAST releases, Release 1.4). The synthesized netlist was not run in four states, since it uses cells (``DFFHQNx1_ASAP7_75t_L``) that the cell wrappers made for the final netlist lack. Random two-state starts in the four-state simulator were not repeated with these models.

Release 1.5, reads under a core reset
-------------------------------------

Release 1.5's patch (``mend/release_1.5.patch``) adds ``reads_under_reset`` to the ``core_reset`` run of the patched copies of releases 1.2 and 1.4, after the feeder stops. Each of its 144 reads pushes one to three one-tile primitives, reads PRIMITIVES with a plain word read, and then issues a second word read of PRIMITIVES at a chosen ``hclk`` edge while ``rst_n`` falls 0.1 ns after rising ``clk`` edge k, counted from 0 at the first ``clk`` edge after the ``hclk`` edge that samples the read's address phase, for k from 0 to 5. The ``hclk`` edge is chosen so that its time after the last ``clk`` edge lies in each of 24 slots of the ``clk`` period in turn. Each reset has the minimum lengths and the block is ready again before the next read. A read must end with ERROR, or with OKAY and exactly the count of the plain read before it, which must itself be nonzero and equal to the model's. The check also needs at least one OKAY and one ERROR, so that the resets fall on both sides of the acknowledge. Only ports are used, so the check also runs in the sign-off gate-level runs.

Where ``rst_n`` falls within a ``clk`` cycle makes no difference, since it enters only the reset synchroniser. With the bench's 1 ps precision the simulated ``clk`` period is 0.690 ns, so the two clocks have 69 phases on a 10 ps grid, and the 24 slots sample them evenly.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verilator 5.046
     - Four-state simulator
   * - Release 1.2's patched copy
     - ``core_reset`` fails: 63 of 144 reads miss (110 OKAY, 34 ERROR); the first miss returns 0 after a read of 2. Seeds 2 to 5: 61 to 63 misses.
     - the same line
   * - Release 1.5's patched copy
     - ``core_reset`` passes: 110 OKAY with the count read before, 34 ERROR; seeds 2 to 5 pass. All twelve runs pass.
     - all twelve runs pass (seed 1)

On release 1.2's RTL, 0 is returned at every phase for ``rst_n`` after ``clk`` edges 2 and 3, at 14 of 24 phases after edge 1 and at one phase after edge 4. After edge 0 every read ends with ERROR and after edge 5 every read returns the right count. The ``core_reset`` run takes 1.5 to 2.6 s in Verilator (0.3 to 0.4 s before), and all twelve runs 10.3 s. The sign-off command's bench, mutant, coverage and gate-level checks run the changed bench in each release 1.5 sign-off (Barmouth-RAST releases, Release 1.5).

