Run 039: release 1.2, the metal-only change of release 1.1's top
==================================================================

Release 1.2 takes byte reads and halfword reads at even offsets on the AHB-Lite slave (Barmouth-RAST interface, AHB-Lite
registers). Release 1.1's RTL, scripts and database stay as they are: the change is the patch ``eco/release_1.2.patch``,
applied by ``make eco-source`` to a copy under ``build/eco/src``, and a layout stage that reconnects spare cells of
release 1.1's routed top and routes only the nets it touches. This record covers the work from the patch to the ECO top's
full sign-off run. The release run that follows it is run 040.

``signoff lock`` passed before the work began, with ``rtl/`` now in the lock, and no locked file changed.

Cone and plan
-------------

``make eco-cone`` compares release 1.1's synthesized top with the patched copy's, registers paired by name. The
equivalence tool found four points that differ and one net that can mend them all::

   diagnosis: points that differ, with registers paired by name or behaviour (4): u_back.u_ahb.u_address_gate.u_icg:input,
     u_back.u_ahb.state[0]$_SDFFE_PP0P_:data, u_back.u_ahb.state[1]$_SDFFE_PP0P_:data, u_back.u_ahb.ahb_hresp$_SDFFE_PP0P_:data
   diagnosis: suspect: _066319_ (AO221x1_ASAP7_75t_L) net _023800_, should be the golden's _019586_; a change here can mend all

``_019586_`` is ``refused`` in release 1.1's synthesized and final netlists, an OR5 whose size and offset terms are an
OR3 of the size bits, ``ahb_haddr[0]`` and ``ahb_haddr[1]`` on an OR4. The plan (Release 1.2 change plan), written
before the first layout run, puts the three new terms on the AO32, OA21 and AND2 of group ``spare_1``, 11 um from the
slave, through the existing OR gates. Ten nets change their connections, so the goal on ``nets_rerouted`` is 20.

Layout stage
------------

``make eco-layout`` reads release 1.1's final database, checks each of the 17 connections of
``eco/release_1.2.connections`` against it, makes them, destroys the wires of the ten touched nets, routes them with an
incremental global route and the detailed router, and runs the stock final report and GDS merge on the result. It takes
36 s. Three tries, each compared with release 1.1's final DEF net by net:

.. list-table::
   :header-rows: 1

   * - Try
     - Layers for the touched nets
     - Nets whose wires changed
     - Layers with changed shapes
     - Router DRC
   * - a
     - the flow's (M2 to M7)
     - the 10 planned
     - M1 to M6 and their vias (``net375`` went up to M6)
     - 0
   * - b
     - M2 to M4
     - the 10 planned and ``ahb_hrdata[15]``, whose M5 wire and V4 via moved
     - M1 to M5 and V1 to V4
     - 0
   * - c (kept)
     - M2 and M3
     - the 10 planned
     - M1, V1, M2, V2, M3
     - 0

The supply nets are unchanged in every try. ``ECO_SIGNAL_LAYERS = M2-M3`` in ``eco/eco.mk`` keeps try c.

The first sign-off run of the ECO top (``--only frozen,equiv,rtl,slack,routing,placement,structure,power,goals``)
failed ``frozen`` on every layer listed: the configuration then named M1, V1, M2, V2 and M3 as the layers that the
change needs, and sign-off judges the layers it lists as unchanged. ``layers`` now lists V3 to V9 and M4 to M9, and the
reason names the five layers that the change needs. With that list ``frozen`` passes all 19 items.

Checks seen to fail on a bad input
----------------------------------

* The floorplan check with the spares in use (``SPARES_IN_USE``): a copy of the connection list with
  ``spare_1_and2_0 B`` on ``net384`` instead of ``net385`` fails ``spares in use on the nets that the change lists ...,
  not: spare_1_and2_0/B``.
* The ECO equivalence (``make eco-equiv``) with release 1.1's final netlist in place of the ECO's: the RTL against the
  patched copy's synthesized netlist proves equal (7 s), and the synthesized netlist against release 1.1's final one
  ends with no answer, naming ``_062140_`` (OR5) net ``_019586_``, and fails.
* The endpoint comparison (``eco/path_compare.py``): a copy of the ECO's endpoint list with
  ``u_front.u_setup.u_box.u[108]`` at 23.0 ps instead of 25.1 ps fails ``25.1 -> 23.0 ps (-2.1)``. Its first form,
  which took the ten worst of each path group, also failed on the real change: the slave's own hclk endpoints are the
  changed cone and lost 78 ps there (360.1 to 282.2 ps at the address clock gate). It now takes the ten worst of the
  whole top, as the change asks, and the cone is judged by ``slack`` alone.
