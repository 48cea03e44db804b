Barmouth-RAST releases
======================

A release of Barmouth-RAST is one commit of this repository, signed off by ``make signoff`` in a clean clone of that commit. Release 1.5 is the delivered release. It has three products: the block at 1.45 GHz, its 1.50 GHz grade of both levels (Barmouth-RAST specification, Speed grades) and the compact derivative's top (Barmouth-RAST specification, Compact derivative), each the routed top of release 1.2, 1.3 or 1.4 changed in metal alone. Each section below gives a release against the one that it changes.

Release 1.5: the read data held through a core reset
----------------------------------------------------

**Release 1.5 is commit 588b4bf.** It holds a register read's data through a core reset in all three products (Barmouth-RAST interface, Resets). ``access_start`` is qualified with the core reset, as a patch on the copies of releases 1.2 and 1.4 (``mend/release_1.5.patch``, with the bench's reads under a core reset, which fail on release 1.2's RTL), and each product's routed top takes the change on one spare AND2 (Release 1.5 change plan, ``mend/plan.rst``). The slices do not change. Run 051 (``runs/051_release.rst``, excerpt ``runs/signoff/release_051.txt``) is ``make signoff`` in a clean clone of 588b4bf, beside the specification's limits: SIGNOFF PASS with ``--release`` on both slices and the three tops, every own check of the three products passed, and releases 1.2's 12 and 1.3's 8 final files equal their digests. The figures below are run 051's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's top, changed
     - The grade's top, changed
     - The derivative's top, changed
   * - Sign-off (``--release``)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - Setup at SS, hold at FF
     - +4.1, +4.0 ps (as release 1.2)
     - +9.4, +5.5 ps (as release 1.3)
     - +13.3, +8.3 ps (as release 1.4)
   * - Power at SS on the workload
     - 286.66 mW (as release 1.2)
     - 291.76 mW (as release 1.3)
     - 248.22 mW (as release 1.4)
   * - Spare AND2 and its second input
     - ``spare_2_and2_0``; the core reset branch ``net4319``
     - ``spare_1_and2_0``; the core reset branch ``net24372``
     - ``spare_0_and2_0``; the acknowledge's next state ``_046788_``
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 4 (goal at most 8)
     - 0, 0, 0, 0; 4
     - 0, 0, 0, 0; 4
   * - Frozen layers (unchanged from the start)
     - V6 to V9, with the supply layers M8 and M9
     - V6 to V9
     - V4 to V9
   * - Hand-off manifest against the changed release
     - LEF, pin summary and both SDCs the same; GDS, netlist, SPEF and the three Liberty models changed
     - as release 1.2's
     - as release 1.2's

The own checks of each changed top (``make mend-checks-all``) are the router's DRC count, the floorplan with every spare in use, equivalence of the final netlist with the patched RTL, scan shift through every chain, four-state reset of the patched RTL and flat timing, and ``mend-diff`` checks that the patch changes only ``rtl/rast_regs.sv`` and ``tb/rast_tb.sv``. All of them pass on the three tops (run 051): 0 router DRC violations, the floorplans with every spare in use, EQUIVALENT on each top, every chain shifted, and flat timing equal to that of the top each change starts from (release 1.2's +8.5 and +7.3 ps, the grade's +9.4 and +0.2 ps, the derivative's +10.2 and +4.1 ps, with the same insertion delay, skew and SLVT shares).

Release 1.4: the compact derivative
-----------------------------------

Release 1.4 adds the compact derivative ``rast_top_compact`` for a slot of at most 180,000 um^2 (Barmouth-RAST specification, Compact derivative): release 1.2's function at 1.45 GHz with each queue memory on two fakeram_256x64 macros and every memory clock gated, on release 1.2's slice, in a die of 641.358 x 276.48 um (177,323 um^2, 2.32:1). Release 1.2 and the grade stay as they are. **Release 1.4 is commit 668c8af.** Run 048 (``runs/048_release.rst``, excerpt ``runs/signoff/release_048.txt``) is ``make signoff`` in a clean clone of 668c8af, beside the specification's limits: SIGNOFF PASS with ``--release`` on release 1.2's three levels, the grade's two and the derivative's top (30 checks), every own check of the three products passed, and release 1.2's 12 and the grade's 8 final files equal their digests. The derivative's figures below come from run 048, and each equals that of run 046c, the third layout of its plan (``runs/046_compact_layouts.rst``), whose sign-off ran without ``--release``. Release 1.2's figures come from run 040.

