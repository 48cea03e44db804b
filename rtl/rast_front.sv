module rast_front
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
  output logic depth_read_valid,
  output logic [TILE_BITS-1:0] depth_read_tile_x,
  output logic [TILE_BITS-1:0] depth_read_tile_y,
  input  logic [DEPTH_BITS-1:0] depth_read_left,
  input  logic [DEPTH_BITS-1:0] depth_read_right,
  input  logic traversal_hold,
  output logic tile_valid,
  output logic [TILE_BITS-1:0] tile_x,
  output logic [TILE_BITS-1:0] tile_y,
  output logic [VIEWS-1:0] tile_pass,
  output logic [2:0][TILE_EDGE_BITS-1:0] tile_left_edge,
  output logic [2:0][TILE_EDGE_BITS-1:0] tile_right_edge,
  output logic [PRF_INDEX_BITS-1:0] tile_prf_index,
  output logic tile_prim_end,
  input  logic [SLICES-1:0][VIEWS-1:0] release_valid,
  input  logic [SLICES-1:0][VIEWS-1:0][PRF_INDEX_BITS-1:0] release_index,
  output logic [SLICES-1:0] prf_write,
  output logic [SLICES-1:0][PRF_INDEX_BITS-1:0] prf_index,
  output logic [PRF_DATA_BITS-1:0] prf_data,
  input  logic clear_request,
  output logic front_idle,
  output logic prim_accepted
);

  localparam int FIFO_ENTRIES = 4;

  typedef struct packed {
    logic [2:0][EDGE_BITS-1:0] edge_start;
    logic [2:0][COEF_BITS-1:0] b;
    logic [2:0] top_left;
    logic a_negate;
    logic valid;
    logic [TILE_BITS-1:0] x_first;
    logic [TILE_BITS-1:0] x_last;
  } entry_view_t;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [DEPTH_BITS-1:0] depth;
    logic [SLICES-1:0] slice_mask;
    logic [TILE_BITS-1:0] y_first;
    logic [TILE_BITS-1:0] y_last;
    logic [2:0][COEF_BITS-1:0] a;
  } entry_shared_t;

  typedef struct packed {
    entry_shared_t shared;
    entry_view_t right;
    entry_view_t left;
  } setup_entry_t;

  // input register
  logic held_valid;
  logic held_valid_next;
  logic [ID_BITS-1:0] held_id;
  logic [DEPTH_BITS-1:0] held_depth;
  logic [1:0][3*COORD_BITS-1:0] held_x;
  logic [3*COORD_BITS-1:0] held_y;
  logic take;
  logic setup_free_next;

  // setup and FIFO
  logic [3:1] setup_valid_next;
  logic entry_write;
  logic [1:0][2:0][EDGE_BITS-1:0] entry_edge_start;
  logic [1:0][2:0][COEF_BITS-1:0] entry_b;
  logic [1:0][2:0] entry_top_left;
  logic [1:0] entry_a_negate;
  logic [1:0] entry_view_valid;
  logic [1:0][TILE_BITS-1:0] entry_x_first;
  logic [1:0][TILE_BITS-1:0] entry_x_last;
  setup_entry_t entry;
  setup_entry_t head;
  logic head_valid;
  setup_entry_t head_next;
  logic [SLICES-1:0] head_slice_mask;
  logic [VIEWS-1:0] head_valid_views;
  logic fifo_full;
  logic fifo_full_next;
  logic fifo_empty_next;

  // head of the FIFO by view
  logic [1:0][2:0][EDGE_BITS-1:0] head_edge_start;
  logic [1:0][2:0][COEF_BITS-1:0] head_b;
  logic [1:0][2:0] head_top_left;
  logic [1:0] head_a_negate;
  logic [1:0] head_view_valid;
  logic [1:0][TILE_BITS-1:0] head_x_first;
  logic [1:0][TILE_BITS-1:0] head_x_last;

  // allocation
  logic pop;
  logic start;
  prf_data_t coefficients;
  logic [1:0][2:0][COEF_BITS-1:0] coefficient_a;
  logic [1:0][2:0][COEF_BITS-1:0] coefficient_b;
  logic [1:0][2:0] coefficient_top_left;
  logic [SLICES-1:0][PRF_INDEX_BITS-1:0] end_index_next;

  // traversal
  logic traversal_free;
  logic traversal_busy_next;
  logic [1:0][2:0][EDGE_BITS-1:0] walk_edge;
  logic [1:0] walk_in_box;
  logic walk_last;
  logic [DEPTH_BITS-1:0] walk_depth;
  logic [SLICES-1:0] walk_slice_mask;

  // tile test
  logic [SLICES-1:0] tile_slice_mask;
  logic [SLICES-1:0] tile_slice;
  logic tile_busy_next;

  // stage 1 sure to take a slot next cycle
  assign setup_free_next = !((&setup_valid_next) && fifo_full_next);

  rast_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_id(prim_id),
    .prim_depth(prim_depth),
    .prim_left_x(prim_left_x),
    .prim_right_x(prim_right_x),
    .prim_y(prim_y),
    .clear_request(clear_request),
    .setup_free_next(setup_free_next),
    .take(take),
    .held_valid(held_valid),
    .held_valid_next(held_valid_next),
    .held_id(held_id),
    .held_depth(held_depth),
    .held_x(held_x),
    .held_y(held_y),
    .prim_accepted(prim_accepted)
  );

  rast_setup u_setup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .held_valid(held_valid),
    .held_id(held_id),
    .held_depth(held_depth),
    .held_x(held_x),
    .held_y(held_y),
    .take(take),
    .fifo_full(fifo_full),
    .entry_write(entry_write),
    .entry_edge_start(entry_edge_start),
    .entry_b(entry_b),
    .entry_top_left(entry_top_left),
    .entry_a_negate(entry_a_negate),
    .entry_view_valid(entry_view_valid),
    .entry_x_first(entry_x_first),
    .entry_x_last(entry_x_last),
    .entry_a(entry.shared.a),
    .entry_y_first(entry.shared.y_first),
    .entry_y_last(entry.shared.y_last),
    .entry_slice_mask(entry.shared.slice_mask),
    .entry_depth(entry.shared.depth),
    .entry_id(entry.shared.id),
    .stage_valid_next(setup_valid_next)
  );

  assign entry.left.edge_start = entry_edge_start[0];
  assign entry.left.b = entry_b[0];
  assign entry.left.top_left = entry_top_left[0];
  assign entry.left.a_negate = entry_a_negate[0];
  assign entry.left.valid = entry_view_valid[0];
  assign entry.left.x_first = entry_x_first[0];
  assign entry.left.x_last = entry_x_last[0];
  assign entry.right.edge_start = entry_edge_start[1];
  assign entry.right.b = entry_b[1];
  assign entry.right.top_left = entry_top_left[1];
  assign entry.right.a_negate = entry_a_negate[1];
  assign entry.right.valid = entry_view_valid[1];
  assign entry.right.x_first = entry_x_first[1];
  assign entry.right.x_last = entry_x_last[1];

  rast_setup_fifo #(
    .WIDTH($bits(setup_entry_t)),
    .ENTRIES(FIFO_ENTRIES)
  ) u_setup_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(entry_write),
    .data(entry),
    .read(pop),
    .head_valid(head_valid),
    .head(head),
    .head_next(head_next),
    .full(fifo_full),
    .full_next(fifo_full_next),
    .empty_next(fifo_empty_next)
  );

  // registered copies of the head's slice mask and view flags, so that the allocation
  // decision starts from registers and not from the FIFO's read multiplexer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slice_mask <= '0;
      head_valid_views <= '0;
    end else begin
      head_slice_mask <= head_next.shared.slice_mask;
      head_valid_views <= {head_next.right.valid, head_next.left.valid};
    end
  end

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

  head_copy_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    head_valid |-> (head_slice_mask == head.shared.slice_mask && head_valid_views == head_view_valid));
