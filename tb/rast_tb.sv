`timescale 1ns/1ps

module rast_tb;
  import rast_model_pkg::*;
  import rast_edge_cases_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam real HCLK_DRIVE_DELAY = 0.2;
  localparam int MIN_RESET_CLK = 16;
  localparam int MIN_RESET_HCLK = 8;

  // no valid and no ready from the sixth rising clk edge after rst_n falls
  localparam int RESET_SETTLE = 5;

  localparam int CLEAR_CYCLES = 256;
  localparam int RATE_GOAL = 230;
  localparam int DEPTH_READY_LOW_LIMIT = 14;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int SLICE_ENTRIES = 16;
  localparam int ENTRY_STREAM_LIMIT = 150;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] GROUPS_LEFT = 8'h08;
  localparam logic [7:0] GROUPS_RIGHT = 8'h0c;
  localparam logic [7:0] PRIMITIVES = 8'h10;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int FEED_WORKLOAD = 0;
  localparam int FEED_DISPARITY = 1;
  localparam int FEED_BAR = 2;
  localparam int FEED_ONE_TILE = 3;
  localparam int FEED_RANDOM = 4;

  typedef struct packed {
    primitive_t triangle;
    int gap;
  } prim_item_t;

  typedef struct packed {
    logic view;
    logic [6:0] tile_x;
    logic [6:0] tile_y;
    logic [15:0] maximum;
    int gap;
  } update_item_t;

  typedef struct packed {
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [7:0] addr;
    logic [31:0] wdata;
    int other_waits;
  } ahb_transfer_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic error;
    logic done;
    logic protocol_fault;
    int waits;
  } ahb_result_t;

  // clocks and resets
  real period_ns;
  real hclk_period_ns;
  real hclk_offset_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // primitive port
  logic prim_valid;
  wire prim_ready;
  logic [15:0] prim_id;
  logic [15:0] prim_depth;
  logic [53:0] prim_left_x;
  logic [53:0] prim_right_x;
  logic [53:0] prim_y;

  // depth update port
  logic depth_valid;
  wire depth_ready;
  logic depth_view;
  logic [6:0] depth_tile_x;
  logic [6:0] depth_tile_y;
  logic [15:0] depth_max;

  // coverage, index 2 * slice + view
  wire [15:0] cov_valid;
  wire [15:0][15:0] cov_mask;
  wire [15:0][6:0] cov_tile_x;
  wire [15:0][6:0] cov_tile_y;
  wire [15:0][3:0] cov_group;
  wire [15:0][15:0] cov_id;

  // ahb
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic other_phase;
  logic other_ready;

  // scan
  logic scan_en;
  logic [44:0] scan_in;
  wire [44:0] scan_out;

  // a second slave on the same bus drives hready during its own data phases
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  rast_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_id(prim_id),
    .prim_depth(prim_depth),
    .prim_left_x(prim_left_x),
    .prim_right_x(prim_right_x),
    .prim_y(prim_y),
    .depth_valid(depth_valid),
    .depth_ready(depth_ready),
    .depth_view(depth_view),
    .depth_tile_x(depth_tile_x),
    .depth_tile_y(depth_tile_y),
    .depth_max(depth_max),
    .cov0_left_valid(cov_valid[0]),
    .cov0_left_mask(cov_mask[0]),
    .cov0_left_tile_x(cov_tile_x[0]),
    .cov0_left_tile_y(cov_tile_y[0]),
    .cov0_left_group(cov_group[0]),
    .cov0_left_id(cov_id[0]),
    .cov0_right_valid(cov_valid[1]),
    .cov0_right_mask(cov_mask[1]),
    .cov0_right_tile_x(cov_tile_x[1]),
    .cov0_right_tile_y(cov_tile_y[1]),
    .cov0_right_group(cov_group[1]),
    .cov0_right_id(cov_id[1]),
    .cov1_left_valid(cov_valid[2]),
    .cov1_left_mask(cov_mask[2]),
    .cov1_left_tile_x(cov_tile_x[2]),
    .cov1_left_tile_y(cov_tile_y[2]),
    .cov1_left_group(cov_group[2]),
    .cov1_left_id(cov_id[2]),
    .cov1_right_valid(cov_valid[3]),
    .cov1_right_mask(cov_mask[3]),
    .cov1_right_tile_x(cov_tile_x[3]),
    .cov1_right_tile_y(cov_tile_y[3]),
    .cov1_right_group(cov_group[3]),
    .cov1_right_id(cov_id[3]),
    .cov2_left_valid(cov_valid[4]),
    .cov2_left_mask(cov_mask[4]),
    .cov2_left_tile_x(cov_tile_x[4]),
    .cov2_left_tile_y(cov_tile_y[4]),
    .cov2_left_group(cov_group[4]),
    .cov2_left_id(cov_id[4]),
    .cov2_right_valid(cov_valid[5]),
    .cov2_right_mask(cov_mask[5]),
    .cov2_right_tile_x(cov_tile_x[5]),
    .cov2_right_tile_y(cov_tile_y[5]),
    .cov2_right_group(cov_group[5]),
    .cov2_right_id(cov_id[5]),
    .cov3_left_valid(cov_valid[6]),
    .cov3_left_mask(cov_mask[6]),
    .cov3_left_tile_x(cov_tile_x[6]),
    .cov3_left_tile_y(cov_tile_y[6]),
    .cov3_left_group(cov_group[6]),
    .cov3_left_id(cov_id[6]),
    .cov3_right_valid(cov_valid[7]),
    .cov3_right_mask(cov_mask[7]),
    .cov3_right_tile_x(cov_tile_x[7]),
    .cov3_right_tile_y(cov_tile_y[7]),
    .cov3_right_group(cov_group[7]),
    .cov3_right_id(cov_id[7]),
    .cov4_left_valid(cov_valid[8]),
    .cov4_left_mask(cov_mask[8]),
    .cov4_left_tile_x(cov_tile_x[8]),
    .cov4_left_tile_y(cov_tile_y[8]),
    .cov4_left_group(cov_group[8]),
    .cov4_left_id(cov_id[8]),
    .cov4_right_valid(cov_valid[9]),
    .cov4_right_mask(cov_mask[9]),
    .cov4_right_tile_x(cov_tile_x[9]),
    .cov4_right_tile_y(cov_tile_y[9]),
    .cov4_right_group(cov_group[9]),
    .cov4_right_id(cov_id[9]),
    .cov5_left_valid(cov_valid[10]),
    .cov5_left_mask(cov_mask[10]),
    .cov5_left_tile_x(cov_tile_x[10]),
    .cov5_left_tile_y(cov_tile_y[10]),
    .cov5_left_group(cov_group[10]),
    .cov5_left_id(cov_id[10]),
    .cov5_right_valid(cov_valid[11]),
    .cov5_right_mask(cov_mask[11]),
    .cov5_right_tile_x(cov_tile_x[11]),
    .cov5_right_tile_y(cov_tile_y[11]),
    .cov5_right_group(cov_group[11]),
    .cov5_right_id(cov_id[11]),
    .cov6_left_valid(cov_valid[12]),
    .cov6_left_mask(cov_mask[12]),
    .cov6_left_tile_x(cov_tile_x[12]),
    .cov6_left_tile_y(cov_tile_y[12]),
    .cov6_left_group(cov_group[12]),
    .cov6_left_id(cov_id[12]),
    .cov6_right_valid(cov_valid[13]),
    .cov6_right_mask(cov_mask[13]),
    .cov6_right_tile_x(cov_tile_x[13]),
    .cov6_right_tile_y(cov_tile_y[13]),
    .cov6_right_group(cov_group[13]),
    .cov6_right_id(cov_id[13]),
    .cov7_left_valid(cov_valid[14]),
    .cov7_left_mask(cov_mask[14]),
    .cov7_left_tile_x(cov_tile_x[14]),
    .cov7_left_tile_y(cov_tile_y[14]),
    .cov7_left_group(cov_group[14]),
    .cov7_left_id(cov_id[14]),
    .cov7_right_valid(cov_valid[15]),
    .cov7_right_mask(cov_mask[15]),
    .cov7_right_tile_x(cov_tile_x[15]),
    .cov7_right_tile_y(cov_tile_y[15]),
    .cov7_right_group(cov_group[15]),
    .cov7_right_id(cov_id[15]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rast_model model;
  rast_random rng;
  string test_name;
  int seed;
  int failures;
  int checks;

  longint cycle;
  longint hcycle;
  bit bench_armed;

  // core reset tracking
  bit core_in_reset;
  int core_reset_cycles;
  longint core_release_cycle;
  bit ready_after_reset;
  int first_cycle_accepts;
  int core_resets_seen;

  // fabric reset tracking
  int fabric_reset_cycles;

  // driver queues
  prim_item_t prim_queue[$];
  update_item_t update_queue[$];
  bit prim_taken;
  bit depth_taken;
  bit prim_noise;
  logic [15:0] next_id;
  longint primitives_accepted;
  longint updates_accepted;
  longint last_update_cycle;
  longint accept_cycle[int];
  bit flush_updates;

  // ready observation
  bit prim_ready_previous;
  bit depth_ready_previous;
  longint prim_ready_low_cycles;
  int prim_ready_low_run;
  longint prim_ready_fall_cycle;
  longint prim_ready_rise_cycle;
  bit depth_watch;
  int depth_low_run;
  int depth_low_max;
  longint depth_ready_fall_cycle;

  // clear tracking
  bit clear_armed;
  int clear_low_run;
  int clears_applied;

  // coverage observation
  longint groups_seen;
  longint last_group_cycle;
  int id_group[int];
  longint id_last_group[int];
  logic [15:0] union_mask[longint];
  bit overlap_found;

  // ahb engine
  ahb_transfer_t ahb_list[$];
  ahb_result_t ahb_results[$];
  logic ahb_sample_ready;
  logic ahb_sample_resp;
  logic [31:0] ahb_sample_rdata;
  logic ahb_sample_reset;
  int ahb_wait_min;
  int ahb_wait_max;

  // traffic feeder
  bit feeding;
  int feed_kind;
  int feed_disparity;
  int feed_count;
  int feed_row_limit;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("MISS t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void report(string label, bit ok, string detail);
    checks++;
    if (ok)
      $display("check %s ok: %s", label, detail);
    else
      fail($sformatf("check %s failed: %s", label, detail));
  endfunction

  // clocks

  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_hclk();
    hclk = 1'b0;
    #(hclk_offset_ns);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  endtask

  // core side monitor

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (bench_armed)
      core_monitor();
    queue_latency_monitor();
  end

  function automatic void core_monitor();
    string message;
    primitive_t taken;
    int slice;
    int view;

    if (rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_cycles = 0;
        core_resets_seen++;
        model.reset();
        clear_armed = 0;
        clear_low_run = 0;
      end
      core_reset_cycles++;
      if (prim_valid && prim_ready === 1'b1)
        prim_taken = 1;
      if (depth_valid && depth_ready === 1'b1)
        depth_taken = 1;
      if (core_reset_cycles > RESET_SETTLE) begin
        if (cov_valid !== '0)
          fail($sformatf("coverage valid %04h while rst_n is low, %0d cycles after it fell", cov_valid, core_reset_cycles));
        if (prim_ready !== 1'b0 || depth_ready !== 1'b0)
          fail("prim_ready or depth_ready not 0 while rst_n is low");
      end
      prim_ready_previous = 0;
      depth_ready_previous = 0;
      return;
    end

    if (core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
      ready_after_reset = 0;
    end

    if ((prim_ready !== 1'b0 && prim_ready !== 1'b1) || (depth_ready !== 1'b0 && depth_ready !== 1'b1))
      fail("prim_ready or depth_ready unknown after reset");
    if (!ready_after_reset && prim_ready === 1'b1) begin
      ready_after_reset = 1;
      if (prim_valid)
        first_cycle_accepts++;
      if (cycle - core_release_cycle < CLEAR_CYCLES)
        fail($sformatf("prim_ready rose %0d cycles after reset, before a full clear", cycle - core_release_cycle));
    end
    if (!ready_after_reset && depth_ready === 1'b1 && cycle - core_release_cycle < CLEAR_CYCLES)
      fail("depth_ready rose before the clear after reset");
    if (prim_ready !== 1'b1) begin
      prim_ready_low_cycles++;
      prim_ready_low_run++;
    end else begin
      prim_ready_low_run = 0;
    end
    if (prim_ready_previous && prim_ready !== 1'b1)
      prim_ready_fall_cycle = cycle;
    if (!prim_ready_previous && prim_ready === 1'b1)
      prim_ready_rise_cycle = cycle;

    // clear seen at the ports: both readies low for a whole clear
    if (clear_armed) begin
      if (prim_ready !== 1'b1 && depth_ready !== 1'b1)
        clear_low_run++;
      else
        clear_low_run = 0;
      if (clear_low_run == CLEAR_CYCLES) begin
        model.clear_depth();
        clear_armed = 0;
        clears_applied++;
      end
    end

    // primitive taken
    if (prim_valid && prim_ready === 1'b1) begin
      prim_taken = 1;
      taken.id = prim_id;
      taken.depth = prim_depth;
      taken.left_x = prim_left_x;
      taken.right_x = prim_right_x;
      taken.y = prim_y;
      void'(model.add_primitive(taken));
      if (model.fault != "") begin
        fail({"model: ", model.fault});
        model.fault = "";
      end
      primitives_accepted++;
      accept_cycle[int'(prim_id)] = cycle;
    end

    // depth update taken
    if (depth_valid && depth_ready === 1'b1) begin
      depth_taken = 1;
      model.update_depth(int'(depth_view), int'(depth_tile_x), int'(depth_tile_y), depth_max);
      updates_accepted++;
      last_update_cycle = cycle;
    end

    // depth_ready low time
    if (depth_ready !== 1'b1) begin
      if (depth_ready_previous)
        depth_ready_fall_cycle = cycle;
      depth_low_run++;
    end else begin
      if (depth_watch && depth_low_run > depth_low_max)
        depth_low_max = depth_low_run;
      depth_low_run = 0;
    end

    // coverage
    for (int i = 0; i < 16; i++) begin
      slice = i / 2;
      view = i % 2;
      if (cov_valid[i] === 1'b1) begin
        groups_seen++;
        last_group_cycle = cycle;
        id_last_group[int'(cov_id[i])] = cycle;
        if (!model.check_group(slice, view, cov_id[i], int'(cov_tile_x[i]), int'(cov_tile_y[i]),
                               int'(cov_group[i]), cov_mask[i], message))
          fail(message);
        record_union(view, cov_id[i], int'(cov_tile_x[i]), int'(cov_tile_y[i]), int'(cov_group[i]), cov_mask[i]);
      end else if (cov_valid[i] !== 1'b0) begin
        fail($sformatf("coverage valid of slice %0d view %0d unknown", slice, view));
      end
    end

    prim_ready_previous = prim_ready === 1'b1;
    depth_ready_previous = depth_ready === 1'b1;
  endfunction

  // coverage of triangles that tile one region: no sample may be covered twice
  function automatic void record_union(int view, logic [15:0] id, int tile_x, int tile_y, int group, logic [15:0] mask);
    longint key;
    int region;
    if (!id_group.exists(int'(id)))
      return;
    region = id_group[int'(id)];
    key = ((longint'(region) * 2 + view) * 16384 + tile_y * 128 + tile_x) * 16 + group;
    if (!union_mask.exists(key))
      union_mask[key] = '0;
    if ((union_mask[key] & mask) != '0) begin
      overlap_found = 1;
      fail($sformatf("region %0d view %0d tile (%0d,%0d) group %0d: samples %04h covered twice",
                     region, view, tile_x, tile_y, group, union_mask[key] & mask));
    end
    union_mask[key] = union_mask[key] | mask;
  endfunction

  // queue read latency, from the reads that the queue macros' model logs

  localparam int QUEUE_LATENCY_LIMIT = 8;
  localparam int EDGE_HISTORY = 16;
  localparam int READ_SPACING = 16;

  typedef struct {
    int tile_x;
    int tile_y;
    longint read_cycle;
    logic [7:0] address;
  } queue_read_t;

  realtime edge_time[EDGE_HISTORY];
  bit edge_live[EDGE_HISTORY];
  int queue_of_path[string];
  queue_read_t open_reads[16][$];
  longint last_read_cycle[16];
  bit tile_open[16];
  longint tile_base[16];
  int tile_open_x[16];
  int tile_open_y[16];
  longint latency_reads;
  longint latency_matched;
  longint latency_empty;
  longint latency_cut;
  longint latency_late;
  longint latency_orphans;
  longint latency_unplaced;
  longint latency_shared;
  longint latency_close;
  int latency_min;
  int latency_max;
  string latency_first_miss;

  function automatic void latency_miss(string message);
    if (latency_first_miss == "")
      latency_first_miss = message;
  endfunction

  // slice and view of a macro instance, 2 * slice + view, from its path in the RTL or the netlist
  function automatic int queue_index(string path);
    int slice;
    int view;
    int close;
    string digits;
    slice = -1;
    view = -1;
    for (int k = 0; k < path.len(); k++) begin
      if (slice < 0 && path.substr(k, k + 7) == "g_queue[") begin
        close = k + 8;
        while (close < path.len() && path.substr(close, close) != "]")
          close++;
        digits = path.substr(k + 8, close - 1);
        if (close < path.len() && digits.len() > 0 && $sformatf("%0d", digits.atoi()) == digits)
          slice = digits.atoi();
      end
      if (slice >= 0 && path.substr(k, k + 5) == "u_left")
        view = view < 0 ? 0 : 2;
      if (slice >= 0 && path.substr(k, k + 6) == "u_right")
        view = view < 0 ? 1 : 2;
    end
    if (slice < 0 || slice > 7 || view < 0 || view > 1)
      return -1;
    return 2 * slice + view;
  endfunction

  function automatic void queue_latency_monitor();
    fakeram_256x128_reads::read_t logged;
    rast_pkg::queue_entry_t entry;
    queue_read_t read;
    int queue;
    int age;
    int found;
    int latency;
    longint base;

    edge_time[cycle % EDGE_HISTORY] = fakeram_256x128_reads::now();
    edge_live[cycle % EDGE_HISTORY] = bench_armed && rst_n === 1'b1;
    if (cycle > 1 && edge_time[cycle % EDGE_HISTORY] == edge_time[(cycle - 1) % EDGE_HISTORY]) begin
      latency_unplaced++;
      latency_miss($sformatf("clk edges %0d and %0d have one time stamp", cycle - 1, cycle));
    end

    // new reads
    while (fakeram_256x128_reads::reads.size() > 0) begin
      logged = fakeram_256x128_reads::reads.pop_front();
      age = -1;
      for (int k = 0; k < EDGE_HISTORY && k < cycle && age < 0; k++)
        if (edge_time[(cycle - k) % EDGE_HISTORY] == logged.read_time)
          age = k;
      if (age < 0) begin
        latency_unplaced++;
        latency_miss($sformatf("read of %s on none of the last %0d clk edges", logged.path, EDGE_HISTORY));
        continue;
      end
      if (!edge_live[(cycle - age) % EDGE_HISTORY])
        continue;
      if (!queue_of_path.exists(logged.path))
        queue_of_path[logged.path] = queue_index(logged.path);
      queue = queue_of_path[logged.path];
      if (queue < 0) begin
        latency_unplaced++;
        latency_miss({"read of ", logged.path, ", which names no queue"});
        continue;
      end
      entry = rast_pkg::queue_entry_t'(logged.data);
      read.tile_x = int'(entry.tile_x);
      read.tile_y = int'(entry.tile_y);
      read.read_cycle = cycle - age;
      read.address = logged.address;
      if (read.read_cycle - last_read_cycle[queue] < READ_SPACING) begin
        latency_close++;
        latency_miss($sformatf("slice %0d %s reads at cycles %0d and %0d", queue / 2, queue % 2 == 0 ? "left" : "right",
                               last_read_cycle[queue], read.read_cycle));
      end
      last_read_cycle[queue] = read.read_cycle;
      open_reads[queue].push_back(read);
      latency_reads++;
    end

    // no coverage is judged in reset, and the slices drop the tiles in flight
    if (!bench_armed || rst_n !== 1'b1) begin
      for (int i = 0; i < 16; i++) begin
        latency_cut += open_reads[i].size();
        open_reads[i].delete();
        last_read_cycle[i] = -READ_SPACING;
        tile_open[i] = 0;
      end
      return;
    end

    for (int i = 0; i < 16; i++) begin
      if (cov_valid[i] !== 1'b1)
        continue;

      // later groups of the open tile share its group 0 slot
      base = cycle - longint'(cov_group[i]);
      if (tile_open[i] && tile_base[i] == base && tile_open_x[i] == int'(cov_tile_x[i])
          && tile_open_y[i] == int'(cov_tile_y[i]))
        continue;

      // the newest open read of this tile at or before group 0's slot; reads of one queue are at least 16 cycles
      // apart, so an older read of the same tile would give a latency over 16
      found = -1;
      for (int k = 0; k < open_reads[i].size() && open_reads[i][k].read_cycle <= base; k++)
        if (open_reads[i][k].tile_x == int'(cov_tile_x[i]) && open_reads[i][k].tile_y == int'(cov_tile_y[i]))
          found = k;
      tile_open[i] = 0;
      if (found < 0) begin
        latency_orphans++;
        latency_miss($sformatf("slice %0d %s tile (%0d,%0d) group %0d at cycle %0d, no open read of this tile",
                               i / 2, i % 2 == 0 ? "left" : "right", cov_tile_x[i], cov_tile_y[i], cov_group[i],
                               cycle));
        continue;
      end
      for (int k = 0; k < found; k++)
        if (open_reads[i][k].tile_x == int'(cov_tile_x[i]) && open_reads[i][k].tile_y == int'(cov_tile_y[i])) begin
          latency_shared++;
          break;
        end

      // edges from the read request register to the coverage register, counted from group 0's slot
      latency = int'(cycle - open_reads[i][found].read_cycle) + 1 - int'(cov_group[i]);
      latency_matched++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > QUEUE_LATENCY_LIMIT) begin
        latency_late++;
        latency_miss($sformatf({"slice %0d %s tile (%0d,%0d) address %0d read at cycle %0d, ",
                                "group %0d at cycle %0d, latency %0d"},
                               i / 2, i % 2 == 0 ? "left" : "right", cov_tile_x[i], cov_tile_y[i],
                               open_reads[i][found].address, open_reads[i][found].read_cycle, cov_group[i], cycle,
                               latency));
      end

      // the slice takes tiles in read order, so the older open reads have no group
      latency_empty += found;
      repeat (found + 1)
        void'(open_reads[i].pop_front());
      tile_open[i] = 1;
      tile_base[i] = base;
      tile_open_x[i] = int'(cov_tile_x[i]);
      tile_open_y[i] = int'(cov_tile_y[i]);
    end
  endfunction

  function automatic void report_queue_latency();
    string detail;
    for (int i = 0; i < 16; i++)
      latency_empty += open_reads[i].size();
    if (latency_matched > 0)
      detail = $sformatf("%0d reads, %0d to %0d cycles from read request to first group, limit %0d", latency_reads,
                         latency_min, latency_max, QUEUE_LATENCY_LIMIT);
    else
      detail = $sformatf("%0d reads, no group", latency_reads);
    detail = $sformatf("%s; %0d reads without a group, %0d cut by reset", detail, latency_empty, latency_cut);
    if (latency_shared > 0)
      detail = $sformatf("%s, %0d matched past an older open read of the same tile", detail, latency_shared);
    if (latency_late > 0 || latency_orphans > 0 || latency_unplaced > 0 || latency_close > 0)
      detail = $sformatf("%0d late, %0d groups without a read, %0d reads not placed, %0d reads too close, first %s; %s",
                         latency_late, latency_orphans, latency_unplaced, latency_close, latency_first_miss, detail);
    report({test_name, ".queue_latency"}, latency_late == 0 && latency_orphans == 0 && latency_unplaced == 0
           && latency_close == 0, detail);
  endfunction

  // fabric side monitor

  always @(posedge hclk) begin
    hcycle = hcycle + 1;
    ahb_sample_ready = ahb_hready;
    ahb_sample_resp = ahb_hresp;
    ahb_sample_rdata = ahb_hrdata;
    ahb_sample_reset = hresetn;
    if (bench_armed) begin
      if (hresetn !== 1'b1) begin
        fabric_reset_cycles++;
        if (fabric_reset_cycles > 1 && ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout not 1 during hresetn");
      end else begin
        fabric_reset_cycles = 0;
        if ((ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1))
          fail("ahb_hreadyout or ahb_hresp unknown");
      end
    end
  end

  // primitive driver: fields stay stable while valid is 1 and ready is 0

  task automatic prim_driver();
    bit loaded;
    int wait_cycles;
    loaded = 0;
    wait_cycles = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (prim_taken) begin
        prim_taken = 0;
        prim_valid = 1'b0;
        if (prim_queue.size() > 0)
          void'(prim_queue.pop_front());
        loaded = 0;
      end
      if (!prim_valid && prim_queue.size() > 0) begin
        if (!loaded) begin
          loaded = 1;
          wait_cycles = prim_queue[0].gap;
        end
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else begin
          prim_valid = 1'b1;
          prim_id = prim_queue[0].triangle.id;
          prim_depth = prim_queue[0].triangle.depth;
          prim_left_x = prim_queue[0].triangle.left_x;
          prim_right_x = prim_queue[0].triangle.right_x;
          prim_y = prim_queue[0].triangle.y;
        end
      end
      if (!prim_valid && prim_noise) begin
        prim_id = 16'(rng.next64());
        prim_depth = 16'(rng.next64());
        prim_left_x = 54'(rng.next64());
        prim_right_x = 54'(rng.next64());
        prim_y = 54'(rng.next64());
      end
    end
  endtask

  task automatic depth_driver();
    bit loaded;
    int wait_cycles;
    loaded = 0;
    wait_cycles = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (depth_taken) begin
        depth_taken = 0;
        depth_valid = 1'b0;
        if (update_queue.size() > 0)
          void'(update_queue.pop_front());
        loaded = 0;
      end
      if (flush_updates) begin
        flush_updates = 0;
        update_queue.delete();
        depth_valid = 1'b0;
        loaded = 0;
      end
      if (!depth_valid && update_queue.size() > 0) begin
        if (!loaded) begin
          loaded = 1;
          wait_cycles = update_queue[0].gap;
        end
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else begin
          depth_valid = 1'b1;
          depth_view = update_queue[0].view;
          depth_tile_x = update_queue[0].tile_x;
          depth_tile_y = update_queue[0].tile_y;
          depth_max = update_queue[0].maximum;
        end
      end
      if (!depth_valid && prim_noise) begin
        depth_view = 1'(rng.next64());
        depth_tile_x = 7'(rng.next64());
        depth_tile_y = 7'(rng.next64());
        depth_max = 16'(rng.next64());
      end
    end
  endtask

  task automatic push_prim(primitive_t p, int gap = 0);
    prim_item_t item;
    p.id = next_id;
    next_id = next_id + 1;
    item.triangle = p;
    item.gap = gap;
    prim_queue.push_back(item);
  endtask

  task automatic push_update(int view, int tile_x, int tile_y, int maximum, int gap = 0);
    update_item_t item;
    item.view = view[0];
    item.tile_x = tile_x[6:0];
    item.tile_y = tile_y[6:0];
    item.maximum = maximum[15:0];
    item.gap = gap;
    update_queue.push_back(item);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (prim_queue.size() > 0 || prim_valid || update_queue.size() > 0 || depth_valid)
      @(posedge clk);
  endtask

  // ahb master: pipelined address and data phases, the list is taken in order

  task automatic ahb_drive(int a, int d, int waits);
    if (a < ahb_list.size()) begin
      ahb_hsel = ahb_list[a].sel;
      ahb_haddr = ahb_list[a].addr;
      ahb_htrans = ahb_list[a].trans;
      ahb_hwrite = ahb_list[a].write;
      ahb_hsize = ahb_list[a].size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = 8'h00;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
    end

    // write data belongs to the data phase only, the address phase carries its complement
    if (d >= 0) begin
      ahb_hwdata = ahb_list[d].wdata;
      other_phase = !ahb_list[d].sel && ahb_list[d].trans == HTRANS_NONSEQ;
      other_ready = waits >= ahb_list[d].other_waits;
    end else begin
      ahb_hwdata = (a < ahb_list.size()) ? ~ahb_list[a].wdata : 32'h0;
      other_phase = 1'b0;
      other_ready = 1'b1;
    end
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 8'h00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    other_phase = 1'b0;
    other_ready = 1'b1;
  endtask

  // call at an hclk edge plus the drive delay
  task automatic ahb_execute();
    int n;
    int a;
    int d;
    int waits;
    bit error_first;
    ahb_result_t result;

    n = ahb_list.size();
    ahb_results.delete();
    for (int i = 0; i < n; i++)
      ahb_results.push_back('0);
    a = 0;
    d = -1;
    waits = 0;
    error_first = 0;
    ahb_drive(a, d, waits);
    while (a < n || d >= 0) begin
      @(posedge hclk);
      #(HCLK_DRIVE_DELAY);
      if (ahb_sample_reset !== 1'b1)
        break;
      if (ahb_sample_ready === 1'b1) begin
        if (d >= 0) begin
          result = '0;
          result.done = 1;
          result.rdata = ahb_sample_rdata;
          result.waits = waits;
          if (ahb_list[d].sel) begin
            result.error = ahb_sample_resp === 1'b1;
            if (ahb_sample_resp !== 1'b0 && !(ahb_sample_resp === 1'b1 && error_first))
              result.protocol_fault = 1;
            if (ahb_list[d].trans == HTRANS_NONSEQ && !result.error) begin
              if (waits < ahb_wait_min)
                ahb_wait_min = waits;
              if (waits > ahb_wait_max)
                ahb_wait_max = waits;
            end
          end
          ahb_results[d] = result;
        end
        d = (a < n) ? a : -1;
        if (a < n)
          a++;
        waits = 0;
        error_first = 0;
      end else begin
        if (ahb_sample_ready !== 1'b0)
          fail("ahb_hready unknown");
        waits++;
        if (d >= 0 && ahb_list[d].sel) begin
          if (ahb_sample_resp === 1'b1) begin
            if (error_first)
              ahb_results[d].protocol_fault = 1;
            error_first = 1;
          end else if (error_first) begin
            ahb_results[d].protocol_fault = 1;
          end
        end
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("ahb transfer to %02h hangs", d >= 0 ? ahb_list[d].addr : 8'h00));
          break;
        end
      end
      ahb_drive(a, d, waits);
    end
    ahb_idle();
  endtask

  function automatic ahb_transfer_t transfer(bit sel, logic [1:0] trans, bit write, int size,
                                             logic [7:0] address, logic [31:0] data, int other_waits = 0);
    ahb_transfer_t t;
    t.sel = sel;
    t.trans = trans;
    t.write = write;
    t.size = size[2:0];
    t.addr = address;
    t.wdata = data;
    t.other_waits = other_waits;
    return t;
  endfunction

  task automatic ahb_single(ahb_transfer_t t, output ahb_result_t r);
    @(posedge hclk);
    #(HCLK_DRIVE_DELAY);
    ahb_list.delete();
    ahb_list.push_back(t);
    ahb_execute();
    r = ahb_results[0];
    if (r.protocol_fault)
      fail($sformatf("ahb response to %02h is not a two-cycle ERROR or a plain OKAY", t.addr));
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data, output bit error);
    ahb_result_t r;
    ahb_single(transfer(1, HTRANS_NONSEQ, 0, 2, address, 32'h0), r);
    data = r.rdata;
    error = r.error || !r.done;
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data, output bit error);
    ahb_result_t r;
    ahb_single(transfer(1, HTRANS_NONSEQ, 1, 2, address, data), r);
    error = r.error || !r.done;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("read of %02h gave ERROR", address));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error)
      fail($sformatf("write of %02h gave ERROR", address));
  endtask

  task automatic software_clear();
    clear_armed = 1;
    write_register(CONTROL, 32'h1);
  endtask

  task automatic zero_counters();
    write_register(CONTROL, 32'h2);
    model.zero_counters();
  endtask

  task automatic wait_idle(string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(STATUS, status);
      if (status[1:0] == 2'b01)
        break;
      polls++;
      if (polls > 3000) begin
        fail($sformatf("%s: STATUS stays %08h", label, status));
        break;
      end
    end
  endtask

  // all offered traffic taken, every expected group seen, STATUS.IDLE set
  task automatic drain(string label);
    string message;
    longint start;
    bit ok;
    wait_sent();
    start = cycle;
    while (model.outstanding() > 0 && cycle - start < (failures == 0 ? 200000 : 4000))
      @(posedge clk);
    wait_idle(label);
    ok = model.finish_streams(message);
    report({label, " coverage"}, ok && model.outstanding() == 0,
           ok ? $sformatf("%0d primitives, %0d groups so far", primitives_accepted, groups_seen) : message);
  endtask

  task automatic check_counters(string label);
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] count;
    bit ok;
    read_register(GROUPS_LEFT, left);
    read_register(GROUPS_RIGHT, right);
    read_register(PRIMITIVES, count);
    ok = left >= model.groups_low[0][31:0] && left <= model.groups_high[0][31:0]
         && right >= model.groups_low[1][31:0] && right <= model.groups_high[1][31:0]
         && count == model.primitive_count[31:0];
    report({label, " counters"}, ok,
           $sformatf("GROUPS_LEFT %0d (model %0d..%0d), GROUPS_RIGHT %0d (model %0d..%0d), PRIMITIVES %0d (model %0d)",
                     left, model.groups_low[0], model.groups_high[0], right, model.groups_low[1],
                     model.groups_high[1], count, model.primitive_count));
  endtask

  // sustained rate from the group counters over a window of core cycles
  task automatic timed_read(logic [7:0] address, output logic [31:0] data, output real at_cycle);
    longint issued;
    issued = cycle;
    read_register(address, data);
    at_cycle = (real'(issued) + real'(cycle)) / 2.0;
  endtask

  task automatic measure_rate(string figure, int window, output real rate);
    logic [31:0] left0;
    logic [31:0] right0;
    logic [31:0] left1;
    logic [31:0] right1;
    real left_start;
    real right_start;
    real left_end;
    real right_end;
    timed_read(GROUPS_LEFT, left0, left_start);
    timed_read(GROUPS_RIGHT, right0, right_start);
    wait_cycles(window);
    timed_read(GROUPS_LEFT, left1, left_end);
    timed_read(GROUPS_RIGHT, right1, right_end);
    rate = 16.0 * (real'(left1 - left0) / (left_end - left_start) + real'(right1 - right0) / (right_end - right_start));
    $display("FIGURE %s %0.1f", figure, rate);
  endtask

  // primitive shapes, coordinates in 14.4

  task automatic push_rectangle(int x, int y, int width, int height, int disparity, int depth, int gap = 0);
    push_prim(make_stereo(x, y, x + width, y, x + width, y + height, disparity, depth), gap);
    push_prim(make_stereo(x, y, x + width, y + height, x, y + height, disparity, depth), 0);
  endtask

  // half of a tile, both views, box limited to the tile
  function automatic primitive_t tile_triangle(int tile_x, int tile_y, int depth);
    int x;
    int y;
    x = 256 * tile_x;
    y = 256 * tile_y;
    return make_stereo(x, y, x + 255, y, x, y + 255, 0, depth);
  endfunction

  // the same with both views (0), the left view alone (1) or the right view alone (2)
  function automatic primitive_t view_triangle(int tile_x, int tile_y, int views, int depth);
    primitive_t p;
    p = tile_triangle(tile_x, tile_y, depth);
    if (views == 1)
      p.right_x = pack_vertices(256 * tile_x, 256 * tile_x, 256 * tile_x);
    if (views == 2)
      p.left_x = pack_vertices(256 * tile_x, 256 * tile_x, 256 * tile_x);
    return p;
  endfunction

  function automatic primitive_t triangle_in_tile(int tile_x, int tile_y, int depth);
    int x;
    int y;
    x = 256 * tile_x;
    y = 256 * tile_y;
    return make_stereo(x + rng.range(0, 120), y + rng.range(0, 120), x + rng.range(136, 255), y + rng.range(0, 255),
                       x + rng.range(0, 255), y + rng.range(136, 255), 0, depth);
  endfunction

  function automatic primitive_t sized_triangle(int size, int disparity, int row_limit);
    int x;
    int y;
    int s;
    s = 16 * size;
    x = 16 * rng.range(disparity > 0 ? disparity : 0, 2047 - size) + rng.range(0, 15);
    y = 16 * rng.range(0, row_limit - size) + rng.range(0, 15);
    if (rng.chance(50))
      return make_stereo(x, y, x + s, y + rng.range(0, s / 2), x + rng.range(0, s / 2), y + s, 16 * disparity,
                         rng.range(0, 65535));
    return make_stereo(x + s, y, x + s - rng.range(0, s / 2), y + s, x, y + rng.range(0, s / 2), 16 * disparity,
                       rng.range(0, 65535));
  endfunction

  task automatic feed_one();
    int size;
    int width;
    int height;
    int column;
    int tile_x;
    int tile_y;
    case (feed_kind)
      FEED_WORKLOAD: begin
        width = rng.range(96, 224);
        height = rng.range(96, 224);
        push_rectangle(16 * rng.range(0, 2047 - width) + rng.range(0, 15),
                       16 * rng.range(0, feed_row_limit - height) + rng.range(0, 15),
                       16 * width, 16 * height, 16 * rng.range(0, 24), rng.range(0, 65535));
      end
      FEED_DISPARITY: begin
        size = rng.range(8, 128);
        push_prim(sized_triangle(size, feed_disparity, feed_row_limit));
      end
      FEED_BAR: begin
        column = rng.range(0, 127);
        push_rectangle(256 * column, 0, 256, 32768, 0, rng.range(0, 65535));
      end
      FEED_ONE_TILE: begin
        tile_x = (feed_count % 8) + 8 * ((feed_count / 64) % 12);
        tile_y = (feed_count / 8) % 8 + 8 * ((feed_count / 768) % 8);
        push_prim(triangle_in_tile(tile_x, tile_y, rng.range(0, 65535)));
      end
      default: begin
        push_prim(random_primitive(feed_row_limit), rng.chance(30) ? rng.range(1, 4) : 0);
      end
    endcase
    feed_count++;
  endtask

  task automatic feeder_loop();
    while (feeding) begin
      if (prim_queue.size() < 6)
        feed_one();
      else
        @(posedge clk);
    end
  endtask

  task automatic start_feeder(int kind, int disparity = 0);
    feed_kind = kind;
    feed_disparity = disparity;
    feeding = 1;
    fork
      feeder_loop();
    join_none
  endtask

  task automatic stop_feeder();
    feeding = 0;
    @(posedge clk);
  endtask

  // mixed sizes, disparities, depths and degenerate shapes
  function automatic primitive_t random_primitive(int row_limit);
    int choice;
    int size;
    int disparity;
    int x;
    int y;
    int y1;
    int y2;
    choice = rng.range(0, 99);
    disparity = rng.range(-40, 120);
    if (choice < 40)
      size = rng.range(1, 32);
    else if (choice < 85)
      size = rng.range(32, 160);
    else
      size = rng.range(160, 400);
    if (choice >= 95) begin
      x = 16 * rng.range(-200, 2248);
      y = 16 * rng.range(-200, row_limit);
      y1 = y + rng.range(-6400, 6400);
      y2 = y + rng.range(-6400, 6400);
      if (y1 > 16 * row_limit)
        y1 = 16 * row_limit;
      if (y2 > 16 * row_limit)
        y2 = 16 * row_limit;
      return make_primitive(x, x + rng.range(-6400, 6400), x + rng.range(-6400, 6400),
                            x - 16 * disparity, x + rng.range(-6400, 6400), x + rng.range(-6400, 6400),
                            y, y1, y2, rng.range(0, 65535));
    end
    if (size > row_limit - 1)
      size = row_limit - 1;
    if (choice >= 92) begin
      x = 16 * rng.range(0, 2000) + rng.range(0, 15);
      y = 16 * rng.range(0, row_limit - size) + rng.range(0, 15);
      return make_stereo(x, y, x + 16 * size, y + 8 * size, x + 32 * size, y + 16 * size, 16 * disparity,
                         rng.range(0, 65535));
    end
    x = 16 * rng.range(-size / 2, 2047) + rng.range(0, 15);
    y = 16 * rng.range(0, row_limit - size) + rng.range(0, 15);
    return make_stereo(x, y, x + 16 * rng.range(-size, size), y + 16 * rng.range(0, size),
                       x + 16 * rng.range(-size, size), y + 16 * rng.range(0, size), 16 * disparity,
                       rng.range(0, 65535));
  endfunction

  // coarse depth probes: one primitive at the stored maximum passes, one above it fails
  task automatic probe_exact(int tile_x, int tile_y);
    bit [15:0] value;
    for (int v = 0; v < 2; v++) begin
      value = model.stored(v, tile_x, tile_y);
      push_prim(tile_triangle(tile_x, tile_y, value));
      if (value != 16'hffff)
        push_prim(tile_triangle(tile_x, tile_y, value + 1));
    end
  endtask

  // resets at the specification's minimum: 16 clk and 8 hclk cycles low, released after an hclk edge
  task automatic hold_resets(bit core, bit fabric, bit random_release);
    longint start;
    int hclk_edges;
    if (fabric)
      hresetn = 1'b0;
    if (core)
      rst_n = 1'b0;
    start = cycle;
    hclk_edges = 0;
    while (hclk_edges < MIN_RESET_HCLK || cycle - start < MIN_RESET_CLK) begin
      @(posedge hclk);
      hclk_edges++;
    end
    #(HCLK_DRIVE_DELAY);
    if (core && random_release && !fabric) begin
      #(rng.range(0, 999) * period_ns / 1000.0);
      rst_n = 1'b1;
    end else begin
      hresetn = 1'b1;
      rst_n = 1'b1;
    end
  endtask

  task automatic wait_ready(string label);
    longint start;
    start = cycle;
    while (prim_ready !== 1'b1 && cycle - start < 50000)
      @(posedge clk);
    if (prim_ready !== 1'b1)
      fail({label, ": prim_ready never rises"});
  endtask

  task automatic start_normal();
    rst_n = 1'b0;
    hresetn = 1'b0;
    bench_armed = 1;
    @(posedge hclk);
    #(HCLK_DRIVE_DELAY);
    hold_resets(1, 1, 0);
    wait_ready("reset");
  endtask

  // visible triangle whose box is 5 tiles wide and 1 to 3 rows tall
  function automatic primitive_t wide_box(int tile_x, int tile_y, int rows, int depth);
    int x;
    int y;
    x = 256 * tile_x;
    y = 256 * tile_y;
    return make_stereo(x, y, x + 5 * 256 - 1, y + rng.range(0, 40), x + rng.range(0, 200), y + rows * 256 - 1, 0, depth);
  endfunction

  task automatic set_tile_both(int tile_x, int tile_y, int value);
    push_update(0, tile_x, tile_y, value);
    push_update(1, tile_x, tile_y, value);
  endtask

  // tests

  task automatic test_workload();
    real rate;
    start_feeder(FEED_WORKLOAD);
    wait_cycles(1500);
    measure_rate("pixel_tests_per_cycle", 8000, rate);
    stop_feeder();
    report("workload.rate", rate >= RATE_GOAL, $sformatf("%0.1f pixel tests per cycle, goal %0d", rate, RATE_GOAL));
    drain("workload");
    check_counters("workload");
  endtask

  task automatic test_disparity();
    int disparities[4] = '{0, 27, 55, 110};
    real rate;
    foreach (disparities[i]) begin
      start_feeder(FEED_DISPARITY, disparities[i]);
      wait_cycles(600);
      measure_rate($sformatf("pixel_tests_per_cycle_disparity_%0d", disparities[i]), 4000, rate);
      stop_feeder();
      drain($sformatf("disparity_%0d", disparities[i]));
    end
    check_counters("disparity");
  endtask

  task automatic test_bar();
    real rate;
    longint accepted;
    int fewest;
    start_feeder(FEED_BAR);
    wait_cycles(800);
    measure_rate("pixel_tests_per_cycle_vertical_bar", 6000, rate);
    stop_feeder();
    drain("vertical_bar");

    // one triangle over 48 rows of the eye, most tiles visible: every queue fills
    accepted = primitives_accepted;
    push_prim(make_stereo(-128000, 256 * 40, 128000, 256 * 40, 16384, 256 * 88, 0, 16'h1000));
    while (primitives_accepted == accepted)
      @(posedge clk);
    fewest = 1 << 30;
    for (int s = 0; s < 8; s++)
      for (int v = 0; v < 2; v++)
        if (model.stream[s][v].size() < fewest)
          fewest = model.stream[s][v].size();
    $display("bar.full_queues: at least %0d tiles for each queue of 256 entries", fewest);
    drain("bar.full_queues");
    check_counters("vertical_bar");
  endtask

  // acceptance interval in the second half of a back-to-back stream
  function automatic real steady_interval(logic [15:0] first_id, int count);
    logic [15:0] middle;
    logic [15:0] final_id;
    middle = first_id + 16'(count / 2);
    final_id = first_id + 16'(count - 1);
    return real'(accept_cycle[int'(final_id)] - accept_cycle[int'(middle)]) / real'(count - 1 - count / 2);
  endfunction

  task automatic test_tiles();
    real rate;
    real row_interval;
    real wrap_interval;
    longint first;
    longint last;
    longint low_before;
    longint busy_end;
    longint other_end;
    int busy;
    int views;
    string view_name[3] = '{"both", "left", "right"};
    logic [15:0] first_id;

    // twelve one-tile primitives in one tile, back to back
    for (int i = 0; i < 12; i++)
      push_prim(triangle_in_tile(5, 3, rng.range(0, 65535)));
    drain("tiles.one_tile_back_to_back");

    // 5-tile-wide boxes, row wraps to the same slice
    for (int i = 0; i < 16; i++)
      push_prim(wide_box(8 * (i % 4) + (i % 3), 2 * (i / 4) + 16, 1 + i % 3, rng.range(0, 65535)));
    drain("tiles.wide_boxes");

    // one-tile primitives over all slices
    feed_count = 0;
    start_feeder(FEED_ONE_TILE);
    wait_cycles(500);
    measure_rate("pixel_tests_per_cycle_one_tile", 4000, rate);
    stop_feeder();
    drain("tiles.one_tile_stream");

    // 100 one-tile primitives rejected by coarse depth: one tile per cycle
    set_tile_both(40, 20, 16'h0010);
    wait_sent();
    wait_idle("tiles.reject_setup");
    first_id = next_id;
    low_before = prim_ready_low_cycles;
    for (int i = 0; i < 100; i++)
      push_prim(tile_triangle(40, 20, 16'h8000));
    drain("tiles.rejected_stream");
    first = accept_cycle[int'(first_id)];
    last = accept_cycle[int'(first_id + 16'd99)];
    report("tiles.rejected_stream_rate", last - first <= 110,
           $sformatf("100 primitives taken in %0d cycles with prim_ready low %0d of them, limit 110",
                     last - first, prim_ready_low_cycles - low_before));

    // the same over eight tiles of eight slices
    for (int i = 0; i < 8; i++)
      set_tile_both(48 + i, 20, 16'h0010);
    wait_sent();
    wait_idle("tiles.reject_spread_setup");
    first_id = next_id;
    low_before = prim_ready_low_cycles;
    for (int i = 0; i < 100; i++)
      push_prim(tile_triangle(48 + i % 8, 20, 16'h8000));
    drain("tiles.rejected_spread");
    first = accept_cycle[int'(first_id)];
    last = accept_cycle[int'(first_id + 16'd99)];
    report("tiles.rejected_spread_rate", last - first <= 110,
           $sformatf("100 primitives over eight slices taken in %0d cycles with prim_ready low %0d of them, limit 110",
                     last - first, prim_ready_low_cycles - low_before));

    // rejected 10x1 and 5x2 boxes: the row wrap of the 5x2 box adds no cycle
    for (int tx = 0; tx < 10; tx++)
      set_tile_both(24 + tx, 36, 16'h0010);
    for (int tx = 0; tx < 5; tx++)
      for (int ty = 0; ty < 2; ty++)
        set_tile_both(24 + tx, 32 + ty, 16'h0010);
    wait_sent();
    wait_idle("tiles.wrap_setup");
    first_id = next_id;
    for (int i = 0; i < 40; i++)
      push_prim(make_stereo(256 * 24, 256 * 36, 256 * 34 - 1, 256 * 36, 256 * 24, 256 * 37 - 1, 0, 16'h8000));
    drain("tiles.row_stream");
    row_interval = steady_interval(first_id, 40);
    first_id = next_id;
    for (int i = 0; i < 40; i++)
      push_prim(make_stereo(256 * 24, 256 * 32, 256 * 29 - 1, 256 * 32, 256 * 24, 256 * 34 - 1, 0, 16'h8000));
    drain("tiles.wrap_stream");
    wrap_interval = steady_interval(first_id, 40);
    report("tiles.wrap_no_idle_cycle", wrap_interval < row_interval + 0.5,
           $sformatf("%0.2f cycles per 5x2 primitive, %0.2f per 10x1 primitive", wrap_interval, row_interval));
    report("tiles.box_one_tile_per_cycle", row_interval < 10.5,
           $sformatf("%0.2f cycles per 10-tile primitive", row_interval));

    // all entries of one slice busy: primitives of the other slices are taken and finish first,
    // with both views, the left view alone and the right view alone
    for (int run = 0; run < 24; run++) begin
      busy = run % 8;
      views = run / 8;
      first_id = next_id;
      for (int i = 0; i < SLICE_ENTRIES; i++)
        push_prim(view_triangle(64 + busy, 0, views, 16'h1000));
      for (int i = 0; i < 48; i++)
        push_prim(view_triangle(64 + (busy + 1 + i % 7) % 8, 0, views, 16'h1000));
      drain($sformatf("tiles.entries_busy_%0d_%s", busy, view_name[views]));
      first = accept_cycle[int'(first_id)];
      last = accept_cycle[int'(first_id + 16'(SLICE_ENTRIES + 47))];
      busy_end = 0;
      other_end = 0;
      for (int i = 0; i < SLICE_ENTRIES + 48; i++) begin
        if (!id_last_group.exists(int'(first_id + 16'(i))))
          fail($sformatf("tiles.entries_busy_%0d_%s: no coverage for id %0d", busy, view_name[views], first_id + 16'(i)));
        else if (i < SLICE_ENTRIES && id_last_group[int'(first_id + 16'(i))] > busy_end)
          busy_end = id_last_group[int'(first_id + 16'(i))];
        else if (i >= SLICE_ENTRIES && id_last_group[int'(first_id + 16'(i))] > other_end)
          other_end = id_last_group[int'(first_id + 16'(i))];
      end
      report($sformatf("tiles.entries_busy_%0d_%s_bypass", busy, view_name[views]),
             last - first <= ENTRY_STREAM_LIMIT && other_end < busy_end,
             $sformatf("%0d primitives taken in %0d cycles, limit %0d; other slices done %0d cycles before slice %0d",
                       SLICE_ENTRIES + 48, last - first, ENTRY_STREAM_LIMIT, busy_end - other_end, busy));
    end
    check_counters("tiles");
  endtask

  task automatic test_depth();
    logic [15:0] first_id;
    longint fall;
    bit [15:0] old_value;
    bit [15:0] new_value;
    int gap_update;
    int gap_prim;
    int before_taken;
    int before_skipped;

    // same word back to back, same tile back to back, then probes
    push_update(0, 16, 8, 16'h1234);
    push_update(0, 17, 8, 16'h2345);
    push_update(0, 18, 8, 16'h0100);
    push_update(0, 16, 8, 16'h3456);
    push_update(0, 16, 8, 16'h0200);
    push_update(1, 20, 9, 16'h4000);
    push_update(1, 21, 9, 16'h5000);
    push_update(1, 31, 9, 16'h0001);
    push_update(1, 20, 9, 16'h0002);
    wait_sent();
    wait_idle("depth.same_word");
    for (int tx = 15; tx <= 19; tx++)
      probe_exact(tx, 8);
    for (int tx = 19; tx <= 31; tx += 2)
      probe_exact(tx, 9);
    drain("depth.same_word_probes");

    // raise a maximum again
    push_update(0, 16, 8, 16'hf000);
    push_update(0, 16, 8, 16'hffff);
    push_update(0, 18, 8, 16'hfffe);
    wait_sent();
    wait_idle("depth.raise");
    probe_exact(16, 8);
    probe_exact(18, 8);
    drain("depth.raise_probes");

    // updates to the bank under traversal: the update takes the bank after 8 cycles
    set_tile_both(40, 20, 16'h0010);
    wait_sent();
    wait_idle("depth.bank_setup");
    depth_low_max = 0;
    depth_low_run = 0;
    depth_watch = 1;
    for (int i = 0; i < 100; i++)
      push_prim(tile_triangle(40, 20, 16'h8000));
    wait_cycles(12);
    for (int i = 0; i < 16; i++)
      push_update(i % 2, 41 + i, 24 + 4 * (i % 3), 16'h0300 + i);
    wait_sent();
    wait_cycles(20);
    depth_watch = 0;
    report("depth.ready_low_under_traversal", depth_low_max <= DEPTH_READY_LOW_LIMIT,
           $sformatf("depth_ready low at most %0d cycles, limit %0d", depth_low_max, DEPTH_READY_LOW_LIMIT));
    drain("depth.bank_stream");

    // a 128-tile row keeps the traversal on bank 1 for 256 cycles
    depth_low_max = 0;
    depth_low_run = 0;
    depth_watch = 1;
    push_rectangle(0, 256 * 81, 32768, 256, 0, 16'h3000);
    wait_cycles(14);
    for (int i = 0; i < 24; i++)
      push_update(i % 2, 2 * i, 85 + 4 * (i % 5), 16'h0500 + i);
    wait_sent();
    wait_cycles(20);
    depth_watch = 0;
    report("depth.ready_low_under_wide_row", depth_low_max <= DEPTH_READY_LOW_LIMIT,
           $sformatf("depth_ready low at most %0d cycles, limit %0d", depth_low_max, DEPTH_READY_LOW_LIMIT));
    drain("depth.wide_row");
    for (int i = 0; i < 16; i++)
      probe_exact(41 + i, 24 + 4 * (i % 3));
    for (int i = 0; i < 24; i += 3)
      probe_exact(2 * i, 85 + 4 * (i % 5));
    drain("depth.bank_probes");

    // an update one cycle before a clear while a wide primitive traverses
    push_rectangle(0, 256 * 40, 256 * 40, 256 * 12, 0, 16'h1000);
    wait_cycles(20);
    for (int i = 0; i < 200; i++)
      push_update(i % 2, (i * 7) % 64, 60 + (i % 4), 16'h0000);
    wait_cycles(40);
    software_clear();
    wait_cycles(2);
    flush_updates = 1;
    wait_ready("depth.clear");
    fall = depth_ready_fall_cycle;
    report("depth.update_before_clear", last_update_cycle < fall,
           $sformatf("last update taken %0d cycles before depth_ready fell", fall - last_update_cycle));
    drain("depth.clear_wide");
    push_rectangle(0, 256 * 60, 256 * 64, 256 * 4, 0, 16'hffff);
    push_rectangle(0, 256 * 40, 256 * 40, 256 * 12, 0, 16'hffff);
    drain("depth.after_clear_all_lanes");

    // update and traversal read of one tile: either maximum is accepted
    before_taken = model.optional_taken;
    before_skipped = model.optional_skipped;
    for (int k = -4; k <= 16; k++) begin
      old_value = model.stored(0, 70, 70);
      new_value = (old_value == 16'hffff) ? 16'h0100 : 16'hffff;
      model.set_race(0, 70, 70, old_value, new_value);
      model.set_race(1, 70, 70, old_value, new_value);
      gap_update = k > 0 ? k : 0;
      gap_prim = k < 0 ? -k : 0;
      push_update(0, 70, 70, new_value, gap_update);
      push_update(1, 70, 70, new_value, 0);
      push_prim(tile_triangle(70, 70, 16'h8000), gap_prim);
      wait_sent();
      wait_idle("depth.race");
      model.clear_races();
    end
    drain("depth.race");
    report("depth.race_outcomes", 1,
           $sformatf("%0d reads before the update, %0d after", model.optional_taken - before_taken,
                     model.optional_skipped - before_skipped));
    probe_exact(70, 70);
    probe_exact(71, 70);
    drain("depth.race_probes");
    check_counters("depth");
  endtask

  task automatic measure_clear(string label, bit second_clear, output longint low_cycles);
    logic [31:0] status;
    longint start;
    bit clearing_seen;
    start = cycle;
    software_clear();
    clearing_seen = 0;
    for (int i = 0; i < 4; i++) begin
      read_register(STATUS, status);
      if (status[1])
        clearing_seen = 1;
      if (status[0] && status[1])
        fail({label, ": STATUS shows IDLE and CLEARING together"});
    end
    if (second_clear)
      write_register(CONTROL, 32'h1);
    while (!(prim_ready_fall_cycle > start && prim_ready_rise_cycle > prim_ready_fall_cycle) && cycle - start < 5000)
      @(posedge clk);
    low_cycles = prim_ready_rise_cycle - prim_ready_fall_cycle;
    report({label, ".clearing_status"}, clearing_seen, "STATUS.CLEARING read as 1 during the clear");
  endtask

  task automatic test_clear();
    longint low_cycles;
    longint start;
    logic [31:0] status;
    int probes_before;
    int outstanding_before;
    longint accepted_before;
    bit idle_early;
    bit busy_seen;

    // frame with low maxima, then the software sequence: IDLE, then CLEAR
    for (int i = 0; i < 8; i++)
      set_tile_both(10 + i, 50, 16'h0040 * i);
    wait_sent();
    wait_idle("clear.setup");
    for (int i = 0; i < 8; i++)
      push_prim(tile_triangle(10 + i, 50, 16'h0100));
    drain("clear.old_frame");
    measure_clear("clear.basic", 0, low_cycles);
    report("clear.duration", low_cycles >= CLEAR_CYCLES && low_cycles < CLEAR_CYCLES + 100,
           $sformatf("prim_ready low %0d cycles", low_cycles));
    for (int i = 0; i < 8; i++)
      push_prim(tile_triangle(10 + i, 50, 16'hffff));
    drain("clear.new_frame");

    // a second CLEAR while the first runs is ignored
    measure_clear("clear.repeated", 1, low_cycles);
    report("clear.repeat_ignored", low_cycles >= CLEAR_CYCLES && low_cycles < CLEAR_CYCLES + 150,
           $sformatf("prim_ready low %0d cycles", low_cycles));

    // CLEAR while primitives wait for register file entries of slice 0
    push_update(0, 16, 0, 16'h0010);
    push_update(1, 16, 0, 16'h0010);
    wait_sent();
    wait_idle("clear.entry_setup");
    push_rectangle(0, 0, 256 * 16, 256 * 16, 0, 16'h1000);
    for (int i = 0; i < 48; i++) begin
      if (i % 4 == 3)
        push_prim(tile_triangle(16, 0, 16'h8000));
      else
        push_prim(triangle_in_tile(8, 0, 16'h1000));
    end
    start = cycle;
    while (cycle - start < 3000) begin
      @(posedge clk);
      if (prim_ready_low_run >= 60)
        break;
    end
    report("clear.entries_busy", prim_ready !== 1'b1, "prim_ready held low by full register files");
    probes_before = prim_queue.size();
    software_clear();
    wait_cycles(4);
    report("clear.ready_dropped", depth_ready !== 1'b1 && prim_ready !== 1'b1, "both ready signals low after CLEAR");
    wait_ready("clear.entry_wait");
    drain("clear.entry_wait");
    report("clear.entry_wait_split", 1,
           $sformatf("%0d primitives still offered when CLEAR was written", probes_before));

    // CLEAR while primitives are in the input and setup stages
    for (int trial = 0; trial < 3; trial++) begin
      for (int i = 0; i < 8; i++)
        set_tile_both(i, 5, 16'h0010);
      wait_sent();
      wait_idle("clear.setup_stages");
      for (int i = 0; i < 60; i++)
        push_prim(tile_triangle(i % 8, 5, 16'h8000));
      wait_cycles(10 + 7 * trial);
      software_clear();
      wait_ready("clear.setup_stages");
      drain($sformatf("clear.setup_stages_%0d", trial));
    end

    // IDLE stays 0 while coverage is owed, and rises after the last group
    push_rectangle(0, 0, 256 * 24, 256 * 8, 0, 16'h2000);
    idle_early = 0;
    busy_seen = 0;
    for (int i = 0; i < 12; i++) begin
      outstanding_before = model.outstanding();
      accepted_before = primitives_accepted;
      read_register(STATUS, status);
      if (status[0] && outstanding_before > 0 && model.outstanding() > 0 && accepted_before == primitives_accepted)
        idle_early = 1;
      if (!status[0])
        busy_seen = 1;
    end
    report("clear.idle_while_busy", !idle_early && busy_seen, "STATUS.IDLE is 0 while coverage is owed");
    drain("clear.idle_render");
    start = last_group_cycle;
    read_register(STATUS, status);
    report("clear.idle_after_last_group", status[0] === 1'b1,
           $sformatf("STATUS %08h read %0d cycles after the last group", status, cycle - start));

    // IDLE read at each offset after a lone one-tile primitive is taken
    idle_early = 0;
    busy_seen = 0;
    for (int trial = 0; trial < 64; trial++) begin
      accepted_before = primitives_accepted;
      push_prim(tile_triangle(20 + trial % 8, 60, 16'h1000));
      while (primitives_accepted == accepted_before)
        @(posedge clk);
      wait_cycles(trial % 32);
      read_register(STATUS, status);
      if (status[0] && model.outstanding() > 0)
        idle_early = 1;
      if (!status[0])
        busy_seen = 1;
      start = cycle;
      while (model.outstanding() > 0 && cycle - start < 2000)
        @(posedge clk);
      wait_cycles(20);
    end
    report("clear.idle_lone_tile", !idle_early && busy_seen, "STATUS.IDLE is 0 while the tile of a lone primitive is owed");
    drain("clear.lone_tiles");

    // IDLE stays 0 while only depth updates flow
    for (int i = 0; i < 300; i++)
      push_update(i % 2, i % 16, 100, 16'h8000 + i);
    wait_cycles(20);
    busy_seen = 0;
    idle_early = 0;
    for (int i = 0; i < 3; i++) begin
      outstanding_before = update_queue.size();
      read_register(STATUS, status);
      if (status[0] && outstanding_before > 4 && update_queue.size() > 4)
        idle_early = 1;
    end
    report("clear.idle_with_updates", !idle_early, "STATUS.IDLE is 0 while updates are in flight");
    drain("clear.updates");
    check_counters("clear");
  endtask

  // reserved rows for depth traffic in the reset runs
  task automatic push_reserved_updates(int count);
    for (int i = 0; i < count; i++)
      push_update(rng.range(0, 1), rng.range(0, 15), rng.range(120, 127), rng.range(0, 65535), rng.range(0, 3));
  endtask

  task automatic check_after_core_reset(string label);
    logic [31:0] data;
    bit error;
    int polls;

    // first access right after the release, then until the core answers
    ahb_list.delete();
    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, PRIMITIVES, 32'h0));
    ahb_execute();
    report({label, ".first_access"}, ahb_results[0].done && !ahb_results[0].protocol_fault,
           ahb_results[0].error ? "ERROR while the core leaves reset" : $sformatf("OKAY, %0d", ahb_results[0].rdata));
    polls = 0;
    do begin
      ahb_read(GROUPS_LEFT, data, error);
      polls++;
    end while (error && polls < 200);
    report({label, ".registers_reset"}, !error && data == 0, $sformatf("GROUPS_LEFT %0d after %0d polls", data, polls));
  endtask

  task automatic test_core_reset();
    ahb_result_t result;
    int first_before;
    bit ok;
    feed_row_limit = 1900;
    start_feeder(FEED_RANDOM);
    push_reserved_updates(20);
    wait_cycles(300);

    // core reset in each cycle of a register read, traffic running
    for (int k = 0; k < 8; k++) begin
      first_before = first_cycle_accepts;
      push_reserved_updates(10);
      fork
        begin
          ahb_single(transfer(1, HTRANS_NONSEQ, 0, 2, PRIMITIVES, 32'h0), result);
        end
        begin
          @(posedge hclk);
          #(HCLK_DRIVE_DELAY);
          repeat (k) @(posedge hclk);
          #(rng.range(0, 1200) / 1000.0);
          hold_resets(1, 0, 1);
        end
      join
      report($sformatf("core_reset.access_%0d", k), result.done && !result.protocol_fault,
             result.error ? "ERROR" : "OKAY");
      @(posedge hclk);
      #(HCLK_DRIVE_DELAY);
      check_after_core_reset($sformatf("core_reset.%0d", k));
      wait_ready("core_reset");
      wait_cycles(150);
      report($sformatf("core_reset.first_ready_%0d", k), first_cycle_accepts > first_before,
             "a primitive taken in the first cycle prim_ready is 1");
    end

    // accesses while the core is held in reset
    rst_n = 1'b0;
    wait_cycles(30);
    ahb_single(transfer(1, HTRANS_NONSEQ, 0, 2, STATUS, 32'h0), result);
    ok = result.done && result.error;
    ahb_single(transfer(1, HTRANS_NONSEQ, 1, 2, CONTROL, 32'h2), result);
    ok = ok && result.done && result.error;
    report("core_reset.error_in_reset", ok, "read and write give ERROR while the core is in reset");
    @(posedge hclk);
    #(HCLK_DRIVE_DELAY);
    rst_n = 1'b1;
    check_after_core_reset("core_reset.long");
    wait_ready("core_reset.long");
    stop_feeder();
    for (int tx = 0; tx < 16; tx += 5)
      for (int ty = 120; ty < 128; ty += 3)
        probe_exact(tx, ty);
    drain("core_reset");
    check_counters("core_reset");
  endtask

  task automatic check_primitives_read(string label, ahb_result_t r, longint low, longint high);
    report(label, r.done && !r.error && !r.protocol_fault && r.rdata >= low[31:0] && r.rdata <= high[31:0],
           $sformatf("%0s %0d, model %0d..%0d", r.error ? "ERROR" : "OKAY", r.rdata, low, high));
  endtask

  task automatic test_fabric_reset();
    ahb_result_t result;
    longint low;
    int length;
    string kind;
    logic [31:0] data;
    feed_row_limit = 1900;
    start_feeder(FEED_RANDOM);
    push_reserved_updates(30);
    wait_cycles(200);

    // length of one register read
    low = hcycle;
    read_register(PRIMITIVES, data);
    length = int'(hcycle - low) + 1;
    report("fabric_reset.read_length", 1, $sformatf("a read takes %0d hclk cycles", length));

    // hresetn in each cycle of a read and of a write, then an access in the first cycle after it
    for (int write = 0; write < 2; write++) begin
      for (int k = -1; k <= length + 1; k++) begin
        fork
          begin
            if (k >= 0)
              ahb_single(transfer(1, HTRANS_NONSEQ, write[0], 2, write != 0 ? CONTROL : PRIMITIVES, 32'h0), result);
          end
          begin
            @(posedge hclk);
            #(HCLK_DRIVE_DELAY);
            repeat (k > 0 ? k : 0) @(posedge hclk);
            if (k > 0)
              #(HCLK_DRIVE_DELAY);
            hold_resets(0, 1, 0);
          end
        join
        low = model.primitive_count;
        ahb_list.delete();
        ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, PRIMITIVES, 32'h0));
        ahb_execute();
        if (write != 0)
          kind = "write";
        else
          kind = "read";
        check_primitives_read($sformatf("fabric_reset.%s_%0d_first_access", kind, k),
                              ahb_results[0], low, model.primitive_count);
        push_reserved_updates(2);
      end
    end
    stop_feeder();
    for (int tx = 0; tx < 16; tx += 5)
      for (int ty = 120; ty < 128; ty += 3)
        probe_exact(tx, ty);
    drain("fabric_reset");
    check_counters("fabric_reset");
  endtask

  task automatic test_both_reset();
    int first_before;
    feed_row_limit = 1900;
    for (int iteration = 0; iteration < 4; iteration++) begin
      first_before = first_cycle_accepts;
      repeat (rng.range(0, 7)) @(posedge clk);
      @(posedge hclk);
      #(HCLK_DRIVE_DELAY);
      bench_armed = 1;
      hold_resets(1, 1, 0);
      check_after_core_reset($sformatf("both_reset.%0d", iteration));
      if (iteration == 0) begin
        start_feeder(FEED_RANDOM);
        push_reserved_updates(20);
      end
      wait_ready("both_reset");
      wait_cycles(250 + rng.range(0, 200));
      report($sformatf("both_reset.first_ready_%0d", iteration), first_cycle_accepts > first_before,
             "a primitive taken in the first cycle prim_ready is 1");
      push_reserved_updates(10);
    end
    stop_feeder();
    drain("both_reset");
    check_counters("both_reset");
  endtask

  task automatic expect_error(string label, ahb_transfer_t t);
    ahb_result_t r;
    ahb_single(t, r);
    report(label, r.done && r.error && !r.protocol_fault,
           $sformatf("%s after %0d wait cycles", r.error ? "ERROR" : "OKAY", r.waits));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] expected;
    ahb_result_t r;
    longint low_before;
    logic [7:0] addresses[5] = '{CONTROL, STATUS, GROUPS_LEFT, GROUPS_RIGHT, PRIMITIVES};
    bit ok;

    // reset values after the clear
    for (int i = 0; i < 5; i++) begin
      read_register(addresses[i], data);
      expected = (addresses[i] == STATUS) ? 32'h1 : 32'h0;
      report($sformatf("ahb.reset_value_%02h", addresses[i]), data == expected, $sformatf("%08h", data));
    end

    // counters follow the traffic
    for (int i = 0; i < 24; i++)
      push_prim(triangle_in_tile(i % 12, i / 12, rng.range(0, 65535)));
    drain("ahb.traffic");
    check_counters("ahb.traffic");
    read_register(CONTROL, data);
    report("ahb.control_reads_zero", data == 0, $sformatf("%08h", data));

    // COUNTERS takes the data phase, not the address phase
    zero_counters();
    check_counters("ahb.counters_zeroed");
    for (int i = 0; i < 5; i++)
      push_prim(tile_triangle(i, 9, 16'h1000));
    drain("ahb.traffic_2");

    // every ERROR case; none of them may act
    low_before = prim_ready_low_cycles;
    expect_error("ahb.error_read_byte", transfer(1, HTRANS_NONSEQ, 0, 0, STATUS, 0));
    expect_error("ahb.error_read_half", transfer(1, HTRANS_NONSEQ, 0, 1, STATUS, 0));
    expect_error("ahb.error_read_double", transfer(1, HTRANS_NONSEQ, 0, 3, PRIMITIVES, 0));
    expect_error("ahb.error_write_byte_clear", transfer(1, HTRANS_NONSEQ, 1, 0, CONTROL, 32'h1));
    expect_error("ahb.error_write_half_counters", transfer(1, HTRANS_NONSEQ, 1, 1, CONTROL, 32'h2));
    expect_error("ahb.error_misaligned_01", transfer(1, HTRANS_NONSEQ, 0, 2, 8'h01, 0));
    expect_error("ahb.error_misaligned_02", transfer(1, HTRANS_NONSEQ, 0, 2, 8'h02, 0));
    expect_error("ahb.error_misaligned_07", transfer(1, HTRANS_NONSEQ, 0, 2, 8'h07, 0));
    expect_error("ahb.error_misaligned_write", transfer(1, HTRANS_NONSEQ, 1, 2, 8'h01, 32'h3));
    expect_error("ahb.error_unmapped_14", transfer(1, HTRANS_NONSEQ, 0, 2, 8'h14, 0));
    expect_error("ahb.error_unmapped_40", transfer(1, HTRANS_NONSEQ, 0, 2, 8'h40, 0));
    expect_error("ahb.error_unmapped_80", transfer(1, HTRANS_NONSEQ, 0, 2, 8'h80, 0));
    expect_error("ahb.error_unmapped_fc", transfer(1, HTRANS_NONSEQ, 0, 2, 8'hfc, 0));
    expect_error("ahb.error_unmapped_write_14", transfer(1, HTRANS_NONSEQ, 1, 2, 8'h14, 32'h3));
    expect_error("ahb.error_write_status", transfer(1, HTRANS_NONSEQ, 1, 2, STATUS, 32'h3));
    expect_error("ahb.error_write_groups_left", transfer(1, HTRANS_NONSEQ, 1, 2, GROUPS_LEFT, 0));
    expect_error("ahb.error_write_groups_right", transfer(1, HTRANS_NONSEQ, 1, 2, GROUPS_RIGHT, 0));
    expect_error("ahb.error_write_primitives", transfer(1, HTRANS_NONSEQ, 1, 2, PRIMITIVES, 0));

    // IDLE and BUSY transfers and other slaves' transfers: zero-wait OKAY, no effect
    @(posedge hclk);
    #(HCLK_DRIVE_DELAY);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, HTRANS_IDLE, 1, 2, CONTROL, 32'h3));
    ahb_list.push_back(transfer(1, HTRANS_BUSY, 1, 2, CONTROL, 32'h3));
    ahb_list.push_back(transfer(1, HTRANS_IDLE, 0, 0, 8'h13, 32'h0));
    ahb_list.push_back(transfer(0, HTRANS_NONSEQ, 1, 2, CONTROL, 32'h3, 3));
    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, PRIMITIVES, 32'h0));
    ahb_list.push_back(transfer(1, HTRANS_BUSY, 0, 2, PRIMITIVES, 32'h0));
    ahb_execute();
    ok = 1;
    foreach (ahb_results[i])
      if (ahb_results[i].error || !ahb_results[i].done || ahb_results[i].protocol_fault)
        ok = 0;
    ok = ok && ahb_results[0].waits == 0 && ahb_results[1].waits == 0 && ahb_results[2].waits == 0
         && ahb_results[5].waits == 0 && ahb_results[3].waits == 3;
    report("ahb.idle_busy_other_slave", ok, "zero-wait OKAY, the other slave's wait states kept");
    report("ahb.read_behind_other_slave", ahb_results[4].rdata == model.primitive_count[31:0],
           $sformatf("PRIMITIVES %0d", ahb_results[4].rdata));
    wait_cycles(20);
    report("ahb.errors_without_effect", prim_ready_low_cycles == low_before, "no clear started");
    check_counters("ahb.after_errors");

    // pipelined transfers: write then read, error then read, read then read
    @(posedge hclk);
    #(HCLK_DRIVE_DELAY);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 1, 2, CONTROL, 32'h2));
    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, PRIMITIVES, 32'h0));
    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, 8'h24, 32'h0));
    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, GROUPS_LEFT, 32'h0));
    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, CONTROL, 32'h0));
    model.zero_counters();
    ahb_execute();
    ok = !ahb_results[0].error && !ahb_results[1].error && ahb_results[2].error && !ahb_results[3].error
         && !ahb_results[4].error && ahb_results[1].rdata == 0 && ahb_results[3].rdata == 0
         && ahb_results[4].rdata == 0;
    foreach (ahb_results[i])
      if (!ahb_results[i].done || ahb_results[i].protocol_fault)
        ok = 0;
    report("ahb.pipelined", ok, $sformatf("PRIMITIVES %0d, GROUPS_LEFT %0d after COUNTERS",
                                          ahb_results[1].rdata, ahb_results[3].rdata));
    report("ahb.wait_states", ahb_wait_max > 0, $sformatf("core register access %0d to %0d wait cycles",
                                                         ahb_wait_min, ahb_wait_max));

    // accesses while the core is in reset
    rst_n = 1'b0;
    wait_cycles(24);
    ok = 1;
    for (int i = 0; i < 5; i++) begin
      ahb_single(transfer(1, HTRANS_NONSEQ, 0, 2, addresses[i], 32'h0), r);
      ok = ok && r.done && r.error && !r.protocol_fault;
    end
    ahb_single(transfer(1, HTRANS_NONSEQ, 1, 2, CONTROL, 32'h1), r);
    ok = ok && r.done && r.error && !r.protocol_fault;
    report("ahb.error_core_in_reset", ok, "every register gives ERROR while rst_n is low");
    @(posedge hclk);
    #(HCLK_DRIVE_DELAY);
    rst_n = 1'b1;
    check_after_core_reset("ahb.core_reset");
    wait_ready("ahb.core_reset");

    // CLEAR over AHB
    measure_clear("ahb.clear", 0, low_before);
    read_register(STATUS, data);
    report("ahb.status_after_clear", data == 32'h1, $sformatf("%08h", data));
    check_counters("ahb");
  endtask

  task automatic test_edges();
    int group;
    longint key;
    int view_total[EDGE_GROUP_COUNT + 1][2];
    bit ok;
    int centre_tile;
    int centre_group;
    int centre_bit;
    int pixel;

    // the list once back to back, once with random gaps
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < EDGE_CASE_COUNT; i++) begin
        group = edge_case_group(i);
        if (group != 0 && pass == 0)
          id_group[int'(next_id)] = group;
        push_prim(edge_case(i), pass == 0 ? 0 : rng.range(0, 3));
      end
      drain($sformatf("edges.pass_%0d", pass));
    end

    // each tiled region is covered exactly once per view
    for (int g = 1; g <= EDGE_GROUP_COUNT; g++) begin
      view_total[g][0] = 0;
      view_total[g][1] = 0;
    end
    foreach (union_mask[k]) begin
      group = int'(k / (2 * 16384 * 16));
      view_total[group][int'((k / (16384 * 16)) % 2)] += $countones(union_mask[k]);
    end
    for (int g = 1; g <= EDGE_GROUP_COUNT; g++) begin
      if (edge_group_samples(g) >= 0)
        report($sformatf("edges.region_%0d_samples", g),
               view_total[g][0] == edge_group_samples(g) && view_total[g][1] == edge_group_samples(g),
               $sformatf("left %0d, right %0d, expected %0d each", view_total[g][0], view_total[g][1],
                         edge_group_samples(g)));
    end
    ok = 1;
    for (int v = 0; v < 2; v++) begin
      pixel = FAN_CENTRE - v * edge_group_disparity(4);
      key = ((longint'(4) * 2 + v) * 16384 + (FAN_CENTRE / 16) * 128 + pixel / 16) * 16
            + ((FAN_CENTRE % 16) / 4) * 4 + (pixel % 16) / 4;
      centre_bit = ((FAN_CENTRE % 16) % 4) * 4 + (pixel % 16) % 4;
      if (!union_mask.exists(key) || !union_mask[key][centre_bit])
        ok = 0;
    end
    report("edges.fan_centre", ok, "shared vertex sample covered once in each view");
    report("edges.no_double_cover", !overlap_found, "shared edges and vertices");
    check_counters("edges");
  endtask

  task automatic random_batch(int count);
    primitive_t batch[$];
    bit hit;
    int box_left[$];
    int box_right[$];
    int box_top[$];
    int box_bottom[$];
    int tile_x;
    int tile_y;
    rast_setup setup;
    int box_x0;
    int box_x1;
    int box_y0;
    int box_y1;

    for (int i = 0; i < count; i++) begin
      batch.push_back(random_primitive(2047));
      setup = new(batch[i]);
      if (setup.visit_box(box_x0, box_x1, box_y0, box_y1)) begin
        box_left.push_back(box_x0);
        box_right.push_back(box_x1);
        box_top.push_back(box_y0);
        box_bottom.push_back(box_y1);
      end
    end

    // updates only to tiles this batch never reads
    for (int i = 0; i < count / 2; i++) begin
      for (int attempt = 0; attempt < 50; attempt++) begin
        tile_x = rng.range(0, 127);
        tile_y = rng.range(0, 127);
        hit = 0;
        foreach (box_left[b])
          if (tile_x >= box_left[b] && tile_x <= box_right[b] && tile_y >= box_top[b] && tile_y <= box_bottom[b])
            hit = 1;
        if (!hit) begin
          push_update(rng.range(0, 1), tile_x, tile_y, rng.chance(50) ? rng.range(0, 65535) : 16'hffff,
                      rng.range(0, 6));
          break;
        end
      end
    end
    foreach (batch[i])
      push_prim(batch[i], rng.chance(70) ? 0 : (rng.chance(85) ? rng.range(1, 3) : rng.range(10, 40)));
  endtask

  // one axis: the vertices' range meets the eye in at most four tiles, at its low or high end or inside it
  function automatic void far_axis(int mode, output int c0, output int c1, output int c2);
    int end_value;
    int values[3];
    case (mode)
      0: begin
        end_value = rng.range(-8, 1023);
        for (int k = 0; k < 3; k++)
          values[k] = rng.range(-131072, end_value);
      end
      1: begin
        end_value = rng.range(31744, 32776);
        for (int k = 0; k < 3; k++)
          values[k] = rng.range(end_value, 131071);
      end
      default: begin
        end_value = rng.range(-512, 32255);
        for (int k = 0; k < 3; k++)
          values[k] = end_value + rng.range(0, 1023);
      end
    endcase
    values[rng.range(0, 2)] = end_value;
    c0 = values[0];
    c1 = values[1];
    c2 = values[2];
  endfunction

  function automatic primitive_t far_primitive();
    int x_mode;
    int y_mode;
    int left[3];
    int right[3];
    int y[3];
    x_mode = rng.range(0, 2);
    y_mode = rng.range(0, 2);
    if (x_mode == 2 && y_mode == 2 && rng.chance(80))
      y_mode = rng.range(0, 1);
    far_axis(x_mode, left[0], left[1], left[2]);
    far_axis(x_mode, right[0], right[1], right[2]);
    far_axis(y_mode, y[0], y[1], y[2]);
    return make_primitive(left[0], left[1], left[2], right[0], right[1], right[2], y[0], y[1], y[2],
                          rng.range(0, 65535));
  endfunction

  task automatic test_random();
    logic [31:0] data;
    prim_noise = 1;
    for (int batch = 0; batch < 8; batch++) begin
      random_batch(rng.range(20, 50));
      while (prim_queue.size() > 0) begin
        if (rng.chance(30))
          read_register(rng.chance(50) ? STATUS : PRIMITIVES, data);
        else
          wait_cycles(rng.range(1, 40));
      end
      drain($sformatf("random.batch_%0d", batch));
      if (batch % 3 == 2) begin
        software_clear();
        wait_ready("random.clear");
      end
    end

    // full-range vertices of both signs, boxes of a few tiles at the eye's edges
    for (int batch = 0; batch < 2; batch++) begin
      for (int i = 0; i < 60; i++)
        push_prim(far_primitive(), rng.chance(70) ? 0 : rng.range(1, 3));
      drain($sformatf("random.far_%0d", batch));
    end
    prim_noise = 0;
    check_counters("random");
  endtask

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 250000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    period_ns = 0.689655;
    hclk_period_ns = 1.25;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7919 + longint'(test_name[0]));
    model = new();
    hclk_offset_ns = rng.range(0, 1249) / 1000.0;
    $display("test %s, seed %0d, clk %0.6f ns, hclk %0.3f ns offset %0.3f ns",
             test_name, seed, period_ns, hclk_period_ns, hclk_offset_ns);

    // every bench variable is set here, since a random start also fills them
    failures = 0;
    checks = 0;
    cycle = 0;
    hcycle = 0;
    core_in_reset = 0;
    core_reset_cycles = 0;
    core_release_cycle = 0;
    ready_after_reset = 0;
    first_cycle_accepts = 0;
    core_resets_seen = 0;
    fabric_reset_cycles = 0;
    prim_taken = 0;
    depth_taken = 0;
    prim_noise = 0;
    primitives_accepted = 0;
    updates_accepted = 0;
    last_update_cycle = 0;
    flush_updates = 0;
    prim_ready_previous = 0;
    depth_ready_previous = 0;
    prim_ready_low_cycles = 0;
    prim_ready_low_run = 0;
    prim_ready_fall_cycle = 0;
    prim_ready_rise_cycle = 0;
    depth_watch = 0;
    depth_low_run = 0;
    depth_low_max = 0;
    depth_ready_fall_cycle = 0;
    clear_armed = 0;
    clear_low_run = 0;
    clears_applied = 0;
    groups_seen = 0;
    last_group_cycle = 0;
    overlap_found = 0;
    for (int k = 0; k < EDGE_HISTORY; k++) begin
      edge_time[k] = 0.0;
      edge_live[k] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      last_read_cycle[i] = -READ_SPACING;
      tile_open[i] = 0;
    end
    latency_reads = 0;
    latency_matched = 0;
    latency_empty = 0;
    latency_cut = 0;
    latency_late = 0;
    latency_orphans = 0;
    latency_unplaced = 0;
    latency_shared = 0;
    latency_close = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    latency_first_miss = "";
    fakeram_256x128_reads::recording = 1;
    ahb_sample_ready = 1'b1;
    ahb_sample_resp = 1'b0;
    ahb_sample_rdata = '0;
    ahb_sample_reset = 1'b0;
    feeding = 0;
    feed_kind = FEED_WORKLOAD;
    feed_disparity = 0;
    feed_count = 0;
    next_id = 16'd1;
    feed_row_limit = 2047;
    ahb_wait_min = 1 << 30;
    ahb_wait_max = 0;
    scan_en = 1'b0;
    scan_in = '0;
    prim_valid = 1'b0;
    prim_id = '0;
    prim_depth = '0;
    prim_left_x = '0;
    prim_right_x = '0;
    prim_y = '0;
    depth_valid = 1'b0;
    depth_view = 1'b0;
    depth_tile_x = '0;
    depth_tile_y = '0;
    depth_max = '0;
    ahb_idle();

    // the random start run holds both resets from time zero: the RTL's
    // assertions describe reset state only, and random starts of the netlists
    // are run by the sign-off gate simulation
    if (test_name == "both_reset") begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      bench_armed = 0;
    end else begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      bench_armed = 1;
    end

    fork
      run_clk();
      run_hclk();
      prim_driver();
      depth_driver();
    join_none

    if (test_name == "both_reset") begin
      repeat (20 + rng.range(0, 20)) @(posedge clk);
    end else begin
      start_normal();
    end

    case (test_name)
      "workload": test_workload();
      "disparity": test_disparity();
      "bar": test_bar();
      "tiles": test_tiles();
      "depth": test_depth();
      "clear": test_clear();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_reset": test_both_reset();
      "ahb": test_ahb();
      "edges": test_edges();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    report_queue_latency();

    $display("summary: %0d checks, %0d primitives, %0d updates, %0d groups, %0d clears, %0d core resets, %0d misses",
             checks, primitives_accepted, updates_accepted, groups_seen, clears_applied, core_resets_seen, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