The derivative against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (92bd142, run 040)
     - Derivative (release 1.4, run 048)
     - Target
   * - Die, area and ratio
     - 573.696 x 358.56 um, 205,704 um^2, 1.60:1
     - 641.358 x 276.48 um, 177,323 um^2, 2.32:1
     - at most 180,000 um^2, **met**; the ratio is the one change of intent
   * - Macros
     - 8 fakeram7_256x256, 16 fakeram_256x128, 8 slices
     - 8 fakeram7_256x256, 32 fakeram_256x64, 8 slices, each memory behind its clock gate
     - as planned (floorplan check)
   * - Cells, top (synthesized / final, flow count) and cell area
     - 54,216 / 75,238, 11,677.9 um^2
     - 54,230 / 74,779, 11,611.8 um^2
     -
   * - Top setup at SS / hold at FF, sign-off
     - +4.1 / +4.0 ps
     - +13.3 / +8.3 ps
     - above 0, **met**
   * - Flat timing, setup at SS / hold at FF
     - +8.5 / +7.3 ps
     - +10.2 / +4.1 ps
     - above 0, **met**
   * - Top power at SS, workload
     - 286.66 mW
     - 248.22 mW (plan 249.8 mW gated, 384.7 mW ungated)
     - at most 287.45 mW, **met**
   * - Power split, the top's own instances by Liberty: SRAMs, clock network, flip-flops, other logic
     - 123.24 mW: 97.08, 12.21, 9.59, 4.35 (release 1.1's split)
     - 52.37 mW: 26.92, 11.52, 9.47, 4.46 (plan 26.9, 13.0, 9.6, 4.4)
     -
   * - Power split, slices at their own run's figure, the specification's SRAM figures
     - 51.85 mW, 112 mW
     - 51.85 mW, 144 mW (8 x 6 + 32 x 3)
     -
   * - SRAM activity on the workload, share of cycles with chip enable high
     - every macro clocked in every cycle
     - queue halves 11.33% (11.12 to 11.64%), depth macros 22.89% (22.57 to 23.38%), counted by the derivative's models in the simulator
     - about 1/8 and 1/4, as planned
   * - SLVT share, top / slice
     - 16.0% / 12.2%
     - 18.4% / 12.2%
     - at most 28%, **met**
   * - Insertion delay, latest at SS (flat)
     - 567.1 ps
     - 587.0 ps (mean 539.6, 40 SRAM pins behind their gates)
     - at most 650 ps, **met**
   * - Skew at SS (flat)
     - 102.6 ps
     - 66.4 ps
     - at most 120 ps, **met**
   * - Static IR drop at SS, top
     - 1.67% VDD, 1.41% VSS
     - 1.36% VDD, 1.48% VSS, both worst at a queue macro (plan 1.7 to 2.0%)
     - 2.25%, **met**
   * - Signal wire length, top
     - 1.6385e6 um
     - 1.5706e6 um
     -
   * - Port budget reference, mean clock arrival at the port registers, ``clk`` SS / TT / FF
     - 490.4 / 377.9 / 315.9 ps
     - 512.2 / 394.4 / 328.9 ps
     -
   * - Pixel tests per cycle, workload
     - 255.8
     - 255.8
     - at least 230, **met**
   * - Queue read to coverage
     - 6 cycles
     - 6 cycles in every bench run
     - at most 8 cycles, **met**

The SRAMs' Liberty power falls from 97.08 mW to 26.92 mW, because a gated macro draws its clock energy only in the cycles of an access. The sixteen more macros add 32 mW of the specification's SRAM figures, and the block ends 38.4 mW under release 1.2. The measured split follows the plan's estimate within 1.5 mW in every part; the clock network reads 11.5 mW against the 13.0 mW estimated.

Correlation of the flow with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-correlation`` times the derivative's final layout endpoint by endpoint against sign-off's ``slack`` check, with release 1.3's method and target (Correlation of the flow with sign-off, below): the flow's session that reads the parasitics before the constraints (``order``), by class, the flow's slack less sign-off's, 3 ps at most.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, worst (mean) ps
     - Hold at FF, worst (mean) ps
     - Target 3 ps
   * - strip
     - no end among the worst
     - -0.0 (0.0)
     - met
   * - SRAM
     - +0.7 (+0.2)
     - +0.7 (+0.2)
     - met
   * - slice pins
     - -0.4 (-0.2)
     - -31.3 (-25.0)
     - **missed** in hold, the flow pessimistic
   * - ports
     - +1.9 (+1.9)
     - -0.1 (-0.0)
     - met
   * - scan
     - +2.1 (+2.0)
     - -0.0 (-0.0)
     - met
   * - other
     - -5.7 (-0.8)
     - 0.0 (0.0)
     - **missed** in setup at 5 ends, the flow pessimistic

The two missed classes are those of the grade, and on the same side: the flow reads worse than sign-off. The slice pins' hold is the router's timer on output delays with a reference pin, as in release 1.3.

Release 1.3
-----------

Release 1.3 is commit 8eb3608. It adds to release 1.2 at 1.45 GHz, which stays as it is, a 1.50 GHz grade of both levels with the same function, footprint, pins and supplies (Barmouth-RAST specification, Speed grades). The grade is a new layout of release 1.2's RTL (the frozen RTL with ``eco/release_1.2.patch``) with its own constraints, synthesis, layout and views under ``build/1g50``. Its make targets are in ``grade/grade.mk``, its plan is the 1.50 GHz grade plan (``grade/plan.rst``), and its layouts are recorded in run 042 (``runs/042_grade_layouts.rst``).

``make signoff`` in a clean clone of 8eb3608 (run 045, ``runs/045_release.rst``, excerpt ``runs/signoff/release_045.txt``) rebuilt release 1.2 and the grade from their sources. The sign-off command gave **SIGNOFF PASS** with ``--release`` on release 1.2's slice, release 1.1's top and the ECO top, and on the grade's slice and top, with ``lock``, ``goals`` and ``record`` passing and nothing in ``signoff/pending``. Every own check of both passed. Release 1.2's final DEF, netlist, SPEF and date-masked GDS of every level equal the digests of run 040's build (``make release-1.2-check``, ``runs/release_1.2_digests.txt``). The run exited with 0 after 158.5 minutes.

The commits after 8eb3608 run CI's release and grade parts side by side (52e1387) and add documents and run records. Run 043 of 0315f14 had passed every level but the ECO top, whose sign-off the kernel ended for want of memory with three tops side by side. ``make signoff`` now runs at most two (8643655). The grade's figures below come from run 045 and equal run 043's. Release 1.2's come from run 040, whose layouts runs 043 and 045 rebuilt byte for byte.

The grade against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (92bd142, run 040)
     - Grade (8eb3608, run 045)
     - Target
   * - Core clock
     - 689.655 ps, 20.7 ps setup uncertainty
     - 666.667 ps, 20 ps
     - 1.50 GHz
   * - Slice setup at SS / hold at FF, sign-off
     - +12.0 / +7.2 ps
     - +14.9 / +7.1 ps
     - above 0, **met**
   * - Top setup at SS / hold at FF, sign-off
     - +4.1 / +4.0 ps
     - +9.4 / +5.5 ps
     - above 0, **met**
   * - Flat timing, setup at SS / hold at FF
     - +8.5 / +7.3 ps
     - +9.4 / +0.2 ps (hold from ``scan_in[35]`` into the chain head ``u_front.u_alloc.g_ring[7].pending[0]``, +7.4 ps at sign-off)
     - above 0, **met**
   * - Top power at SS, workload
     - 286.66 mW
     - 291.76 mW
     - at most 297.36, **met**
   * - Power split, the top's own instances by Liberty (SRAMs, clock network, flip-flops, other logic)
     - 123.24 mW (97.08, 12.21, 9.59, 4.35), release 1.1's split
     - 127.35 mW (100.43, 12.16, 9.97, 4.79)
     -
   * - Power split, eight slices at their own run's figure, the specification's SRAM figures
     - 51.85 mW (6.48 each), 112 mW
     - 52.42 mW (6.55 each), 112 mW
     -
   * - SLVT share, top / slice
     - 16.0% / 12.2%
     - 23.0% / 11.7%
     - at most 28%, **met**
   * - Final cells, top / slice (flow count)
     - 75,238 / 29,916
     - 76,217 / 29,492
     -
   * - Cell area, top / slice
     - 11,677.9 / 4,776.1 um^2
     - 11,666 / 4,761.5 um^2
     -
   * - Insertion delay, latest at SS (flat)
     - 567.1 ps
     - 555.3 ps (mean 509.3)
     - at most 650 ps, **met**
   * - Skew at SS (flat)
     - 102.6 ps
     - 81.6 ps
     - at most 120 ps, **met**
   * - Static IR drop at SS, top / slice
     - 1.67% VDD, 1.41% VSS / 0.35%
     - 1.70% VDD, 1.43% VSS / 0.34%
     - 2.25% / 0.75%, **met**
   * - Signal wire length, top / slice
     - 1.6385e6 / 174,893 um
     - 1.6349e6 / 178,466 um
     -
   * - Port budget reference, mean clock arrival at the port registers, ``clk`` SS / TT / FF
     - 490.4 / 377.9 / 315.9 ps
     - 486.0 / 374.2 / 312.5 ps
     -
   * - Pixel tests per cycle, workload
     - 255.8
     - 255.8
     - at least 230, **met**
   * - Outline, pins, M8 and M9 straps, feed points
     -
     - equal to release 1.2's (``make dropin-check``)
     - drop-in, **met**

Flow changes for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change below follows from the report named with it (Barmouth-RAST flow, The 1.50 GHz grade, and run records 041 and 042, ``runs/041_correlation.rst`` and ``runs/042_grade_layouts.rst``).

- The constraints are set at 666.667 ps. The crossing and reset bounds are one period, and the slice's port budgets share the 22.3 ps cut between the slice and the top by where release 1.2's sign-off slack was (Barmouth-RAST flow, Speed grade budgets).
- The ECO times the port budgets with the reference pins that one-corner sessions choose on the routed top. In 042a the flow, with both corners loaded, read the input ports' hold 11 ps better than sign-off, which read +0.8 ps.
- The ECO's hold margin stays 12 ps, and the SRAM inputs get 8 ps more. On 042b's routed top the flow read hold better than sign-off by up to 11.3 ps on SRAM inputs and at most 9.9 ps in every other class.
- The top's pins are placed at the floorplan from a list of release 1.2's pins, and the slice keeps release 1.2's core. The drop-in check found 23 scan pins moved and a slice 0.54 um taller.
- A second skew buffer may go in front of a register that one leaves short. In 042d sign-off read -4.2 ps on the setup stage's ``u_box``, an all-SLVT path of 603 ps.
- The final parasitics of the grade are extracted by OpenROAD, as sign-off extracts. The router's extraction read nets up to 41 ps faster than sign-off's (run 041).

Correlation of the flow with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-correlation`` times sign-off's 50 worst setup endpoints at SS, its 50 worst hold endpoints at FF and the 10 worst of each class in the router, one corner a session, on the grade's final database and the final SPEF. The parasitics are read before the constraints, as the grade's ECO reads its port budgets. The figure is the flow's slack less sign-off's, worst and over the class (run 045, equal to run 043). The tables are in run record 045 (``runs/045_release.rst``) and its excerpt. The target is every endpoint within 3 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Setup at SS
     - Hold at FF
     - Target
   * - top
     - strip
     - -3.3 ps (1 endpoint over 3 ps)
     - +0.1 ps
     - setup **missed**
   * - top
     - SRAM
     - -0.2 ps
     - +0.9 ps
     - met
   * - top
     - slice pins
     - -0.3 ps
     - -30.2 ps (3 endpoints over 3 ps)
     - hold **missed**
   * - top
     - ports
     - -0.4 ps
     - +0.6 ps
     - met
   * - top
     - scan
     - -0.3 ps
     - +0.6 ps
     - met
   * - top
     - other
     - -3.9 ps (7 endpoints over 3 ps)
     - -0.1 ps
     - setup **missed**
   * - slice
     - register file
     - +0.5 ps
     - -0.1 ps
     - met
   * - slice
     - fine evaluators
     - -5.4 ps (1 endpoint over 3 ps)
     - -2.7 ps
     - setup **missed**
   * - slice
     - coverage
     - -24.8 ps (10 endpoints)
     - 0.0 ps
     - setup **missed**
   * - slice
     - ports
     - +0.5 ps
     - -2.4 ps
     - met
   * - slice
     - scan
     - -24.8 ps (4 endpoints)
     - 0.0 ps
     - setup **missed**
   * - slice
     - other
     - -4.1 ps (1 endpoint)
     - 0.0 ps
     - setup **missed**

Every miss reads the path worse in the flow than at sign-off. The slice's coverage and scan outputs and the top's slice pins in hold differ in the router's timer, not in the parasitics. With sign-off's SPEF loaded the router reads the same, and for an output delay with a reference pin the router takes the reference register's early arrival in the setup check (run 041). The 3 to 5 ps misses lie in the remainder, mostly clock reconvergence pessimism removal (up to 7.7 ps on the top). The ECO itself repairs on the router's own extraction, whose differences it covers with the margins above.

Release 1.2
-----------

Release 1.2 is commit 92bd142. The commits after it add documents, run records, and the picture of the change with its make target (``make eco-image``, ``doc/images/rast_top_eco.png``). Release 1.2 takes byte reads and halfword reads at even offsets on the AHB-Lite slave, which releases 1.0 and 1.1 refuse with ERROR (Barmouth-RAST interface, AHB-Lite registers). It is made as a production block takes a late functional fix. Release 1.1's RTL, scripts and database stay as they are, the change is one patch in ``eco/`` that make applies to a copy of the sources, and release 1.1's routed top is changed in its metal layers only, on spare cells. The slice does not change.

``make signoff`` in a clean clone of commit 92bd142 rebuilt the slice and release 1.1's top from the RTL to GDS, then the ECO top from release 1.1's final database, and wrote the hand-off set from the ECO top. The sign-off command gave **SIGNOFF PASS** with ``--release`` on the slice, on release 1.1's top and on the ECO top, with ``lock``, ``goals`` and ``record`` passing and nothing in ``signoff/pending`` (run 040, ``runs/040_release.rst``, excerpt ``runs/signoff/release_040.txt``). Every own check passed. The change's cone, spares and layout tries are in the Release 1.2 change plan (``eco/plan.rst``) and run record 039 (``runs/039_eco_layout.rst``).

The table of release 1.2 against release 1.1 and the table of targets below come from run 040 unless another run is named. Runs 043 and 045 rebuilt the same layouts, and the grade's figures against every target are in its table (Release 1.3, The grade against release 1.2). What a chip integrator needs is in the Integration notes (``doc/integration.rst``).

The RTL was frozen at commit 2bce7c6, and its outline is derived in Barmouth-RAST specification, Outline at RTL freeze. Commit 0b5a2fc later changed only simulation assertions in ``rtl/``, and both levels' synthesized netlists stayed the same. ``rtl/``, ``tb/``, ``tests/`` and ``designs/`` are now in the lock and have not changed since. Release 1.2's RTL is the frozen RTL with ``eco/release_1.2.patch`` applied.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (600e1e3, run 038)
     - Release 1.2 (92bd142, run 040)
     - Bound for 1.2
   * - Byte reads, halfword reads at even offsets
     - ERROR
     - word read of the register, lanes little-endian
     - Barmouth-RAST interface, AHB-Lite registers
   * - Cells added, removed, moved, resized (sign-off ``frozen``)
     -
     - 0, 0, 0, 0
     - 0 each, **met**
   * - Nets routed again (sign-off ``frozen``)
     -
     - 10, the ten whose connections changed
     - at most 20, **met**
   * - Layers changed
     -
     - M1, V1, M2, V2, M3; V3 to V9 and M4 to M9 unchanged (sign-off ``frozen``, 19 items)
     - M8, M9 untouched, **met**
   * - Spare cells in use
     - none
     - ``spare_1_ao32_0``, ``spare_1_oa21_0``, ``spare_1_and2_0`` of group ``spare_1``, 11 um from the slave
     -
   * - Spare cells left near the AHB slave
     - 15 in ``spare_1``
     - 12 in ``spare_1`` (two INV, BUF, two NAND2, two NOR2, OR2, AO21, AOI22, OAI22, XOR2); 83 other groups unused
     -
   * - Top power at SS, workload (sign-off ``power``)
     - 287.09 mW
     - 286.66 mW, on the patched bench's workload, whose warm-up carries AHB reads
     - at most 287.45, **met**
   * - Top setup at SS / hold at FF, sign-off
     - +4.1 / +4.0 ps
     - +4.1 / +4.0 ps, the same paths
     - above 0, **met**
   * - Worst AHB input path at SS, sign-off
     - +362.0 ps (``ahb_haddr[2]`` to the address clock gate)
     - +292.2 ps (``ahb_hsize[1]`` to the same gate)
     - above 0, **met**
   * - Release 1.1's ten worst endpoints, setup SS and hold FF (``make eco-timing``)
     -
     - none changed by more than 0.1 ps
     - at most 1 ps lost, **met**
   * - Flat timing, setup at SS / hold at FF
     - +8.5 / +7.3 ps
     - +8.5 / +7.3 ps
     - above 0
   * - Final top cells
     - 75,238
     - 75,238
     -
   * - Pixel tests per cycle, workload
     - 255.9
     - 255.8 (the rate window starts after the warm-up's reads)
     - at least 230
   * - Mutants, general / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20, on the patched copy
     - 85% / 70%
   * - Top LEF and pin summary
     -
     - byte-identical to release 1.1's (hand-off manifest)
     - unchanged

The table's release 1.2 figures come from the three sign-off reports of run 040, its own checks (the endpoint comparison ``make eco-timing`` among them) and its hand-off manifest.

.. figure:: images/rast_top_eco.png

   The change at the west edge of the ECO top, x = 0 to 26 um and y = 58 to 80 um, M1 to M3, with only the ten rerouted nets drawn. The slave's input buffers and OR gates are at the top left, and group ``spare_1`` is at y = 67 um (run 040's layout, ``make eco-image``).

The picture of the routed top in the README is release 1.1's (run 038). Release 1.2 changes ten short nets at the west edge, which that picture does not show apart. The routed slice, which release 1.2 does not change, is in ``doc/images/rast_slice.png``.

Targets of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives release 1.2's slice and top against every target of the Barmouth-RAST specification, from run 040 unless another run is named. Release 1.3 rebuilt these layouts byte for byte (run 045), so the table also describes release 1.3 at 1.45 GHz. The grade's figures are in Release 1.3, The grade against release 1.2.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Slice
     - Top
     - Source
   * - Sign-off
     - SIGNOFF PASS with ``--release``
     - **PASS**, 28 checks
     - **PASS**, 30 checks on the ECO top of release 1.2 and 30 on release 1.1's top, ``levels`` with the slice's own run
     - sign-off, run 040
   * - Core clock 1.45 GHz, setup at SS
     - slack >= 0
     - +12.0 ps
     - +4.1 ps (slices as Liberty models); +8.5 ps flat
     - sign-off ``slack``; flat timing check
   * - AHB-Lite clock 800 MHz, asynchronous
     - timed, crossings synchronised
     -
     - met within the setup slack above; ``crossings`` passes
     - sign-off ``slack``, ``crossings``
   * - Scan shift 200 MHz
     - timed in mode ``shift``
     - passes
     - setup +3,441.1 ps flat, hold +7.3 ps flat
     - sign-off ``slack``; flat timing check
   * - Hold at FF
     - slack >= 0
     - +7.2 ps
     - +4.0 ps; +7.3 ps flat in ``func`` and ``shift``
     - sign-off; flat timing check
   * - Uncertainty
     - setup 3% of the period, hold 8 ps
     - in the SDC, ``sdc`` passes
     - in the SDC, ``sdc`` passes
     - sign-off ``sdc``
   * - Insertion delay
     - <= 650 ps from ``clk`` to every flop and SRAM
     - inside the flat figure
     - 567.1 ps latest at SS (mean 520.6; 434.2 TT, 363.5 FF)
     - flat timing check
   * - Skew
     - <= 120 ps
     -
     - 102.6 ps at SS, SRAMs and slice flops included
     - flat timing check
   * - Port budgets
     - 275 ps primitives, 345 ps depth updates and coverage, 560 ps AHB-Lite
     - the slice's own budgets (Barmouth-RAST flow, Slice port budgets)
     - as specified, counted from the mean arrival (490.4 ps at SS); port registers within 27.0 ps of it (5% allowed)
     - sign-off ``sdc``, ``constrained``, ``clocks``
   * - SLVT share
     - <= 28% of cells at each level
     - 12.2%
     - 16.0%
     - flat timing check
   * - Static IR drop at SS
     - 3% per rail, shared as 0.75% slice and 2.25% top
     - 0.35% (VSS), 0.32% (VDD)
     - 1.67% (VDD), 1.41% (VSS), fed at the assumed 40 um bumps
     - sign-off ``ir``
   * - Slice utilization
     - 62%
     - outline from 62%; 69.4% in the final layout
     -
     - floorplan check
   * - Channels between slices
     - <= 12 um
     -
     - 4.32 um between columns, 9.6 um between rows
     - floorplan check
   * - Outline
     - about 1.6:1, fixed at RTL freeze; die area at most 7,247 um^2 slice, 205,705 um^2 top
     - 97.956 x 73.98 um, 7,246.8 um^2
     - 573.696 x 358.56 um (1.6:1), 205,704 um^2
     - sign-off ``goals``
   * - Routing layers
     - slices M1 to M6, top M1 to M7, M8 and M9 power
     - top layer M6
     - top layer M7; M8, M9 supply only
     - floorplan check
   * - Macros
     - 24 SRAMs, eight slice instances
     -
     - 8 slices, 8 x 256x256 and 16 x 256x128 SRAMs where planned
     - floorplan check, sign-off ``macros``
   * - Pixel tests per cycle
     - 256 peak; at least 230 on the workload
     -
     - 255.8 on the patched bench's workload run (255.9 on the frozen bench)
     - sign-off ``bench``
   * - Queue read to coverage port
     - <= 8 cycles
     -
     - 6 in every bench run
     - the bench's ``queue_latency`` check, in sign-off ``bench`` and ``gatesim``
   * - Register file
     - four read ports, one write port, written data readable next cycle; every port reported at SS and FF
     - setup +59.1 ps at SS, hold +16.9 ps at FF, least of all ports
     -
     - ``make slice-prf-ports`` (``runs/signoff/prf_ports_038.txt``)
   * - Cells
     - about 300,000 placed; estimates 34,000 slice, 30,000 top; top synthesis at most 1.5 x 60,000
     - 25,229 synthesized, 29,916 final
     - 54,046 synthesized, 75,238 final (6,388 of them hold cells); 314,566 final in all
     - sign-off ``size``; flow reports; ``make top-hold-record``
   * - Full scan and clock gating
     - both levels
     - 4 chains of 1,626 to 1,627 flip-flops
     - 13 own chains of 48 to 1,188; 45 chains at the ports
     - floorplan check, scan shift check
   * - Scan chain length
     - at most 1,700 flip-flops, the top's own shorter than the slice's longest
     - 1,627
     - 1,188
     - floorplan check
   * - Spare cells
     - about 1% of the cell area, spread, fixed, tied, outputs open
     - 30 groups, 0.94%, every cell within 10.7 um
     - 84 groups, 1.08%, every cell outside the trunk corridor within 34.0 um
     - floorplan check
   * - Coverage
     - 90% of lines and branches
     - 100%, 100%
     - 99.6%, 99.6%, on the patched copy as on the frozen RTL
     - sign-off ``coverage`` (items in its reports of run 040; the excerpt shows the check's PASS)
   * - Equivalence of the last netlist
     - proved
     - proved by the equivalence tool and by sign-off
     - proved by the equivalence tool through the synthesized netlist, and by sign-off's ``equiv`` and ``rtl``; ``rtl``'s report rests 2 of 52,254 compare points on 20,000 random cycles (``u_front.u_tile_test.first_pass[0]`` and ``[1]``), so its part is not a full proof
     - equivalence check; sign-off
   * - Hand-off
     - GDS, LEF, SS and FF models, register file port report
     - in ``build/handoff/rast_slice``
     - in ``build/handoff/rast_top``, with TT models and pin summaries
     - ``make handoff``, manifest

Release 1.1
-----------

Release 1.1 is commit 600e1e3 (run 038, ``runs/038_release.rst``). It stays buildable from its commit, and ``make signoff`` of release 1.2 still builds and signs off release 1.1's top.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (3cef64d, run 036)
     - Release 1.1 (600e1e3, run 038)
     - Bound for 1.1
   * - Hold cells in the final top
     - 16,682 (1,381.2 um^2)
     - 6,388 (505.6 um^2)
     - at most 8,000, **met**
   * - Final top cells
     - 86,373
     - 75,238
     - at most 76,000, **met**
   * - Final cells in all (top and 8 x 29,916 slice)
     - 325,701
     - 314,566
     - about 300,000 planned
   * - Setup rebuffers in the final top
     - 10,925 (983.0 um^2)
     - 9,952 (982.9 um^2)
     -
   * - Top power at SS, workload (sign-off ``power``)
     - 287.45 mW
     - 287.09 mW
     - no higher, **met**, a goal in ``signoff/rast_top.toml``
   * - Power of the hold cells / the rebuffers (sign-off ``power``, per instance)
     - 0.62 / 1.54 mW
     - 0.15 / 1.55 mW
     -
   * - Top cell area
     - 12,507 um^2
     - 11,678 um^2
     -
   * - Top setup at SS / hold at FF, sign-off
     - +13.4 / +7.6 ps
     - +4.1 / +4.0 ps
     - above 0
   * - Slice setup at SS / hold at FF, sign-off
     - +12.0 / +7.2 ps
     - +12.0 / +7.2 ps
     - above 0
   * - Flat timing, setup at SS / hold at FF
     - +10.2 / +7.3 ps
     - +8.5 / +7.3 ps
     - above 0
   * - Insertion delay, latest at SS (flat)
     - 562.8 ps
     - 567.1 ps
     - at most 650 ps
   * - Skew at SS (flat)
     - 96.9 ps
     - 102.6 ps
     - at most 120 ps
   * - SLVT share, top / slice
     - 14.6% / 12.2%
     - 16.0% / 12.2%
     - at most 28%
   * - Static IR drop at SS, top
     - 1.67% VDD, 1.41% VSS
     - 1.67% VDD, 1.41% VSS
     - 2.25%
   * - Pixel tests per cycle, workload
     - 255.9
     - 255.9
     - at least 230

The hold cell and cell counts come from ``make top-hold-record`` (``runs/hold/release_1.0_final_FF.txt`` and ``runs/hold/release_1.1_final_FF.txt``), the rest from the sign-off reports and the flat timing check of runs 036 and 038.

Flow changes of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changes are in ``tools/layout_settings.tcl``, ``flow/rast_top/eco.tcl`` and ``flow/rast_top/config.mk`` (run record 037, ``runs/037_hold_record.rst``).

- A record of release 1.0's top (``make top-hold-record``, ``flow/common/hold_record.tcl`` and ``.py``) found every one of its 16,682 hold cells leaving at least 10 ps of hold slack at FF, the stages inside one clock group meeting hold with no hold cell at all, and the queue SRAM inputs needing 24 to 31 ps (by clock group, on average) but getting 50 to 60. The router's hold repair kept that slack in hand by default. Every repair of the top now repairs setup first and then hold, and hold only at the ends that miss the margin, only up to it.
- The hold pass alone may use the kit's delay cells HB1xp67 to HB4xp67 (LVT). One delay cell now pads an SRAM input where two to four buffers stood. Every other repair still bars them, and all other ``xp`` cells stay barred.
- The ECO repairs hold to 12 ps (``ECO_HOLD_MARGIN``), because sign-off reads the strip and SRAM branches of the clock tree later than the flow's extraction. It takes up to three rounds of repair and routing where an end is under 5 ps once routed.
- The clock groups' targets, the SRAMs' clock advance, the scan walk, the port registers and the broadcast buses' buffering are not changed. Setup at sign-off is now +4.1 ps on ``depth_valid`` into a strip register, through a delay cell that the ECO put in for hold (50 ps at SS).

Top power at SS
~~~~~~~~~~~~~~~

The top's power at SS is a conservative sum. Of run 038's 287.09 mW, 123.24 mW is the top's own instances by Liberty (97.08 mW of it the SRAMs' own Liberty power, 12.21 mW the clock network, 9.59 mW the flip-flops and 4.35 mW the other logic, the SRAMs' share summed from sign-off's per-instance table). A further 51.85 mW is the eight slices at their own run's 6.48 mW, and 112 mW is the specification's per-macro SRAM figures (6 mW for each of the eight 256x256 and 4 mW for each of the sixteen 256x128 macros), which sign-off adds to each SRAM instance on top of its Liberty power. The SRAMs are therefore counted twice, once by Liberty and once by the specification's figure. Release 1.0's 287.45 mW split the same way into 123.6, 51.85 and 112 mW (97.1 SRAM Liberty, 12.2 clock network, 9.6 flip-flops).

Release 1.0
-----------

Release 1.0 is commit 3cef64d (run 036, ``runs/036_release.rst``). It stays buildable from its commit. Its figures are given against release 1.1's in Release 1.1, Release 1.1 against release 1.0.

Closed items
------------

- Release 1.5 (588b4bf) holds a read's data through a core reset in all three products, and its whole ``make signoff`` passed from a clean clone in run 051. The reads under a core reset fail on release 1.2's RTL and pass on release 1.5's, and the three tops pass sign-off with ``--release`` and every own check with the figures of the tops they start from.
- Release 1.4 (668c8af) is the compact derivative's top beside releases 1.2 and 1.3, and its whole ``make signoff`` passed from a clean clone in run 048, with every target of the specification met in the smaller outline.
- CI removes each level's stage databases once its final files and views are made, before sign-off's layout checks: CI of 4fbd742 ran out of disk on the CI host with a 31 GB build, and CI of b4065de passed with its build at most 15.1 GiB (run record 048). Its time, 2,927 s, was taken beside other runs; CI of d5d5542, the same targets without the removals, passed alone in 2,850 s.
- CI runs under 60 minutes alone with the grade. ``.ci/run`` with an empty HOME in a clean clone of 52e1387, which runs release 1.1 and 1.2's part and the grade's part side by side, passed in 2,871 s (47.9 minutes) with nothing else running on the machine (run record 045, ``runs/045_release.rst``).
- Release 1.3 (8eb3608) is the 1.50 GHz grade of both levels beside release 1.2, and its whole ``make signoff`` passed from a clean clone in run 045. The grade is signed off with the release bars and is drop-in for release 1.2 by the exact comparison of abstracts, supply straps and feed points. Every own check of release 1.2 is run on it, and release 1.2 is rebuilt byte for byte beside it.
- The correlation tool and its records are in place.
- Release 1.2's narrow AHB reads are made as a patch on a copy of the frozen sources, with their tests failing on the frozen slave, and as a metal-only change of release 1.1's routed top (three spare cells, ten nets, M1 to M3). The change is signed off with its own configuration, its goals and the own checks.
- The RTL of both levels is at full size, with its testbench, coverage and mutant checks.
- Both levels are signed off with the release bars on the release commit from a clean clone.
- Both levels are routed with no router DRC violation.
- The equivalence tool proves both final netlists.
- The flat timing of the top runs in both modes at SS and FF, with insertion delay, skew, SLVT share and the clock arrival at every corner.
- The scan shift and four-state checks pass.
- The floorplan checks pass, with the chain bound and the spare cells.
- The register file port report is written.
- The hand-off set is made with its manifest and the integration notes.
- Release 1.1 meets its three bounds (hold cells, final top cells, top power), and the record of release 1.0's hold cells that led to the change is kept.

Standing limits
---------------

Nothing is listed in ``signoff/pending``. These limits stand and are written down where they apply.

Release 1.5
~~~~~~~~~~~

- In release 1.2's and the grade's tops the register block's core reset branch was routed again on M2 to M6, so their frozen layers start at V6, not at V3 as in release 1.2's change. Sign-off's slack check passes on both tops and none of the ten worst paths of either top moved in the flow's report, but the branch's other loads were not compared one by one.
- The slave still loads its address fields during ``hresetn`` if the bus presents a transfer then, which AHB-Lite does not allow (Release 1.5 change plan). No test drives a transfer during ``hresetn``.
- The reads under a core reset sample 6 ``clk`` edges at 24 ``hclk`` phases in zero-delay simulation. They show the returned value, not the metastability that a capture edge close to a changing bit could cause on silicon.
- CI runs release 1.5's function check (bench, mutants and coverage on the patched copy) in place of release 1.2's.
- CI is not shown to run under 60 minutes. CI of f50781b passed in 3,726 s (62.1 minutes), its first 24 minutes beside a top sign-off (run record 049), the landing CI of 907245a, which runs the same targets, in 3,862 s, and the landing CI of 588b4bf in 2,798 s. None was timed alone here.
- A faulty netlist in the change's equivalence check ends as no answer (exit 2), not as a named difference (run record 049).

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

- The derivative's SRAM activity (11.33% at the queue halves, 22.89% at the depth macros) was counted by its memory models in run 046 and not counted again in run 048; sign-off's power in run 048 reads its own activity from the workload and equals run 046c's.
- CI with the removal of the stage databases was timed only beside other runs (2,927 s on b4065de); CI of d5d5542, the same targets without the removals, passed alone in 2,850 s.
- The derivative's hand-off manifest marks all ten of the top's files as changed from release 1.2's (GDS, LEF, the three Liberty models, netlist, SPEF, both SDCs and the pin summary): it is not a drop-in replacement for release 1.2.
- The derivative misses the correlation target of 3 ps in two classes, both with the flow pessimistic: slice pins in hold by 31.3 ps and the other class in setup by 5.7 ps (Release 1.4, Correlation of the flow with sign-off).
- The derivative's clock check judges no rising edge at time 0, where a random start of a netlist gives some gated clocks an edge, no rise to X, and nothing in a run with ``+macro_clock_off``, which the scan shift passes because the gates are open in shift by design. Its activity count assumes a fixed period and the bench's 1 ps precision, and includes about 15 reset cycles. The check's code stands in both of the derivative's memory models.
- Inverting one address bit on one queue half or tying a gate's enable high changes no read data; only the pairing check and the clock check see them, and sign-off's mutant analysis sets such a mutant aside.
- The top row of VSS pads assumed for the drop, at y = 270 um, reaches 1.5 um past the die's edge (release 1.2's east column of VSS pads does the same by 4.3 um).
- The clock trunk's first repeater stands at a row end beside the second depth column, 106 um from the next, against the 100 um of the other repeaters.
- The derivative's first layout (046a) and its first whole sign-off (046b) used the first memory models; the plan was written before the first layout, as required.

