`timescale 1ns / 1ps

module compact_tb;

  localparam real CLOCK_NS = 1.0;
  localparam int SHIFT_CYCLES = 2000;
  localparam int ERROR_LINES = 10;

  typedef enum int {IDLE, READ, WRITE} access_t;

  typedef struct {
    access_t access;
    logic [7:0] address;
  } step_t;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  longint cycle = 0;
  longint cycles = 120000;
  int seed = 1;
  int errors = 0;
  string first_error = "";

  // queue memory pair
  // The pins start idle from their declarations, because Verilator's timing build dropped a drive at time 0 that
  // came before the first wait on the clock.
  logic queue_enable = 1'b0;
  logic queue_write = 1'b0;
  logic [7:0] queue_address = '0;
  logic [127:0] queue_write_data = '0;
  logic [127:0] queue_release_data;
  logic [127:0] queue_compact_data;
  logic [127:0] queue_expected [256];
  step_t queue_step = '{IDLE, 8'd0};

  // depth memory pair
  logic depth_enable = 1'b0;
  logic depth_write = 1'b0;
  logic [7:0] depth_address = '0;
  logic [255:0] depth_write_data = '0;
  logic [255:0] depth_release_data;
  logic [255:0] depth_compact_data;
  logic [255:0] depth_expected [256];
  step_t depth_step = '{IDLE, 8'd0};

  // counts
  longint queue_reads = 0;
  longint queue_writes = 0;
  longint depth_reads = 0;
  longint depth_writes = 0;
  longint queue_enabled = 0;
  longint depth_enabled = 0;
  longint logged = 0;
  longint shift_cycles = 0;
  longint queue_shift_edges = 0;
  longint depth_shift_edges = 0;
  bit shifting = 1'b0;

  always #(CLOCK_NS / 2.0) clk = !clk;

  rast_sram_256x128_release u_queue_release (
    .clk(clk),
    .chip_enable(queue_enable),
    .write_enable(queue_write),
    .address(queue_address),
    .write_data(queue_write_data),
    .read_data(queue_release_data)
  );

  rast_sram_256x128 u_queue (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(queue_enable),
    .write_enable(queue_write),
    .address(queue_address),
    .write_data(queue_write_data),
    .read_data(queue_compact_data)
  );

  rast_sram_256x256_release u_depth_release (
    .clk(clk),
    .chip_enable(depth_enable),
    .write_enable(depth_write),
    .address(depth_address),
    .write_data(depth_write_data),
    .read_data(depth_release_data)
  );

  rast_sram_256x256 u_depth (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(depth_enable),
    .write_enable(depth_write),
    .address(depth_address),
    .write_data(depth_write_data),
    .read_data(depth_compact_data)
  );

  function automatic void miss(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= ERROR_LINES)
      $display("MISS cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [127:0] random_128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [255:0] random_256();
    return {random_128(), random_128()};
  endfunction

  function automatic step_t make_step(access_t access, logic [7:0] address);
    step_t step;
    step.access = access;
    step.address = address;
    return step;
  endfunction

  // a third idle with random pins, bursts of accesses, and half the addresses from eight so that reads meet writes
  function automatic step_t draw(int burst);
    step_t step;
    int pick;
    pick = $urandom_range(0, 99);
    if (burst == 0 && pick < 35)
      step.access = IDLE;
    else
      step.access = pick % 2 == 0 ? WRITE : READ;
    step.address = $urandom_range(0, 1) ? 8'($urandom_range(0, 255)) : 8'($urandom_range(0, 7) * 37);
    return step;
  endfunction

  // the pins of one memory pair for the next edge
  task automatic drive_queue(step_t step);
    queue_step = step;
    queue_enable <= step.access != IDLE;
    queue_write <= step.access == WRITE || (step.access == IDLE && $urandom_range(0, 1));
    queue_address <= step.address;
    queue_write_data <= random_128();
  endtask

  task automatic drive_depth(step_t step);
    depth_step = step;
    depth_enable <= step.access != IDLE;
    depth_write <= step.access == WRITE || (step.access == IDLE && $urandom_range(0, 1));
    depth_address <= step.address;
    depth_write_data <= random_256();
  endtask

  // read data of the edge just past
  // Only reads are compared, because a write leaves an unknown word that a two-state start fills differently in
  // each model.
  function automatic void check_queue();
    if (queue_step.access != READ)
      return;
    if (queue_compact_data !== queue_release_data)
      miss($sformatf("queue read of %0d gave %h, release 1.2 %h", queue_step.address, queue_compact_data,
                     queue_release_data));
    else if (queue_compact_data !== queue_expected[queue_step.address])
      miss($sformatf("queue read of %0d gave %h, written %h", queue_step.address, queue_compact_data,
                     queue_expected[queue_step.address]));
  endfunction

  function automatic void check_depth();
    if (depth_step.access != READ)
      return;
    if (depth_compact_data !== depth_release_data)
      miss($sformatf("depth read of %0d gave %h, release 1.2 %h", depth_step.address, depth_compact_data,
                     depth_release_data));
    else if (depth_compact_data !== depth_expected[depth_step.address])
      miss($sformatf("depth read of %0d gave %h, written %h", depth_step.address, depth_compact_data,
                     depth_expected[depth_step.address]));
  endfunction

  // the paired entries of the derivative's queue memory, one for each read at its own edge
  function automatic void check_log(realtime edge_time);
    fakeram_256x128_reads::read_t entry;
    bit found;
    found = 1'b0;
    while (fakeram_256x128_reads::reads.size() > 0) begin
      entry = fakeram_256x128_reads::reads.pop_front();
      if (entry.path == "compact_tb.u_queue_release.u_macro")
        continue;
      logged++;
      if (entry.path != "compact_tb.u_queue.u_macro")
        miss($sformatf("read log entry of %s", entry.path));
      else if (queue_step.access != READ || found)
        miss($sformatf("read log entry at %0.3f ns without a read", entry.read_time));
      else if (entry.read_time != edge_time || entry.address !== queue_step.address
               || entry.data !== queue_expected[queue_step.address])
        miss($sformatf("read log entry %0d %h at %0.3f ns, read of %0d at %0.3f ns", entry.address, entry.data,
                        entry.read_time, queue_step.address, edge_time));
      found = 1'b1;
    end
    if (queue_step.access == READ && !found)
      miss($sformatf("no read log entry for the queue read of %0d", queue_step.address));
  endfunction

  // expected contents and counts of the edge just past
  function automatic void account();
    case (queue_step.access)
      WRITE: begin
        queue_expected[queue_step.address] = queue_write_data;
        queue_writes++;
      end
      READ: queue_reads++;
      default: ;
    endcase
    case (depth_step.access)
      WRITE: begin
        depth_expected[depth_step.address] = depth_write_data;
        depth_writes++;
      end
      READ: depth_reads++;
      default: ;
    endcase
    if (!shifting) begin
      queue_enabled += queue_step.access != IDLE;
      depth_enabled += depth_step.access != IDLE;
    end
  endfunction

  // shift opens both gates
  always @(posedge u_queue.u_macro_low.clk)
    if (shifting)
      queue_shift_edges++;

  always @(posedge u_depth.u_macro.clk)
    if (shifting)
      depth_shift_edges++;

  // every macro's edges with ce_in in func, as its model counted them
  function automatic void check_activity();
    foreach (fakeram_256x64_clock::macro_path[i])
      if (fakeram_256x64_clock::macro_path[i] != "compact_tb.u_queue.u_macro_low"
          && fakeram_256x64_clock::macro_path[i] != "compact_tb.u_queue.u_macro_high")
        miss({"clock check in ", fakeram_256x64_clock::macro_path[i]});
      else if (fakeram_256x64_clock::enabled_edges[i] != queue_enabled)
        miss($sformatf("%s counted %0d edges with ce_in, driven %0d", fakeram_256x64_clock::macro_path[i],
                        fakeram_256x64_clock::enabled_edges[i], queue_enabled));
    foreach (fakeram7_256x256_clock::macro_path[i])
      if (fakeram7_256x256_clock::macro_path[i] != "compact_tb.u_depth.u_macro")
        miss({"clock check in ", fakeram7_256x256_clock::macro_path[i]});
      else if (fakeram7_256x256_clock::enabled_edges[i] != depth_enabled)
        miss($sformatf("%s counted %0d edges with ce_in, driven %0d", fakeram7_256x256_clock::macro_path[i],
                        fakeram7_256x256_clock::enabled_edges[i], depth_enabled));
    if (fakeram_256x64_clock::macro_path.size() != 2 || fakeram7_256x256_clock::macro_path.size() != 1)
      miss($sformatf("clock check in %0d queue and %0d depth macros, not 2 and 1",
                     fakeram_256x64_clock::macro_path.size(), fakeram7_256x256_clock::macro_path.size()));
    if (fakeram_256x64_clock::faults != 0 || fakeram7_256x256_clock::faults != 0)
      miss($sformatf("%0d queue and %0d depth macro clock edges in func without ce_in", fakeram_256x64_clock::faults,
                     fakeram7_256x256_clock::faults));
    if (fakeram_256x64_reads::faults != 0)
      miss($sformatf("%0d queue reads whose halves do not pair", fakeram_256x64_reads::faults));
  endfunction

  // one edge and its results
  task automatic settle();
    realtime edge_time;
    @(posedge clk);
    edge_time = fakeram_256x128_reads::now();
    cycle++;
    @(negedge clk);
    check_queue();
    check_depth();
    check_log(edge_time);
    account();
  endtask

  initial begin
    int queue_burst;
    int depth_burst;
    longint shift_start;
    longint shift_length;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("compact unit: %0d cycles, seed %0d", cycles, seed);

    fakeram_256x128_reads::recording = 1'b1;
    shift_start = 256 + cycles / 2;
    shift_length = cycles / 4 < SHIFT_CYCLES ? cycles / 4 : SHIFT_CYCLES;
    queue_burst = 0;
    depth_burst = 0;

    for (int a = 0; a < 256; a++) begin
      queue_expected[a] = 'x;
      depth_expected[a] = 'x;
    end
    for (longint k = 0; k < 256 + cycles; k++) begin
      settle();

      // a stretch of shift halfway, gates open, pins as in func and the models' clock checks off
      if (cycle == shift_start || cycle == shift_start + shift_length) begin
        shifting = !shifting;
        scan_en = shifting;
        fakeram_256x64_clock::checking = !shifting;
        fakeram7_256x256_clock::checking = !shifting;
      end
      if (shifting)
        shift_cycles++;

      // every address written first, so that a read never meets an unwritten word
      if (k < 256) begin
        drive_queue(make_step(WRITE, 8'(k)));
        drive_depth(make_step(WRITE, 8'(255 - k)));
        continue;
      end
      queue_burst = queue_burst > 0 ? queue_burst - 1 : ($urandom_range(0, 19) == 0 ? $urandom_range(2, 12) : 0);
      depth_burst = depth_burst > 0 ? depth_burst - 1 : ($urandom_range(0, 19) == 0 ? $urandom_range(2, 12) : 0);
      drive_queue(draw(queue_burst));
      drive_depth(draw(depth_burst));
    end

    drive_queue(make_step(IDLE, 8'd0));
    drive_depth(make_step(IDLE, 8'd0));
    settle();
    if (shift_cycles != shift_length || queue_shift_edges != shift_cycles || depth_shift_edges != shift_cycles)
      miss($sformatf("shift of %0d cycles clocked the queue macros %0d and the depth macro %0d times", shift_cycles,
                      queue_shift_edges, depth_shift_edges));
    check_activity();
    if (logged != queue_reads)
      miss($sformatf("%0d read log entries for %0d queue reads", logged, queue_reads));

    $display("compact unit: queue %0d reads, %0d writes; depth %0d reads, %0d writes; %0d func cycles, shift %0d",
             queue_reads, queue_writes, depth_reads, depth_writes, cycle - shift_cycles, shift_cycles);
    if (errors == 0)
      $display("COMPACT UNIT PASS");
    else
      $display("COMPACT UNIT FAIL: %0d misses, first %s", errors, first_error);
    $finish;
  end

endmodule
