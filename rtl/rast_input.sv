module rast_input
  import rast_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic prim_valid,
  output logic prim_ready,
  input  logic [ID_BITS-1:0] prim_id,
  input  logic [DEPTH_BITS-1:0] prim_depth,
  input  logic [3*COORD_BITS-1:0] prim_left_x,
  input  logic [3*COORD_BITS-1:0] prim_right_x,
  input  logic [3*COORD_BITS-1:0] prim_y,
  input  logic clear_request,
  input  logic setup_free_next,
  input  logic take,
  output logic held_valid,
  output logic held_valid_next,
  output logic [ID_BITS-1:0] held_id,
  output logic [DEPTH_BITS-1:0] held_depth,
  output logic [1:0][3*COORD_BITS-1:0] held_x,
  output logic [3*COORD_BITS-1:0] held_y,
  output logic prim_accepted
);

  logic accept;
  logic held_clk;

  assign accept = prim_valid && prim_ready;
  assign held_valid_next = accept || (held_valid && !take);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_ready <= 1'b0;
      prim_accepted <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      prim_ready <= !clear_request && (!held_valid_next || setup_free_next);
      prim_accepted <= accept;
      held_valid <= held_valid_next;
    end
  end

  // primitive register
  rast_clock_gate u_held_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_id <= prim_id;
    held_depth <= prim_depth;
    held_x[0] <= prim_left_x;
    held_x[1] <= prim_right_x;
    held_y <= prim_y;
  end

  // accepted only into a register that empties in the same cycle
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

  held_register_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) accept |-> (!held_valid || take));
`endif

endmodule
