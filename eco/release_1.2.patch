diff -ruN a/designs/rast_top.json b/designs/rast_top.json
--- a/designs/rast_top.json	2026-12-25 18:58:04.629316085 +0000
+++ b/designs/rast_top.json	2026-12-25 18:59:17.691675830 +0000
@@ -64,6 +64,7 @@
       "tests/models/fakeram_256x128.v",
       "tb/rast_model.sv",
       "tests/cases/rast_edge_cases.sv",
+      "tests/cases/rast_ahb_cases.sv",
       "tb/rast_tb.sv"
     ],
     "inc": [],
diff -ruN a/rtl/rast_ahb_slave.sv b/rtl/rast_ahb_slave.sv
--- a/rtl/rast_ahb_slave.sv	2026-12-25 18:51:53.055546855 +0000
+++ b/rtl/rast_ahb_slave.sv	2026-12-25 18:51:53.174330196 +0000
@@ -36,6 +36,7 @@
   logic core_active_seen;
   logic transfer;
   logic mapped;
+  logic size_taken;
   logic refused;
   logic accept_access;
   logic accept_error;
@@ -64,7 +65,13 @@
   // address phase
   assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready && state == IDLE;
   assign mapped = ahb_haddr[7:5] == 3'd0 && ahb_haddr[4:2] <= REG_PRIMITIVES[4:2];
