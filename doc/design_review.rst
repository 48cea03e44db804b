Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none), and the test or run that covers it. Rows R13 to R16 come from a second reading of the plan. The status column gives the latest result of the covering test (testbench runs of commit 8b8418c, slice run 004).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - Back-to-back one-tile primitives in one tile write one single-port queue in consecutive cycles, together with separate end entries. With one staging register and read priority, a tile or an end entry is lost.
     - No separate end entries. The last tile of a primitive in each queue carries the end flag, through a holding register per queue. Each queue has a two-entry write buffer and reads have priority. A registered hold stops the traversal before a buffer can overflow.
     - Bench run with 12 back-to-back one-tile primitives in one tile and 5-tile-wide boxes. RTL assertions on write buffer overflow and on every written entry being read once.
     - passes, bench run ``tiles``
   * - R2
     - high
     - End entries read just in time cost a fine pipe two idle cycles each, so one-tile primitives give 228 pixel tests per cycle, under 230.
     - Removed with R1: queues hold only tiles.
     - Workload of one-tile primitives per queue, printing ``pixel_tests_per_cycle``.
     - passes, ``tiles`` prints 256 pixel tests per cycle for one-tile primitives
   * - R3
     - high
     - An update accepted just before a clear writes 15 stale lanes back after the clear, and primitives accepted before the clear read a half-cleared store.
     - The clear drops both ready signals, drains the update path and every accepted primitive, and only then writes every word.
     - Bench run with an update one cycle before a clear while a wide primitive traverses.
     - passes, bench run ``depth``
   * - R4
     - high
     - With ``hresetn`` behind a synchroniser, a transfer in the first ``hclk`` cycle after reset is accepted while the slave is still in reset, and is lost.
     - ``hresetn`` is synchronous to ``hclk`` and used directly by the slave. The core sees a synchronised copy.
     - Bench reset runs: AHB access in the first ``hclk`` cycle after ``hresetn`` rises, alone and with both resets.
     - passes, bench runs ``fabric_reset`` and ``both_reset``
   * - R5
     - high
     - The kit's SRAM simulation views OR each write into the old word and drive X with chip enable low, so queue entries keep X bits and coarse maxima never fall.
     - Own overwrite models with the macros' names and pins, used in every simulation. ``rd_out`` is used only in the cycle after a read.
     - Four-state run with a queue wrap and a depth update that lowers a maximum.
     - passes, every bench run uses the overwrite models
   * - R6
     - high
     - A middle band of queue macros between the slice rows makes that channel about 96 um, against the 12 um limit.
     - Slices packed 2x4 with every channel at most 12 um. Queue pairs in the outer strips.
     - Floorplan check in CI: gaps between adjacent slices, pin sides, macro orientation.
     - passes on run 020: widest channel 9.60 um, slices and queue macros where planned, unrotated
   * - R7
     - high
     - M5 and M7 are both vertical, so M5 straps over the SRAM pins cannot reach M7 without M6, and the macros float.
     - M5 and M6 straps over every macro, M6 joined to M7.
     - Power grid check of both nets at the top, then the sign-off IR check fed at the bumps.
     - passes on run 036: sign-off ``grid``, and ``ir`` fed at the bumps (1.67% on VDD, 1.41% on VSS); runs up to 034 fed the M9 straps over their whole length
   * - R8
     - high
     - Walking every tile of the widened box starves the fine pipes under disparity (about 128 pixel tests per cycle for a 6 px triangle at 55 px disparity).
     - The traversal visits only the columns of the two views' own boxes, with a registered gap step.
     - Bench disparity runs at about 0, 27, 55 and 110 px, each printing the rate.
     - runs print 256, 238, 205 and 161 at 0, 27, 55 and 110 px
   * - R9
     - medium
     - slice = (tile_x + 4 tile_y) mod 8 sends a column of tiles to two slices only.
     - slice = tile_x[2:0] XOR {tile_y[0], tile_y[1], tile_y[2]}.
     - Bench vertical-bar run.
     - passes, bench run ``bar``
   * - R10
     - medium
     - The two evaluators of a view read the same entry, so synthesis merges their read muxes into two ports.
     - Each evaluator has its own read port, index register and mux, kept apart in synthesis.
     - Trial synthesis of the slice counting read muxes per port, and the per-port slack report at SS and FF.
     - done, slice run 004: four ports kept, worst port +89 ps at SS
   * - R11
     - low
     - Rejected primitives in one tile row keep the traversal on one bank, so an update to that bank never gets its cycles.
     - An update that has waited 8 cycles takes its bank through a registered traversal hold.
     - Bench depth run with an assertion on how long ``depth_ready`` stays low.
     - passes, bench run ``depth``
   * - R12
     - none
     - The ``cells`` limits (60,000 top, 68,000 slice) are twice the estimates, which was read as relaxing a target.
     - Not changed. The cell figures are estimates. ``PRF_ENTRIES`` is chosen within 4 to 16 to bring the slice nearest 34,000 cells.
     - First synthesis, cell counts against the estimates in the run records.
     - done, run 001
   * - R13
     - high
     - The top's IR-drop analysis carries the SRAM load (112 mW) but no load for the eight slices, which hold most of the cells, so the top mesh can pass 2.25% without the slices' current.
     - The sign-off IR check of the top adds, to each instance of a hardened block, that block's power from its own sign-off run, so no figure has to be typed into the top's limits. The slice's own run therefore comes first, and the top's grid is sized for about 30 mW per slice.
     - Top IR-drop run with the slice load.
     - passes, top sign-off ``ir`` of run 036, fed at the bumps: 1.67% on VDD and 1.41% on VSS, each slice counted with the 6.48 mW of its own run
   * - R14
     - high
     - A clear that waits only for the update path, the traversal and the depth test starts while a primitive still waits for a register file entry in the setup FIFO. That primitive is later traversed against a store being written.
     - The drain condition covers the input register, setup, setup FIFO and allocation as well.
     - Bench clear run with CLEAR written while a primitive waits for an entry.
     - passes, bench run ``clear``
   * - R15
     - high
     - Depth updates of the old frame for tiles still queued arrive after a clear and reject visible tiles of the new frame. The plan gave software no way to know when the old frame is finished.
     - STATUS.IDLE covers everything from the input register to the last coverage and the update path. The interface specification requires software to wait for IDLE and for the frame's updates before CLEAR.
     - Bench clear run checking IDLE against its definition.
     - passes, bench run ``clear``
   * - R16
     - medium
     - The rule that no two consecutive tiles go to one slice costs an idle cycle at row wraps (tile (4,0) then (0,1), both slice 4) and halves the rate of one-tile primitives in one tile, even when coarse depth rejects them all.
     - The rule is dropped. Holding registers write at most once per cycle, the write buffer absorbs read collisions, and a registered hold from the buffers and the queue fill levels throttles the traversal.
     - Bench run with 100 rejected one-tile primitives in one tile (about one per cycle) and a 5-tile-wide box over two rows.
     - passes, bench run ``tiles``: 100 primitives in 99 cycles

