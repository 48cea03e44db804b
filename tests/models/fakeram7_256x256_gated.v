// clock edges and ce_in of every instance
package fakeram7_256x256_clock;

  bit checking = 1'b1;
  bit reported = 1'b0;
  longint faults = 0;
  string macro_path[$];
  longint enabled_edges[$];

  function automatic int enter(string path);
    macro_path.push_back(path);
    enabled_edges.push_back(0);
    return macro_path.size() - 1;
  endfunction

  // rising edges of the free clock up to now
  // The bench toggles its clock every period_ns / 2 rounded to its 1 ps precision (0.345 ns for 0.689655 ns), and
  // the first edge is half a period after time 0.
  function automatic longint cycles(real now_ns, real period_ns);
    real half_ns;
    half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    return longint'($floor((now_ns / half_ns + 1.0) / 2.0 + 1.0e-9));
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void report(real now_ns, real period_ns);
    longint total;
    real share;
    real sum;
    total = cycles(now_ns, period_ns);
    sum = 0.0;
    $display("macro activity: depth macros, %0d cycles of +period_ns=%0.6f, %0d clock faults", total, period_ns, faults);
    foreach (macro_path[i]) begin
      share = total > 0 ? 100.0 * real'(enabled_edges[i]) / real'(total) : 0.0;
      sum += share;
      $display("macro activity: depth %s %8d %7.2f%%", padded(macro_path[i], 64), enabled_edges[i], share);
    end
    if (macro_path.size() > 0)
      $display("macro activity: mean depth, %0d macros, %0.2f%%", macro_path.size(), sum / macro_path.size());
  endfunction

endpackage

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  output reg [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] memory [0:255];

  // a write leaves rd_out unknown, so that a use outside the cycle after a read shows up
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  string path;
  int index;
  int faults;
  real period_ns;

  initial begin
    path = $sformatf("%m");
    index = fakeram7_256x256_clock::enter(path);
    faults = 0;
    period_ns = 0.689655;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("macro_clock_off"))
      fakeram7_256x256_clock::checking = 1'b0;
  end

  // clock check, with the exceptions of the queue macro's model
  always @(posedge clk)
    if (fakeram7_256x256_clock::checking && $realtime > 0 && clk === 1'b1) begin
      if (ce_in === 1'b1) begin
        fakeram7_256x256_clock::enabled_edges[index]++;
      end else begin
        faults++;
        fakeram7_256x256_clock::faults++;
        if (faults <= 10)
          $error("macro clock: %s clocked at %0.3f ns with ce_in %b", path, $realtime, ce_in);
      end
    end

  // the first instance to end reports for all
  final
    if (!fakeram7_256x256_clock::reported) begin
      fakeram7_256x256_clock::reported = 1'b1;
      if ($test$plusargs("macro_activity"))
        fakeram7_256x256_clock::report($realtime, period_ns);
      if (fakeram7_256x256_clock::faults > 0)
        $error("macro clock: %0d depth macro edges without ce_in at 1", fakeram7_256x256_clock::faults);
    end

endmodule
