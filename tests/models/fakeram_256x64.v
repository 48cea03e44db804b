// read log of every instance, and the queue entries that two halves make together
package fakeram_256x64_reads;

  typedef struct {
    string path;
    realtime read_time;
    logic [7:0] address;
    logic [63:0] data;
  } read_t;

  typedef struct {
    bit high;
    read_t read;
  } half_t;

  bit recording = 1'b0;
  read_t reads[$];
  int faults = 0;

  // first half of each pair in the current read, by the entry's path
  half_t waiting[string];

  // the half's path with u_macro_low or u_macro_high cut back to u_macro, as the full-width macro's path read, or
  // empty for any other name
  function automatic string entry_path(string path, output bit high);
    high = 1'b0;
    for (int k = path.len() - 11; k >= 0; k--) begin
      if (path.substr(k, k + 10) == "u_macro_low")
        return {path.substr(0, k + 6), path.substr(k + 11, path.len() - 1)};
      if (path.substr(k, k + 11) == "u_macro_high") begin
        high = 1'b1;
        return {path.substr(0, k + 6), path.substr(k + 12, path.len() - 1)};
      end
    end
    return "";
  endfunction

  // a half still waiting at a later edge of its pair had no partner in its cycle
  function automatic void expire(string entry, realtime now);
    read_t lone;
    if (!waiting.exists(entry))
      return;
    lone = waiting[entry].read;
    if (lone.read_time == now)
      return;
    waiting.delete(entry);
    faults++;
    $error("%s read address %0d at %0t without its partner half", lone.path, lone.address, lone.read_time);
  endfunction

  function automatic void pair(string entry, bit high, read_t half);
    half_t first;
    read_t low_half;
    read_t high_half;
    fakeram_256x128_reads::read_t full;

    expire(entry, half.read_time);
    if (!waiting.exists(entry)) begin
      first.high = high;
      first.read = half;
      waiting[entry] = first;
      return;
    end
    if (waiting[entry].high == high) begin
      faults++;
      $error("%s and %s both read as the %s half of %s at %0t", waiting[entry].read.path, half.path,
             high ? "high" : "low", entry, half.read_time);
      waiting.delete(entry);
      return;
    end

    low_half = high ? waiting[entry].read : half;
    high_half = high ? half : waiting[entry].read;
    waiting.delete(entry);
    if (low_half.address !== high_half.address) begin
      faults++;
      $error("%s read address %0d and %s address %0d at %0t", low_half.path, low_half.address, high_half.path,
             high_half.address, half.read_time);
    end

    full.path = entry;
    full.read_time = half.read_time;
    full.address = low_half.address;
    full.data = {high_half.data, low_half.data};
    fakeram_256x128_reads::reads.push_back(full);
  endfunction

  // halves that no later edge reached, but for those of the last time step, whose partner may still be due
  function automatic void finish(realtime now);
    foreach (waiting[entry])
      if (waiting[entry].read.read_time != now) begin
        faults++;
        $error("%s read address %0d at %0t without its partner half", waiting[entry].read.path,
               waiting[entry].read.address, waiting[entry].read.read_time);
      end
    waiting.delete();
  endfunction

endpackage

// clock edges and ce_in of every instance
package fakeram_256x64_clock;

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
    $display("macro activity: queue halves, %0d cycles of +period_ns=%0.6f, %0d clock faults", total, period_ns, faults);
    foreach (macro_path[i]) begin
      share = total > 0 ? 100.0 * real'(enabled_edges[i]) / real'(total) : 0.0;
      sum += share;
      $display("macro activity: queue %s %8d %7.2f%%", padded(macro_path[i], 64), enabled_edges[i], share);
    end
    if (macro_path.size() > 0)
      $display("macro activity: mean queue half, %0d macros, %0.2f%%", macro_path.size(), sum / macro_path.size());
  endfunction

endpackage

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:255];

  // a write leaves rd_out unknown, so that a use outside the cycle after a read shows up
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  string path;
  string entry;
  bit high;
  bit named;
  int index;
  int faults;
  real period_ns;

  initial begin
    path = $sformatf("%m");
    entry = fakeram_256x64_reads::entry_path(path, high);
    named = 1'b0;
    index = fakeram_256x64_clock::enter(path);
    faults = 0;
    period_ns = 0.689655;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("macro_clock_off"))
      fakeram_256x64_clock::checking = 1'b0;
  end

  // clock check
  // A netlist started from random values can raise a gated clock at time 0, before the free clock has an edge, and
  // a gate whose latch is still unknown raises its clock to X. Neither is judged. A scan bench passes
  // +macro_clock_off, because shift opens every gate.
  always @(posedge clk)
    if (fakeram_256x64_clock::checking && $realtime > 0 && clk === 1'b1) begin
      if (ce_in === 1'b1) begin
        fakeram_256x64_clock::enabled_edges[index]++;
      end else begin
        faults++;
        fakeram_256x64_clock::faults++;
        if (faults <= 10)
          $error("macro clock: %s clocked at %0.3f ns with ce_in %b", path, $realtime, ce_in);
      end
    end

  // read log
  // The entry is made at the read edge, because behind the clock gate the macro's next edge comes only with the
  // next access, often too late for the bench's 16-edge history. A read at time 0 makes no entry, since the bench's
  // clock has no edge there to place it on.
  realtime edge_time;
  fakeram_256x64_reads::read_t half;

  always @(posedge clk) begin
    edge_time = fakeram_256x128_reads::now();
    if (entry != "" && fakeram_256x128_reads::recording)
      fakeram_256x64_reads::expire(entry, edge_time);
    if ($realtime > 0 && ce_in === 1'b1 && we_in !== 1'b1) begin
      half.path = path;
      half.read_time = edge_time;
      half.address = addr_in;
      half.data = memory[addr_in];
      if (fakeram_256x64_reads::recording)
        fakeram_256x64_reads::reads.push_back(half);
      if (fakeram_256x128_reads::recording) begin
        if (entry != "")
          fakeram_256x64_reads::pair(entry, high, half);
        else if (!named) begin
          named = 1'b1;
          fakeram_256x64_reads::faults++;
          $error("%s is neither u_macro_low nor u_macro_high, so its reads make no queue entry", path);
        end
      end
    end
  end

  // the first instance to end reports for all
  final begin
    if (fakeram_256x128_reads::recording)
      fakeram_256x64_reads::finish(fakeram_256x128_reads::now());
    if (!fakeram_256x64_clock::reported) begin
      fakeram_256x64_clock::reported = 1'b1;
      if ($test$plusargs("macro_activity"))
        fakeram_256x64_clock::report($realtime, period_ns);
      if (fakeram_256x64_clock::faults > 0)
        $error("macro clock: %0d queue macro edges without ce_in at 1", fakeram_256x64_clock::faults);
    end
  end

endmodule