The 1.50 GHz grade
~~~~~~~~~~~~~~~~~~

- The grade misses the correlation target of 3 ps in the classes marked missed in the correlation table (Release 1.3, Correlation of the flow with sign-off), each on the side where the flow reads worse than sign-off. The slice's coverage and scan outputs miss by 24.8 ps and the top's slice pins in hold by 30.2 ps, through the router's timer. The top's strip and other classes and the slice's fine evaluators and other class miss by 3.3 to 5.4 ps.
- The grade's flat hold at FF is +0.2 ps, on the top's ``scan_in[35]`` into its chain head in the functional mode, against the flat check's own mean-arrival reference. Sign-off reads that path at +7.4 ps. The grade's top keeps +5.5 ps of hold at sign-off, on a scan hop in a queue (``u_back.g_queue[0].u_right.hold_last`` into the scan input of ``u_back.g_queue[0].u_left.read_pointer[2]``).
- The grade's ECO repairs on the router's own extraction, not on the final OpenROAD SPEF, and covers the difference with the measured margins. The ECO's view was compared with sign-off on the 200 worst hold endpoints of one layout (042b), not endpoint by endpoint on the final layout.
- The grade's first layouts (042a) were made before the grade's plan was written, with release 1.2's settings, and the plan was checked against them.
- CI was timed alone on 52e1387, not on the release commit 8eb3608, whose CI runs the same targets one after the other (62.9 minutes on 8643655, partly beside other runs). 52e1387 changes only the order of CI's targets and how a stamp file is written, and the results of ``make signoff`` depend on neither. ``make signoff`` was not run again on it.

