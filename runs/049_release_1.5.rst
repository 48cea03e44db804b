Run 049: release 1.5, the read data held through a core reset in all three tops
================================================================================

Cause
-----

A core reset that reached ``rast_regs`` one to four ``clk`` edges after it acknowledged a register read cleared
``access_acknowledge`` while the slave's request was still seen. ``access_start`` had no reset term, so the block
started the access again in every reset cycle and the read clock gate reloaded ``access_read_data`` with the
register's value in reset. The slave had already seen the acknowledge, completed the read with OKAY and captured
the register at an ``hclk`` edge that could fall any distance after the reload. Every release up to 1.4 carries it,
and the bench's ``core_reset`` run never compared the data of an OKAY read under reset.

Fix: ``access_start`` is qualified with ``rst_n`` (``mend/release_1.5.patch``). The acknowledge and the two command
registers were already reset, so only the read gate's enable changes. The other held fields were checked under
either reset (Release 1.5 change plan, ``mend/plan.rst``) and need no change.

Test first
----------

The patch's bench adds 144 word reads of PRIMITIVES under a core reset to the ``core_reset`` run (Barmouth-RAST
testbench, Release 1.5, reads under a core reset). On release 1.2's patched copy, seed 1, in Verilator and in the
four-state simulator alike::

   MISS ... check core_reset.reads_under_reset failed: 63 of 144 reads miss (110 OKAY, 34 ERROR), first read 29
   gave OKAY 00000000, the read before OKAY 00000002 (model 00000002), hclk 0.142 ns after clk, rst_n after clk edge 1

On release 1.5's copy: ``check core_reset.reads_under_reset ok: 144 reads, 110 OKAY with the count read before, 34
ERROR``, and all twelve runs pass in both simulators. Seeds 2 to 5 in Verilator: 61 to 63 misses before, pass after.

Layouts
-------

Each top takes one spare AND2 on the read gate's enable, in metal alone, with the change's own script stage
(``make mend-layout``, ``grade-mend-layout``, ``compact-mend-layout``) on the routed database of release 1.2's
top, the grade's top and the derivative's top.

.. list-table::
   :header-rows: 1

   * - Try
     - Input B of the spare
     - Result
   * - a, release 1.2's top
     - the acknowledge's next state (``_048804_``), a local net
     - 0 router DRC; flat timing check: setup -21.7 ps at SS at the read gate's enable, from ``back_rst_n``
       through the reset buffers (917.7 ps), the acknowledge's OA211 (85.0 ps) and the spare (37.1 ps), against a
       clock gate whose clock arrives 390.5 ps after the root
   * - a, the grade's top
     - the acknowledge's next state (``_036659_``)
     - flow's timing: -22.6 ps at the same enable (-3.0 ps before the change, elsewhere)
   * - a, the derivative's top
     - the acknowledge's next state (``_046788_``)
     - flow's timing: +77.7 ps at the enable; kept
   * - b, release 1.2's and the grade's tops
     - the register block's core reset branch (``net4319``, ``net24372``), routed again in a pass of its own on
       M2 to M6
     - 0 router DRC; flow's timing +19.8 and +17.9 ps at the enable, and no path of the ten worst of either top
       loses time

The first start of try a on release 1.2's top stopped on GRT-0029: the start database, written by release 1.2's
change, kept that change's M2-M3 signal layers, under which the full global route cannot reach the slices' pins.
The script now sets the flow's layers before that route (commit dd336bd). Release 1.2 still rebuilds to all 12 of
run 040's digests after the script change, run twice.

Sign-off
--------

