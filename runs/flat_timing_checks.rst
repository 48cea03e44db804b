Flat timing of the top
======================

The flat timing check times ``rast_top`` with each of the eight ``u_slice_N`` instances linked to the slice's own netlist and annotated with the slice's own SPEF (``read_spef -path u_slice_N``), so the slice's Liberty view is never used. ``checks/run_flat_timing.sh`` starts one ``sta`` per mode and corner on ``checks/flat_timing.tcl`` (func and shift at SS and FF, and func at TT, three at a time with 4 threads and a time-out of 2400 s each) and prints one ``pass`` or ``FAIL`` line per check. ``make flat-timing`` runs it into ``build/checks/flat``, and ``make signoff`` runs it after the other own checks. Each ``sta`` holds about 4.7 GB and takes 4 to 6 minutes, so a run takes 8 to 10 minutes.

The SDCs are read with ``SIGNOFF_MODE`` set and ``clock_tree_built`` at 1, so scan_en is held low in func and the port budgets count from the mean clock arrival at the registers. Clocks are then propagated.

.. list-table:: Checks and their limits
   :header-rows: 1

   * - Check
     - Limit
     - Variable
   * - Setup WNS at SS, func and shift
     - at least 0 ps
     - ``FLAT_TIMING_SETUP_MARGIN``
   * - Hold WNS at FF, func and shift
     - at least 0 ps
     - ``FLAT_TIMING_HOLD_MARGIN``
   * - Latest clock arrival from the clk port at a flip-flop or SRAM clock pin, SS
     - 650 ps
     - ``FLAT_TIMING_LATENCY_LIMIT``
   * - Latest minus earliest of those arrivals, SS
     - 120 ps
     - ``FLAT_TIMING_SKEW_LIMIT``
   * - SLVT share of the standard cells of each level, fill, taps and decaps aside
     - 28 %
     - ``FLAT_TIMING_SLVT_LIMIT``
   * - Clock pin slew at SS
     - the SDC's ``set_max_transition`` on a clock
     -

Arrivals are the late ones, with the SDC's derates in. Setup at FF and hold at SS are printed as figures only. Since run 035 a fifth ``sta`` times the functional mode at TT, and the functional run at each corner prints the clock arrival from ``clk`` (earliest, mean and latest over every flop and SRAM clock pin, slice flops included) and from ``hclk`` as a figure line; the limits on insertion and skew apply at SS only. With the fifth run the check took 454 and 465 s on the layout of run 033 (in ``build/checks/flat_dev``). In its first run the shift run at SS no longer wrote the clock figures that the slew line needs, and the check failed with ``shift_SS: no clock_transition_limit figure``; the clock figures are now written in every run at SS and in every functional run. The clock pin slew is checked only where an SDC sets a limit on a clock. Neither SDC does today, so that line reads ``not applicable``.

A result is voided, and its check fails, where a register clock pin has no rising clock, where a driver is partially annotated, or where an unannotated driver has loads. Spare outputs (CON, SN, tie cells) drive no load and are left unannotated by the extractor, 793 of them in the flat design. A missing input, a crash, a time-out or a missing figure fails every check that needs it. Without the top SPEF the script runs only with ``FLAT_TIMING_DEVELOPMENT=1``. It then marks every line as not valid and exits with 3 even when every check passes.

Clock gates in shift mode
-------------------------

