Barmouth-RAST interface
=======================

The block has one core clock domain (``clk``) and one AHB-Lite domain (``hclk``). Primitives and depth updates enter over valid/ready interfaces, coverage leaves over sixteen valid-only interfaces, and software controls the block through five AHB-Lite registers. The arithmetic that decides coverage is given in the specification (Barmouth-RAST specification, Arithmetic, Tile box and traversal order, Tile test).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.45 GHz.
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 800 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, synchronous to ``hclk``.
   * - ``prim_valid``
     - in
     - 1
     - ``clk``
     - A primitive is offered.
   * - ``prim_ready``
     - out
     - 1
     - ``clk``
     - The block takes the primitive in this cycle if ``prim_valid`` is 1. Driven by a register.
   * - ``prim_id``
     - in
     - 16
     - ``clk``
     - Primitive ID, returned with its coverage.
   * - ``prim_depth``
     - in
     - 16
     - ``clk``
     - Minimum depth of the primitive, unsigned normalised.
   * - ``prim_left_x``, ``prim_right_x``
     - in
     - 54
     - ``clk``
     - x of vertices 0, 1 and 2 in the left and right view, signed 14.4, vertex 0 in bits [17:0].
   * - ``prim_y``
     - in
     - 54
     - ``clk``
     - y of vertices 0, 1 and 2, shared by both views, signed 14.4, vertex 0 in bits [17:0].
   * - ``depth_valid``
     - in
     - 1
     - ``clk``
     - A coarse depth update is offered.
   * - ``depth_ready``
     - out
     - 1
     - ``clk``
     - The block takes the update in this cycle if ``depth_valid`` is 1. Driven by a register.
   * - ``depth_view``
     - in
     - 1
     - ``clk``
     - 0 for the left eye, 1 for the right eye.
   * - ``depth_tile_x``, ``depth_tile_y``
     - in
     - 7 each
     - ``clk``
     - Tile of the update.
   * - ``depth_max``
     - in
     - 16
     - ``clk``
     - New maximum depth of the tile.
   * - ``covK_left_*``, ``covK_right_*``
     - out
     - see below
     - ``clk``
     - Coverage of slice K (0 to 7) for the left and right view.
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs.
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 0 in functional mode.
   * - ``scan_in[44:0]``, ``scan_out[44:0]``
     - in, out
     - 45
     -
     - Scan chains. Bit 4K + C is chain C of slice K, bits 32 to 43 are the top's core-clock chains, bit 44 is the top's ``hclk`` chain.

Each coverage interface (``covK_V_`` with V ``left`` or ``right``) has these signals, all driven by registers in the slice:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``valid``
     - 1
     - One 4x4 group with at least one covered sample.
   * - ``mask``
     - 16
     - Bit 4r + c is the pixel at column c, row r of the group.
   * - ``tile_x``, ``tile_y``
     - 7 each
     - Tile of the group.
   * - ``group``
     - 4
     - Group 4r + c covers pixel columns 4c to 4c + 3 and rows 4r to 4r + 3 of the tile.
   * - ``id``
     - 16
     - The primitive's ``prim_id``.

Primitive input
---------------

A primitive is taken in every cycle in which ``prim_valid`` and ``prim_ready`` are both 1. The offered fields must stay stable while ``prim_valid`` is 1 and ``prim_ready`` is 0. ``prim_ready`` is 0 during core reset, during a coarse depth clear and while the setup FIFO is full.

Coverage output
---------------

Coverage has no ready signal: the integrator must take one group per cycle on every interface. Groups with an empty mask are not sent. Each interface carries the coverage of the tiles of its slice and view, in primitive order, and within a primitive in traversal order (tile rows top to bottom, each row left to right) and then in group order 0 to 15. Interfaces are not ordered against each other.

A primitive produces coverage in view V exactly for the groups of tiles in which some sample is covered (Barmouth-RAST specification, Arithmetic) and the tile passes coarse depth (``prim_depth`` not greater than the stored maximum of that tile of eye V).

Coarse depth updates
--------------------

An update is taken in every cycle in which ``depth_valid`` and ``depth_ready`` are both 1. It sets the stored maximum of tile (``depth_tile_x``, ``depth_tile_y``) of eye ``depth_view`` to ``depth_max``, which may be lower or higher than the old value. ``depth_ready`` is 0 during core reset, during a clear, and while the update path is full.