Each run is ``signoff run ... --record`` in this machine's build of commit b1cdd9b with its slice's report from the
same build (release 1.2's slice: SIGNOFF PASS, 28 checks; the grade's slice: SIGNOFF PASS, 28 checks, both with
``--release`` and the figures of runs 040 and 045). The first run of the grade's top was ended by the kernel's OOM
killer, with release 1.2's top's sign-off and three flat timing sessions beside it; it was started again alone
beside that one top's sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ps)
     - Power (mW)
     - Goals
   * - ``rast_top_mend`` (1.45 GHz)
     - SIGNOFF PASS, 30 checks
     - +4.1, +4.0 (release 1.2: +4.1, +4.0)
     - 286.66 (release 1.2: 286.66)
     - 0 cells added, removed, moved or resized; 4 nets rerouted (at most 8)
   * - ``rast_top_1g50_mend`` (1.50 GHz)
     - SIGNOFF PASS, 30 checks
     - +9.4, +5.5 (release 1.3: +9.4, +5.5)
     - 291.76 (release 1.3: 291.76)
     - as above
   * - ``rast_top_compact_mend``
     - SIGNOFF PASS, 30 checks
     - +13.3, +8.3 (release 1.4: +13.3, +8.3)
     - 248.22 (release 1.4: 248.22)
     - as above; die 177,323 um^2 (at most 180,000)

The read gate's enable from the reset reads +30.3 ps at SS in sign-off on release 1.2's top (+19.8 ps in the
flow). ``frozen`` passed on each top against its start. The mutant check of each top passes with release
1.1's survivor 94 (``!access_write`` stuck at 1 in the read gate's enable), which no port shows. The figures were
written to ``runs/signoff.csv``; the ``record`` check of a run that writes them compares nothing, and no
``--release`` run of the three changed tops was made in this run.

Own checks
----------

``make mend-checks-all`` after the layouts, in the same build: every check passed (exit 0).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2's top, changed
     - The grade's top, changed
     - The derivative's top, changed
   * - ``mend-diff``
     - pass: only ``rtl/rast_regs.sv`` and ``tb/rast_tb.sv`` differ from each copy
     -
     -
   * - Router DRC count
     - 0
     - 0
     - 0
   * - Floorplan, with the spares in use
     - pass (``spare_1``'s three cells of release 1.2 and ``spare_2_and2_0``)
     - pass
     - pass
   * - Equivalence with the patched RTL (through the synthesized netlist, registers paired)
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT
   * - Scan shift, every chain
     - pass (45 chains)
     - pass
     - pass (``+macro_clock_off``)
   * - Four-state reset of the patched RTL
     - pass
     - pass
     - pass
   * - Flat timing: setup SS, hold FF
     - +8.5, +7.3 ps (as release 1.2)
     - +9.4, +0.2 ps (as release 1.3)
     - +10.2, +4.1 ps (as release 1.4)
   * - Insertion delay, skew at SS; SLVT top, slice
     - 567.1, 102.6 ps; 16.0%, 12.2%
     - 555.3, 81.6 ps; 23.0%, 11.7%
     - 587.0, 66.4 ps; 18.4%, 12.2%

``make depth-latency-proof`` (the coarse depth bound of the specification, not part of this change) passed after
the proof moved to ``checks/``.

CI
--

``.ci/run`` with an empty HOME in a clean clone of f50781b passed in 3,726 s (62.1 minutes). Its first 24 minutes
ran beside the derivative's top sign-off, so the time is not CI's alone. Its build folder held at most 21.3 GiB
(sampled once a minute). Release 1.2's 12 and the grade's 8 final files equalled their digests, and drop-in found 0
of 4 slice items and 0 of 8 top items different. The three changed tops' final DEFs and the 1.45 GHz top's netlist
that CI built equal this build's byte for byte. Release 1.5's own layout checks added about 12 minutes against CI
of b4065de (2,927 s, also beside other runs).

Not done
--------

- ``make signoff`` in a clean clone, and the sign-off of the three changed tops with ``--release``.
- Equivalence of release 1.2's unchanged final netlist against release 1.5's RTL, run as a check that fails on a bad
  input, ended INCONCLUSIVE (exit 2, unmatched registers in the paired job), as the paired job does for a fault
  (``tools/README.rst``); it fails, but does not name the difference.
- The slave's address fields are loaded during ``hresetn`` if the bus presents a transfer then, which AHB-Lite does
  not allow; release 1.5 does not guard against it (Release 1.5 change plan).
