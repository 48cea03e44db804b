(* blackbox *)
module clock_toggle (
  input logic clk
);
endmodule
