module rast_fine_pipe
  import rast_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 tile_valid,
  input  logic [QUEUE_ENTRY_BITS-1:0]          tile_entry,
  input  view_coef_t [PRF_ENTRIES-1:0]         entry_coef,
  input  logic [PRF_ENTRIES-1:0][ID_BITS-1:0]  entry_id,
  output logic                                 cov_valid,
  output logic [15:0]                          cov_mask,
  output logic [TILE_BITS-1:0]                 cov_tile_x,
  output logic [TILE_BITS-1:0]                 cov_tile_y,
  output logic [3:0]                           cov_group,
  output logic [ID_BITS-1:0]                   cov_id
);

  queue_entry_t                   tile;
  logic [2:0][TILE_EDGE_BITS-1:0] edge_value;
  logic [TILE_BITS-1:0]           tile_x;
  logic [TILE_BITS-1:0]           tile_y;
  logic                           entry_valid;
  logic                           read_valid;
  logic                           busy;
  logic [3:0]                     group;
  logic                           last_group;
  logic                           advance;
  logic                           row_end;
  logic [ID_BITS-1:0]             id;
  logic [15:0]                    mask;
  logic                           info_clk;
  logic [TILE_BITS-1:0]           info_tile_x;
  logic [TILE_BITS-1:0]           info_tile_y;
  logic [ID_BITS-1:0]             info_id;
  logic                           cov_clk;

  assign tile = queue_entry_t'(tile_entry);

  // tile input register
  // a load enable rather than a clock gate, so that no port logic runs ahead of
  // the gate's early clock
  always_ff @(posedge clk) begin
    if (tile_valid) begin
      edge_value <= tile.edge_value;
      tile_x <= tile.tile_x;
      tile_y <= tile.tile_y;
    end
  end

  // pipe control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      read_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      entry_valid <= tile_valid;
      read_valid <= entry_valid;
      busy <= read_valid || (busy && !last_group);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      group <= 4'd0;
    end else if (busy) begin
      group <= group + 4'd1;
    end
  end

  assign last_group = group == 4'd15;
  assign advance = busy && !last_group;
  assign row_end = group[1:0] == 2'd3;

  // evaluators, kept apart so that each keeps its own read port
  (* keep_hierarchy *)
  rast_fine_eval #(
    .HALF (0)
  ) u_eval_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .tile_valid (tile_valid),
    .tile_index (tile.prf_index),
    .entry_coef (entry_coef),
    .entry_id   (entry_id),
    .read       (entry_valid),
    .start      (read_valid),
    .advance    (advance),
    .row_end    (row_end),
    .edge_value (edge_value),
    .id         (id),
    .mask       (mask[7:0])
  );

  (* keep_hierarchy *)
  rast_fine_eval #(
    .HALF (1)
  ) u_eval_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .tile_valid (tile_valid),
    .tile_index (tile.prf_index),
    .entry_coef (entry_coef),
    .entry_id   (entry_id),
    .read       (entry_valid),
    .start      (read_valid),
    .advance    (advance),
    .row_end    (row_end),
    .edge_value (edge_value),
    .id         (),
    .mask       (mask[15:8])
  );

  // tile fields for the coverage register
  rast_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_tile_x <= tile_x;
    info_tile_y <= tile_y;
    info_id <= id;
  end

  // coverage register
  // the fields load in every busy cycle and valid marks the non-empty groups,
  // which keeps the pixel signs off the clock gate's enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_valid <= 1'b0;
    end else begin
      cov_valid <= busy && mask != 16'd0;
    end
  end

  rast_clock_gate u_cov_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (cov_clk)
  );

  always_ff @(posedge cov_clk) begin
    cov_mask <= mask;
    cov_group <= group;
    cov_tile_x <= info_tile_x;
    cov_tile_y <= info_tile_y;
    cov_id <= info_id;
  end

  // the next tile comes 16 cycles after the previous one at the earliest, in
  // the cycle in which group 13 of that one is evaluated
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

  tile_spacing : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    tile_valid |-> !entry_valid && !read_valid && !(busy && group < 4'd13)
  );
`endif

endmodule
