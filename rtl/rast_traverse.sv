module rast_traverse
  import rast_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [1:0][2:0][EDGE_BITS-1:0] start_edge,
  input  logic [1:0] start_view_valid,
  input  logic [1:0][TILE_BITS-1:0] start_x_first,
  input  logic [1:0][TILE_BITS-1:0] start_x_last,
  input  logic [TILE_BITS-1:0] start_y_first,
  input  logic [TILE_BITS-1:0] start_y_last,
  input  logic [DEPTH_BITS-1:0] start_depth,
  input  logic [SLICES-1:0] start_slice_mask,
  input  logic [1:0][2:0][COEF_BITS-1:0] step_a,
  input  logic [1:0][2:0][COEF_BITS-1:0] step_b,
  input  logic traversal_hold,
  output logic free,
  output logic busy_next,
  output logic tile_valid,
  output logic [TILE_BITS-1:0] tile_x,
  output logic [TILE_BITS-1:0] tile_y,
  output logic [1:0][2:0][EDGE_BITS-1:0] tile_edge,
  output logic [1:0] tile_in_box,
  output logic tile_last,
  output logic [DEPTH_BITS-1:0] depth,
  output logic [SLICES-1:0] slice_mask
);

  typedef struct packed {
    logic [1:0] in_box;
    logic [1:0] step_column;
    logic row_end;
    logic jump;
    logic last;
  } tile_flags_t;

  // primitive being walked
  logic [1:0] view_valid;
  logic [1:0][TILE_BITS-1:0] x_first;
  logic [1:0][TILE_BITS-1:0] x_last;
  logic [TILE_BITS-1:0] y_last;
  logic [TILE_BITS-1:0] row_first;
  logic [TILE_BITS-1:0] row_last;
  logic [TILE_BITS-1:0] gap_from;
  logic [TILE_BITS-1:0] gap_to;
  logic has_gap;

  // the same, derived from the primitive being loaded
  logic [TILE_BITS-1:0] start_row_first;
  logic [TILE_BITS-1:0] start_row_last;
  logic [TILE_BITS-1:0] start_gap_from;
  logic [TILE_BITS-1:0] start_gap_to;
  logic start_has_gap;
  logic left_before_right;
  logic right_before_left;

  // tile position
  logic busy;
  logic shown;
  logic advance;
  logic [TILE_BITS-1:0] column;
  logic [TILE_BITS-1:0] row;
  logic [TILE_BITS-1:0] column_next;
  logic [TILE_BITS-1:0] row_next;
  tile_flags_t flags;
  tile_flags_t start_flags;
  tile_flags_t next_flags;
  logic [1:0][2:0] row_end;

  // edge values
  logic [1:0][2:0][EDGE_BITS-1:0] current;
  logic [1:0][2:0][EDGE_BITS-1:0] row_start;
  logic [1:0][2:0][EDGE_BITS-1:0] sum;

  logic primitive_clk;
  logic position_clk;
  logic row_start_clk;
  logic [1:0] current_clk;

  function automatic tile_flags_t flags_of(
    input logic [TILE_BITS-1:0] at_column,
    input logic [TILE_BITS-1:0] at_row,
    input logic [1:0] valid,
    input logic [1:0][TILE_BITS-1:0] first,
    input logic [1:0][TILE_BITS-1:0] last,
    input logic [TILE_BITS-1:0] final_row,
    input logic [TILE_BITS-1:0] final_column,
    input logic gap,
    input logic [TILE_BITS-1:0] gap_column
  );
    tile_flags_t result;
    for (int v = 0; v < 2; v++) begin
      result.in_box[v] = valid[v] && at_column >= first[v] && at_column <= last[v];
      result.step_column[v] = valid[v] && at_column >= first[v] && at_column < last[v];
    end
    result.row_end = at_column == final_column;
    result.jump = gap && at_column == gap_column;
    result.last = result.row_end && at_row == final_row;
    return result;
  endfunction

  // intervals of the loaded primitive
  assign left_before_right = ({1'b0, start_x_last[0]} + 1'b1) < {1'b0, start_x_first[1]};
  assign right_before_left = ({1'b0, start_x_last[1]} + 1'b1) < {1'b0, start_x_first[0]};
  assign start_has_gap = (&start_view_valid) && (left_before_right || right_before_left);
  assign start_gap_from = left_before_right ? start_x_last[0] : start_x_last[1];
  assign start_gap_to = left_before_right ? start_x_first[1] : start_x_first[0];

  always_comb begin
    if (&start_view_valid) begin
      start_row_first = (start_x_first[0] < start_x_first[1]) ? start_x_first[0] : start_x_first[1];
      start_row_last = (start_x_last[0] > start_x_last[1]) ? start_x_last[0] : start_x_last[1];
    end else if (start_view_valid[0]) begin
      start_row_first = start_x_first[0];
      start_row_last = start_x_last[0];
    end else begin
      start_row_first = start_x_first[1];
      start_row_last = start_x_last[1];
    end
  end

  assign start_flags = flags_of(start_row_first, start_y_first, start_view_valid, start_x_first, start_x_last,
                                start_y_last, start_row_last, start_has_gap, start_gap_from);

  // next tile of the walk
  assign advance = shown && !flags.last;
  assign column_next = flags.row_end ? row_first : (flags.jump ? gap_to : column + 1'b1);
  assign row_next = flags.row_end ? row + 1'b1 : row;
  assign next_flags = flags_of(column_next, row_next, view_valid, x_first, x_last,
                               y_last, row_last, has_gap, gap_from);

  assign free = !busy || (shown && flags.last);
  assign busy_next = load || (busy && !(shown && flags.last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      shown <= 1'b0;
    end else begin
      busy <= busy_next;
      shown <= busy_next && !traversal_hold;
    end
  end

  rast_clock_gate u_primitive_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(primitive_clk)
  );

  always_ff @(posedge primitive_clk) begin
    view_valid <= start_view_valid;
    x_first <= start_x_first;
    x_last <= start_x_last;
    y_last <= start_y_last;
    row_first <= start_row_first;
    row_last <= start_row_last;
    gap_from <= start_gap_from;
    gap_to <= start_gap_to;
    has_gap <= start_has_gap;
    depth <= start_depth;
    slice_mask <= start_slice_mask;
  end

  rast_clock_gate u_position_gate (
    .clk(clk),
    .enable(load || advance),
    .scan_en(scan_en),
    .gated_clk(position_clk)
  );

  // A free traversal clocks these registers only to load, so the load select is taken from free, not from the late pop.
  always_ff @(posedge position_clk) begin
    if (free) begin
      column <= start_row_first;
      row <= start_y_first;
      flags <= start_flags;
      row_end <= {6{start_flags.row_end}};
    end else begin
      column <= column_next;
      row <= row_next;
      flags <= next_flags;
      row_end <= {6{next_flags.row_end}};
    end
  end

  // edge update: 256 A to the next column, 256 B from the row start to the next row
  for (genvar v = 0; v < 2; v++) begin : g_view
    logic [2:0][EDGE_BITS-1:0] value;

    for (genvar k = 0; k < 3; k++) begin : g_edge
      logic [EDGE_BITS-1:0] base;
      logic [EDGE_BITS-1:0] step;

      // each edge value has its own copy of the row end flag, which keeps the flag's fan-out off the loop
      assign base = row_end[v][k] ? row_start[v][k] : current[v][k];
      assign step = row_end[v][k] ? (EDGE_BITS'(signed'(step_b[v][k])) <<< 8) : (EDGE_BITS'(signed'(step_a[v][k])) <<< 8);
      assign sum[v][k] = base + step;
    end

    // a view outside its own box keeps the value of its nearest column in the row
    rast_clock_gate u_current_gate (
      .clk(clk),
      .enable(load || (advance && (flags.row_end || flags.step_column[v]))),
      .scan_en(scan_en),
      .gated_clk(current_clk[v])
    );

    always_ff @(posedge current_clk[v]) begin
      value <= free ? start_edge[v] : sum[v];
    end

    assign current[v] = value;
  end

  rast_clock_gate u_row_start_gate (
    .clk(clk),
    .enable(load || (advance && flags.row_end)),
    .scan_en(scan_en),
    .gated_clk(row_start_clk)
  );

  always_ff @(posedge row_start_clk) begin
    row_start <= free ? start_edge : sum;
  end

  assign tile_valid = shown;
  assign tile_x = column;
  assign tile_y = row;
  assign tile_edge = current;
  assign tile_in_box = flags.in_box;
  assign tile_last = flags.last;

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

  no_tile_after_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) traversal_hold |=> !tile_valid);
`endif

endmodule
