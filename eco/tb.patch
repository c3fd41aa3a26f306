--- a/tb/che_tb.sv
+++ b/tb/che_tb.sv
@@ -11,6 +11,7 @@
   localparam int RESULT_SLOTS = 4096;
   localparam int MAX_PACKETS = 2048;
   localparam int MAX_ERRORS = 40;
+  localparam int CASE_SIZE = 4096;
 
   // A packet can leave no earlier than its completion word, at least 641 words after the strobe of its
   // timeline (642 unless the timeline continues the frame position of the one before)
@@ -43,6 +44,9 @@
   localparam int P_JITTER = 10;
   localparam int P_GAP_START = 11;
   localparam int P_GAP_BEATS = 12;
+  localparam int P_FLOOR_ENTRIES = 13;
+  localparam int P_RELEASE_EPOCH = 14;
+  localparam int P_CASE_LINES = 15;
   localparam int P_TEST = 16;
 
   // REGISTER ADDRESSES
@@ -147,14 +151,23 @@
 
   // RUN FILES
   string       test_name;
+  string       case_root;
   string       case_dir;
+  string       release_dir;
   logic [16:0] stream [STREAM_SIZE];
   logic [63:0] expected [EXPECTED_SIZE];
+  logic [63:0] expected_floor [EXPECTED_SIZE];
+  logic [63:0] release_expected [EXPECTED_SIZE];
+  logic [31:0] release_param [PARAM_SIZE];
+  logic [63:0] tap_case [CASE_SIZE];
   logic [47:0] setup [SETUP_SIZE];
   logic [79:0] context_check [CONTEXT_SIZE];
   logic [31:0] param [PARAM_SIZE];
 
   int          expected_lookup [logic [31:0]];
+  int          release_lookup [logic [31:0]];
+  int          case_first [logic [31:0]];
+  int          case_count [logic [31:0]];
   bit          slot_required [logic [31:0]];
   bit          slot_seen [logic [31:0]];
 
@@ -759,6 +772,61 @@
   int          user_last_epoch [128];
   int          user_last_group [128];
 