Release 1.3, the 1.50 GHz grade
-------------------------------

The grade's work order and its limits were read against the requirements and release 1.2's records before the work began, for faults that would make the order infeasible, contradictory or too kind. Each finding was fixed in the order or the limits before the work started. The last column gives the test or run of release 1.3 that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - high
     - Release 1.2's layouts were to stay byte for byte as in run 040, but run 040 recorded no checksums and the GDS writer stamps dates, so the comparison had no baseline and no GDS could ever match.
     - A generated SHA-256 list of release 1.2's final DEF, netlist and SPEF of each level, from run 040's clean build of 92bd142, is committed with its generator (``runs/release_1.2_digests.txt``), and the GDS files are compared with their date records masked.
     - ``make release-1.2-check`` in ``make signoff`` and in CI, seen failing on a changed DEF byte and GDS byte (``runs/dropin_check_faults.rst``)
   * - G2
     - high
     - The power goal was described as equal energy per cycle, but the per-macro SRAM figures (112 mW) are not scaled, so the bound gives the rest of the block 9.9 mW more, not 6.05 mW.
     - The bound stays at 287.45 x 1.50 / 1.45 = 297.36 mW and is described as scaled with the clock, with the split written in the limits.
     - sign-off ``goals`` on the grade's top
   * - G3
     - high
     - Constraints derived from the core period (the crossing and reset bounds of 689.655 ps, the slice budgets split from 669.0 ps) would keep their 1.45 GHz values, or leave the whole 22.3 ps cut inside the slice.
     - Every period-derived figure is derived again at 666.667 ps, with the derivation written down (Barmouth-RAST flow, Speed grade budgets), and the cut is shared by where the slack was.
     - sign-off ``sdc`` and ``slack`` on both levels of the grade
   * - G4
     - high
     - A pin summary gives each bus by edge, count and span, so reordered or re-spaced pins or moved M9 straps would pass a drop-in check built on it.
     - The check compares the abstract LEF without obstructions exactly, the M8 and M9 special wiring and the feed points, and is seen to fail on a moved pin.
     - ``make dropin-check`` (``runs/dropin_check_faults.rst``); it found the grade's first top with 23 scan pins placed elsewhere and its first slice 0.54 um taller (run 042)
   * - G5
     - high
     - The correlation and the hold margin were to be measured on release 1.2's layouts, but the grade's clock tree differs, and a class could miss 3 ps by being listed.
     - Measured again on the grade's first routed and final layouts, with the hold margin per class taken from them; a class over 3 ps is a missed target in the README's table.
     - ``make grade-correlation`` and run 042