With scan_en held at 1, sta takes the rising CLK to GCLK arc of the kit's ``ICGx1`` as disabled. The arc has no condition, and the conditional falling arc beside it is true, so every flip-flop behind a gate loses its rising clock. On the clock tree netlist, 11,142 top flip-flops had no clock arrival in shift mode. The script now sets ``set_logic_dc`` on every gate's SE pin that the case analysis holds at 1 (409 gates, 153 top and 32 in each slice). scan_en has no input delay in either SDC, so nothing else changes. The SDC's ``at_mean_arrival`` ran before this at first, so in shift mode the mean clock arrival for the port budgets was taken without the gated flip-flops: 10 of the ``hclk`` registers, at 15.5 ps at FF, against 47.3 ps at the AHB address registers. On run 019 that read -15.4 ps of hold at the AHB inputs in shift at FF, where sign-off passes. The script now applies the SDC's ``set_case_analysis`` lines first, makes the held gates don't-care, and reads the SDC after that, and it stops where a gate is held only once the SDC is read. On run 019 hold in shift at FF then reads +4.9 ps (``build/checks/flat019b``). A shift SDC whose case analysis on scan_en is written as ``eval set_case_analysis ...``, which the first pass does not apply, fails both shift runs with that error.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Name
     - Files
     - SHA-256 (first 12)
   * - final
     - copies of ``build/top/final/rast_top.v`` and ``.spef``
     - ``53c3fc651b27``, ``884a5c547885``
   * - slice
     - copies of ``build/slice/final/rast_slice.v`` and ``.spef``, in every run
     - ``b39114bf0aa7``, ``1afd039cbab6``
   * - renamed
     - the final top netlist and SPEF with the 43 clock nets below renamed ``NAME_net``, made for this record only
     - ``d03bd7bac8ea``, ``1e23aa45f938``
   * - development
     - copy of ``build/top/rast_top.cts.v`` from an earlier layout, no top SPEF
     - ``2d545d191363``

Results
-------

The final top layout failed every timing check as not valid. The SPEF reader lost 12,431 nodes (``Warning 1652: ... pin clk_return_1:14 not found``) on the 43 clock spine nets that carry the name of their driving buffer (``clk_root``, ``clk_trunk_N``, ``clk_center``, ``clk_quarter_N``, ``clk_column_N``, ``clk_north_N``, ``clk_south_N`` and their ``_gated`` and ``_sram`` branches, ``clk_return_N``, ``clk_west_*``). sta looks an internal node such as ``clk_column_0:5`` up as a pin of the instance ``clk_column_0`` first, and fails there. These drivers are left partially annotated, and the clock arrives 195 ps early at the latest pin. The flow now renames such nets in ``flow/rast_top/cts_post.tcl`` (commit 107279d), which this layout predates. With the same rename made on a copy, the parasitics are complete and the figures agree with the layout's own report (568.2 ps at the same pin).

.. list-table:: Flat timing, final and renamed inputs
   :header-rows: 1

   * - Figure
     - final
     - renamed
   * - Setup func SS, WNS / TNS (ps)
     - 6.4 / 0.0
     - 11.7 / 0.0
   * - Hold func FF, WNS / TNS (ps)
     - 7.2 / 0.0
     - -1.6 / -11.1
   * - Setup shift SS, WNS / TNS (ps)
     - 3489.4 / 0.0
     - 3469.3 / 0.0
   * - Hold shift FF, WNS / TNS (ps)
     - -9.9 / -43.0
     - -9.9 / -43.0
   * - Hold func SS, hold shift SS (ps)
     - 17.0, -5.3
     - 17.0, -5.3
   * - Setup func FF, setup shift FF (ps)
     - 156.4, 3622.8
     - 141.5, 3592.5
   * - Clock arrival max / mean / min (ps)
     - 373.4 / 313.1 / 187.2
     - 568.1 / 504.1 / 438.2
   * - Clock skew (ps)
     - 186.2
     - 129.9
   * - Partially annotated drivers, SPEF warnings
     - 43, 12,431
     - 0, 0
   * - Verdict
     - 6 failed, all as not valid
     - 3 failed

Both columns cover 66,318 clock pins (14,246 top, 52,048 slice, 24 SRAM). The SLVT share was 25.3 % of the top (21,551 of 85,348 standard cells) and 12.7 % of the slice (29,272 of 230,952 over the eight instances), and both passed. The largest clock pin slew at SS was 62.7 ps, at ``u_back.g_queue[7].u_right.u_sram.u_macro/clk``.