* The cone script (``tools/eco_cone.sh``) with release 1.1's synthesized top on both sides: the equivalence tool
  proves them equal (exit 0), and the script fails ``cone: FAIL, the equivalence tool ended with exit 0 and no
  difference``.
* The bench of the patch on the frozen slave fails three runs (``ahb``, ``workload``, ``fabric_reset``); the testbench
  notes (Barmouth-RAST testbench, Release 1.2) give the lines.

Full sign-off run of the ECO top
--------------------------------

``signoff run signoff/rast_top_eco.toml --record`` on commit 878729e's layout (the layout stage has not changed since)
gave ``SIGNOFF PASS rast_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record`` in 38 minutes, and
wrote the ECO top's rows of ``runs/signoff.csv``. The own checks passed on the same files: equivalence of the patched
RTL, the patched copy's synthesized netlist and the ECO's final netlist, scan shift through all 45 chains, the four-state
check of the patched RTL, the floorplan check with the three spares in use, the router's DRC (0) and flat timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 038)
     - ECO top (run 039)
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     -
     - 0, 0, 0, 0 (goal 0 each)
   * - ``nets_rerouted``
     -
     - 10 (goal at most 20)
   * - ``frozen``
     -
     - 19 of 19: ports, clock tree, base layers, pins, pin order, outline, and V3 to V9, M4 to M9 unchanged
   * - Power at SS on the workload
     - 287.09 mW (frozen bench)
     - 286.66 mW (patched bench, whose warm-up carries AHB reads; goal at most 287.45)
   * - Setup at SS / hold at FF, sign-off
     - +4.1 / +4.0 ps
     - +4.1 / +4.0 ps, the same paths
   * - Worst AHB input path at SS, sign-off
     - +362.0 ps, ``ahb_haddr[2]`` to the address clock gate
     - +292.2 ps, ``ahb_hsize[1]`` to the address clock gate
   * - Worst hclk hold at FF, sign-off
     - +13.3 ps (``access_register[1]`` to ``ahb_hrdata[18]``)
     - +13.4 ps, the same path
   * - Flat timing: setup at SS / hold at FF
     - +8.5 / +7.3 ps
     - +8.5 / +7.3 ps
   * - Insertion delay and skew at SS, flat
     - 567.1 ps, 102.6 ps
     - 567.1 ps, 102.6 ps
   * - Static IR drop at SS, top
     - 1.67% VDD, 1.41% VSS
     - 1.67% (``ir_drop_pct``)
   * - Pixel tests per cycle, workload
     - 255.9
     - 255.8 (the rate window now starts after the warm-up's reads)
   * - Mutants, general / control; coverage of lines / branches
     - as release 1.1
     - 30 of 30 / 19 of 20; 99.6% / 99.6%

Sign-off's five worst setup paths of each group at SS and hold paths at FF are the same paths with the same slack as in
release 1.1, except the slave's own hclk paths into the changed cone. The flow's extraction gives the same for the ten
worst endpoints of the whole top (``make eco-timing``)::

   worst setup SS clk: 19.9 -> 19.9 ps (cov4_left_id[12])
   worst setup SS hclk: 359.8 -> 281.8 ps (u_back.u_ahb.state[0]$_SDFFE_PP0P_/D)
   worst hold FF clk: 11.9 -> 11.9 ps (u_front.u_input.held_x[29]$_DFF_P_)
   worst hold FF hclk: 13.8 -> 13.9 ps (u_back.u_ahb.ahb_hrdata[18]$_DFF_P_)
   path compare: PASS, no path of the top's 10 worst loses more than 1.0 ps

The flow reads the top's worst clk path as +19.9 ps where sign-off reads +4.1 ps on another path
(``depth_valid`` into ``u_back.u_depth.update_idle``), as in release 1.1 (run 038). The change's own cone is judged
by sign-off's ``slack``, which keeps 292.2 ps on it.

Not checked
-----------

* The ECO's antenna check is not applicable, as for release 1.1: the kit has no antenna rules.
* DRC ran on the sign-off command's sampled windows (418 of 2,088). One of them (x = 2.2 to 23.0 um, y = 59.2 to
  70.2 um, read from its M2 shapes) covers the spare group and the lower part of the new wires; the slave's end of
  them, at y = 70 to 75 um, lies in no window. There only the router's own DRC count (0) judges the new wires.
* The new cone's timing rests on the SS, TT and FF Liberty views of the kit's cells; its hold at FF is longer than in
  release 1.1 by construction (one more gate on each size and offset input), and was not listed separately.
* The Liberty models of the ECO top differ from release 1.1's throughout their table indices; the arcs of the AHB pins
  were not compared one by one.
