// read log of every instance, for the testbench
package fakeram_256x128_reads;

  typedef struct {
    string path;
    realtime read_time;
    logic [7:0] address;
    logic [127:0] data;
  } read_t;

  bit recording = 1'b0;
  read_t reads[$];

  // the bench stamps its own edges with this, so that both sides share one time unit
  function automatic realtime now();
    return $realtime;
  endfunction

endpackage

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] memory [0:255];

  // a write leaves rd_out unknown, so that a use outside the cycle after a read shows up
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // read log
  // The read branch above is taken for ce_in at 1 and we_in at anything but 1, and the entry is
  // pushed at the next edge, when rd_out holds the word that was read.
  bit read_seen = 1'b0;
  realtime read_time;
  reg [7:0] read_address;
  fakeram_256x128_reads::read_t read_entry;

  always @(posedge clk) begin
    if (read_seen) begin
      read_entry.path = $sformatf("%m");
      read_entry.read_time = read_time;
      read_entry.address = read_address;
      read_entry.data = rd_out;
      fakeram_256x128_reads::reads.push_back(read_entry);
    end
    read_seen = fakeram_256x128_reads::recording && ce_in === 1'b1 && we_in !== 1'b1;
    read_time = fakeram_256x128_reads::now();
    read_address = addr_in;
  end

endmodule