+  // TAP SCALING
+  // Packets that leave inside the window may carry either scaling, each whole. Packets of the release epoch on
+  // are held to release 1.1's vectors of the same stimulus.
+  longint      either_from;
+  longint      either_until;
+  int          rounded_in_window;
+  int          floored_in_window;
+  int          release_packets;
+  int          release_epoch;
+  int          case_seen [8][16];
+  bit          case_wanted [8][16];
+  bit          case_listed [8][16];
+
+  function automatic bit packet_matches(ref logic [63:0] vectors [EXPECTED_SIZE], input int index);
+    for (int b = 0; b < 9; b++) if (packet[b] !== vectors[index + 1 + b]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void count_cases(input logic [31:0] key);
+    logic [63:0] line;
+    if (!case_first.exists(key)) return;
+    for (int i = case_first[key]; i < case_first[key] + case_count[key]; i++) begin
+      line = tap_case[i];
+      case_seen[line[42:40]][line[51:48]]++;
+    end
+  endfunction
+
+  function automatic string case_name(input int kind);
+    case (kind)
+      1: return "tie above zero";
+      2: return "tie below zero";
+      3: return "2046.5 to 2047 LSB, rounds to +2047";
+      4: return "2047.5 to 2048.5 LSB, rounds to +2048, sent as +2047";
+      5: return "-2047.5 to -2047 LSB, rounds to -2047";
+      6: return "-2048.5 to -2047.5 LSB, rounds to -2048";
+      7: return "-2049.5 to -2048.5 LSB, rounds to -2049, sent as -2048";
+      default: return "unknown";
+    endcase
+  endfunction
+
+  function automatic void report_scaling();
+    for (int kind = 1; kind < 8; kind++) begin
+      for (int shift = 0; shift < 16; shift++) begin
+        if (case_listed[kind][shift])
+          $display("tap case %s at TAP_SHIFT %0d: %0d seen at the port", case_name(kind), shift,
+                   case_seen[kind][shift]);
+        if (case_wanted[kind][shift] && case_seen[kind][shift] == 0)
+          fail($sformatf("tap case %s at TAP_SHIFT %0d never seen", case_name(kind), shift));
+      end
+    end
+    if (either_from >= 0)
+      $display("packets while CTRL was rewritten: %0d rounded, %0d floored", rounded_in_window, floored_in_window);
+    if (release_epoch >= 0) $display("packets held to release 1.1's vectors: %0d", release_packets);
+  endfunction
+
   always @(posedge clk) begin
     if (tap_ready_force_low) tap_ready <= 1'b0;
     else tap_ready <= (tap_ready_percent >= 100) || ($urandom_range(99) < tap_ready_percent);
@@ -901,12 +969,47 @@
     end else begin
       index = expected_lookup[key];
       group = int'(expected[index][55:32]);
-      for (int b = 0; b < 9; b++) begin
-        if (packet[b] !== expected[index + 1 + b]) begin
-          fail($sformatf("timeline %0d user %0d slot %0d history %0d beat %0d: 0x%016h, expected 0x%016h", epoch,
-                         user, slot, hist, b, packet[b], expected[index + 1 + b]));
+      if (release_epoch >= 0 && epoch >= release_epoch) begin
+        if (!release_lookup.exists(key)) begin
+          fail($sformatf("timeline %0d user %0d slot %0d history %0d: no vector of release 1.1", epoch, user, slot,
+                         hist));
+          good = 1'b0;
+        end else begin
+          for (int b = 0; b < 9; b++) begin
+            if (packet[b] !== release_expected[release_lookup[key] + 1 + b]) begin
+              fail($sformatf("timeline %0d user %0d slot %0d history %0d beat %0d: 0x%016h, release 1.1 0x%016h",
+                             epoch, user, slot, hist, b, packet[b], release_expected[release_lookup[key] + 1 + b]));
+              good = 1'b0;
+            end
+          end
+          release_packets++;
+        end
+      end else if (either_from >= 0 && cycle >= either_from && cycle <= either_until
+                   && int'(param[P_FLOOR_ENTRIES]) > 0) begin
+        if (packet_matches(expected, index)) begin
+          rounded_in_window++;
+          count_cases(key);
+        end else if (packet_matches(expected_floor, index)) begin
+          floored_in_window++;
+        end else begin
+          fail($sformatf("timeline %0d user %0d slot %0d history %0d: taps match neither scaling whole", epoch,
+                         user, slot, hist));
+          for (int b = 0; b < 9; b++) begin
+            if (packet[b] !== expected[index + 1 + b])
+              $display("  beat %0d: 0x%016h, rounded 0x%016h, floored 0x%016h", b, packet[b],
+                       expected[index + 1 + b], expected_floor[index + 1 + b]);
+          end
           good = 1'b0;
         end
+      end else begin
+        for (int b = 0; b < 9; b++) begin
+          if (packet[b] !== expected[index + 1 + b]) begin
+            fail($sformatf("timeline %0d user %0d slot %0d history %0d beat %0d: 0x%016h, expected 0x%016h", epoch,
+                           user, slot, hist, b, packet[b], expected[index + 1 + b]));
+            good = 1'b0;
+          end
+        end
+        if (good) count_cases(key);
       end
       if (slot_seen.exists(slot_key)) begin
         fail($sformatf("second packet for timeline %0d user %0d slot %0d", epoch, user, slot));
@@ -988,6 +1091,33 @@
       $readmemh({case_dir, "/setup.hex"}, setup, 0, int'(param[P_SETUP_LINES]) - 1);
     if (param[P_CONTEXT_LINES] > 0)
       $readmemh({case_dir, "/context.hex"}, context_check, 0, int'(param[P_CONTEXT_LINES]) - 1);
+    if (param[P_FLOOR_ENTRIES] > 0)
+      $readmemh({case_dir, "/expected_floor.hex"}, expected_floor, 0, 10 * int'(param[P_FLOOR_ENTRIES]) - 1);
+    if (param[P_CASE_LINES] > 0)
+      $readmemh({case_dir, "/cases.hex"}, tap_case, 0, int'(param[P_CASE_LINES]) - 1);
+    release_epoch = int'(param[P_RELEASE_EPOCH]) - 1;
+    if (release_epoch >= 0) begin
+      for (int i = 0; i < PARAM_SIZE; i++) release_param[i] = '0;
+      $readmemh({release_dir, "/params.hex"}, release_param);
+      if (release_param[P_ENTRIES] == 0) begin
+        $display("ERROR no vectors of release 1.1 in %s", release_dir);
+        $display("BENCH FAIL");
+        $finish;
+      end
+      $readmemh({release_dir, "/expected.hex"}, release_expected, 0, 10 * int'(release_param[P_ENTRIES]) - 1);
+      for (int e = 0; e < int'(release_param[P_ENTRIES]); e++) release_lookup[release_expected[10 * e][31:0]] = 10 * e;
+    end
+    for (int i = 0; i < int'(param[P_CASE_LINES]); i++) begin
+      logic [63:0] line;
+      line = tap_case[i];
+      if (!case_first.exists(line[31:0])) begin
+        case_first[line[31:0]] = i;
+        case_count[line[31:0]] = 0;
+      end
+      case_count[line[31:0]]++;
+      case_listed[line[42:40]][line[51:48]] = 1'b1;
+      if (line[56]) case_wanted[line[42:40]][line[51:48]] = 1'b1;
+    end
     stream_beats = int'(param[P_BEATS]);
     if (stream_beats == 0) begin
       $display("ERROR no stream in %s", case_dir);
@@ -1072,6 +1202,18 @@
     previous_epoch = -1;
     last_dispatched = -1;
     for (int e = 0; e < 16; e++) packets_by_epoch[e] = 0;
+    either_from = -1;
+    either_until = -1;
+    rounded_in_window = 0;
+    floored_in_window = 0;
+    release_packets = 0;
+    for (int kind = 0; kind < 8; kind++) begin
+      for (int shift = 0; shift < 16; shift++) begin
+        case_seen[kind][shift] = 0;
+        case_wanted[kind][shift] = 1'b0;
+        case_listed[kind][shift] = 1'b0;
+      end
+    end
     for (int i = 0; i < RESULT_SLOTS; i++) op_done[i] = 1'b0;
     for (int u = 0; u < 128; u++) begin
       ctx_valid[u] = 1'b0;
@@ -1188,7 +1330,7 @@
     logic [15:0] word;
     word = {addr[15:2], 2'b00};
     if (word == A_ID) return 32'hFFFF_FFFF;
-    if (word == A_CTRL) return 32'h1;
+    if (word == A_CTRL) return 32'h3;
     if (word == A_STATUS) return 32'h3;
     if (word == A_IRQ_STATUS || word == A_IRQ_ENABLE) return 32'hF;
     if (word == A_NOISE_SCALE) return 32'hFF;
@@ -1287,7 +1429,9 @@
   task automatic start_run();
     init_state();
     if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
-    case_dir = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "build/che_eco1/src/tests";
+    case_dir = {case_root, "/cases/", test_name};
+    release_dir = {case_root, "/cases_1.1/", test_name};
     load_files();
     index_sections();
     axi_schedule = param[P_PARITY][0] ? 3'b010 : 3'b101;
@@ -1375,6 +1519,7 @@
     read_expect(A_SLOT_COUNT, 32'(packets_since_core_reset), 32'hFFFF_FFFF, OKAY);
     if (packet_beats != 0) fail("a packet was left unfinished");
     report_missing();
+    report_scaling();
     finished = 1'b1;
     $display("packets %0d (%0d restored, %0d rebuilt after a gap, %0d right after the same user's previous slot), %s",
              packets_total, restores_seen, restarts_after_gap, consecutive_passes,
@@ -1616,10 +1761,13 @@
     background_reads_on = 1'b1;
     fork
       background_context_reads();
+      rewrite_scaling(int'(param[P_TEST + 8]), int'(param[P_TEST + 9]));
     join_none
     wait_required();
     background_reads_on = 1'b0;
     check_counters_and_status(0, 0, 0, expected_incomplete());
+    if (rounded_in_window == 0 || floored_in_window == 0)
+      fail("the CTRL writes during the burst did not give packets of both scalings");
 
     longest = 0;
     fewest = 128;
@@ -1653,8 +1801,26 @@
     $display("FIGURE workload_end_ns %0d", longint'(real'(last_cycle) * 2.0 * clk_half_ns));
   endtask
 
+  // TAP_FLOOR toggled at random moments while passes follow each other, RUN written as 1 each time
+  task automatic rewrite_scaling(input int first_packet, input int last_packet);
+    bit floor_now;
+    wait (packets_total >= first_packet);
+    either_from = cycle;
+    either_until = longint'(1) << 62;
+    floor_now = 1'b0;
+    while (packets_total < last_packet) begin
+      floor_now = !floor_now;
+      write_expect(A_CTRL, {30'h0, floor_now, 1'b1}, OKAY);
+      repeat (60 + $urandom_range(180)) @(posedge clk);
+    end
+    write_expect(A_CTRL, 32'h1, OKAY);
+    read_expect(A_CTRL, 32'h1, 32'h3, OKAY);
+    either_until = cycle + 1500;
+  endtask
+
   // Core reset alone in mid-traffic and mid-transfer
   task automatic test_rst_core();
+    int id_ctrl;
     int id_read;
     int id_write;
     int id_check;
@@ -1683,7 +1849,10 @@
     // there, while the slave's ready signals are high and transfers are in flight
     tap_ready_force_low = 1'b1;
     wait (tap_valid === 1'b1);
-    repeat ($urandom_range(20)) @(posedge clk);
+
+    // TAP_FLOOR set while the packet is held, so the reset has a bit to clear
+    write_expect(A_CTRL, 32'h3, OKAY);
+    read_expect(A_CTRL, 32'h3, 32'h3, OKAY);
     assert_core_reset();
     min_epoch = strobe_beats.size();
     repeat (40) @(posedge clk);
@@ -1697,12 +1866,17 @@
     tap_ready_force_low = 1'b0;
     release_core_reset();
     wait_axi_edge();
-    id_read = queue_read(A_ID, 0);
+    id_ctrl = queue_read(A_CTRL, 0);
     id_write = queue_write(A_TAP_SHIFT, 32'h7, 4'hF, 0, 0);
+    id_read = queue_read(A_ID, 0);
     id_check = queue_read(A_TAP_SHIFT, 0);
+    wait_op(id_ctrl);
     wait_op(id_read);
     wait_op(id_write);
     wait_op(id_check);
+    if (op_resp[id_ctrl % RESULT_SLOTS] !== OKAY || op_rdata[id_ctrl % RESULT_SLOTS][1:0] !== 2'b00)
+      fail($sformatf("CTRL read right after the core reset: response %0d, 0x%08h", op_resp[id_ctrl % RESULT_SLOTS],
+                     op_rdata[id_ctrl % RESULT_SLOTS]));
     if (op_resp[id_read % RESULT_SLOTS] !== OKAY || op_rdata[id_read % RESULT_SLOTS] !== ID_VALUE)
       fail("ID read right after the core reset failed");
     if (op_resp[id_write % RESULT_SLOTS] !== OKAY) fail("write right after the core reset failed");
@@ -1712,7 +1886,7 @@
     $display("traffic around the core reset: %0d OKAY, %0d SLVERR", traffic_okay, traffic_slverr);
 
     // Registers are back at their reset values and the SRAM word keeps its last written value
-    read_expect(A_CTRL, 32'h0, 32'h1, OKAY);
+    read_expect(A_CTRL, 32'h0, 32'h3, OKAY);
     read_expect(A_NOISE_SCALE, 32'h0, 32'hFF, OKAY);
     read_expect(A_IRQ_ENABLE, 32'h0, 32'hF, OKAY);
     read_expect(A_PILOT, 32'h0, 32'hFFFF_FFFF, OKAY);
@@ -1726,7 +1900,12 @@
     read_value(context_address(int'(param[P_TEST + 2]), 0, 1), value);
     if (value[24]) fail("word A valid after the core reset");
     reset_at_acceptance();
+
+    // The setup writes CTRL with RUN alone, which clears TAP_FLOOR, so the next timeline is rounded
+    write_expect(A_CTRL, 32'h2, OKAY);
+    read_expect(A_CTRL, 32'h2, 32'h3, OKAY);
     run_setup(0);
+    read_expect(A_CTRL, 32'h1, 32'h3, OKAY);
     if (beats_captured >= int'(param[P_TEST + 1])) fail("the setup after the core reset ended after the strobe");
 
     // Taps of the next timeline
@@ -1738,6 +1917,7 @@
 
   // Sample reset alone in mid-traffic
   task automatic test_rst_sample();
+    int id_ctrl;
     int users_configured [$];
     int users;
     int incomplete_late;
@@ -1762,11 +1942,17 @@
     release_sample_reset(int'(param[P_TEST + 1]));
     wait_axi_edge();
     id_status = queue_read(A_STATUS, 0);
+    id_ctrl = queue_write(A_CTRL, 32'h3, 4'hF, 0, 0);
     id_write = queue_write(A_NOISE_SCALE, 32'h21, 4'hF, 0, 0);
     id_check = queue_read(A_NOISE_SCALE, 0);
     wait_op(id_status);
+    wait_op(id_ctrl);
     wait_op(id_write);
     wait_op(id_check);
+    if (op_resp[id_ctrl % RESULT_SLOTS] !== OKAY) fail("CTRL write right after the sample reset failed");
+    read_expect(A_CTRL, 32'h3, 32'h3, OKAY);
+    write_expect(A_CTRL, 32'h1, OKAY);
+    read_expect(A_CTRL, 32'h1, 32'h3, OKAY);
     if (op_resp[id_status % RESULT_SLOTS] !== OKAY || op_rdata[id_status % RESULT_SLOTS][0] !== 1'b0)
       fail("STATUS right after the sample reset: not OKAY or still frame-aligned");
     if (op_resp[id_write % RESULT_SLOTS] !== OKAY) fail("write right after the sample reset failed");
@@ -1837,6 +2023,7 @@
 
   // Interconnect reset alone in mid-traffic
   task automatic test_rst_axi();
+    int id_ctrl;
     int id_read;
     int id_write;
     int id_check;
@@ -1863,12 +2050,17 @@
     while (axi_reset_request > 0) @(posedge clk);
 
     // The first transfers are presented in the first AXI cycle after the reset ends
+    id_ctrl = queue_read(A_CTRL, 0);
     id_read = queue_read(A_ID, 0);
     id_write = queue_write(A_TAP_SHIFT, setup_tap_shift(), 4'hF, 0, 0);
     id_check = queue_read(A_NOISE_SCALE, 0);
+    wait_op(id_ctrl);
     wait_op(id_read);
     wait_op(id_write);
     wait_op(id_check);
+    if (op_resp[id_ctrl % RESULT_SLOTS] !== OKAY || op_rdata[id_ctrl % RESULT_SLOTS][1:0] !== 2'b01)
+      fail($sformatf("CTRL read right after the AXI reset: response %0d, 0x%08h", op_resp[id_ctrl % RESULT_SLOTS],
+                     op_rdata[id_ctrl % RESULT_SLOTS]));
     if (op_resp[id_read % RESULT_SLOTS] !== OKAY || op_rdata[id_read % RESULT_SLOTS] !== ID_VALUE)
       fail("ID read right after the AXI reset failed");
     bready_percent = 100;
@@ -1894,6 +2086,17 @@
                 OKAY);
     wait_required();
     check_counters_and_status(0, 0, 0, expected_incomplete());
+
+    // Both CTRL bits set go through an interconnect reset, read in its first AXI cycle
+    write_expect(A_CTRL, 32'h3, OKAY);
+    axi_reset_request = 4;
+    while (axi_reset_request > 0) @(posedge clk);
+    id_ctrl = queue_read(A_CTRL, 0);
+    wait_op(id_ctrl);
+    if (op_resp[id_ctrl % RESULT_SLOTS] !== OKAY || op_rdata[id_ctrl % RESULT_SLOTS][1:0] !== 2'b11)
+      fail($sformatf("CTRL read right after the second AXI reset: response %0d, 0x%08h",
+                     op_resp[id_ctrl % RESULT_SLOTS], op_rdata[id_ctrl % RESULT_SLOTS]));
+    write_expect(A_CTRL, 32'h1, OKAY);
   endtask
 
   function automatic logic [31:0] setup_tap_shift();
@@ -1913,7 +2116,7 @@
   task automatic register_reset_values();
     register_t list [$];
     list.push_back('{A_ID, ID_VALUE, 32'hFFFF_FFFF});
-    list.push_back('{A_CTRL, 32'h0, 32'h1});
+    list.push_back('{A_CTRL, 32'h0, 32'h3});
     list.push_back('{A_STATUS, 32'h0, 32'h3});
     list.push_back('{A_IRQ_STATUS, 32'h0, 32'hF});
     list.push_back('{A_IRQ_ENABLE, 32'h0, 32'hF});
@@ -1932,10 +2135,12 @@
 
   task automatic register_access();
     logic [31:0] patterns [4];
+    logic [31:0] ctrl_steps [8];
     logic [15:0] rw [$];
     logic [15:0] unmapped [$];
     logic [31:0] value;
     patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
+    ctrl_steps = '{32'h1, 32'h3, 32'h2, 32'h0, 32'h2, 32'h3, 32'h1, 32'h0};
     rw.push_back(A_IRQ_ENABLE);
     rw.push_back(A_NOISE_SCALE);
     rw.push_back(A_TAP_SHIFT);
@@ -1948,10 +2153,11 @@
       foreach (rw[i]) write_expect(rw[i], pattern_value(rw[i], patterns[p] ^ 32'(i)), OKAY);
       foreach (rw[i]) read_expect(rw[i], pattern_value(rw[i], patterns[p] ^ 32'(i)), field_mask(rw[i]), OKAY);
     end
-    write_expect(A_CTRL, 32'h1, OKAY);
-    read_expect(A_CTRL, 32'h1, 32'h1, OKAY);
-    write_expect(A_CTRL, 32'h0, OKAY);
-    read_expect(A_CTRL, 32'h0, 32'h1, OKAY);
+    // CTRL: each step changes one bit, so RUN and TAP_FLOOR are each kept across a write of the other
+    foreach (ctrl_steps[i]) begin
+      write_expect(A_CTRL, ctrl_steps[i], OKAY);
+      read_expect(A_CTRL, ctrl_steps[i], 32'h3, OKAY);
+    end
 
     // Read-only and unmapped addresses
     write_expect(A_NOISE_SCALE, 32'h33, OKAY);
@@ -2074,14 +2280,16 @@
     rready_percent = 100;
     if (beats_captured >= strobe_beat) fail("register checks ran past the first strobe");
     run_setup(0);
-    read_expect(A_CTRL, 32'h0, 32'h1, OKAY);
+    read_expect(A_CTRL, 32'h0, 32'h3, OKAY);
 
-    // A completion while RUN is 0 is ignored
+    // A completion while RUN is 0 is ignored, TAP_FLOOR set beside it or not
+    write_expect(A_CTRL, 32'h2, OKAY);
     wait_beat(early_beat);
     repeat (300) @(posedge clk);
     check_counters(0, 0, 0, 0);
     read_expect(A_STATUS, 32'h1, 32'h3, OKAY);
-    write_expect(A_CTRL, 32'h1, OKAY);
+    read_expect(A_CTRL, 32'h2, 32'h3, OKAY);
+    write_expect(A_CTRL, 32'h3, OKAY);
 
     // Incomplete slot, its status bit, enable and clear
     wait_beat(late_beat);
@@ -2101,6 +2309,10 @@
     write_expect(A_INCOMPLETE_COUNT, 32'h1234, OKAY);
     check_counters(0, 0, 0, 0);
 
+    // RUN stays set when TAP_FLOOR is cleared, so the next timeline's slots are counted
+    write_expect(A_CTRL, 32'h1, OKAY);
+    read_expect(A_CTRL, 32'h1, 32'h3, OKAY);
+
     // Strobe off its phase, then the two incomplete slots of the new timeline
     wait_beat(resync_beat);
     repeat (300) @(posedge clk);
@@ -2166,15 +2378,22 @@
     releases = int'(param[P_TEST]);
     users = int'(param[P_TEST + 1]);
     first_setup();
+    // Each later timeline's tap scaling is written once the packets before it have left
     for (int r = 0; r < releases; r++) begin
       wait (packets_by_epoch[r] >= users || beats_captured > int'(param[P_TEST + 2 + 2 * r]));
       if (packets_by_epoch[r] < users) fail($sformatf("timeline %0d packets missing before the reset", r));
+      if (section_count > r + 1) run_setup(r + 1);
       @(posedge clk_sample);
       #(2.0 * sample_half_ns * 0.3);
       rst_sample_n = 1'b0;
       repeat (12) @(posedge clk_sample);
       release_sample_reset(int'(param[P_TEST + 3 + 2 * r]));
     end
+    if (section_count > releases + 1) begin
+      wait (packets_by_epoch[releases] >= users || beats_captured > int'(param[P_TEST + 8]));
+      if (packets_by_epoch[releases] < users) fail($sformatf("timeline %0d packets missing", releases));
+      run_setup(releases + 1);
+    end
     wait_required();
     check_counters_and_status(0, 0, 1, expected_incomplete());
   endtask
@@ -2381,6 +2600,8 @@
     // The idle rest of the antenna frame comes 32 times faster to save run time. RUN is 0 meanwhile, so no
     // pass competes for the sample SRAMs and the crossing FIFO keeps up.
     write_expect(A_CTRL, 32'h0, OKAY);
+    write_expect(A_CTRL, 32'h2, OKAY);
+    read_expect(A_CTRL, 32'h2, 32'h3, OKAY);
     wait_beat(int'(param[P_GAP_START]));
     @(posedge clk_sample);
     sample_half_ns = 32.55 / 8.0;
@@ -2389,10 +2610,13 @@
     @(posedge clk_sample);
     beat_divider = 8;
     sample_half_ns = 32.55 / 2.0;
-    write_expect(A_CTRL, 32'h1, OKAY);
+    write_expect(A_CTRL, 32'h3, OKAY);
+    read_expect(A_CTRL, 32'h3, 32'h3, OKAY);
 
-    // A strobe where the frame position expects word 0 keeps the slot that straddles it
+    // A strobe where the frame position expects word 0 keeps the slot that straddles it. TAP_FLOOR, set with RUN
+    // at 0, gives release 1.1's taps.
     wait_required();
+    if (release_packets == 0) fail("no packet of the next frame was held to release 1.1's vectors");
     check_counters_and_status(0, 0, 0, expected_incomplete());
     check_context(1);
   endtask
