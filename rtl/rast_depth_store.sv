module rast_depth_store
  import rast_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic depth_valid,
  output logic depth_ready,
  input  logic depth_view,
  input  logic [TILE_BITS-1:0] depth_tile_x,
  input  logic [TILE_BITS-1:0] depth_tile_y,
  input  logic [DEPTH_BITS-1:0] depth_max,
  input  logic depth_read_valid,
  input  logic [TILE_BITS-1:0] depth_read_tile_x,
  input  logic [TILE_BITS-1:0] depth_read_tile_y,
  output logic [DEPTH_BITS-1:0] depth_read_left,
  output logic [DEPTH_BITS-1:0] depth_read_right,
  output logic steal,
  input  logic clear_command,
  input  logic front_idle,
  output logic clear_request,
  output logic update_idle
);

  localparam int LANES = DEPTH_WORD_BITS / DEPTH_BITS;
  localparam int LANE_BITS = 4;
  localparam int BANK_BITS = 2;
  localparam int MACRO_BITS = 3;
  localparam int MACROS = VIEWS * DEPTH_BANKS;
  localparam logic [3:0] PATIENCE_LAST = 4'(DEPTH_UPDATE_PATIENCE - 1);

  typedef logic [LANES-1:0][DEPTH_BITS-1:0] word_t;

  logic accept;
  logic wait_clk;
  logic wait_valid;
  logic wait_valid_next;
  logic wait_view;
  logic [TILE_BITS-1:0] wait_tile_x;
  logic [TILE_BITS-1:0] wait_tile_y;
  logic [DEPTH_BITS-1:0] wait_max;
  logic [MACRO_BITS-1:0] wait_macro;
  logic [DEPTH_ADDR_BITS-1:0] wait_address;
  logic [LANE_BITS-1:0] wait_lane;
  logic wait_read;
  logic pend_valid;
  logic pend_merged;
  logic pend_reading;
  logic [MACRO_BITS-1:0] pend_macro;
  logic [MACROS-1:0] pend_select;
  logic [DEPTH_ADDR_BITS-1:0] pend_address;
  logic [LANE_BITS-1:0] pend_lane;
  logic [DEPTH_BITS-1:0] pend_max;
  word_t pend_word;
  logic pend_write;
  logic pend_free;
  logic same_word;
  logic forward;
  logic [BANK_BITS-1:0] read_bank;
  logic [DEPTH_ADDR_BITS-1:0] read_address;
  logic [DEPTH_BANKS-1:0] bank_busy;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [MACROS-1:0][DEPTH_ADDR_BITS-1:0] macro_address;
  word_t [MACROS-1:0] macro_read_data;
  word_t read_word;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_from_read;
  logic [DEPTH_BITS-1:0] lane_value;
  logic [VIEWS-1:0][DEPTH_BITS-1:0] lookup_result;
  logic lookup_valid;
  logic lookup_clk;
  logic blocked;
  logic expired;
  logic [3:0] patience;
  logic clear_pending;
  logic clear_pending_next;
  logic clear_running;
  logic clear_running_next;
  logic clear_start;
  logic clear_done;
  logic [1:0] clear_settle;

  // accept register
  assign accept = depth_valid && depth_ready;

  rast_clock_gate u_wait_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_view <= depth_view;
    wait_tile_x <= depth_tile_x;
    wait_tile_y <= depth_tile_y;
    wait_max <= depth_max;
  end

  assign wait_macro = {wait_view, wait_tile_y[1:0]};
  assign wait_address = {wait_tile_y[6:2], wait_tile_x[6:4]};
  assign wait_lane = wait_tile_x[3:0];

  // traversal has the banks first
  assign read_bank = depth_read_tile_y[1:0];
  assign read_address = {depth_read_tile_y[6:2], depth_read_tile_x[6:4]};

  always_comb
    for (int b = 0; b < DEPTH_BANKS; b++)
      bank_busy[b] = depth_read_valid && read_bank == BANK_BITS'(b);

  // update scheduling
  assign pend_reading = pend_valid && !pend_merged;
  assign same_word = wait_valid && pend_valid && wait_macro == pend_macro && wait_address == pend_address;
  assign pend_write = pend_valid && pend_merged && !bank_busy[pend_macro[BANK_BITS-1:0]];
  assign forward = same_word && pend_merged && !pend_write;
  assign pend_free = !pend_valid || (pend_write && pend_macro != wait_macro);
  assign wait_read = wait_valid && !same_word && pend_free && !bank_busy[wait_macro[BANK_BITS-1:0]];
  assign wait_valid_next = accept || (wait_valid && !wait_read && !forward);

  always_ff @(posedge clk)
    if (!rst_n)
      wait_valid <= 1'b0;
    else
      wait_valid <= wait_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_merged <= 1'b0;
    end else begin
      if (wait_read)
        pend_valid <= 1'b1;
      else if (pend_write)
        pend_valid <= 1'b0;
      pend_merged <= !wait_read && pend_valid;
    end
  end

  always_ff @(posedge clk)
    if (wait_read) begin
      pend_macro <= wait_macro;
      pend_select <= MACROS'(1) << wait_macro;
      pend_lane <= wait_lane;
      pend_max <= wait_max;
    end

  // the pending address doubles as the clear counter
  always_ff @(posedge clk)
    if (clear_start)
      pend_address <= '0;
    else if (clear_running)
      pend_address <= pend_address + 1'b1;
    else if (wait_read)
      pend_address <= wait_address;

  // merge register, one gate per lane
  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++)
      read_word = read_word | (macro_read_data[m] & {DEPTH_WORD_BITS{pend_select[m]}});
  end

  always_comb
    if (clear_start)
      lane_value = DEPTH_CLEAR_VALUE;
    else if (pend_reading)
      lane_value = pend_max;
    else
      lane_value = wait_max;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;
    logic [DEPTH_BITS-1:0] lane_word;

    assign lane_enable[l] = pend_reading || clear_start || (forward && wait_lane == LANE_BITS'(l));
    assign lane_from_read[l] = pend_reading && pend_lane != LANE_BITS'(l);

    rast_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_enable[l]),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk)
      lane_word <= lane_from_read[l] ? read_word[l] : lane_value;

    assign pend_word[l] = lane_word;
  end

  // macros
  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    for (genvar b = 0; b < DEPTH_BANKS; b++) begin : g_bank
      localparam int M = v * DEPTH_BANKS + b;

      assign macro_write[M] = clear_running || (pend_write && pend_macro == MACRO_BITS'(M));
      assign macro_enable[M] = bank_busy[b] || macro_write[M] || (wait_read && wait_macro == MACRO_BITS'(M));
      assign macro_address[M] = bank_busy[b] ? read_address : (macro_write[M] ? pend_address : wait_address);

      rast_sram_256x256 u_sram (
        .clk(clk),
        .chip_enable(macro_enable[M]),
        .write_enable(macro_write[M]),
        .address(macro_address[M]),
        .write_data(pend_word),
        .read_data(macro_read_data[M])
      );
    end
  end

  // traversal lanes, selects kept per view to halve their fan-out
  always_ff @(posedge clk)
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= depth_read_valid;

  rast_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  for (genvar v = 0; v < VIEWS; v++) begin : g_lookup
    logic [DEPTH_BANKS-1:0] lookup_bank;
    logic [LANE_BITS-1:0] lookup_lane;
    logic [DEPTH_BANKS-1:0][DEPTH_BITS-1:0] bank_lane;
    logic [DEPTH_BITS-1:0] lane;

    always_ff @(posedge clk) begin
      lookup_bank <= bank_busy;
      lookup_lane <= depth_read_tile_x[3:0];
    end

    always_comb begin
      lane = '0;
      for (int b = 0; b < DEPTH_BANKS; b++) begin
        bank_lane[b] = macro_read_data[v * DEPTH_BANKS + b][lookup_lane];
        lane = lane | (bank_lane[b] & {DEPTH_BITS{lookup_bank[b]}});
      end
    end

    always_ff @(posedge lookup_clk)
      lookup_result[v] <= lane;
  end

  assign depth_read_left = lookup_result[0];
  assign depth_read_right = lookup_result[1];

  // patience, a starved update holds the traversal for its read and its write
  assign blocked = pend_valid ? pend_merged && bank_busy[pend_macro[BANK_BITS-1:0]] : wait_valid && bank_busy[wait_macro[BANK_BITS-1:0]];
  assign expired = patience == PATIENCE_LAST;
  assign steal = expired && (blocked || wait_read);

  always_ff @(posedge clk)
    if (!rst_n || !blocked)
      patience <= '0;
    else if (!expired)
      patience <= patience + 1'b1;

  // clear sequence
  assign clear_start = clear_pending && clear_settle == 2'd3 && front_idle && !wait_valid && !pend_valid;
  assign clear_done = clear_running && pend_address == '1;
  assign clear_pending_next = !clear_start && (clear_pending || (clear_command && !clear_running));
  assign clear_running_next = clear_start || (clear_running && !clear_done);

  // front_idle is trusted only three cycles after the request rose, when a primitive taken with it is visible
  always_ff @(posedge clk)
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_running <= 1'b0;
      clear_settle <= '0;
      depth_ready <= 1'b0;
    end else begin
      clear_pending <= clear_pending_next;
      clear_running <= clear_running_next;
      if (!clear_pending)
        clear_settle <= '0;
      else if (clear_settle != 2'd3)
        clear_settle <= clear_settle + 1'b1;
      depth_ready <= !clear_pending_next && !clear_running_next && !wait_valid_next;
    end

  assign clear_request = clear_pending || clear_running;

  always_ff @(posedge clk)
    if (!rst_n)
      update_idle <= 1'b0;
    else
      update_idle <= !wait_valid_next && !wait_read && !(pend_valid && !pend_write);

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

  no_stale_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(wait_read && pend_valid && pend_macro == wait_macro && pend_address == wait_address));

  forward_target: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    forward |-> pend_merged && !pend_write && pend_macro == wait_macro && pend_address == wait_address);

  forward_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    pend_write && wait_valid && pend_macro == wait_macro |-> !wait_read && !forward);

  traversal_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !((wait_read && bank_busy[wait_macro[BANK_BITS-1:0]]) || (pend_write && bank_busy[pend_macro[BANK_BITS-1:0]])));

  no_read_in_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(clear_running && depth_read_valid));

  quiet_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    clear_running |-> !wait_valid && !pend_valid);
`endif

endmodule