On the renamed inputs, three checks failed on their figures::

    FAIL hold func FF: WNS -1.6 ps, TNS -11.1 ps (WNS at least 0 ps)
    FAIL hold shift FF: WNS -9.9 ps, TNS -43.0 ps (WNS at least 0 ps)
    pass clock insertion delay at SS: max 568.1 ps at u_front.u_setup.u_product.depth[6]$_DFF_P_/CLK, mean 504.1, min 438.2 over 66318 clock pins (14246 top, 52048 slice, 24 SRAM) (max at most 650 ps)
    FAIL clock skew at SS: 129.9 ps, from u_back.g_queue[3].u_right.u_sram.u_macro/clk to u_front.u_setup.u_product.depth[6]$_DFF_P_/CLK (at most 120 ps)

The worst hold paths start at input ports. At FF func they come from ``depth_max``, ``depth_tile_x`` and ``prim_y`` (``depth_max[1]`` to ``u_back.u_depth.wait_max[1]`` at -1.6 ps), and at FF shift from the AHB inputs (``ahb_hwrite`` to ``u_back.u_ahb.access_write`` at -9.9 ps). Their budgets count from the register that the SDC's mean-arrival procedure picks near the mean arrival. In the flat design that mean includes the slice flip-flops and the SRAMs, which the layout's own timing, with the slice as a Liberty view, does not see. The skew is set by the SRAMs, which are clocked earliest (438.2 to 493.6 ps). Over the flip-flops alone the spread is 106.8 ps (top 461.3 to 568.1 ps, slices 486.2 to 522.6 ps).

Failure on bad inputs
---------------------

Each check was run once against a bad input, all on the renamed inputs but the last two. The tightened run set ``FLAT_TIMING_SETUP_MARGIN=20``, ``FLAT_TIMING_LATENCY_LIMIT=500`` and ``FLAT_TIMING_SLVT_LIMIT=20``, and used a copy of the func SDC with ``set_max_transition -clock_path 40 [get_clocks clk]`` added (``f8917a2af1f7``). It exited with 1::

    FAIL setup func SS: WNS 11.7 ps, TNS 0.0 ps (WNS at least 20 ps)
    pass setup shift SS: WNS 3469.3 ps, TNS 0.0 ps (WNS at least 20 ps)
    FAIL clock insertion delay at SS: max 568.1 ps at u_front.u_setup.u_product.depth[6]$_DFF_P_/CLK, mean 504.1, min 438.2 over 66318 clock pins (14246 top, 52048 slice, 24 SRAM) (max at most 500 ps)
    FAIL SLVT share of the top: 25.3% (21551 of 85348 standard cells, at most 20%)
    pass SLVT share of the slice: 12.7% (29272 of 230952 standard cells, at most 20%)
    FAIL clock pin slew func SS: 62.7 ps at u_back.g_queue[7].u_right.u_sram.u_macro/clk (at most 40 ps, from the SDC)
    flat timing: 7 failed (557 s)

The hold and skew checks failed at their own limits in the renamed run above. The final inputs show the voiding of a result on incomplete parasitics. With ``FLAT_TIMING_TOP_SPEF`` naming a file that does not exist, no ``sta`` was started and all ten checks failed at once with ``missing input``, exit 1.

The development run on the clock tree netlist, without a top SPEF and with ``FLAT_TIMING_DEVELOPMENT=1``, ended every line with ``[development: no top SPEF, not valid]`` and exited with 1 on three failures. With the top wires untimed it read setup func SS 11.7 ps, hold func FF -26.5 ps, a latest clock arrival of 322.8 ps and a skew of 139.0 ps, none of which stands for the layout.

Not checked
-----------

The final inputs were timed with the spine broken and the renamed ones with a hand-made rename, so no run of the check has passed on a layout as the flow writes it. The layout after commit 107279d must be run again. TT was not run. The flat port budgets differ from the layout's because the mean-arrival procedure counts the slice flip-flops and SRAMs in the mean, where the layout and sign-off see the slice as one macro.

Runs on the routed top
----------------------

