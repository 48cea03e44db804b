Run 020: useful skew in the top ECO
===================================

Run 019 passed the top's whole sign-off (setup +4.2 ps at SS), but the flow's own extraction read -3.0 ps and the own flat timing -1.8 ps, both at one endpoint, ``u_front.u_setup.u_box.u[13]``. Run 020 took the top from synthesis to GDS again with ``make top-final`` at 8 threads. Every stage up to the routed database repeated run 019's figures, and only the ECO changed.

Cause
-----

The ECO's repair sized nothing more on that path after its first pass. Every cell on it was already SLVT, and the logic is kept as synthesized. The capture register's clock came early, as the flow's report at SS shows:

::

   504.2  504.2   clock network delay (propagated)      launch, u_front.u_input.held_x[29]
   451.0 1140.6   clock network delay (propagated)      capture, u_front.u_setup.u_box.u[13]
          -3.0   slack (VIOLATED)

The paths that ``u[13]`` launches kept 49.9 ps of setup slack (to ``u_setup.u_product.stored[19]``), and the paths that it captures kept 16.7 ps of hold at FF (the scan input from ``u[8]``).

Fix
---

After the ECO's last repair, ``flow/rast_top/eco.tcl`` gives each register whose data pin is still under ``ECO_SKEW_BELOW`` (5 ps) of setup slack one ``BUFx2_ASAP7_75t_L`` in front of its clock pin, placed at the register, where the paths that it launches keep ``ECO_SKEW_KEEP`` (30 ps) of setup slack and the paths that it captures ``ECO_SKEW_HOLD`` (15 ps) of hold slack. The buffer is kept from later repairs, its net is marked as a clock net, and setup and hold are repaired once more before the detailed placement and routing of the touched nets.

.. list-table:: ECO log of run 020
   :header-rows: 1

   * - Register
     - Setup before (ps)
     - Launched setup (ps)
     - Captured hold (ps)
     - Setup after (ps)
     - Hold after (ps)
   * - ``u_front.u_alloc.g_ring[0].free``
     - +2.5
     - 36.6
     - 15.5
     - +18.8
     - 20.6
   * - ``u_front.u_setup.u_box.u[13]``
     - -3.1
     - 50.6
     - 16.5
     - +13.8
     - 18.4

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
   * - Flow, final setup WNS at SS (ps)
     - -3.0
     - +6.9
   * - Flow, final hold WNS at FF (ps)
     - +7.2
     - +7.2
   * - Own flat timing, setup func SS (ps)
     - -1.8
     - +7.1
   * - Own flat timing, hold func and shift FF (ps)
     - +4.9
     - +6.0
   * - Flat insertion delay, skew at SS (ps)
     - 554.7, 93.8
     - 554.7, 93.5
   * - Cells, SLVT share of the top
     - 86,631, 20.0%
     - 86,849, 20.0%
   * - Detailed router violations
     - 0
     - 0
   * - Sign-off setup at SS, hold at FF (ps)
     - +4.2, +7.2
     - +10.6, +7.2

The flat figures of run 019 in this table come from the flat check with the case analysis applied before the SDC (``build/checks/flat019b``), whose shift hold on run 019 had read -15.4 ps before that change (``runs/flat_timing_checks.rst``). The equivalence check proves run 020's final netlist equal to the RTL through the synthesized netlist (10 s and 5 s), and the scan shift check passes all 45 chains of it.

The whole sign-off of run 020 passes (``runs/signoff/rast_top.txt``): 29 checks, with setup +10.6 ps at SS against +4.2 ps on run 019, and hold +7.2 ps at FF as before.