Release 1.2's change
~~~~~~~~~~~~~~~~~~~~

- Release 1.2's new wires lie partly outside the DRC windows that sign-off drew. One window covers the spare group and the lower part of the wires, and the slave's end of them (x = 2 to 5 um, y = 70 to 75 um) is judged by the router's own DRC count alone (run 039, ``runs/039_eco_layout.rst``).
- The patched bench reads lane 3 of every register only as zero (no count reaches 2^24 in a short run) and sends narrow reads only as NONSEQ transfers (Barmouth-RAST testbench, Release 1.2).

Every release
~~~~~~~~~~~~~

- The SRAMs have typical-only timing and power views, which every corner uses with a 10% derate. The paths through the SRAMs, their power and their share of the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws (418 of the top's 2,088, 36 of the slice's 80), not on the whole die.
- The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's wires to the cells' pins and extracted no device, and no antenna check ran.
- Each sign-off mutant check passes with one survivor that no port shows (Barmouth-RAST testbench, Surviving mutants).
- No ATPG pattern set is made. The scan shift check flushes every chain.
- The top's setup slack at sign-off fell from +13.4 ps in release 1.0 to +4.1 ps (``depth_valid`` into ``u_back.u_depth.update_idle``), through a delay cell that the ECO put on that port path for hold. The flow's own timing read the path at +17.9 ps, 13.8 ps better than sign-off.
- The ECO's hold margin of 12 ps rests on one measured difference between the flow's extraction and sign-off's (7.4 ps on a scan hop into a strip register, run 037c). A layout whose clock tree changes may differ by more, and sign-off's ``slack`` check decides, not the flow.
- Up to run 034 the top's sign-off fed its grid over the whole length of every M9 strap (0.90% VDD, 0.80% VSS in run 034), which understated the drop. Since run 035 it feeds the grid at the bumps that the floorplan assumes.