-  assign refused = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !mapped || (ahb_hwrite && ahb_haddr[4:2] != REG_CONTROL[4:2]) || !core_active_seen;
+
+  // byte and halfword reads are taken as a word read of the register that ahb_haddr[7:2] selects,
+  // and the master picks its lanes from the whole word
+  assign size_taken = (ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0)
+                   || (!ahb_hwrite && ahb_hsize == 3'd0)
+                   || (!ahb_hwrite && ahb_hsize == 3'd1 && !ahb_haddr[0]);
+  assign refused = !size_taken || !mapped || (ahb_hwrite && ahb_haddr[4:2] != REG_CONTROL[4:2]) || !core_active_seen;
   assign accept_access = transfer && !refused;
   assign accept_error = transfer && refused;
 
diff -ruN a/tb/rast_model.sv b/tb/rast_model.sv
--- a/tb/rast_model.sv	2026-12-25 18:58:04.628081092 +0000
+++ b/tb/rast_model.sv	2026-12-25 19:03:38.034380798 +0000
@@ -70,6 +70,63 @@
     return (value + 15) >>> 4;
   endfunction
 
+  // ahb-lite rules of release 1.2, which takes byte reads and aligned halfword reads as word reads
+
+  function automatic bit ahb_size_taken(bit write, logic [2:0] size, logic [7:0] address);
+    case (size)
+      3'd0: return !write;
+      3'd1: return !write && !address[0];
+      3'd2: return address[1:0] == 2'd0;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic bit ahb_mapped(logic [7:0] address);
+    return address[7:2] <= 6'd4;
+  endfunction
+
+  // two-cycle ERROR response
+  function automatic bit ahb_refused(bit write, logic [2:0] size, logic [7:0] address, bit core_in_reset);
+    return !ahb_size_taken(write, size, address) || !ahb_mapped(address) || (write && address[7:2] != 6'd0)
+           || core_in_reset;
+  endfunction
+
+  // byte lanes of ahb_hrdata that the master takes, little-endian
+  function automatic logic [31:0] ahb_lanes(logic [2:0] size, logic [7:0] address);
+    case (size)
+      3'd0: return 32'h0000_00ff << (8 * address[1:0]);
+      3'd1: return 32'h0000_ffff << (8 * address[1:0]);
+      default: return 32'hffff_ffff;
+    endcase
+  endfunction
+
+  // true when some value from low to high shows the data on these lanes
+  function automatic bit ahb_lanes_within(logic [31:0] data, logic [31:0] lanes, longint low, longint high);
+    int bottom;
+    int top;
+    longint block;
+    longint candidate;
+    if (low > high || low < 0)
+      return 0;
+    if (lanes == 32'hffff_ffff)
+      return longint'(data) >= low && longint'(data) <= high;
+    bottom = 0;
+    while (!lanes[bottom])
+      bottom++;
+    top = 31;
+    while (!lanes[top])
+      top--;
+
+    // lowest value at or above low whose lanes equal the data
+    block = longint'(1) << (top + 1);
+    candidate = (low / block) * block + longint'(data & lanes);
+    if (candidate + (longint'(1) << bottom) - 1 < low)
+      candidate += block;
+    if (candidate < low)
+      candidate = low;
+    return candidate <= high;
+  endfunction
+
   class rast_random;
     longint unsigned state;
 
diff -ruN a/tb/rast_tb.sv b/tb/rast_tb.sv
--- a/tb/rast_tb.sv	2026-12-25 18:58:04.628152666 +0000
+++ b/tb/rast_tb.sv	2026-12-25 19:03:38.035271967 +0000
@@ -3,6 +3,7 @@
 module rast_tb;
   import rast_model_pkg::*;
   import rast_edge_cases_pkg::*;
+  import rast_ahb_cases_pkg::*;
 
   localparam real DRIVE_DELAY = 0.1;
   localparam real HCLK_DRIVE_DELAY = 0.2;
@@ -321,6 +322,14 @@
   int ahb_wait_min;
   int ahb_wait_max;
 
+  // narrow reads of moving counters
+  int narrow_sweeps;
+  int narrow_moved;
+  int narrow_reads;
+  int narrow_misses;
+  int narrow_word_misses;
+  string narrow_first_miss;
+
   // traffic feeder
   bit feeding;
   int feed_kind;
@@ -1023,6 +1032,196 @@
       fail($sformatf("write of %02h gave ERROR", address));
   endtask
 
+  // release 1.2 transfer table
+
+  function automatic ahb_transfer_t case_transfer(ahb_case_t c);
+    logic [31:0] data;
+
+    // refused writes carry CLEAR and COUNTERS on every lane, so that one taken by mistake acts
+    data = ahb_refused(c.write, c.size, c.address, 0) ? 32'h0303_0303 : 32'h0;
+    return transfer(1, HTRANS_NONSEQ, c.write, int'(c.size), c.address, data);
+  endfunction
+
+  // string literals of unequal length under ?: are padded as vectors, so these take the if form
+  function automatic string direction_text(bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  function automatic string verdict_text(bit refused);
+    if (refused)
+      return "ERROR";
+    return "OKAY";
+  endfunction
+
+  function automatic string case_text(ahb_case_t c);
+    return $sformatf("%s size %0d at %02h", direction_text(c.write), c.size, c.address);
+  endfunction
+
+  function automatic string response_text(ahb_result_t r);
+    if (!r.done)
+      return "no response";
+    if (r.protocol_fault)
+      return "a malformed response";
+    return r.error ? "ERROR" : $sformatf("OKAY %08h", r.rdata);
+  endfunction
+
+  // the five registers by word reads while nothing moves
+  task automatic register_values(string label, output logic [31:0] values[5]);
+    bit ok;
+    for (int i = 0; i < 5; i++)
+      read_register(REGISTER_WORDS[i], values[i]);
+    ok = values[0] == 32'h0 && values[1] == 32'h1
+         && values[2] >= model.groups_low[0][31:0] && values[2] <= model.groups_high[0][31:0]
+         && values[3] >= model.groups_low[1][31:0] && values[3] <= model.groups_high[1][31:0]
+         && values[4] == model.primitive_count[31:0];
+    report({label, ".register_values"}, ok,
+           $sformatf("CONTROL %08h, STATUS %08h, GROUPS_LEFT %08h, GROUPS_RIGHT %08h, PRIMITIVES %08h",
+                     values[0], values[1], values[2], values[3], values[4]));
+  endtask
+
+  // the cases back to back with one check per row of the table, registers holding still over the list
+  task automatic check_table(string label, ahb_case_t cases[$], logic [31:0] values[5], bit core_reset);
+    int count[TABLE_ROWS];
+    int refusals[TABLE_ROWS];
+    int misses[TABLE_ROWS];
+    string first_miss[TABLE_ROWS];
+    int row;
+    int narrow;
+    int word_misses;
+    string word_first_miss;
+    bit refused;
+    bit ok;
+    logic [31:0] lanes;
+    logic [31:0] expected;
+    ahb_result_t r;
+
+    @(posedge hclk);
+    #(HCLK_DRIVE_DELAY);
+    ahb_list.delete();
+    foreach (cases[i])
+      ahb_list.push_back(case_transfer(cases[i]));
+    ahb_execute();
+
+    for (int k = 0; k < TABLE_ROWS; k++) begin
+      count[k] = 0;
+      refusals[k] = 0;
+      misses[k] = 0;
+      first_miss[k] = "";
+    end
+    narrow = 0;
+    word_misses = 0;
+    word_first_miss = "";
+    foreach (cases[i]) begin
+      r = ahb_results[i];
+      row = table_row(cases[i]);
+      refused = ahb_refused(cases[i].write, cases[i].size, cases[i].address, core_reset);
+      count[row]++;
+      if (refused)
+        refusals[row]++;
+      ok = r.done && !r.protocol_fault && r.error == refused;
+      if (ok && !refused && !cases[i].write) begin
+        expected = values[cases[i].address[4:2]];
+        lanes = ahb_lanes(cases[i].size, cases[i].address);
+        if ((r.rdata & lanes) != (expected & lanes)) begin
+          ok = 0;
+          if (first_miss[row] == "")
+            first_miss[row] = $sformatf("%s: lanes %08h of %08h, register %08h", case_text(cases[i]), lanes,
+                                        r.rdata, expected);
+        end
+        if (cases[i].size < 3'd2) begin
+          narrow++;
+          if (r.rdata != expected) begin
+            word_misses++;
+            if (word_first_miss == "")
+              word_first_miss = $sformatf("%s: %08h, register %08h", case_text(cases[i]), r.rdata, expected);
+          end
+        end
+      end
+      if (!ok) begin
+        misses[row]++;
+        if (first_miss[row] == "")
+          first_miss[row] = $sformatf("%s: %s, model %s", case_text(cases[i]), response_text(r),
+                                      verdict_text(refused));
+      end
+    end
+
+    for (int k = 0; k < TABLE_ROWS; k++)
+      if (count[k] > 0)
+        report($sformatf("%s.%s", label, row_name(k)), misses[k] == 0,
+               misses[k] == 0 ? $sformatf("%0d transfers, %0d ERROR and %0d OKAY as the model gives", count[k],
+                                          refusals[k], count[k] - refusals[k])
+                              : $sformatf("%0d of %0d transfers differ from the model, first %s", misses[k],
+                                          count[k], first_miss[k]));
+    if (narrow > 0)
+      report({label, ".narrow_whole_word"}, word_misses == 0,
+             word_misses == 0 ? $sformatf("%0d narrow reads return the whole register", narrow)
+                              : $sformatf("%0d of %0d narrow reads differ outside their lanes, first %s", word_misses,
+                                          narrow, word_first_miss));
+  endtask
+
+  function automatic void narrow_miss(string message);
+    narrow_misses++;
+    if (narrow_first_miss == "")
+      narrow_first_miss = message;
+  endfunction
+
+  // a word read, the six narrow reads and a word read of one counter, back to back. The counters only rise,
+  // so each narrow read must show the lanes of some count between the two word reads
+  task automatic narrow_sweep(logic [7:0] word, longint low, output logic [31:0] last);
+    ahb_case_t cases[$];
+    logic [31:0] first;
+    logic [31:0] lanes;
+    longint high;
+    ahb_result_t r;
+
+    narrow_cases(cases, word);
+    @(posedge hclk);
+    #(HCLK_DRIVE_DELAY);
+    ahb_list.delete();
+    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, word, 32'h0));
+    foreach (cases[i])
+      ahb_list.push_back(case_transfer(cases[i]));
+    ahb_list.push_back(transfer(1, HTRANS_NONSEQ, 0, 2, word, 32'h0));
+    ahb_execute();
+
+    case (word)
+      GROUPS_LEFT: high = model.groups_high[0];
+      GROUPS_RIGHT: high = model.groups_high[1];
+      default: high = model.primitive_count;
+    endcase
+    first = ahb_results[0].rdata;
+    last = ahb_results[NARROW_FORMS + 1].rdata;
+    narrow_sweeps++;
+    if (first != last)
+      narrow_moved++;
+    if (!ahb_results[0].done || ahb_results[0].error || !ahb_results[NARROW_FORMS + 1].done
+        || ahb_results[NARROW_FORMS + 1].error || longint'(first) < low || longint'(last) > high || first > last)
+      narrow_miss($sformatf("word reads of %02h gave %s and %s, model %0d..%0d", word, response_text(ahb_results[0]),
+                            response_text(ahb_results[NARROW_FORMS + 1]), low, high));
+    foreach (cases[i]) begin
+      r = ahb_results[i + 1];
+      lanes = ahb_lanes(cases[i].size, cases[i].address);
+      narrow_reads++;
+      if (!r.done || r.error || r.protocol_fault || !ahb_lanes_within(r.rdata, lanes, first, last))
+        narrow_miss($sformatf("%s: %s, lanes %08h, word reads %08h and %08h", case_text(cases[i]), response_text(r),
+                              lanes, first, last));
+      else if (!ahb_lanes_within(r.rdata, 32'hffff_ffff, first, last))
+        narrow_word_misses++;
+    end
+  endtask
+
+  task automatic report_narrow(string label);
+    report({label, ".narrow_moving"}, narrow_misses == 0 && narrow_moved > 0,
+           narrow_misses == 0 ? $sformatf("%0d narrow reads in %0d sweeps, the counter moved within %0d sweeps",
+                                          narrow_reads, narrow_sweeps, narrow_moved)
+                              : $sformatf("%0d of %0d narrow reads miss, first %s", narrow_misses, narrow_reads,
+                                          narrow_first_miss));
+    report({label, ".narrow_moving_whole_word"}, narrow_word_misses == 0,
+           $sformatf("%0d of %0d narrow reads return a word outside their word reads", narrow_word_misses, narrow_reads));
+  endtask
+
   task automatic software_clear();
     clear_armed = 1;
     write_register(CONTROL, 32'h1);
@@ -1332,13 +1531,31 @@
 
   task automatic test_workload();
     real rate;
+    longint start;
+    logic [31:0] seen[3];
+    logic [7:0] counters[3] = '{GROUPS_LEFT, GROUPS_RIGHT, PRIMITIVES};
+    logic [31:0] values[5];
+    ahb_case_t cases[$];
     start_feeder(FEED_WORKLOAD);
-    wait_cycles(1500);
+
+    // warm-up with narrow reads of the moving counters
+    start = cycle;
+    seen = '{0, 0, 0};
+    for (int i = 0; cycle - start < 1500; i++)
+      narrow_sweep(counters[i % 3], i % 3 == 2 ? model.primitive_count : longint'(seen[i % 3]), seen[i % 3]);
+    report_narrow("workload");
+
     measure_rate("pixel_tests_per_cycle", 8000, rate);
     stop_feeder();
     report("workload.rate", rate >= RATE_GOAL, $sformatf("%0.1f pixel tests per cycle, goal %0d", rate, RATE_GOAL));
     drain("workload");
     check_counters("workload");
+
+    // every lane of the large counts, traffic stopped
+    register_values("workload", values);
+    foreach (REGISTER_WORDS[i])
+      narrow_cases(cases, REGISTER_WORDS[i]);
+    check_table("workload.narrow", cases, values, 0);
   endtask
 
   task automatic test_disparity();
@@ -1807,8 +2024,14 @@
 
   task automatic test_core_reset();
     ahb_result_t result;
+    ahb_transfer_t access;
     int first_before;
     bit ok;
+    logic [31:0] values[5];
+    ahb_case_t cases[$];
+
+    // word reads at even k, narrow reads at odd k
+    int narrow_form[8] = '{-1, 1, -1, 3, -1, 5, -1, 4};
     feed_row_limit = 1900;
     start_feeder(FEED_RANDOM);
     push_reserved_updates(20);
@@ -1818,9 +2041,13 @@
     for (int k = 0; k < 8; k++) begin
       first_before = first_cycle_accepts;
       push_reserved_updates(10);
+      if (narrow_form[k] < 0)
+        access = transfer(1, HTRANS_NONSEQ, 0, 2, PRIMITIVES, 32'h0);
+      else
+        access = case_transfer(make_case(0, NARROW_SIZE[narrow_form[k]], PRIMITIVES | 8'(NARROW_OFFSET[narrow_form[k]])));
       fork
         begin
-          ahb_single(transfer(1, HTRANS_NONSEQ, 0, 2, PRIMITIVES, 32'h0), result);
+          ahb_single(access, result);
         end
         begin
           @(posedge hclk);
@@ -1849,6 +2076,10 @@
     ahb_single(transfer(1, HTRANS_NONSEQ, 1, 2, CONTROL, 32'h2), result);
     ok = ok && result.done && result.error;
     report("core_reset.error_in_reset", ok, "read and write give ERROR while the core is in reset");
+    values = '{0, 0, 0, 0, 0};
+    foreach (REGISTER_WORDS[i])
+      narrow_cases(cases, REGISTER_WORDS[i]);
+    check_table("core_reset.narrow_in_reset", cases, values, 1);
     @(posedge hclk);
     #(HCLK_DRIVE_DELAY);
     rst_n = 1'b1;
@@ -1873,6 +2104,8 @@
     int length;
     string kind;
     logic [31:0] data;
+    ahb_case_t cases[$];
+    bit refused;
     feed_row_limit = 1900;
     start_feeder(FEED_RANDOM);
     push_reserved_updates(30);
@@ -1914,6 +2147,33 @@
         push_reserved_updates(2);
       end
     end
+
+    // narrow transfers in the first hclk cycle after hresetn rises
+    narrow_cases(cases, PRIMITIVES);
+    cases.push_back(make_case(0, 3'd1, PRIMITIVES | 8'h1));
+    cases.push_back(make_case(0, 3'd1, PRIMITIVES | 8'h3));
+    cases.push_back(make_case(1, 3'd0, CONTROL));
+    cases.push_back(make_case(1, 3'd1, CONTROL));
+    foreach (cases[i]) begin
+      @(posedge hclk);
+      #(HCLK_DRIVE_DELAY);
+      hold_resets(0, 1, 0);
+      low = model.primitive_count;
+      ahb_list.delete();
+      ahb_list.push_back(case_transfer(cases[i]));
+      ahb_execute();
+      result = ahb_results[0];
+      refused = ahb_refused(cases[i].write, cases[i].size, cases[i].address, 0);
+      report($sformatf("fabric_reset.first_%s_size_%0d_at_%02h", direction_text(cases[i].write), cases[i].size,
+                       cases[i].address),
+             result.done && !result.protocol_fault && result.error == refused
+             && (refused || ahb_lanes_within(result.rdata, ahb_lanes(cases[i].size, cases[i].address), low,
+                                             model.primitive_count)),
+             $sformatf("%s, model %s, PRIMITIVES %0d..%0d", response_text(result), verdict_text(refused), low,
+                       model.primitive_count));
+      push_reserved_updates(2);
+    end
+
     stop_feeder();
     for (int tx = 0; tx < 16; tx += 5)
       for (int ty = 120; ty < 128; ty += 3)
@@ -1955,6 +2215,15 @@
            $sformatf("%s after %0d wait cycles", r.error ? "ERROR" : "OKAY", r.waits));
   endtask
 
+  task automatic expect_read(string label, ahb_transfer_t t, logic [31:0] value);
+    ahb_result_t r;
+    logic [31:0] lanes;
+    ahb_single(t, r);
+    lanes = ahb_lanes(t.size, t.addr);
+    report(label, r.done && !r.error && !r.protocol_fault && (r.rdata & lanes) == (value & lanes),
+           $sformatf("%s, lanes %08h, register %08h", response_text(r), lanes, value));
+  endtask
+
   task automatic test_ahb();
     logic [31:0] data;
     logic [31:0] expected;
@@ -1962,6 +2231,8 @@
     longint low_before;
     logic [7:0] addresses[5] = '{CONTROL, STATUS, GROUPS_LEFT, GROUPS_RIGHT, PRIMITIVES};
     bit ok;
+    logic [31:0] values[5];
+    ahb_case_t cases[$];
 
     // reset values after the clear
     for (int i = 0; i < 5; i++) begin
@@ -1985,10 +2256,15 @@
       push_prim(tile_triangle(i, 9, 16'h1000));
     drain("ahb.traffic_2");
 
+    // byte and aligned halfword reads as single transfers
+    register_values("ahb", values);
+    expect_read("ahb.read_byte_status", transfer(1, HTRANS_NONSEQ, 0, 0, STATUS, 0), values[1]);
+    expect_read("ahb.read_half_primitives", transfer(1, HTRANS_NONSEQ, 0, 1, PRIMITIVES, 0), values[4]);
+    expect_read("ahb.read_byte_groups_left_1", transfer(1, HTRANS_NONSEQ, 0, 0, GROUPS_LEFT | 8'h1, 0), values[2]);
+
     // every ERROR case; none of them may act
     low_before = prim_ready_low_cycles;
-    expect_error("ahb.error_read_byte", transfer(1, HTRANS_NONSEQ, 0, 0, STATUS, 0));
-    expect_error("ahb.error_read_half", transfer(1, HTRANS_NONSEQ, 0, 1, STATUS, 0));
+    expect_error("ahb.error_read_half_odd", transfer(1, HTRANS_NONSEQ, 0, 1, STATUS | 8'h1, 0));
     expect_error("ahb.error_read_double", transfer(1, HTRANS_NONSEQ, 0, 3, PRIMITIVES, 0));
     expect_error("ahb.error_write_byte_clear", transfer(1, HTRANS_NONSEQ, 1, 0, CONTROL, 32'h1));
     expect_error("ahb.error_write_half_counters", transfer(1, HTRANS_NONSEQ, 1, 1, CONTROL, 32'h2));
@@ -2006,6 +2282,13 @@
     expect_error("ahb.error_write_groups_right", transfer(1, HTRANS_NONSEQ, 1, 2, GROUPS_RIGHT, 0));
     expect_error("ahb.error_write_primitives", transfer(1, HTRANS_NONSEQ, 1, 2, PRIMITIVES, 0));
 
+    // the whole transfer table, back to back, on the registers and outside the map
+    table_cases(cases, 1);
+    check_table("ahb.table", cases, values, 0);
+    cases.delete();
+    table_cases(cases, 0);
+    check_table("ahb.table_unmapped", cases, values, 0);
+
     // IDLE and BUSY transfers and other slaves' transfers: zero-wait OKAY, no effect
     @(posedge hclk);
     #(HCLK_DRIVE_DELAY);
@@ -2063,6 +2346,9 @@
     ahb_single(transfer(1, HTRANS_NONSEQ, 1, 2, CONTROL, 32'h1), r);
     ok = ok && r.done && r.error && !r.protocol_fault;
     report("ahb.error_core_in_reset", ok, "every register gives ERROR while rst_n is low");
+    cases.delete();
+    table_cases(cases, 1);
+    check_table("ahb.table_core_reset", cases, values, 1);
     @(posedge hclk);
     #(HCLK_DRIVE_DELAY);
     rst_n = 1'b1;
@@ -2338,6 +2624,12 @@
     feed_row_limit = 2047;
     ahb_wait_min = 1 << 30;
     ahb_wait_max = 0;
+    narrow_sweeps = 0;
+    narrow_moved = 0;
+    narrow_reads = 0;
+    narrow_misses = 0;
+    narrow_word_misses = 0;
+    narrow_first_miss = "";
     scan_en = 1'b0;
     scan_in = '0;
     prim_valid = 1'b0;
diff -ruN a/tests/cases/rast_ahb_cases.sv b/tests/cases/rast_ahb_cases.sv
--- a/tests/cases/rast_ahb_cases.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/rast_ahb_cases.sv	2026-12-25 18:59:05.022568292 +0000
@@ -0,0 +1,71 @@
+package rast_ahb_cases_pkg;
+
+  typedef struct packed {
+    logic write;
+    logic [2:0] size;
+    logic [7:0] address;
+  } ahb_case_t;
+
+  localparam logic [7:0] REGISTER_WORDS [5] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10};
+
+  // the three codes above PRIMITIVES, each register's word with bits 7:5 not zero, and the top word
+  localparam logic [7:0] UNMAPPED_WORDS [9] = '{8'h14, 8'h18, 8'h1c, 8'h20, 8'h44, 8'h88, 8'hac, 8'hd0, 8'hfc};
+
+  // byte lanes 0 to 3, then halfwords 0 and 2
+  localparam int NARROW_FORMS = 6;
+  localparam logic [2:0] NARROW_SIZE [NARROW_FORMS] = '{3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1};
+  localparam logic [1:0] NARROW_OFFSET [NARROW_FORMS] = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2};
+
+  localparam int TABLE_ROWS = 8;
+
+  function automatic string row_name(int row);
+    case (row)
+      0: return "read_byte";
+      1: return "read_half";
+      2: return "read_half_odd";
+      3: return "read_word";
+      4: return "read_word_misaligned";
+      5: return "write_narrow";
+      6: return "write_word";
+      default: return "size_3_to_7";
+    endcase
+  endfunction
+
+  function automatic ahb_case_t make_case(bit write, logic [2:0] size, logic [7:0] address);
+    ahb_case_t c;
+    c.write = write;
+    c.size = size;
+    c.address = address;
+    return c;
+  endfunction
+
+  function automatic int table_row(ahb_case_t c);
+    if (c.size > 3'd2)
+      return 7;
+    if (c.write)
+      return c.size == 3'd2 ? 6 : 5;
+    case (c.size)
+      3'd0: return 0;
+      3'd1: return c.address[0] ? 2 : 1;
+      default: return c.address[1:0] == 2'd0 ? 3 : 4;
+    endcase
+  endfunction
+
+  // every size, direction and byte offset on each word
+  function automatic void table_cases(ref ahb_case_t cases[$], input bit mapped);
+    logic [7:0] word;
+    for (int w = 0; w < (mapped ? 5 : 9); w++) begin
+      word = mapped ? REGISTER_WORDS[w] : UNMAPPED_WORDS[w];
+      for (int size = 0; size < 8; size++)
+        for (int offset = 0; offset < 4; offset++)
+          for (int write = 0; write < 2; write++)
+            cases.push_back(make_case(write[0], size[2:0], word | 8'(offset)));
+    end
+  endfunction
+
+  function automatic void narrow_cases(ref ahb_case_t cases[$], input logic [7:0] word);
+    for (int i = 0; i < NARROW_FORMS; i++)
+      cases.push_back(make_case(0, NARROW_SIZE[i], word | 8'(NARROW_OFFSET[i])));
+  endfunction
+
+endpackage
