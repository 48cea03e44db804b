module rast_prf
  import rast_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        write,
  input  logic [PRF_INDEX_BITS-1:0]   write_index,
  input  logic [PRF_DATA_BITS-1:0]    write_data,
  output prf_data_t [PRF_ENTRIES-1:0] entries
);

  logic                      write_valid;
  logic [PRF_INDEX_BITS-1:0] index;
  prf_data_t                 data;

  // write input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write;
    end
  end

  // index and data load in every cycle, one cycle ahead of the entry's gate
  always_ff @(posedge clk) begin
    index <= write_index;
    data <= write_data;
  end

  // entries, one clock gate each
  for (genvar e = 0; e < PRF_ENTRIES; e++) begin : g_entry
    logic      entry_clk;
    prf_data_t stored;

    rast_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && index == PRF_INDEX_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= data;
    end

    assign entries[e] = stored;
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

  write_index_range : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    write |-> 32'(write_index) < PRF_ENTRIES
  );
`endif

endmodule
