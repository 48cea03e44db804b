Release 1.2 change plan
=======================

Release 1.2 accepts byte reads at any offset and halfword reads at even offsets on the AHB slave, as word reads of the register that ``ahb_haddr[7:2]`` selects (Barmouth-RAST interface, AHB-Lite registers). The RTL change is one expression of ``rast_ahb_slave``, ``refused``, which now takes a transfer whose size is word at offset 0, or byte, or halfword at an even offset, where the two narrow sizes are reads. Everything after ``refused`` is unchanged.

This plan was written from the synthesized netlists and release 1.1's final netlist before the change's first layout run.

Cone
----

``make eco-cone`` compares release 1.1's synthesized top with the patched copy's, registers paired by name. Four points differ, and every one is a load of ``refused``:

.. list-table::
   :header-rows: 1

   * - Point
     - What it is
   * - ``u_back.u_ahb.u_address_gate.u_icg`` enable
     - ``accept_access``, the clock gate of the held address and write flag
   * - ``u_back.u_ahb.state[0]``, ``state[1]``
     - next state of the slave
   * - ``u_back.u_ahb.ahb_hresp``
     - the ERROR response

The equivalence tool names the net that drives all four in release 1.1's synthesized netlist, ``_019586_``, which has the same name in the final netlist. There it is an OR5 (``_062140_``) of five terms:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Term
   * - A
     - ``_019583_``
     - a write to an address other than CONTROL, or an address above PRIMITIVES (MAJ of ``ahb_haddr[4]``, ``ahb_hwrite`` and ``ahb_haddr[3] | ahb_haddr[2]``)
   * - B
     - ``_019585_``
     - OR4 ``_062139_`` of ``ahb_haddr[1]``, ``ahb_haddr[7:5]``
   * - C
     - ``_019584_``
     - OR3 ``_062138_`` of ``ahb_hsize[0]``, ``ahb_hsize[2]`` and ``!ahb_hsize[1]`` (inverter ``_061031_``), that is size not word
   * - D
     - ``net374``
     - ``ahb_haddr[0]``
   * - E
     - ``_013361_``
     - the synchronised core reset state

The size and offset terms are C, D and ``ahb_haddr[1]`` on OR4 pin A. The new rule refuses, apart from the address map:

* ``ahb_hsize[2] | ahb_hsize[1] & ahb_hsize[0] | ahb_hwrite & !ahb_hsize[1]`` (sizes 3 to 7, and narrow writes),
* ``ahb_haddr[0] & (ahb_hsize[1] | ahb_hsize[0])`` (odd halfword and word offsets),
* ``ahb_haddr[1] & ahb_hsize[1]`` (word offset 2).

For word transfers these reduce to release 1.1's terms, and for bytes and halfwords they give the table of the interface specification.

Spare cells
-----------

The slave's input buffers and the OR gates above sit at the west edge of the core, at x = 2.3 to 3.9 um and y = 71.5 to 74.3 um. Group ``spare_1`` stands at (9.1, 67.0) um, about 11 um away, and is the nearest group. Its AO32, OA21 and AND2 take the three terms:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Inputs
     - Output net
     - Load
   * - ``spare_1_ao32_0``
     - A1 ``net390`` (``ahb_hwrite``), A2 and A3 ``_018481_`` (``!ahb_hsize[1]``), B1 ``net385`` (``ahb_hsize[1]``), B2 ``net384`` (``ahb_hsize[0]``)
     - ``eco_refuse_size``
     - OR3 ``_062138_`` pins A and C, in place of ``net384`` and ``_018481_``
   * - ``spare_1_oa21_0``
     - A1 ``net385``, A2 ``net384``, B ``net374`` (``ahb_haddr[0]``)
     - ``eco_refuse_address0``
     - OR5 ``_062140_`` pin D, in place of ``net374``
   * - ``spare_1_and2_0``
     - A ``net375`` (``ahb_haddr[1]``), B ``net385``
     - ``eco_refuse_address1``
     - OR4 ``_062139_`` pin A, in place of ``net375``

The OR3 keeps ``ahb_hsize[2]`` on pin B and so gives the first term. Its output ``_019584_`` and every later net are untouched. The other twelve cells of ``spare_1`` stay on its tie net. ``eco/release_1.2.connections`` lists each connection with the net that the start database must hold, and the layout stage stops on any difference.

Nets whose connections change
-----------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Change
   * - ``net390`` (``ahb_hwrite``)
     - gains AO32 A1
   * - ``_018481_`` (``!ahb_hsize[1]``)
     - loses OR3 C, gains AO32 A2 and A3
   * - ``net385`` (``ahb_hsize[1]``)
     - gains AO32 B1, OA21 A1, AND2 B
   * - ``net384`` (``ahb_hsize[0]``)
     - loses OR3 A, gains AO32 B2, OA21 A2
   * - ``net374`` (``ahb_haddr[0]``)
     - loses OR5 D, gains OA21 B
   * - ``net375`` (``ahb_haddr[1]``)
     - loses OR4 A, gains AND2 A
   * - ``eco_refuse_size``, ``eco_refuse_address0``, ``eco_refuse_address1``
     - new
   * - ``spare_1_low``
     - loses the ten inputs of the three spares

That is ten nets, so the goal on ``nets_rerouted`` is at most 20.

Why this is the smallest change
-------------------------------

Each of the three terms needs a gate of its own, because no single cell of a group combines them and none of the existing gates computes any of them. Sharing the existing OR gates keeps the change off ``_019586_`` and its loads, which carry the path to the state register and the clock gate. Feeding the AO32's output to both free pins of the OR3 reuses that gate for ``ahb_hsize[2]``, so no OR2 is needed and no gate is left without a load. A design with fewer spares would need a three-input OR in a group, which the groups do not hold. Another group would put the cells 40 um or more from the slave.
