Run 041: correlation of the flow's final timing with sign-off's, release 1.2
=============================================================================

Release 1.2's ECO top signs off at +4.1 ps of setup (``u_back.u_depth.update_idle`` from the port ``depth_valid``),
and the flow's own timing read the same path at +17.9 ps. Before the 1.50 GHz grade is laid out, this record finds
where the flow and sign-off part, endpoint by endpoint, on the slice and on the ECO top of release 1.2 (run 040).

The correlation tool
--------------------

``make correlation-slice`` and ``make correlation-top`` (``checks/correlation.mk``) take sign-off's run folder, the
level's final database and the flow's final SPEF. ``flow/common/correlate.py pick`` reads sign-off's
``timing/func/SS/sta.tsv`` and ``FF/sta.tsv`` and keeps the 50 worst setup endpoints at SS, the 50 worst hold
endpoints at FF, and the 10 worst of each class beside them (94 and 90 endpoints on the slice, 87 and 93 on the top).
``flow/common/correlate.tcl`` then times exactly those endpoints in the router through OpenROAD-flow-scripts, one
corner a session and four threads, twice: as the flow times them (final database, func SDC with
``::clock_tree_built`` set and propagated clocks, the flow's Liberty for the corner, the slices and SRAMs by their
views on the top, the flow's SPEF) and in the same session with sign-off's SPEF of that corner. Each endpoint is timed
on the path from sign-off's startpoint, and the endpoint's own worst path is recorded beside it.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CORR_SLICE_ODB``, ``CORR_SLICE_SPEF``
     - ``$(BUILD)/slice/final/rast_slice.odb``, ``.spef``
   * - ``CORR_SLICE_SIGNOFF``, ``CORR_SLICE_SDC``
     - ``$(BUILD)/signoff/rast_slice``, ``constraints/rast_slice.func.sdc``
   * - ``CORR_TOP_ODB``, ``CORR_TOP_SPEF``
     - ``$(BUILD)/eco/final/rast_top.odb``, ``.spef``
   * - ``CORR_TOP_SIGNOFF``, ``CORR_TOP_SDC``, ``CORR_TOP_VIEWS``
     - ``$(BUILD)/signoff/rast_top_eco``, ``constraints/rast_top.func.sdc``, ``$(BUILD)/slice/views``
   * - ``CORR_SLICE_OUT``, ``CORR_TOP_OUT``
     - ``$(BUILD)/correlation/slice``, ``$(BUILD)/correlation/top``
   * - ``CORR_COUNT``, ``CORR_PER_CLASS``
     - 50, 10
   * - ``CORR_FIXES``
     - empty; any of ``order cuts liberty merge replica`` adds a session of the flow with one change

The output folder holds ``endpoints.tsv`` (one row an endpoint and session) and ``summary.txt`` (the tables below).
Every number is in ps and is a share of the flow's slack less sign-off's, so a positive number means the flow reads
better than sign-off. The parts add up to the difference:

- launch and capture: the flow's mean clock arrival (midway between early and late) at the startpoint's clock pin, or
  at the reference pin of an input's delay, and at the endpoint's clock pin, against sign-off's ``sink`` rows, or its
  ``reference`` row for a port delay. A macro's clock pin has no sink row and takes the second session's arrival.
- cells and nets: the data path's cell and wire delays, the flow's session against the one with sign-off's SPEF.
- remainder: the rest, that is derates on the clock paths, pessimism removal, setup or hold time and any difference
  of the timer or the Liberty. Its largest parts are listed under each table.

Classes on the top: strip (``broadcast_*``, ``north_*``, ``south_*``, ``staged_*``, ``release_*``, ``row_*``,
``u_back.g_queue[*]``, ``u_back.row_*``), SRAM (a fakeram pin at either end), slice pins (a ``u_slice_*`` pin),
ports, scan (an SI or SE endpoint or a scan port, taken first), other. On the slice: register file (``u_prf*``), fine
evaluators (``*.u_eval_*``), coverage (``cov_*``), ports, scan, other. In the tables, worst is the difference of the
largest size, each part column is its largest value, and the last column counts endpoints more than 3 ps apart.

The tool stops with exit 1 on a missing input, a line of ``sta.tsv`` that does not parse and an endpoint that a
session cannot find or time. Seen on bad inputs (slice, with a broken slack line put in, a slack row for an endpoint
that does not exist, and a database that does not exist):

::

    correlation: .../bad/parse/timing/func/SS/sta.tsv:4: cannot read 'slack	max	setup	0	not-a-number	x/D	y'
    missing endpoint max u_pipe_left.no_such_register/D
    Error: correlate.tcl, 211 1 endpoints of sign-off not found or not timed
    make: *** No rule to make target '.../bad/none.odb', needed by '.../facts_flow_SS.tsv'.  Stop.

A full run of both levels with all five extra sessions takes under a minute.

Results as the flow times
-------------------------

Slice, setup at SS:

===============  ====  =====  =====  ======  =======  =====  ====  =========  =====
Class            Ends  Worst  Mean   Launch  Capture  Cells  Nets  Remainder  >3 ps
===============  ====  =====  =====  ======  =======  =====  ====  =========  =====
register file    10    -2.2   -2.0   -1.6    0.9      -1.4   0.0   -0.1       0
fine evaluators  10    -4.4   -3.5   -1.1    1.3      -4.9   0.1   -0.5       8
coverage         10    -28.6  -27.4  -1.4    1.6      -3.8   0.6   -25.3      10
ports            44    -3.4   -2.2   -1.6    1.0      -2.2   0.4   -0.5       5
scan             10    -26.9  -10.5  -1.6    1.6      -2.2   1.2   -25.3      4
other            10    -6.4   -4.1   -1.0    0.8      -6.0   0.3   -0.7       9
===============  ====  =====  =====  ======  =======  =====  ====  =========  =====

Slice, hold at FF:

===============  ====  =====  =====  ======  =======  =====  ====  =========  =====
Class            Ends  Worst  Mean   Launch  Capture  Cells  Nets  Remainder  >3 ps
===============  ====  =====  =====  ======  =======  =====  ====  =========  =====
register file    10    -0.5   -0.1   0.1     -0.5     1.1    0.3   -0.7       0
fine evaluators  10    -2.3   -0.1   0.6     -0.4     0.6    -0.1  -2.9       0
coverage         10    1.6    0.8    0.3     -0.4     1.4    0.0   0.1        0
ports            11    -3.1   -2.5   0.1     -0.1     0.4    0.0   -3.4       1
scan             39    0.5    0.2    0.5     -0.5     0.5    0.0   -0.1       0
other            10    1.3    0.7    0.2     -0.2     1.1    0.0   0.1        0
===============  ====  =====  =====  ======  =======  =====  ====  =========  =====

ECO top, setup at SS:

==========  ====  =====  =====  ======  =======  =====  ====  =========  =====
Class       Ends  Worst  Mean   Launch  Capture  Cells  Nets  Remainder  >3 ps
==========  ====  =====  =====  ======  =======  =====  ====  =========  =====
strip       10    23.3   14.4   10.5    -3.5     7.8    11.5  -3.3       10
SRAM        10    35.9   8.0    9.6     -9.7     -9.8   41.1  0.3        6
slice pins  10    21.4   8.7    9.0     -1.7     -16.4  13.4  1.4        7
ports       21    13.8   3.9    11.0    -9.7     -4.0   3.4   4.0        16
scan        10    24.1   12.4   11.0    -3.6     -4.8   8.4   4.4        10
other       26    -9.1   -5.5   8.9     -7.9     -6.6   1.6   -4.2       21
==========  ====  =====  =====  ======  =======  =====  ====  =========  =====

ECO top, hold at FF:

==========  ====  =====  =====  ======  =======  =====  ====  =========  =====
Class       Ends  Worst  Mean   Launch  Capture  Cells  Nets  Remainder  >3 ps
==========  ====  =====  =====  ======  =======  =====  ====  =========  =====
strip       10    6.2    4.5    -9.2    10.1     3.6    2.9   0.8        9
SRAM        43    10.7   6.0    -9.4    11.3     4.5    1.6   1.4        42
slice pins  10    -4.1   -2.6   -9.1    5.3      1.8    -1.7  -0.7       2
ports       10    -4.5   -0.9   -13.4   8.8      1.4    0.7   -5.0       3
scan        10    7.6    3.2    -8.3    10.0     2.4    2.1   1.5        4
other       10    3.4    2.2    -7.8    8.4      1.5    0.0   0.2        1
==========  ====  =====  =====  ======  =======  =====  ====  =========  =====

Pessimism removal and setup or hold time differ by less than 1 ps everywhere. The top's worst setup endpoint
reproduces the known gap: +17.89 ps in the flow against +4.07 ps at sign-off, a difference of 13.82 ps, of which
11.0 ps is the launch at the reference pin of ``depth_valid``'s input delay. Seven endpoints of the top have a worst
path in the flow that starts elsewhere than sign-off's and reads more than 0.5 ps worse; none of the slice's.

Causes
------

**Extraction.** The flow's SPEF and sign-off's come from the same database with the same cut resistances, but from
different extractors (the router's in the flow, OpenROAD's in sign-off). Summed over common nets:

============================  ==================  ==================
Level                         Capacitance (pF)    Resistance (kohm)
============================  ==================  ==================
slice, flow / sign-off        30.89 / 27.90       9,164 / 9,345
ECO top, flow / sign-off      272.67 / 255.31     46,634 / 47,159
============================  ==================  ==================

Sign-off's extractor also keeps a long straight run as one resistor. On the SRAM read net ``_016371_`` (``rd_out[28]``
of ``g_view[1].g_bank[3]`` to ``_086960_/C1``) the flow has 109 resistors of about 50 ohm, sign-off 17, one of them
4,590 ohm, for nearly equal totals (5,226 and 5,238 ohm, 31.7 and 30.4 fF). The timer reads that wire at 99.8 ps with
the flow's SPEF and 141.3 ps with sign-off's. On the top this gives the flow faster long nets (nets up to +41 ps on
SRAM reads, +13 ps into the slice pins), a clock tree that arrives 6.8 ps earlier on average (1.4 to 10.5 ps) at every
sink of the chosen endpoints, and slower cells where the flow's extra capacitance loads them (down to -16 ps). The
slice has no long nets and shows only the capacitance, 2 to 6 ps against the flow. With sign-off's SPEF in the flow's
own session the clock arrivals agree with sign-off's sink rows within 0.1 ps on both levels.