Where requests meet on one resource the outcome is:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two updates of one tile
     - Applied in the order taken. The later value remains.
   * - Two updates of different tiles in one 256-bit word
     - Both are applied. The second is merged into the first's pending word.
   * - An update and a traversal read of the same tile
     - The order is free. The read returns the maximum before or after the update, never another value. Tests must accept either.
   * - An update and a clear
     - Updates taken before the clear starts are applied before the clear writes. No update is taken during the clear. After the clear every maximum is 0xFFFF.
   * - A clear and primitives
     - Primitives taken before the clear starts are fully tested against the old maxima before the clear writes. No primitive is taken during the clear.
   * - A queue write and a queue read of one macro
     - The read goes first. The write waits in the queue's write buffer. Neither is lost.
   * - A register file write and a read of one entry
     - Never at the same time: an entry is rewritten only after every tile that uses it has been evaluated.

After core reset, coarse depth is cleared before ``prim_ready`` and ``depth_ready`` first rise. To start a new frame, software waits until STATUS.IDLE is 1 and every depth update of the finished frame has been taken, and then writes CONTROL.CLEAR. A clear written earlier can be followed by late updates of the old frame, which would then reject visible tiles of the new one.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[7:0]`` when ``ahb_hsel`` is 1. Every register is 32 bits wide and is held in the core domain. An access is carried to the core by a four-phase request and acknowledge handshake, during which ``ahb_hreadyout`` is 0 for at most 7 ``hclk`` cycles at the rated clocks, and 8 when the access ends with ERROR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - W
     - 0
     - Bit 0 CLEAR: writing 1 starts a coarse depth clear. Ignored while a clear waits or runs. Bit 1 COUNTERS: writing 1 sets GROUPS_LEFT, GROUPS_RIGHT and PRIMITIVES to zero. Bits 31:2 are ignored. Reads return 0.
   * - 0x04
     - STATUS
     - R
     - 0x2
     - Bit 0 IDLE: nothing is in the block from the input register to the last coverage, no depth update is waiting or in flight, and no coarse depth clear is waiting or running. Bit 1 CLEARING: a coarse depth clear is waiting or running. Bits 31:2 read 0.
   * - 0x08
     - GROUPS_LEFT
     - R
     - 0
     - Number of 4x4 groups evaluated in the left view (16 per tile read from a queue), modulo 2^32.
   * - 0x0C
     - GROUPS_RIGHT
     - R
     - 0
     - The same for the right view.
   * - 0x10
     - PRIMITIVES
     - R
     - 0
     - Number of primitives taken at ``prim_*``, modulo 2^32.

Reads may be word, halfword or byte transfers, and writes must be word transfers. A byte or halfword read is taken as a word read of the register that ``ahb_haddr[7:2]`` selects. The slave returns the whole register on ``ahb_hrdata[31:0]``, each byte on its own lane (little-endian, byte 0 on bits 7:0), and the master takes the lanes that it asked for. Two narrow reads of one counter are two accesses to the core, so they may see different counts. Software that needs a consistent 32-bit count must read it with one word read.

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``ahb_hsize``
     - ``ahb_haddr[1:0]``
     - Response
   * - Read, byte
     - 0
     - any
     - As a word read of the register
   * - Read, halfword
     - 1
     - 0 or 2
     - As a word read of the register
   * - Read, halfword
     - 1
     - 1 or 3
     - ERROR
   * - Read or write, word
     - 2
     - 0
     - The access
   * - Read or write, word
     - 2
     - 1 to 3
     - ERROR
   * - Write, byte or halfword
     - 0 or 1
     - any
     - ERROR
   * - Any
     - 3 to 7
     - any
     - ERROR

The slave also responds with the two-cycle ERROR response, whatever the size, to:

* an address not in the table,
* a write to a read-only register,
* any access while the core is in reset, as seen through the synchronised copy of the core's reset state.

A transfer refused with ERROR has no effect.

These are the rules of release 1.2. Releases 1.0 and 1.1 refuse every transfer whose ``ahb_hsize`` is not word (2) with the ERROR response, byte and halfword reads among them, and take word transfers by the same rules.

IDLE and BUSY transfers, and transfers with ``ahb_hsel`` 0, get a zero-wait OKAY response and have no effect. A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken.

Resets
------

The minimum reset lengths and the effect of each reset alone are given in the specification (Barmouth-RAST specification, Clocks, resets and modes). From the sixth rising ``clk`` edge after ``rst_n`` falls, and while it stays low, no coverage ``valid`` is 1, and ``prim_ready`` and ``depth_ready`` are 0. An AHB access that is waiting for the core when the core is reset completes with ERROR, unless the slave has already seen the core's acknowledge, in which case it completes with OKAY and, for a read, the value that the register held when the core acknowledged it. Releases 1.0 to 1.4 can return the register's value in reset instead, or a word that the register never held. After ``hresetn`` alone, the first access to a core register waits until the core has dropped the acknowledge of any earlier request, and then completes normally.
