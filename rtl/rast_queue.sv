module rast_queue
  import rast_pkg::*;
#(
  parameter logic [2:0] SLICE = 3'd0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tile_valid,
  input  logic tile_pass,
  input  logic [TILE_BITS-1:0] tile_x,
  input  logic [TILE_BITS-1:0] tile_y,
  input  logic [2:0][TILE_EDGE_BITS-1:0] tile_edge,
  input  logic [PRF_INDEX_BITS-1:0] tile_prf_index,
  input  logic tile_prim_end,
  output logic slice_valid,
  output logic [QUEUE_ENTRY_BITS-1:0] slice_entry,
  output logic release_valid,
  output logic [PRF_INDEX_BITS-1:0] release_index,
  output logic pressure,
  output logic idle
);

  localparam int TILE_DATA_BITS = QUEUE_USED_BITS - 1;
  localparam int SPARE_BITS = QUEUE_ENTRY_BITS - QUEUE_USED_BITS;
  localparam int ADDRESS_BITS = 8;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_LEVEL = POINTER_BITS'(QUEUE_DEPTH);
  localparam logic [POINTER_BITS-1:0] HOLD_LEVEL = POINTER_BITS'(QUEUE_DEPTH - 8);
  localparam logic [4:0] SPACING_START = 5'(GROUPS_PER_TILE + SLICE_COVERAGE_LATENCY);
  localparam logic [4:0] SPACING_READ = SPACING_START - 5'(GROUPS_PER_TILE - 2);
  localparam logic [4:0] RELEASE_START = 5'(PRF_RELEASE_DELAY - 1);

  logic arrive;
  logic prim_end;
  logic hold_valid;
  logic hold_last;
  logic hold_clk;
  logic [TILE_DATA_BITS-1:0] hold_data;
  logic push;
  logic push_last;
  logic push_possible;
  logic [TILE_DATA_BITS:0] push_entry;
  logic head_valid;
  logic tail_valid;
  logic head_kept;
  logic tail_kept;
  logic [TILE_DATA_BITS:0] buffer_head;
  logic [TILE_DATA_BITS:0] buffer_tail;
  logic head_enable;
  logic head_from_tail;
  logic tail_enable;
  logic head_clk;
  logic tail_clk;
  logic write;
  logic read;
  logic read_next;
  logic read_allowed;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] occupancy;
  logic [POINTER_BITS-1:0] occupancy_base;
  logic [POINTER_BITS-1:0] occupancy_up;
  logic buffer_blocked;
  logic [4:0] spacing;
  logic sram_enable;
  logic [ADDRESS_BITS-1:0] sram_address;
  logic [QUEUE_ENTRY_BITS-1:0] sram_write_data;
  queue_entry_t presented;
  logic presented_last;
  logic [PRF_INDEX_BITS-1:0] presented_index;
  logic release_capture;
  logic release_slot;
  logic [1:0][4:0] release_timer;
  logic [1:0][PRF_INDEX_BITS-1:0] release_slot_index;

  // tile intake
  assign arrive = tile_valid && tile_pass && slice_of_tile(tile_x, tile_y) == SLICE;
  assign prim_end = tile_valid && tile_prim_end;

  // holding register
  assign push = hold_valid && (hold_last || arrive || prim_end);
  assign push_last = hold_last || (prim_end && !arrive);
  assign push_entry = {push_last, hold_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
    end else if (arrive) begin
      hold_valid <= 1'b1;
      hold_last <= prim_end;
    end else if (push) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
    end
  end

  rast_clock_gate u_hold_gate (
    .clk(clk),
    .enable(arrive),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_data <= {tile_prf_index, tile_y, tile_x, tile_edge};

  // write buffer, the head feeds the macro
  // an entry loads whenever its slot may take a push, so that its gate does not wait for the slice decode; without a push the slot stays empty
  assign write = head_valid && !read;
  assign head_kept = tail_valid || (head_valid && !write);
  assign tail_kept = tail_valid && !write;
  assign push_possible = hold_valid && (hold_last || tile_valid);
  assign head_from_tail = tail_valid;
  assign head_enable = write || (!head_valid && push_possible);
  assign tail_enable = push_possible && (tail_valid ? write : head_valid && !write);

  always_ff @(posedge clk)
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_kept || push;
      tail_valid <= tail_kept || (push && head_kept);
    end

  rast_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  rast_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_enable),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk)
    buffer_head <= head_from_tail ? buffer_tail : push_entry;

  always_ff @(posedge tail_clk)
    buffer_tail <= push_entry;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (read)
        read_pointer <= read_pointer + 1'b1;
      occupancy <= arrive ? occupancy_up : occupancy_base;
    end
  end

  // occupancy counts the holding register and the buffer too, so the hold level leaves room for the tiles in flight
  assign occupancy_base = occupancy - POINTER_BITS'(read);
  assign occupancy_up = occupancy + POINTER_BITS'(!read);

  // back pressure
  assign buffer_blocked = read_next && (head_kept || (hold_valid && hold_last));

  // the tile bus arrives late, so its terms come last
  always_ff @(posedge clk)
    if (!rst_n)
      pressure <= 1'b0;
    else
      pressure <= occupancy_base >= HOLD_LEVEL || buffer_blocked || (arrive && (occupancy_base == HOLD_LEVEL - 1'b1 || (read_next && hold_valid))) || (prim_end && read_next && hold_valid);

  // reader
  assign read_allowed = spacing <= SPACING_READ && !read;
  assign read_next = read_allowed && (write_pointer != read_pointer || write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
      slice_valid <= 1'b0;
      spacing <= '0;
    end else begin
      read <= read_next;
      slice_valid <= read;
      if (read)
        spacing <= SPACING_START;
      else if (spacing != '0)
        spacing <= spacing - 1'b1;
    end
  end

  // macro, reads take the port first
  assign sram_enable = read || write;
  assign sram_address = read ? read_pointer[ADDRESS_BITS-1:0] : write_pointer[ADDRESS_BITS-1:0];
  assign sram_write_data = {{SPARE_BITS{1'b0}}, buffer_head};

  rast_sram_256x128 u_sram (
    .clk(clk),
    .chip_enable(sram_enable),
    .write_enable(write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(slice_entry)
  );

  // release after the flagged tile, two slots since tiles come every 16 cycles
  assign presented = slice_entry;
  assign presented_last = presented.last;
  assign presented_index = presented.prf_index;
  assign release_capture = slice_valid && presented_last;
  assign release_slot = release_timer[0] != '0;

  for (genvar i = 0; i < 2; i++) begin : g_release
    always_ff @(posedge clk)
      if (!rst_n)
        release_timer[i] <= '0;
      else if (release_capture && release_slot == 1'(i))
        release_timer[i] <= RELEASE_START;
      else if (release_timer[i] != '0)
        release_timer[i] <= release_timer[i] - 1'b1;

    always_ff @(posedge clk)
      if (release_capture && release_slot == 1'(i))
        release_slot_index[i] <= presented_index;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= release_timer[0] == 5'd1 || release_timer[1] == 5'd1;

  always_ff @(posedge clk)
    release_index <= release_timer[0] == 5'd1 ? release_slot_index[0] : release_slot_index[1];

  // idle, the spacing count covers the fine pipe and its coverage latency
  always_ff @(posedge clk)
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= occupancy == '0 && !arrive && !read && !slice_valid && spacing == '0;

  // checks
`ifndef SYNTHESIS
  // no assertion judges the state before the first reset, which a random start can fill with anything.
  // checks start one edge after the first reset edge, because disable iff reads current values and
  // would otherwise judge, at that edge, the random state sampled before it
  logic reset_seen;
  logic reset_done;

  initial begin
    reset_seen = 1'b0;
    reset_done = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    reset_done <= reset_seen;
  end

  buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(push && tail_valid && !write));

  read_from_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(read && write_pointer == read_pointer));

  write_to_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(write && write_pointer - read_pointer == FULL_LEVEL));

  pointer_consistency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    occupancy == (write_pointer - read_pointer) + POINTER_BITS'(head_valid) + POINTER_BITS'(tail_valid) + POINTER_BITS'(hold_valid));

  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    occupancy <= FULL_LEVEL);

  release_after_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    release_valid |-> $past(release_capture, PRF_RELEASE_DELAY));
`endif

endmodule