**Reference pins of the port delays.** The SDC counts port budgets from the register nearest the mean clock arrival
(``at_mean_arrival``). The flow's sessions read the SDC before the parasitics and choose that register without them
(``u_back.g_queue[3].u_right.read_pointer[0]`` at SS), while sign-off reads its SPEF first
(``u_back.g_queue[1].u_left.hold_data[60]``), 11 ps later. That is most of the 13.8 ps of ``update_idle``.

**Port delays with a reference pin in the router's timer.** With sign-off's SPEF and sign-off's order of reading, the
router's timer still reads the slice's outputs (``cov_*`` and ``scan_out*``) 24.7 ps worse than sign-off, and the
slice's inputs 3 ps worse in hold. For an output's setup check it takes the reference register's early clock arrival,
where OpenSTA takes the late one (``cov_left_id[12]``, same reference pin and SPEF: 40.2 ps in the router, 69.6 ps in
OpenROAD on sign-off's database). The flow is pessimistic there, which is safe but costs the slice's output paths
about 25 ps of budget.

**Leads refuted.** The final databases carry cut resistances (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3
ohm; V9 0, which no signal uses), written by the platform's ``setRC.tcl`` through ``set_layer_rc -via``. A fresh
extraction of the final database with sign-off's values gives the flow's SPEF again, and the same tables to 0.1 ps.
Note that ``setRC.tcl`` sourced before any Liberty is read stores its kohm values as ohm (V1 then reads 0.0172), and
such an extraction had 44% of the resistance. Sign-off's altered SEQ Liberty drops ``when : "(ENA) + (!ENA * SE)"``
from ten ICG arcs a file. Put in place of the kit's files, it changed no endpoint here, and every endpoint of
sign-off's was timed in the flow's sessions, so no register behind a clock gate was left untimed. Every session here
has one corner, and neither SDC creates a generated clock, so the mixing of corners that sign-off avoids was not in
play.

Fixes tested
------------

Each is a session of the flow with one change, in the output folder only (``CORR_FIXES``).

``order``: the SPEF read before the SDC and again after it, as sign-off reads them. The reference pin then follows the
extracted tree. Setup at SS on the top:

==========  =============  =============  ===============  ===============  ==========  ==========
Class       Worst before   Worst after    Launch before    Launch after     >3 before   >3 after
==========  =============  =============  ===============  ===============  ==========  ==========
ports       13.8           8.1            11.0             4.4              16          5
scan        24.1           18.4           11.0             4.4              10          9
==========  =============  =============  ===============  ===============  ==========  ==========

Hold of the top's ports moved from a launch of -13.4 to -6.5 ps, and the slice's setup ports from 5 endpoints over
3 ps to none. The rest of the launch (4.4 ps) is the extraction's earlier clock. The flow setting that removes it:
in every timing session of the flow (``report_timing.tcl``, ``hold_record.tcl``, ``write_views.tcl`` and the repair
hooks that read the SDC on extracted parasitics), read the SPEF or extract before reading the SDC with
``::clock_tree_built`` set, and read the SPEF again after it.

``replica``: sign-off's SPEF in sign-off's order, which leaves only the timer, the Liberty and the mode. This is the
test of the extraction fix, that is, taking the flow's final SPEF from the same extraction as sign-off's (OpenROAD's
``extract_parasitics`` with the rules and cut resistances above). Every part but the remainder falls to 0.1 ps:

==========  ===================  ===================  ======================  ======================
Class       Top setup, before    Top setup, replica   Top hold, before        Top hold, replica
==========  ===================  ===================  ======================  ======================
strip       23.3                 -3.8                 6.2                     -0.1
SRAM        35.9                 -0.2                 10.7                    1.0
slice pins  21.4                 0.2                  -4.1                    0.0
ports       13.8                 -4.0                 -4.5                    -5.0
scan        24.1                 -0.2                 7.6                     0.0
other       -9.1                 -4.2                 3.4                     0.0
==========  ===================  ===================  ======================  ======================

On the slice the replica leaves coverage and scan outputs at -24.8 ps (the timer's reading of output delays), ports
in hold at -3.0 ps and fine evaluators in hold at -2.3 ps; every other class is within 1 ps.

``cuts`` (sign-off's cut resistances before a fresh extraction) and ``liberty`` (sign-off's altered Liberty) gave the
flow's tables again. ``merge`` (the router's extraction with ``-max_res 300``) cut ``_016371_`` to 20 resistors but
moved no part by more than 0.3 ps, so the wire model is not the router's resistor size.

What remains and what was not checked
-------------------------------------

With the order and the extraction as sign-off's, the top is within 5 ps of sign-off on every endpoint checked, and
the largest rest is the ports class (-4.0 setup, -5.0 hold) and ``u_front.u_setup.u_box.u[108]`` (-4.2) in other.
The router also ties between registers equally near the mean differently (``hold_data[61]`` against sign-off's
``hold_data[60]``). The slice keeps the router's pessimism on output delays, 24.7 ps, until the timer's reading of a
reference pin is matched. A setting for that belongs to the router and was not tried here. Not checked: the TT
corner, the shift mode, recovery and gating checks beyond those among the worst 50, endpoints outside the chosen
ones, release 1.1's top (``build/signoff/rast_top``), and whether the flow's repairs close to the same slack once
the order and the extraction are changed. The fresh extractions ran on copies in memory, and the build's files were
only read.