Release 1.4, the compact derivative
-----------------------------------

The derivative's work order, its plan section and its locked limits were read against the requirements, release 1.2's floorplan and records and the kit's macro views before the work began, for faults in operation, at limits and mode changes, and against the budgets. Each finding was fixed in the order, the plan or the limits before the work started. The last column gives the test or run of release 1.4 that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - high
     - Every target of the specification was promised, but at 1.6:1 and 180,000 um^2 the die could be at most 536.7 um wide, while the slice array, depth columns and margins need 562.9 um. A 2.3:1 outline would have passed unseen, since sign-off checks only the area.
     - The outline is the one thing that the derivative changes by intent, and every other target still holds. The floorplan check reports the ratio, and the documents give it.
     - ``make compact-floorplan-check``: 641.358 x 276.48 um, 177,323 um^2, 2.320:1 (run 046)
   * - D2
     - high
     - ``rast_clock_gate`` is an ICGx1. A macro clock pin is 25 fF and a pair 50 fF, over the ICGx1's 46 fF, and its output slew at 23 fF is about 200 ps at TT, so every gated macro clock would fail slew, and an insertion budget of one stage would be short by one.
     - Each gate is followed by the tree builder's own buffers to its macros, and the insertion and skew budget counts the gate and a buffer stage (Barmouth-RAST specification, Compact derivative, Clock tree).
     - sign-off ``electrical`` (slew and capacitance) and the flat timing check's insertion and skew over all 40 SRAM clock pins (``make compact-flat-timing``)
   * - D3
     - medium
     - Release 1.2 places a queue macro 2.16 um east of its entry pins. The right entry pins end about 67 um from the slice's west edge, so a pair with a pin gap would end near 105 um against the slice's 97.956 um, outside the die at slices 3 and 7.
     - The four macros of a slice stand two halos apart from two halos inside its west edge (Barmouth-RAST specification, Compact derivative, Queue macros), ``rd_out`` of each half runs along the band, and the feeder path is timed for that route.
     - ``make compact-floorplan-check`` (40 macros where the plan puts them) and sign-off ``slack`` on the feeder paths
   * - D4
     - medium
     - A gate whose enable is tied high leaves function, read data and the power goal passing, because the macros ignore edges with their chip enable low and a unit test that compares read data alone cannot see it.
     - A check bound to every macro fails on a rising clock edge in mode ``func`` in a cycle whose chip enable is low, on the RTL and on the netlists, and the unit test covers both wrappers and fails on a gate enable tied high. The power goal stays the block's bound, and the README gives the estimate beside the measured figure.
     - the bench on the RTL and in sign-off's ``gatesim`` on both netlists with the check; ``make compact-unit`` seen failing on a tied gate and on a wrong half address (Barmouth-RAST testbench, Compact derivative)
   * - D5
     - low
     - The order cited the design review's section on the derivative before that section was written.
     - The section was written before the order was issued.
     - this table

Release 1.5, the read data through a core reset
-----------------------------------------------

The fault was found in the register block's RTL, not by a review of the plan. The row records it with the other held data of the AHB handshake, read under either reset (Release 1.5 change plan, ``mend/plan.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M1
     - high
     - A core reset that reaches ``rast_regs`` one to four ``clk`` edges after it acknowledges a read clears the acknowledge while the request is still seen, so the block starts the access again in every reset cycle and reloads the read data, which the slave captures for an OKAY response. The read returns the value in reset, or a word that the register never held, and the top's crossing exception on ``access_read_data`` (a maximum delay without a hold check) rested on the data being held.
     - No access starts while the core is in reset (``access_start`` qualified with ``rst_n``), as a patch on the copies of releases 1.2 and 1.4 and a metal-only change of all three tops. The slave's address fields still load during ``hresetn`` if the bus presents a transfer then, which AHB-Lite does not allow; that is left as it is.
     - ``core_reset.reads_under_reset`` (144 reads, fails on release 1.2's RTL); sign-off of the three changed tops and ``make mend-checks-all`` (run 049, and in a clean clone of release 1.5 in run 051)
