module rast_setup_fifo #(
  parameter int WIDTH = 8,
  parameter int ENTRIES = 4,
  localparam int POINTER_BITS = $clog2(ENTRIES),
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic [WIDTH-1:0] data,
  input  logic read,
  output logic head_valid,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] head_next,
  output logic full,
  output logic full_next,
  output logic empty_next
);

  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [POINTER_BITS-1:0] read_pointer_next;

  assign head_valid = count != '0;
  assign full = count == COUNT_BITS'(ENTRIES);
  assign head = entry[read_pointer];
  assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(read);
  assign read_pointer_next = !read ? read_pointer : ((read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1);

  // the head of the next cycle, for registered copies of its fields; the written data
  // becomes the head only when it lands in the entry that the read pointer moves to
  assign head_next = (write && write_pointer == read_pointer_next) ? data : entry[read_pointer_next];

  // the read comes late from allocation, so it enters last
  assign full_next = !read && (full || (write && count == COUNT_BITS'(ENTRIES - 1)));
  assign empty_next = !write && (count == '0 || (read && count == COUNT_BITS'(1)));

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= read_pointer_next;
      count <= count_next;
    end
  end

  // storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    rast_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write && write_pointer == POINTER_BITS'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= data;
    end

    assign entry[i] = value;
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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) write |-> !full);
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) read |-> head_valid);
`endif

endmodule
