Run 042: layouts of the 1.50 GHz grade
======================================

Run 042 lays out both levels of the grade from release 1.2's RTL at 666.667 ps, judges each layout with sign-off's ``slack`` check (``--only slack``, its own output folder) and measures the flow against sign-off on the routed layouts. Each try changed what the paths, the drop-in check or the correlation of the try before pointed at. Slack is sign-off's unless the flow is named; the flow's figures are its stage report (both corners in one session, on the router's extraction).

Slice
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - SLVT
     - Result
   * - 042a
     - release 1.2's settings with the grade's constraints, synthesis at the grade's period
     - +10.1 / +8.5
     - +9.7 / +8.4
     - 12.3%
     - outline 97.956 x 74.52 um, since the floorplan sized the core from the cell area; sign-off ``goals`` failed (7,299.7 um2 against 7,247) and ``power`` refused a workload run at 0.69 ns
   * - 042d
     - release 1.2's core (``SLICE_CORE_SIZE``), design description at the grade's period
     - +10.0 / +7.1
     - +14.9 / +7.1
     - 11.7%
     - SIGNOFF PASS, 27 checks, 6.55 mW; the drop-in check passes

Synthesis at the grade's period mapped 11.6% of the cells to SLVT against release 1.2's 10.5%, and the register file read ports, 42 endpoints short by up to 12.2 ps when release 1.2's slice was timed at the grade's period, met without any other change. The slice's port budgets are the grade's (Barmouth-RAST flow, Speed grade budgets).

Top
---

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - SLVT, cells
     - Worst path at sign-off
   * - 042a
     - release 1.2's settings with the grade's constraints
     - +0.7 / +11.9
     - +8.3 / +0.8
     - 24.6%, 76,125
     - hold: ``prim_y[53]`` into ``u_front.u_input.held_y[53]``
   * - 042b
     - the ECO's port budgets with the reference pins of one-corner sessions on the routed top; the macros' setup margin added to the grade's 20 ps
     - +0.6 / +12.0
     - +8.1 / +3.9
     - 25.4%, 76,185
     - hold: a depth macro's ``wd_in[153]``
   * - 042c
     - every pin placed at the floorplan as release 1.2 has it; 8 ps more hold margin on the SRAM inputs
     - +6.8 / +12.0
     - not run
     - 26.5%, 77,131
     - built on 042a's slice, 0.54 um too tall
   * - 042d
     - 042d's slice; final parasitics from OpenROAD
     - -6.5 / +12.0
     - -4.2 / +5.8
     - 23.1%, 76,214
     - setup: ``held_y[3]`` into ``u_front.u_setup.u_box.digit_two[27]``
   * - 042e
     - a second skew buffer where one leaves a register short
     - -3.0 / +12.0
     - +9.4 / +5.5
     - 23.1%, 76,217
     - setup: see the release run

042a. With both corners loaded, the constraints choose one reference pin for the port budgets, the register whose arrival strays least from the mean at either corner, and the flow reads the SDC before its parasitics. Sign-off reads one corner a session after its parasitics. On ``prim_y[53]`` the flow's reference register (``u_front.u_setup.u_product.stored[691]``) arrived 11 ps later at FF than sign-off's (``u_front.u_setup_fifo.g_entry[0].value[336]``), so the flow read the input ports' hold 11 ps better, and the ECO left them at +0.8 ps. The ECO now times the ports with the reference pins that a fast and a slow session of the routed top choose, each after its extraction (``flow/common/port_reference.tcl``), and 042b's ports read +11.0 ps at sign-off.

042b. The worst hold moved to the depth macros' write data. On 042b's routed top the flow, one corner a session on the router's SPEF, read hold better than sign-off by up to 11.3 ps on SRAM inputs, 9.9 ps on scan hops, 4.9 ps in the strip and under 3.5 ps in every other class, over the 200 worst hold endpoints. The ECO's hold margin of 12 ps covers every class but the SRAMs, which get 8 ps more through the hold uncertainty of their clock pins in the ECO's session (``ECO_MACRO_HOLD_MARGIN``).

042c. The drop-in check found 23 of 1,222 top pins (scan ports) placed elsewhere than in release 1.2, since the pin placer follows the cells. Every signal pin is now placed at the floorplan from a list of release 1.2's pins (``flow/common/pin_list.py`` of run 040's LEF, ``flow/rast_top_1g50/pins_release_1.2.txt``), and the pin placer has none left to place. The check then also found the grade's slice 0.54 um taller than release 1.2's, so 042c was built on a wrong slice view and was not judged.

042d. With release 1.2's slice core and the final parasitics from OpenROAD, the one path that sign-off read short was the setup stage's ``u_box`` logic: 603 ps of SLVT cells from ``held_y[3]``, launched 60 ps after the capturing register under on-chip variation, with one skew buffer already in front of the capturing register. The flow read it at -23.5 ps before and -6.5 ps after that buffer, with 66.5 ps of launch slack and 17.9 ps of hold. The ECO now gives a second buffer where the first leaves a register short (``ECO_SKEW_ROUNDS = 2``), within the same bounds.

042e. Every ``u_box`` register is at +7.5 ps or better in the flow. Sign-off reads +9.4 ps of setup and +5.5 ps of hold.

Correlation
-----------

``make grade-correlation`` times sign-off's 50 worst setup endpoints at SS, its 50 worst hold endpoints at FF and the 10 worst of each class in the router, one corner a session, on the final database and the flow's final SPEF, with the parasitics read before the constraints as the grade's ECO reads its port budgets (session ``order`` of run 041). Differences are the flow's slack less sign-off's.

On the first routed top that has the grade's final flow (042d), every setup class read within 4 ps of sign-off (other -3.9 ps, strip -3.3 ps, the rest within 2.6 ps) and every hold class within 1 ps but the slice pins, which the router reads up to 28 ps worse than sign-off on two endpoints. On the final slice (042d), register file and ports read within 0.5 ps, the fine evaluators within 5.4 ps (one endpoint over 3 ps), and coverage and scan outputs 24.8 ps worse than sign-off. Those two differences are the router's timer (run 041): for an output delay with a reference pin it takes the reference register's early arrival in the setup check, where sign-off's takes the late one. They lie on the safe side and are carried as they are. The final layouts' tables are in the README and the release run's record.

What was not checked: the TT corner and the shift mode in the correlation, and the ECO's own view (it repairs on the router's extraction, with the margins above) against sign-off endpoint by endpoint beyond the 200 worst hold endpoints of 042b.
