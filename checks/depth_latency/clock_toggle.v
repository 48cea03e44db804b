module clock_toggle (
  input clk
);

  reg started = 1'b0;
  reg last;

  // the clock changes at every solver step, so a cycle is two steps
  always @($global_clock) begin
    last <= clk;
    started <= 1'b1;
    if (started)
      assume (clk != last);
  end

endmodule
