module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  // no contents, the update timing never depends on the data
  always_ff @(posedge clk)
    if (ce_in)
      rd_out <= '0;

endmodule