`endif

  assign head_edge_start = {head.right.edge_start, head.left.edge_start};
  assign head_b = {head.right.b, head.left.b};
  assign head_top_left = {head.right.top_left, head.left.top_left};
  assign head_a_negate = {head.right.a_negate, head.left.a_negate};
  assign head_view_valid = {head.right.valid, head.left.valid};
  assign head_x_first = {head.right.x_first, head.left.x_first};
  assign head_x_last = {head.right.x_last, head.left.x_last};

  rast_alloc u_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_drop(head_valid_views == '0),
    .head_slice_mask(head_slice_mask),
    .head_a(head.shared.a),
    .head_a_negate(head_a_negate),
    .head_b(head_b),
    .head_top_left(head_top_left),
    .head_id(head.shared.id),
    .traversal_free(traversal_free),
    .pop(pop),
    .start(start),
    .prf_write(prf_write),
    .prf_index(prf_index),
    .prf_data(coefficients),
    .release_valid(release_valid),
    .release_index(release_index),
    .tile_valid(tile_valid),
    .tile_pass(tile_pass),
    .tile_prim_end(tile_prim_end),
    .tile_slice_mask(tile_slice_mask),
    .tile_slice(tile_slice),
    .end_index_next(end_index_next)
  );

  // the broadcast register also holds the steps and test coefficients of the primitive being walked
  assign prf_data = coefficients;
  assign coefficient_a[0] = coefficients.left.a;
  assign coefficient_a[1] = coefficients.right.a;
  assign coefficient_b[0] = coefficients.left.b;
  assign coefficient_b[1] = coefficients.right.b;
  assign coefficient_top_left[0] = coefficients.left.top_left;
  assign coefficient_top_left[1] = coefficients.right.top_left;

  rast_traverse u_traverse (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start),
    .start_edge(head_edge_start),
    .start_view_valid(head_view_valid),
    .start_x_first(head_x_first),
    .start_x_last(head_x_last),
    .start_y_first(head.shared.y_first),
    .start_y_last(head.shared.y_last),
    .start_depth(head.shared.depth),
    .start_slice_mask(head.shared.slice_mask),
    .step_a(coefficient_a),
    .step_b(coefficient_b),
    .traversal_hold(traversal_hold),
    .free(traversal_free),
    .busy_next(traversal_busy_next),
    .tile_valid(depth_read_valid),
    .tile_x(depth_read_tile_x),
    .tile_y(depth_read_tile_y),
    .tile_edge(walk_edge),
    .tile_in_box(walk_in_box),
    .tile_last(walk_last),
    .depth(walk_depth),
    .slice_mask(walk_slice_mask)
  );

  rast_tile_test u_tile_test (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(depth_read_valid),
    .in_x(depth_read_tile_x),
    .in_y(depth_read_tile_y),
    .in_edge(walk_edge),
    .in_box(walk_in_box),
    .in_last(walk_last),
    .in_depth(walk_depth),
    .in_slice_mask(walk_slice_mask),
    .a(coefficient_a),
    .b(coefficient_b),
    .top_left(coefficient_top_left),
    .depth_read_left(depth_read_left),
    .depth_read_right(depth_read_right),
    .end_index_next(end_index_next),
    .tile_valid(tile_valid),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .tile_pass(tile_pass),
    .tile_left_edge(tile_left_edge),
    .tile_right_edge(tile_right_edge),
    .tile_prf_index(tile_prf_index),
    .tile_prim_end(tile_prim_end),
    .tile_slice_mask(tile_slice_mask),
    .tile_slice(tile_slice),
    .busy_next(tile_busy_next)
  );

  // idle as seen in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_idle <= 1'b1;
    end else begin
      front_idle <= !held_valid_next && setup_valid_next == '0 && fifo_empty_next && !traversal_busy_next && !tile_busy_next;
    end
  end

endmodule