Release contents and rebuild
----------------------------

A release is its commit, and nothing built is committed. It is rebuilt in a clean clone with::

   make signoff     # both levels from the RTL to GDS, release 1.2's metal-only change of the top, the 1.50 GHz grade
                    # of both levels, the compact derivative's top, release 1.5's metal-only change of all three tops,
                    # their views, the register file reports, the hand-off sets, the sign-off command with --release
                    # on both slices and release 1.5's three tops, then the own checks of every product and both
                    # digest lists
   make handoff     # only release 1.5's hand-off sets, from what the build holds (building what is missing)

``make handoff`` writes release 1.5's sets: ``build/handoff/rast_top`` (release 1.5's top at 1.45 GHz) and ``build/handoff/rast_slice`` (release 1.2's slice), ``build/handoff_1g50/rast_top`` and ``build/handoff_1g50/rast_slice`` (the grade's), and ``build/handoff_compact/rast_top`` (the derivative's top, whose slice is ``build/handoff/rast_slice``). Each level's folder holds the GDS (the top with the slices merged in), the abstract LEF, Liberty models at SS, TT and FF (one corner per session, from the SDC without its driving cell), the final netlist, the SPEF, the SDC of modes ``func`` and ``shift`` under release 1.2's names, a pin summary, and for the slice the register file port report at SS and FF. Each set's ``MANIFEST.txt`` lists each file with its size, SHA-256 and the commit it was built from, and marks it as the same as in the set of the release that it changes or changed. Those earlier sets are gathered beside them: ``make handoff-1.2`` into ``build/handoff_release_1.2`` with release 1.1's set in ``build/handoff_release_1.1``, ``make grade-handoff`` into ``build/handoff_release_1.3`` and ``make compact-handoff`` into ``build/handoff_release_1.4``, each marked against release 1.2's (1.2's against 1.1's).

``make signoff`` signs off the two slices side by side and then the three tops one at a time, each at 5 jobs: a top sign-off's own process holds about 11 GB beside its jobs, and three tops side by side ran out of the machine's 47 GB in run 043, two in run 050. In run 051, release 1.5's (``runs/051_release.rst``), the builds of every level took 22 minutes, the two slices' sign-off side by side 13 minutes, the three tops' sign-offs 55, 56 and 48 minutes one after the other and the own checks 58 minutes, 251.7 minutes in all, with at most 26,586 MiB of memory in use. The Integration notes (``doc/integration.rst``) say how each view was made and which of them this repository reads.

Make targets
~~~~~~~~~~~~

Besides ``make test`` and ``make signoff``::

   make slice-final        # slice to GDS; slice-views, its LEF, Liberty and merge GDS
   make top-final          # top to GDS, netlist, SDC and SPEF; top-views, its LEF and Liberty at SS, TT and FF
   make top-sources        # rewrite the top's supply feed points after a floorplan change
   make eco-source         # release 1.2's patched sources in build/eco/src
   make eco-cone           # registers that the patch changes in release 1.1's synthesized top
   make eco-layout         # metal-only change of release 1.1's top; eco-views, its LEF and Liberty
   make eco-checks         # the ECO top's own checks, with eco-timing
   make grade-slice        # the grade's slice to GDS and views, in build/1g50; grade-top, its top
   make grade-checks       # the grade's own checks and drop-in comparison; grade-correlation
   make release-1.2-check  # release 1.2's final files against run 040's digests
   make release-1.3-check  # the grade's final files against run 045's digests
   make compact-source     # the derivative's sources in build/compact/src; compact-diff checks them
   make compact-top        # the derivative's top to GDS and views, on release 1.2's slice
   make compact-checks     # the derivative's own checks; compact-unit, compact-correlation
   make handoff-1.2        # release 1.2's hand-off set; grade-handoff and compact-handoff those of releases 1.3 and 1.4
   make mend-source        # release 1.5's patched sources in build/mend; mend-diff checks them
   make mend-layout        # release 1.5's metal-only change of release 1.2's top; grade-mend-layout, compact-mend-layout
   make mend-checks-all    # the own checks of release 1.5's three tops; mend-timing, the flow's timing of one
   make handoff            # release 1.5's three hand-off sets, with manifests against releases 1.2, 1.3 and 1.4
   make depth-latency-proof  # the coarse depth update bound of 26 cycles, proved on the RTL's depth store

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file; ``rast_pkg.sv`` holds the sizes and layouts
   * - ``tb/``, ``tests/``
     - top-level testbench and reference model, unit testbenches, test cases, simulation models of the SRAMs and the clock gate
   * - ``grade/``
     - the 1.50 GHz grade, with its make targets, plan, design description writer and path classes
   * - ``eco/``
     - release 1.2's change, with its patch, its plan, the spare connection list, the cone target, the design description writer, the endpoint comparison
   * - ``compact/``
     - release 1.4's compact derivative, with its patch ``release_1.4.patch``, its make targets and its design description writer
   * - ``mend/``
     - release 1.5's change, with its patch ``release_1.5.patch``, its plan, the spare connection list of each top and its make targets
   * - ``constraints/``
     - SDC per level and mode (``func``, ``shift``)
   * - ``flow/``
     - floorplan, pin, power-grid, scan, clock-tree and ECO scripts of both levels, and the hand-off scripts (manifest, pin summary, feed points)
   * - ``tools/``
     - everything that names the installed tools (make include, synthesis script, repair settings, equivalence script, versions, which tool runs each step), described in ``tools/README.rst``
   * - ``signoff/``, ``designs/``
     - sign-off configuration of each level, the specification's limits, the top's supply feed points (generated), open items
   * - ``checks/``
     - the project's own checks (floorplan and scan targets, router DRC count, scan shift, four-state reset, flat timing)
   * - ``doc/``
     - specification, interface, integration notes, floorplan, flow, testbench plan, design review
   * - ``runs/``
     - the run table, a record of each run that decided something, the sign-off figures and excerpts, and the excerpt script
