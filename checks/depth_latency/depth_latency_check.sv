module depth_latency_check
  import rast_pkg::*;
#(
  parameter int LIMIT = 26,
  parameter int REACH = 0
) (
  input  logic clk,
  input  logic depth_valid,
  input  logic depth_view,
  input  logic [TILE_BITS-1:0] depth_tile_x,
  input  logic [TILE_BITS-1:0] depth_tile_y,
  input  logic [DEPTH_BITS-1:0] depth_max,
  input  logic traversal_wants,
  input  logic [TILE_BITS-1:0] next_read_tile_x,
  input  logic [TILE_BITS-1:0] next_read_tile_y,
  input  logic clear_command,
  input  logic front_idle,
  input  logic pick
);

  logic rst_n = 1'b0;
  logic depth_ready;
  logic steal;
  logic clear_request;
  logic update_idle;
  logic [DEPTH_BITS-1:0] depth_read_left;
  logic [DEPTH_BITS-1:0] depth_read_right;

  clock_toggle u_toggle (.clk(clk));

  // one reset cycle, then running
  always_ff @(posedge clk)
    rst_n <= 1'b1;

  // traversal, free except that a steal in cycle t empties cycle t + 2
  logic traversal_hold = 1'b0;
  logic depth_read_valid = 1'b0;
  logic [TILE_BITS-1:0] depth_read_tile_x;
  logic [TILE_BITS-1:0] depth_read_tile_y;

  always_ff @(posedge clk)
    if (!rst_n) begin
      traversal_hold <= 1'b0;
      depth_read_valid <= 1'b0;
    end else begin
      traversal_hold <= steal;
      depth_read_valid <= traversal_wants && !traversal_hold;
    end

  always_ff @(posedge clk) begin
    depth_read_tile_x <= next_read_tile_x;
    depth_read_tile_y <= next_read_tile_y;
  end

  rast_depth_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .depth_valid(depth_valid),
    .depth_ready(depth_ready),
    .depth_view(depth_view),
    .depth_tile_x(depth_tile_x),
    .depth_tile_y(depth_tile_y),
    .depth_max(depth_max),
    .depth_read_valid(depth_read_valid),
    .depth_read_tile_x(depth_read_tile_x),
    .depth_read_tile_y(depth_read_tile_y),
    .depth_read_left(depth_read_left),
    .depth_read_right(depth_read_right),
    .steal(steal),
    .clear_command(clear_command),
    .front_idle(front_idle),
    .clear_request(clear_request),
    .update_idle(update_idle)
  );

  // one chosen update, followed through the wait and pending registers
  logic accept;
  logic armed = 1'b1;
  logic in_wait = 1'b0;
  logic in_pend = 1'b0;
  logic written = 1'b0;
  logic [5:0] age = '0;
  logic [2:0] tracked_macro;
  logic [7:0] tracked_address;

  assign accept = depth_valid && depth_ready;

  always_ff @(posedge clk)
    if (rst_n) begin
      if (armed && pick && accept) begin
        armed <= 1'b0;
        in_wait <= 1'b1;
        age <= 6'd1;
        tracked_macro <= {depth_view, depth_tile_y[1:0]};
        tracked_address <= {depth_tile_y[6:2], depth_tile_x[6:4]};
      end else if ((in_wait || in_pend) && age != '1) begin
        age <= age + 1'b1;
      end
      if (in_wait && (dut.wait_read || dut.forward)) begin
        in_wait <= 1'b0;
        in_pend <= 1'b1;
      end
      if (in_pend && dut.pend_write) begin
        in_pend <= 1'b0;
        written <= 1'b1;
      end
    end

  // steal runs and the gaps between them
  logic [3:0] steal_run = '0;
  logic [3:0] steal_gap = '1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      steal_run <= '0;
      steal_gap <= '1;
    end else if (steal) begin
      steal_run <= steal_run + (steal_run != '1);
      steal_gap <= '0;
    end else begin
      steal_run <= '0;
      steal_gap <= steal_gap + (steal_gap != '1);
    end

  // properties, all on register state
  always_comb begin
    if (in_wait || in_pend)
      latency_bound: assert (age <= 6'(LIMIT));

    if (in_wait)
      wait_holds_it: assert (dut.wait_valid && dut.wait_macro == tracked_macro && dut.wait_address == tracked_address);

    if (in_pend)
      pend_holds_it: assert (dut.pend_valid && dut.pend_macro == tracked_macro && dut.pend_address == tracked_address);

    if (rst_n && steal)
      steal_at_most_three: assert (steal_run < 4'd3);

    if (rst_n && steal && steal_run == '0)
      steal_gap_at_least_seven: assert (steal_gap >= 4'd7);

    if (rst_n)
      traversal_first: assert (!((dut.wait_read && dut.bank_busy[dut.wait_macro[1:0]])
                                 || (dut.pend_write && dut.bank_busy[dut.pend_macro[1:0]])));

    latency_reached: cover (in_pend && dut.pend_write && age == 6'(LIMIT));

    steal_three: cover (rst_n && steal && steal_run == 4'd2);
  end

  // the covers again as failing assertions, for a witness from the unbounded engine
  if (REACH == 1) begin : g_reach_latency
    always_comb
      latency_witness: assert (!(in_pend && dut.pend_write && age == 6'(LIMIT)));
  end

  if (REACH == 2) begin : g_reach_steal
    always_comb
      steal_three_witness: assert (!(rst_n && steal && steal_run == 4'd2));
  end

endmodule
