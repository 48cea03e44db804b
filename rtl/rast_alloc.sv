module rast_alloc
  import rast_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic head_valid,
  input  logic head_drop,
  input  logic [SLICES-1:0] head_slice_mask,
  input  logic [2:0][COEF_BITS-1:0] head_a,
  input  logic [1:0] head_a_negate,
  input  logic [1:0][2:0][COEF_BITS-1:0] head_b,
  input  logic [1:0][2:0] head_top_left,
  input  logic [ID_BITS-1:0] head_id,
  input  logic traversal_free,
  output logic pop,
  output logic start,
  output logic [SLICES-1:0] prf_write,
  output logic [SLICES-1:0][PRF_INDEX_BITS-1:0] prf_index,
  output prf_data_t prf_data,
  input  logic [SLICES-1:0][VIEWS-1:0] release_valid,
  input  logic [SLICES-1:0][VIEWS-1:0][PRF_INDEX_BITS-1:0] release_index,
  input  logic tile_valid,
  input  logic [VIEWS-1:0] tile_pass,
  input  logic tile_prim_end,
  input  logic [SLICES-1:0] tile_slice_mask,
  input  logic [SLICES-1:0] tile_slice,
  output logic [SLICES-1:0][PRF_INDEX_BITS-1:0] end_index_next
);

  localparam int USED_BITS = PRF_INDEX_BITS + 1;

  logic [SLICES-1:0] has_free;
  logic [SLICES-1:0][PRF_INDEX_BITS-1:0] alloc_pointer;
  logic prim_end;
  prf_data_t prf_data_next;
  logic prf_clk;

  function automatic logic [PRF_INDEX_BITS-1:0] next_index(input logic [PRF_INDEX_BITS-1:0] index);
    return (index == PRF_INDEX_BITS'(PRF_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // pop when every slice of the mask has room
  assign pop = head_valid && (head_drop || (traversal_free && !(|(head_slice_mask & ~has_free))));
  assign start = pop && !head_drop;

  assign prim_end = tile_valid && tile_prim_end;

  // entry ring of each slice
  for (genvar s = 0; s < SLICES; s++) begin : g_ring
    logic [PRF_INDEX_BITS-1:0] allocate_pointer;
    logic [PRF_INDEX_BITS-1:0] free_pointer;
    logic [PRF_INDEX_BITS-1:0] end_pointer;
    logic [USED_BITS-1:0] used;
    logic [USED_BITS-1:0] used_next;
    logic free;
    logic [PRF_ENTRIES-1:0][VIEWS-1:0] pending;
    logic [PRF_ENTRIES-1:0][VIEWS-1:0] pending_next;
    logic [VIEWS-1:0] passed;
    logic [VIEWS-1:0] hit;
    logic [VIEWS-1:0] self_release;
    logic allocate;
    logic retire;
    logic ended;

    assign alloc_pointer[s] = allocate_pointer;
    assign allocate = start && head_slice_mask[s];
    assign retire = (used != '0) && (pending[free_pointer] == '0);
    assign has_free[s] = free;
    assign used_next = used + USED_BITS'(allocate) - USED_BITS'(retire);

    // views of the ending primitive in which no tile of this slice passed
    assign ended = prim_end && tile_slice_mask[s];
    assign hit = (tile_valid && tile_slice[s]) ? tile_pass : '0;
    assign self_release = ended ? ~(passed | hit) : '0;
    assign end_index_next[s] = ended ? next_index(end_pointer) : end_pointer;

    for (genvar i = 0; i < PRF_ENTRIES; i++) begin : g_entry
      for (genvar v = 0; v < VIEWS; v++) begin : g_view
        logic released;

        assign released = (release_valid[s][v] && release_index[s][v] == PRF_INDEX_BITS'(i))
                       || (self_release[v] && end_pointer == PRF_INDEX_BITS'(i));
        assign pending_next[i][v] = (allocate && allocate_pointer == PRF_INDEX_BITS'(i)) || (pending[i][v] && !released);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocate_pointer <= '0;
        free_pointer <= '0;
        end_pointer <= '0;
        used <= '0;
        free <= 1'b1;
        pending <= '0;
        passed <= '0;
      end else begin
        if (allocate) begin
          allocate_pointer <= next_index(allocate_pointer);
        end
        if (retire) begin
          free_pointer <= next_index(free_pointer);
        end
        end_pointer <= end_index_next[s];
        used <= used_next;
        // registered, so that the pop depends on registers only
        free <= used_next != USED_BITS'(PRF_ENTRIES);
        pending <= pending_next;
        passed <= prim_end ? '0 : (passed | hit);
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

    free_flag_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
      has_free[s] == (used != USED_BITS'(PRF_ENTRIES)));

    no_allocation_while_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
      allocate |-> (has_free[s] && pending[allocate_pointer] == '0));

    for (genvar v = 0; v < VIEWS; v++) begin : g_release_check
      release_of_pending_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
        release_valid[s][v] |-> ({1'b0, release_index[s][v]} < USED_BITS'(PRF_ENTRIES) && pending[release_index[s][v]][v]));
      self_release_of_pending_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
        self_release[v] |-> pending[end_pointer][v]);
    end
`endif
  end

  // broadcast register
  always_comb begin
    prf_data_next.id = head_id;
    prf_data_next.left.top_left = head_top_left[0];
    prf_data_next.right.top_left = head_top_left[1];
    prf_data_next.left.b = head_b[0];
    prf_data_next.right.b = head_b[1];
    for (int k = 0; k < 3; k++) begin
      prf_data_next.left.a[k] = head_a_negate[0] ? -head_a[k] : head_a[k];
      prf_data_next.right.a[k] = head_a_negate[1] ? -head_a[k] : head_a[k];
    end
  end

  rast_clock_gate u_prf_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(prf_clk)
  );

  always_ff @(posedge prf_clk) begin
    prf_data <= prf_data_next;
    prf_index <= alloc_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prf_write <= '0;
    end else begin
      prf_write <= start ? head_slice_mask : '0;
    end
  end

endmodule