After commit 107279d the flow writes the clock nets under names of their own, and the check ran on the final layouts of runs 012, 017 and 019 as the flow wrote them, with two processes in parallel. Every driver with loads was annotated, with no SPEF warning.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 017
     - Run 019
     - Run 019, case analysis first
     - Run 020
   * - Setup func SS (ps)
     - +11.7
     - +11.7
     - -1.8, FAIL
     - -1.8, FAIL
     - +7.1
   * - Hold func FF (ps)
     - -3.4, FAIL
     - +7.2
     - +4.9
     - +4.9
     - +6.0
   * - Hold shift FF (ps)
     - -9.8, FAIL
     - -15.4, FAIL
     - -15.4, FAIL
     - +4.9
     - +6.0
   * - Latest clock arrival, SS (ps)
     - 573.8
     - 555.0
     - 554.7
     - 554.7
     - 554.7
   * - Skew, SS (ps)
     - 140.0, FAIL
     - 87.8
     - 93.8
     - 93.8
     - 93.5
   * - SLVT share, top and slice
     - 24.0%, 12.7%
     - 17.9%, 12.7%
     - 20.0%, 12.7%
     - 20.0%, 12.7%
     - 19.9%, 12.7%

The skew of run 012 came from the SRAMs, clocked 40 ps ahead of the registers' target on the tree's estimates; runs 013 on advance them by 10 ps (see the run records). The hold misses in shift were at the AHB inputs (``ahb_hwrite`` to ``u_back.u_ahb.access_write``), where sign-off, which times the slice by its Liberty view, passes hold by 7.2 ps. They were first put down to the slice flip-flops in the flat mean, but no slice flip-flop is clocked by ``hclk``, and the cause was the clock gates, as below. The setup miss of run 019 is one endpoint, which sign-off reads with +4.2 ps.

The shift hold misses came from the reference register that the SDC picked while the held clock gates still blocked their registers (see Clock gates in shift mode). With the case analysis applied first, run 019 passes hold in shift by 4.9 ps (``build/checks/flat019b``). Run 020 gives the setup endpoint of run 019 one clock buffer of useful skew in the ECO (``020_top_useful_skew.rst``), and every check passes on it (``build/checks/flat020``, 627 s):

::

    pass setup func SS: WNS 7.1 ps, TNS 0.0 ps (WNS at least 0 ps)
    pass hold func FF: WNS 6.0 ps, TNS 0.0 ps (WNS at least 0 ps)
    pass setup shift SS: WNS 3477.7 ps, TNS 0.0 ps (WNS at least 0 ps)
    pass hold shift FF: WNS 6.0 ps, TNS 0.0 ps (WNS at least 0 ps)
    pass clock insertion delay at SS: max 554.7 ps at u_back.g_queue[2].u_left.buffer_tail[56]$_DFF_P_/CLK, mean 508.9, min 461.2 over 66318 clock pins (14246 top, 52048 slice, 24 SRAM) (max at most 650 ps)
    pass clock skew at SS: 93.5 ps, from u_back.u_depth.g_view[1].g_bank[0].u_sram.u_macro/clk to u_back.g_queue[2].u_left.buffer_tail[56]$_DFF_P_/CLK (at most 120 ps)
    pass SLVT share of the top: 19.9% (17371 of 87207 standard cells, at most 28%)
    pass SLVT share of the slice: 12.7% (29272 of 230952 standard cells, at most 28%)
    flat timing: all passed (627 s)

The compact derivative
----------------------

The derivative's flat timing reads the half-width queue macro's Liberty (``FLAT_TIMING_QUEUE_MACRO=fakeram_256x64``) and requires the number of SRAM clock pins that its plan has (``FLAT_TIMING_SRAMS=40``), since the gated macros reach the clock only through their gates. On run 046c's final top (``make compact-flat-timing``) every check passes, with 40 SRAM clock pins among 66,334. Given 24 as the planned number on the same layout, the insertion and skew items fail and the run exits with 1 (1,244 s)::

    FAIL clock insertion delay at SS: 40 SRAM clock pins found, 24 planned
    FAIL clock skew at SS: 40 SRAM clock pins found, 24 planned
    flat timing: 2 failed (1244 s)
