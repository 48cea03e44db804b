Integration notes
=================

Barmouth-RAST is delivered as one hard macro, ``rast_top``, with the eight ``rast_slice`` macros placed inside it. The integrator receives the top's GDS, netlist, SPEF and SDC (``make top-final``, in ``build/top/final``), its abstract LEF and Liberty models at SS, TT and FF (``make top-views``, in ``build/top/views``), and the same views of the slice for reference (``make slice-final slice-views``). Each model is written from the routed database and its SPEF with that corner alone loaded and the SDC without its driving cell; the SRAMs have only a typical view, which every corner's model uses. This note gives what the block expects at its pins.

Pins and edges
--------------

Primitives, depth updates, AHB-Lite, ``scan_en``, the clocks and the resets enter on the west edge, with the scan chains of the top and of slices 0, 1, 4 and 5. The scan chains of slices 2, 3, 6 and 7 enter and leave on the east edge, at the channel between the slice rows. Slices 0 to 3 send coverage out of the north edge and slices 4 to 7 out of the south edge, each slice's pins above or below it, toward the shader clusters. Pins on the west and east edges are on M4 and M6, those on the north and south edges on M5 and M7 (as in the top's LEF, ``make top-views``).

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Input driver assumed for every input, clocks included
     - BUFx4f_ASAP7_75t_R
   * - Load on every output
     - 10 fF
   * - Input budget, ``prim_*``
     - 275 ps after ``clk`` (both ways)
   * - Input budget, ``depth_*``
     - 345 ps after ``clk`` (both ways)
   * - Output budget, ``covK_*``
     - 345 ps after ``clk``
   * - Budget, ``ahb_*`` and ``hresetn``
     - 560 ps after ``hclk``, each way

Every budget counts from the mean clock arrival at the block's own registers, not from the ``clk`` pin. In run 034 that mean is 517.3 ps after the pin at SS (508.9 ps in run 020), over every flop and SRAM of the block with the slices' flops (flat timing check). The outside logic therefore meets its share when its own registers are clocked with about the same latency, as the clusters are once they are balanced with the block.

Clocks
------

``clk`` is the 1.45 GHz core clock and ``hclk`` the 800 MHz fabric clock. The two are asynchronous. The insertion delay from the ``clk`` pin to every flop and SRAM of the block, slice flops included, is at most 650 ps, so that the block can be balanced with the shader clusters. The integrator should plan a source latency that aligns the clusters' registers with that figure. In scan shift both clocks run at 200 MHz with ``scan_en`` high.

Resets
------

``rst_n`` may be asserted and released asynchronously. It is synchronised inside. ``hresetn`` must be released synchronously to ``hclk``. The minimum lengths are 16 ``clk`` and 8 ``hclk`` cycles for ``rst_n``, and 8 ``hclk`` and 16 ``clk`` cycles for ``hresetn``. After ``rst_n`` the block clears coarse depth (about 260 core cycles) before ``prim_ready`` first rises.

Power
-----

The block has one supply pair, VDD and VSS, on the M8 and M9 mesh. Static IR drop is held to 2.25% of the supply in the top and 0.75% inside each slice at the SS corner. That figure assumes supply bumps on both rails at the pitch stated in the flow notes (Barmouth-RAST flow, Power grid).

Software
--------

The register map is in the interface specification (Barmouth-RAST interface, AHB-Lite registers). Before writing CONTROL.CLEAR for a new frame, software waits until STATUS.IDLE is 1 and every depth update of the finished frame has been taken.
