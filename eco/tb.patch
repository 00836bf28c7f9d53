--- a/tb/scc_tb.sv
+++ b/tb/scc_tb.sv
@@ -28,7 +28,12 @@
   localparam logic [6:0] REG_STATUS = 7'h02;
   localparam logic [6:0] REG_SNAPSHOT = 7'h03;
   localparam logic [6:0] REG_VIDEO_COLORS = 7'h08;
+  localparam logic [6:0] REG_TEXT_COLORS = 7'h0A;
   localparam logic [6:0] REG_BLOCKS_0 = 7'h18;
+  localparam logic [6:0] REG_TEXT_0 = 7'h20;
+  localparam logic [7:0] VERSION = 8'h02;
+  localparam int COUNTER_REGISTERS = 16;
+  localparam int CLASS_REGISTERS = 9;
   localparam int STATUS_TRANSFER = 0;
   localparam int STATUS_PENDING = 1;
   localparam int STATUS_VALID = 2;
@@ -38,6 +43,10 @@
   localparam logic [7:0] BANK_A [0:8] = '{8'd64, 8'd40, 8'd8, 8'd16, 8'd128, 8'd12, 8'd48, 8'd2, 8'd2};
   localparam logic [7:0] BANK_B [0:8] = '{8'd24, 8'd100, 8'd4, 8'd8, 8'd200, 8'd6, 8'd30, 8'd1, 8'd3};
 
+  // banks that make every solid block text or video, for the long counter run
+  localparam logic [7:0] BANK_TEXT [0:8] = '{8'd64, 8'd40, 8'd8, 8'd0, 8'd128, 8'd12, 8'd48, 8'd2, 8'd2};
+  localparam logic [7:0] BANK_VIDEO [0:8] = '{8'd1, 8'd40, 8'd8, 8'd16, 8'd128, 8'd12, 8'd48, 8'd2, 8'd2};
+
   typedef logic [7:0] byte_queue_t[$];
 
   typedef struct {
@@ -48,10 +57,15 @@
     int index;
   } ring_byte_t;
 
+  // what the node may do to a byte it takes
+  typedef enum {RING_UNCHANGED, RING_VALUE, RING_STATUS} ring_rule_t;
+
   typedef struct {
     longint due;
     logic [7:0] data;
     int id;
+    int sampled_edge;
+    ring_rule_t rule;
   } ring_expect_t;
 
   typedef struct {
@@ -59,6 +73,14 @@
     logic [7:0] data;
   } ring_reply_t;
 
+  // counter values, classes by region class code
+  typedef struct {
+    int blocks;
+    int frames;
+    int unlabeled;
+    int classes [0:2];
+  } counts_t;
+
   // ports
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -221,6 +243,7 @@
   int release_edges = 0;
   int fall_edges = 0;
   longint release_ps = 0;
+  longint core_fall_ps = 0;
   int credits = 0;
   longint outstanding[$];
   int initial_owed = 0;
@@ -245,6 +268,8 @@
   int count_blocks = 0;
   int count_frames = 0;
   int count_unlabeled = 0;
+  int count_class [0:2] = '{0, 0, 0};
+  counts_t history[$];
   bit held_valid = 1'b0;
   logic [63:0] held_data = '0;
   logic held_last = 1'b0;
@@ -283,9 +308,17 @@
   ring_expect_t ring_expect[$];
   ring_reply_t ring_rx[$];
   int ring_next_id = 1;
+  int ring_run_length = 0;
+  bit ring_run_taken = 1'b0;
+  bit ring_run_ours = 1'b0;
+  bit ring_run_read = 1'b0;
   int ring_first_edge [int];
   longint ring_first_ps [int];
   logic [7:0] status_in_cycle = 8'h00;
+  int snapshots_read = 0;
+  counts_t snapshot_held;
+  int snapshots_in_traffic = 0;
+  int snapshots_moving = 0;
 
   // core side: reset checks, credits, sender, scoreboard, ready
   always @(posedge clk) begin : core_side
@@ -324,6 +357,8 @@
       count_blocks = 0;
       count_frames = 0;
       count_unlabeled = 0;
+      count_class = '{0, 0, 0};
+      history.delete();
       in_valid <= junk_beats ? noise[0] : 1'b0;
       in_data <= noise;
       in_pos <= noise[191:160];
@@ -425,6 +460,13 @@
         count_blocks++;
         if (out_tlast === 1'b1) count_frames++;
         if (out_tdata[43] === 1'b1) count_unlabeled++;
+        case (out_tdata[31:30])
+          2'd0: count_class[0]++;
+          2'd1: count_class[1]++;
+          2'd2: count_class[2]++;
+          default: ;
+        endcase
+        history.push_back(counts_now());
         last_transfer_edge = clk_edges;
         last_progress_edge = clk_edges;
         if (pass_measure) measure_pass();
@@ -466,6 +508,109 @@
                      word[7:0], word[15:8], word[23:16], word[27:24], word[29:28], word[31:30], word[42:32], word[43], word[64]);
   endfunction
 
+  function automatic counts_t zero_counts();
+    counts_t counts;
+    counts.blocks = 0;
+    counts.frames = 0;
+    counts.unlabeled = 0;
+    counts.classes = '{0, 0, 0};
+    return counts;
+  endfunction
+
+  function automatic counts_t counts_now();
+    counts_t counts;
+    counts.blocks = count_blocks;
+    counts.frames = count_frames;
+    counts.unlabeled = count_unlabeled;
+    counts.classes = count_class;
+    return counts;
+  endfunction
+
+  // the counters after the first n transfers since the last core reset
+  function automatic counts_t counts_after(input int transfers);
+    if (transfers <= 0 || transfers > history.size()) return zero_counts();
+    return history[transfers - 1];
+  endfunction
+
+  // what the records of the loaded case add to the counters
+  function automatic counts_t case_counts();
+    counts_t counts;
+    counts = zero_counts();
+    for (int i = 0; i < expect_total; i++) begin
+      counts.blocks++;
+      if (expect_list[i][64]) counts.frames++;
+      if (expect_list[i][43]) counts.unlabeled++;
+      if (expect_list[i][31:30] != 2'd3) counts.classes[expect_list[i][31:30]]++;
+    end
+    return counts;
+  endfunction
+
+  // counter registers 0x18 to 0x1E and 0x20 to 0x28, in that order
+  function automatic logic [6:0] counter_address(input int index);
+    return index < 7 ? REG_BLOCKS_0 + 7'(index) : REG_TEXT_0 + 7'(index - 7);
+  endfunction
+
+  function automatic bit register_exists(input logic [6:0] address);
+    return address <= REG_SNAPSHOT || (address >= REG_VIDEO_COLORS && address <= REG_VIDEO_COLORS + 7'd8)
+           || (address >= REG_BLOCKS_0 && address <= REG_BLOCKS_0 + 7'd6) || (address >= REG_TEXT_0 && address < REG_TEXT_0 + 7'(CLASS_REGISTERS));
+  endfunction
+
+  function automatic string counter_name(input int index);
+    string names [0:15] = '{"BLOCKS_0", "BLOCKS_1", "BLOCKS_2", "FRAMES_0", "FRAMES_1", "UNLABELED_0", "UNLABELED_1",
+                            "TEXT_0", "TEXT_1", "TEXT_2", "GRAPHICS_0", "GRAPHICS_1", "GRAPHICS_2",
+                            "VIDEO_0", "VIDEO_1", "VIDEO_2"};
+    return names[index];
+  endfunction
+
+  function automatic logic [7:0] counter_byte(input counts_t counts, input int index);
+    if (index < 3) return 8'(counts.blocks >> (8 * index));
+    if (index < 5) return 8'(counts.frames >> (8 * (index - 3)));
+    if (index < 7) return 8'(counts.unlabeled >> (8 * (index - 5)));
+    return 8'(counts.classes[(index - 7) / 3] >> (8 * ((index - 7) % 3)));
+  endfunction
+
+  function automatic void put_counter_byte(inout counts_t counts, input int index, input logic [7:0] value);
+    int part;
+    part = int'(value);
+    if (index < 3) counts.blocks |= part << (8 * index);
+    else if (index < 5) counts.frames |= part << (8 * (index - 3));
+    else if (index < 7) counts.unlabeled |= part << (8 * (index - 5));
+    else counts.classes[(index - 7) / 3] |= part << (8 * ((index - 7) % 3));
+  endfunction
+
+  // counts at register width
+  function automatic counts_t wrapped(input counts_t counts);
+    counts_t result;
+    result.blocks = counts.blocks & 32'hFFFFFF;
+    result.frames = counts.frames & 32'hFFFF;
+    result.unlabeled = counts.unlabeled & 32'hFFFF;
+    for (int c = 0; c < 3; c++) result.classes[c] = counts.classes[c] & 32'hFFFFFF;
+    return result;
+  endfunction
+
+  function automatic counts_t difference(input counts_t later, input counts_t earlier);
+    counts_t result;
+    result.blocks = later.blocks - earlier.blocks;
+    result.frames = later.frames - earlier.frames;
+    result.unlabeled = later.unlabeled - earlier.unlabeled;
+    for (int c = 0; c < 3; c++) result.classes[c] = later.classes[c] - earlier.classes[c];
+    return wrapped(result);
+  endfunction
+
+  function automatic string show_counts(input counts_t counts);
+    return $sformatf("blocks %0d frames %0d unlabeled %0d text %0d graphics %0d video %0d", counts.blocks, counts.frames,
+                     counts.unlabeled, counts.classes[0], counts.classes[1], counts.classes[2]);
+  endfunction
+
+  function automatic bit same_counts(input counts_t first, input counts_t second);
+    counts_t a;
+    counts_t b;
+    a = wrapped(first);
+    b = wrapped(second);
+    return a.blocks == b.blocks && a.frames == b.frames && a.unlabeled == b.unlabeled
+           && a.classes[0] == b.classes[0] && a.classes[1] == b.classes[1] && a.classes[2] == b.classes[2];
+  endfunction
+
   // with out_tready held high every record spends the same cycles between the pass and the port,
   // so the spacing of transfers is the spacing at which the pass sends them
   function automatic void measure_pass();
@@ -551,7 +696,9 @@
   always @(posedge ring_clk) begin : ring_side
     ring_byte_t entry;
     ring_expect_t due;
+    ring_rule_t rule;
     longint edge_ps;
+    bit taken;
 
     ring_edges = ring_edges + 1;
     edge_ps = now_ps();
@@ -570,6 +717,8 @@
         due = ring_expect.pop_front();
         if (ring_out_valid !== 1'b1) begin
           fail($sformatf("ring byte %h not forwarded three edges after it was sampled (ring_out_valid %b)", due.data, ring_out_valid));
+        end else begin
+          check_ring_byte(due);
         end
         ring_rx.push_back('{id: due.id, data: ring_out_data});
       end else if (ring_out_valid !== 1'b0) begin
@@ -577,23 +726,54 @@
       end
     end
 
+    // byte for the next edge
     if (ring_tx.size() > 0 && ring_tx[0].after_ps < edge_ps + RING_PERIOD_PS) begin
       entry = ring_tx.pop_front();
-      ring_in_valid <= entry.valid;
-      ring_in_data <= entry.valid ? entry.data : 8'(next_random(ring_seed));
       if (entry.valid && entry.index == 0) begin
         ring_first_edge[entry.id] = ring_rst_n === 1'b1 ? ring_release_edges + 1 : 0;
         ring_first_ps[entry.id] = edge_ps + RING_PERIOD_PS;
       end
-      if (entry.valid && ring_rst_n === 1'b1 && ring_release_edges + 1 >= 5) begin
-        ring_expect.push_back('{due: ring_edges + 4, data: entry.data, id: entry.id});
-      end
     end else begin
-      ring_in_valid <= 1'b0;
-      ring_in_data <= 8'(next_random(ring_seed));
+      entry.valid = 1'b0;
+      entry.data = 8'h00;
+      entry.id = 0;
+    end
+    ring_in_valid <= entry.valid;
+    ring_in_data <= entry.valid ? entry.data : 8'(next_random(ring_seed));
+
+    // count every sample of the run, dropped or taken, because a run already under way at the fifth edge
+    // after a ring reset is forwarded and not interpreted
+    taken = ring_rst_n === 1'b1 && ring_release_edges + 1 >= 5;
+    if (!entry.valid) begin
+      ring_run_length = 0;
+    end else begin
+      if (ring_run_length == 0) begin
+        ring_run_taken = taken;
+        ring_run_ours = entry.data == NODE;
+      end else if (!taken) begin
+        ring_run_taken = 1'b0;
+      end
+      if (ring_run_length == 1) ring_run_read = entry.data[7];
+      rule = RING_UNCHANGED;
+      if (ring_run_taken && ring_run_ours && ring_run_length == 3) rule = RING_STATUS;
+      if (ring_run_taken && ring_run_ours && ring_run_length == 2 && ring_run_read) rule = RING_VALUE;
+      if (taken) begin
+        ring_expect.push_back('{due: ring_edges + 4, data: entry.data, id: entry.id, sampled_edge: ring_release_edges + 1, rule: rule});
+      end
+      ring_run_length++;
     end
   end
 
+  function automatic void check_ring_byte(input ring_expect_t due);
+    if ($isunknown(ring_out_data)) begin
+      fail($sformatf("ring byte %h sampled at ring edge %0d after the ring reset left unknown (%h)", due.data, due.sampled_edge, ring_out_data));
+    end else if (due.rule == RING_UNCHANGED && ring_out_data !== due.data) begin
+      fail($sformatf("ring byte %h sampled at ring edge %0d after the ring reset left as %h, expected unchanged", due.data, due.sampled_edge, ring_out_data));
+    end else if (due.rule == RING_STATUS && ring_out_data !== (due.data | 8'h01) && ring_out_data !== (due.data | 8'h02)) begin
+      fail($sformatf("status byte %h sampled at ring edge %0d left as %h, expected %h or %h", due.data, due.sampled_edge, ring_out_data, due.data | 8'h01, due.data | 8'h02));
+    end
+  endfunction
+
   // watchdog
   initial begin : watchdog
     forever begin
@@ -672,6 +852,7 @@
       longint release_at;
       settle_off_edges();
       rst_n = 1'b0;
+      core_fall_ps = now_ps();
       release_at = off_edges(now_ps() + longint'(low_ns * 1000.0));
       #((release_at - now_ps()) / 1000.0);
       rst_n = 1'b1;
@@ -682,6 +863,7 @@
       longint release_at;
       settle_off_edges();
       ring_rst_n = 1'b0;
+      snapshot_held = zero_counts();
       release_at = off_edges(now_ps() + longint'(low_ns * 1000.0));
       #((release_at - now_ps()) / 1000.0);
       ring_rst_n = 1'b1;
@@ -693,6 +875,8 @@
       settle_off_edges();
       rst_n = 1'b0;
       ring_rst_n = 1'b0;
+      core_fall_ps = now_ps();
+      snapshot_held = zero_counts();
       release_at = off_edges(now_ps() + longint'(low_ns * 1000.0));
       #((release_at - now_ps()) / 1000.0);
       rst_n = 1'b1;
@@ -913,25 +1097,77 @@
       wait_status_clear(8'h01, "the threshold transfer", status);
     endtask
 
-    static task automatic check_counters(input int blocks, input int frames, input int unlabeled);
-      ring_expect_read(REG_BLOCKS_0, blocks[7:0]);
-      ring_expect_read(REG_BLOCKS_0 + 7'd1, blocks[15:8]);
-      ring_expect_read(REG_BLOCKS_0 + 7'd2, blocks[23:16]);
-      ring_expect_read(REG_BLOCKS_0 + 7'd3, frames[7:0]);
-      ring_expect_read(REG_BLOCKS_0 + 7'd4, frames[15:8]);
-      ring_expect_read(REG_BLOCKS_0 + 7'd5, unlabeled[7:0]);
-      ring_expect_read(REG_BLOCKS_0 + 7'd6, unlabeled[15:8]);
+    // all counter registers, and the class sum
+    static task automatic read_counters(output counts_t seen);
+      logic [7:0] value;
+      int total;
+      seen = zero_counts();
+      for (int i = 0; i < COUNTER_REGISTERS; i++) begin
+        ring_read(counter_address(i), value);
+        put_counter_byte(seen, i, value);
+      end
+      total = (seen.classes[0] + seen.classes[1] + seen.classes[2]) & 32'hFFFFFF;
+      snapshots_read++;
+      snapshot_held = seen;
+      if (total != seen.blocks) begin
+        fail($sformatf("snapshot TEXT %0d + GRAPHICS %0d + VIDEO %0d is %0d modulo 2^24, BLOCKS is %0d", seen.classes[0],
+                       seen.classes[1], seen.classes[2], total, seen.blocks));
+      end
     endtask
 
-    // request a snapshot with the output idle and compare it with the records seen
-    static task automatic snapshot();
+    static function automatic void compare_counters(input counts_t seen, input counts_t wanted, input string what);
+      for (int i = 0; i < COUNTER_REGISTERS; i++) begin
+        if (counter_byte(seen, i) !== counter_byte(wanted, i)) begin
+          fail($sformatf("%s: register 0x%02h (%s) reads %h, expected %h", what, counter_address(i), counter_name(i),
+                         counter_byte(seen, i), counter_byte(wanted, i)));
+        end
+      end
+    endfunction
+
+    static task automatic check_counters(input counts_t wanted);
+      counts_t seen;
+      read_counters(seen);
+      compare_counters(seen, wanted, "snapshot");
+    endtask
+
+    static task automatic request_snapshot();
       logic [7:0] status;
       ring_write(REG_SNAPSHOT, 8'h01, 1);
       wait_status_clear(8'h02, "the snapshot", status);
       if (status[STATUS_VALID] !== 1'b1 || status[STATUS_ABANDONED] !== 1'b0) begin
         fail($sformatf("STATUS %h after a snapshot, expected valid and not abandoned", status));
       end
-      check_counters(count_blocks, count_frames, count_unlabeled);
+    endtask
+
+    // request a snapshot with the output idle and compare it with the records seen
+    static task automatic snapshot_read(output counts_t seen);
+      request_snapshot();
+      read_counters(seen);
+      compare_counters(seen, counts_now(), "snapshot with the output idle");
+    endtask
+
+    static task automatic snapshot();
+      counts_t seen;
+      snapshot_read(seen);
+    endtask
+
+    // taken while records flow, the copy must hold the counts after exactly BLOCKS transfers, and BLOCKS must lie
+    // between the transfers seen before the request and those seen once it is reported
+    static task automatic snapshot_in_traffic();
+      counts_t seen;
+      int earliest;
+      int latest;
+      earliest = count_blocks;
+      request_snapshot();
+      latest = count_blocks;
+      read_counters(seen);
+      if (seen.blocks < earliest || seen.blocks > latest) begin
+        fail($sformatf("snapshot in traffic shows %0d records, %0d to %0d were transferred while it was taken", seen.blocks, earliest, latest));
+      end else begin
+        compare_counters(seen, counts_after(seen.blocks), $sformatf("snapshot in traffic at record %0d", seen.blocks));
+      end
+      snapshots_in_traffic++;
+      if (latest > earliest) snapshots_moving++;
     endtask
 
     // runs
@@ -1103,11 +1339,11 @@
 
       // reset values
       ring_expect_read(REG_ENGINES, 8'd8);
-      ring_expect_read(REG_VERSION, 8'h01);
+      ring_expect_read(REG_VERSION, VERSION);
       ring_expect_read(REG_STATUS, 8'h00);
       ring_expect_read(REG_SNAPSHOT, 8'h00);
       check_bank(BANK_A);
-      for (int i = 0; i < 7; i++) ring_expect_read(REG_BLOCKS_0 + i[6:0], 8'h00);
+      for (int i = 0; i < COUNTER_REGISTERS; i++) ring_expect_read(counter_address(i), 8'h00);
       missing_reads();
 
       // other nodes and long runs
@@ -1138,7 +1374,7 @@
       ring_write(7'h11, 8'h44, 2);
       ring_write(7'h7F, 8'h55, 2);
       ring_expect_read(REG_ENGINES, 8'd8);
-      ring_expect_read(REG_VERSION, 8'h01);
+      ring_expect_read(REG_VERSION, VERSION);
       ring_expect_read(REG_BLOCKS_0, count_blocks[7:0]);
       ring_expect_read(REG_BLOCKS_0 + 7'd6, count_unlabeled[15:8]);
 
@@ -1195,7 +1431,7 @@
       if (reply.size() != 8) begin
         fail($sformatf("eight-byte run: %0d bytes came back", reply.size()));
       end else begin
-        if (reply[2] !== 8'h01 || reply[3] !== 8'h01) fail($sformatf("eight-byte run: read of VERSION gave %h status %h", reply[2], reply[3]));
+        if (reply[2] !== VERSION || reply[3] !== 8'h01) fail($sformatf("eight-byte run: read of VERSION gave %h status %h", reply[2], reply[3]));
         for (int i = 4; i < 8; i++) begin
           if (reply[i] !== sent[i]) fail($sformatf("eight-byte run: byte %0d came back as %h, sent %h", i, reply[i], sent[i]));
         end
@@ -1212,11 +1448,46 @@
       end
     endtask
 
+    // the first byte of the run is sampled at the given ring_clk edge after the release, 0 being the last edge
+    // of the reset
+    static task automatic run_across_ring_reset(input real low_ns, input int edge_number, input byte_queue_t sent, output byte_queue_t reply);
+      longint release_at;
+      int id;
+      settle_off_edges();
+      release_at = off_edges(now_ps() + longint'(low_ns * 1000.0));
+      fork
+        hold_ring_reset(low_ns);
+        ring_packet(sent, release_at + (longint'(edge_number) - 1) * RING_PERIOD_PS, reply, id);
+      join
+      if (!(ring_first_ps[id] > ring_release_ps + (longint'(edge_number) - 1) * RING_PERIOD_PS
+            && ring_first_ps[id] <= ring_release_ps + longint'(edge_number) * RING_PERIOD_PS)) begin
+        fail($sformatf("bench: run not placed at ring edge %0d after the ring reset", edge_number));
+      end
+    endtask
+
+    // another node's run, with 0x53 sampled at ring edge 5 and a write of 0x77 to TEXT_COLORS behind it
+    static task automatic run_with_node_at_edge_5(input int position);
+      byte_queue_t sent;
+      byte_queue_t reply;
+      logic [7:0] value;
+      string what;
+      what = $sformatf("run with 0x53 at position %0d across a ring reset", position);
+      for (int i = 0; i < position; i++) sent.push_back(8'h10 + 8'(i));
+      sent.push_back(NODE);
+      sent.push_back({1'b0, REG_TEXT_COLORS});
+      sent.push_back(8'h77);
+      sent.push_back({1'b0, REG_TEXT_COLORS});
+      run_across_ring_reset(25.0, 5 - position, sent, reply);
+      if (reply.size() != 4) fail($sformatf("%s: %0d bytes forwarded, expected the 4 from ring edge 5 on", what, reply.size()));
+      ring_read(REG_TEXT_COLORS, value);
+      if (value !== BANK_A[2]) fail($sformatf("%s: TEXT_COLORS reads %h, expected %h", what, value, BANK_A[2]));
+    endtask
+
     static task automatic test_ring_reset();
       byte_queue_t sent;
       byte_queue_t reply;
       logic [7:0] status;
-      watchdog_ns = 40000.0;
+      watchdog_ns = 60000.0;
       power_up(1'b1);
 
       // one write, then a ring reset inside its transfer; a packet at edge 4 is dropped
@@ -1265,7 +1536,7 @@
       wait_ring_ready();
       settle_bank();
       ring_expect_read(REG_STATUS, 8'h00);
-      check_counters(0, 0, 0);
+      check_counters(zero_counts());
       snapshot();
 
       // a core reset meets a pending snapshot, then a read in the first ring cycle after it
@@ -1297,6 +1568,30 @@
       snapshot();
       run_case("thresholds", "thresholds_a", 0);
       snapshot();
+
+      // another node's packet across the release
+      sent = four_bytes(8'h10, NODE, {1'b1, REG_TEXT_COLORS}, 8'h00);
+      run_across_ring_reset(25.0, 4, sent, reply);
+      if (reply.size() != 3) fail($sformatf("packet for node 0x10 across a ring reset: %0d bytes forwarded, expected its last 3", reply.size()));
+
+      // runs under way at edge 5
+      for (int position = 1; position <= 3; position++) run_with_node_at_edge_5(position);
+
+      // bank in the ring and in the core
+      settle_bank();
+      check_bank(BANK_A);
+      run_case("thresholds", "thresholds_a", 0);
+
+      // a run that starts in the ring reset, with records leaving
+      load_case("thresholds", "thresholds_a");
+      scoreboard_on = 1'b1;
+      start_sender(0);
+      while (count_blocks < 8) @(negedge clk);
+      run_with_node_at_edge_5(5);
+      if (record_index >= expect_total) fail("bench: thresholds ended before the ring reset");
+      finish_case(300);
+      settle_bank();
+      check_bank(BANK_A);
     endtask
 
     // checks after a reset: credits, ring, STATUS, bank in force
@@ -1311,11 +1606,12 @@
 
     static task automatic test_resets();
       logic [7:0] status;
-      logic [7:0] value;
+      counts_t earlier;
+      counts_t seen;
+      counts_t held;
       longint offset;
-      int blocks;
-      int frames;
-      int unlabeled;
+      longint request_ps;
+      int request_id;
       watchdog_ns = 1400000.0;
       power_up(1'b0);
 
@@ -1357,14 +1653,13 @@
       ring_write(REG_VIDEO_COLORS, BANK_A[0], 1);
       settle_bank();
       for (offset = SWEEP_FIRST_PS; offset <= SWEEP_LAST_PS; offset += clk_period_ps) begin
-        blocks = count_blocks;
-        frames = count_frames;
-        unlabeled = count_unlabeled;
+        earlier = counts_now();
         fork
           ring_write(REG_VIDEO_COLORS, BANK_B[0], 1);
           begin
             @(negedge ring_clk);
             #1.0;
+            request_id = ring_next_id;
             ring_write(REG_SNAPSHOT, 8'h01, 1);
           end
           begin
@@ -1375,11 +1670,20 @@
         join
         wait_status_clear(8'h02, "the snapshot", status);
         if (status[STATUS_VALID] === 1'b1 && status[STATUS_ABANDONED] === 1'b0) begin
-          // taken before the reset, or requested after it had ended
-          ring_read(REG_BLOCKS_0, value);
-          if (value === 8'h00) check_counters(0, 0, 0);
-          else check_counters(blocks, frames, unlabeled);
-        end else if (!(status[STATUS_VALID] === 1'b0 && status[STATUS_ABANDONED] === 1'b1)) begin
+          // the request has taken effect once its byte 3 leaves the node, five ring edges after byte 0 is
+          // sampled, so a later reset finds it pending or done, and one before byte 0 leaves only zeros to copy
+          read_counters(seen);
+          request_ps = ring_first_ps[request_id];
+          if (core_fall_ps > request_ps + 5 * RING_PERIOD_PS) compare_counters(seen, earlier, "snapshot requested before a core reset");
+          else if (core_fall_ps < request_ps) compare_counters(seen, zero_counts(), "snapshot requested during a core reset");
+          else if (counter_byte(seen, 0) === 8'h00) compare_counters(seen, zero_counts(), "snapshot taken after a core reset");
+          else compare_counters(seen, earlier, "snapshot taken before a core reset");
+        end else if (status[STATUS_VALID] === 1'b0 && status[STATUS_ABANDONED] === 1'b1) begin
+          // an abandoned snapshot leaves the last completed one in place
+          held = snapshot_held;
+          read_counters(seen);
+          compare_counters(seen, held, "registers after an abandoned snapshot");
+        end else begin
           fail($sformatf("STATUS %h after a core reset across a snapshot, expected valid or abandoned", status));
         end
         recover(1'b1, "thresholds_b");
@@ -1408,13 +1712,184 @@
         wait_ring_ready();
         settle_bank();
         ring_expect_read(REG_STATUS, 8'h00);
-        check_counters(0, 0, 0);
+        check_counters(zero_counts());
         check_bank(BANK_A);
         recover(1'b0, "thresholds_a");
         snapshot();
       end
     endtask
 
+    // a read whose first byte is sampled at the first ring_clk edge after a core reset of 20 ns
+    static task automatic read_after_core_reset(input logic [6:0] address, output logic [7:0] value);
+      byte_queue_t sent;
+      byte_queue_t reply;
+      int id;
+      settle_off_edges();
+      sent = four_bytes(NODE, {1'b1, address}, 8'h00, next_status_in());
+      fork
+        hold_core_reset(RESET_NS);
+        ring_packet(sent, off_edges(now_ps() + longint'(RESET_NS * 1000.0)), reply, id);
+      join
+      check_reply(sent, reply, 1, $sformatf("read of 0x%02h in the first ring cycle after a core reset", address));
+      value = reply.size() == 4 ? reply[2] : 8'hxx;
+      if (!(ring_first_ps[id] > release_ps && ring_first_ps[id] <= release_ps + RING_PERIOD_PS)) begin
+        fail("bench: read not placed in the first ring cycle after the core reset");
+      end
+    endtask
+
+    // a read whose first byte is sampled at ring edge 5 after a ring reset, the first edge that takes a byte
+    static task automatic read_after_ring_reset(input logic [6:0] address, output logic [7:0] value);
+      byte_queue_t sent;
+      byte_queue_t reply;
+      sent = four_bytes(NODE, {1'b1, address}, 8'h00, next_status_in());
+      packet_after_ring_reset(5, sent, reply);
+      check_reply(sent, reply, 1, $sformatf("read of 0x%02h at ring edge 5 after a ring reset", address));
+      value = reply.size() == 4 ? reply[2] : 8'hxx;
+    endtask
+
+    // workload at full rate, until records leave
+    static task automatic traffic_running();
+      wait_initial_credits();
+      load_case("workload", "workload");
+      scoreboard_on = 1'b1;
+      start_sender(0);
+      while (count_blocks < 8) @(negedge clk);
+    endtask
+
+    // snapshots while records leave the port
+    static task automatic snapshots_until_done();
+      while (record_index < expect_total) begin
+        while (clk_edges - last_transfer_edge > 64 && record_index < expect_total) @(negedge clk);
+        if (record_index < expect_total) snapshot_in_traffic();
+      end
+    endtask
+
+    static task automatic test_classes();
+      counts_t held;
+      counts_t seen;
+      logic [7:0] value;
+      logic [6:0] neighbours [0:1];
+      byte_queue_t sent;
+      byte_queue_t reply;
+      int id;
+      watchdog_ns = 450000.0;
+      power_up(1'b1);
+
+      // writes to the missing neighbours of the class registers
+      neighbours = '{7'h1F, 7'h29};
+      foreach (neighbours[i]) ring_write(neighbours[i], 8'h5A, 2);
+      snapshot();
+
+      // regions at full rate, with snapshots and ring resets in mid-traffic
+      load_case("regions", "regions");
+      scoreboard_on = 1'b1;
+      start_sender(0);
+      while (count_blocks < 100) @(negedge clk);
+      for (int i = 0; i < CLASS_REGISTERS; i++) begin
+        snapshot_in_traffic();
+        if (record_index >= expect_total) fail("bench: regions ended before the ring resets");
+        hold_ring_reset(RESET_NS);
+        read_after_ring_reset(REG_TEXT_0 + 7'(i), value);
+        if (value !== 8'h00) fail($sformatf("%s reads %h at ring edge 5 after a ring reset, expected 00", counter_name(7 + i), value));
+      end
+      snapshots_until_done();
+      finish_case(300);
+      snapshot_read(seen);
+      compare_counters(seen, case_counts(), "snapshot after regions");
+      $display("regions: %s", show_counts(seen));
+
+      // random out_tready and a pausing sender, so records leave in bursts
+      load_case("workload", "workload");
+      scoreboard_on = 1'b1;
+      ready_mode = 1;
+      start_sender(10);
+      snapshots_until_done();
+      finish_case(300);
+      snapshot_read(held);
+      $display("after workload: %s", show_counts(held));
+
+      // writes to the class registers are refused and change nothing
+      for (int i = 0; i < CLASS_REGISTERS; i++) ring_write(REG_TEXT_0 + 7'(i), ~counter_byte(held, 7 + i), 2);
+      check_counters(held);
+
+      // with the snapshot registers non-zero, every missing address reads 00
+      for (int address = 0; address < 128; address++) begin
+        if (register_exists(7'(address))) continue;
+        sent = four_bytes(NODE, {1'b1, 7'(address)}, 8'hC3, next_status_in());
+        ring_packet(sent, 0, reply, id);
+        check_reply(sent, reply, 2, $sformatf("read of missing 0x%02h", address));
+        if (reply.size() == 4 && reply[2] !== 8'h00) fail($sformatf("read of missing 0x%02h returned %h, expected 00", address, reply[2]));
+      end
+
+      // core resets in mid-traffic keep the snapshot registers
+      for (int i = 0; i < CLASS_REGISTERS; i++) begin
+        traffic_running();
+        read_after_core_reset(REG_TEXT_0 + 7'(i), value);
+        if (value !== counter_byte(held, 7 + i)) begin
+          fail($sformatf("%s reads %h in the first ring cycle after a core reset, expected the held %h", counter_name(7 + i), value, counter_byte(held, 7 + i)));
+        end
+      end
+      check_counters(held);
+      wait_initial_credits();
+      snapshot();
+
+      // both resets together in mid-traffic
+      for (int i = 0; i < CLASS_REGISTERS; i++) begin
+        traffic_running();
+        snapshot_in_traffic();
+        settle_off_edges();
+        hold_both_resets(RESET_NS);
+        read_after_ring_reset(REG_TEXT_0 + 7'(i), value);
+        if (value !== 8'h00) fail($sformatf("%s reads %h at ring edge 5 after both resets, expected 00", counter_name(7 + i), value));
+      end
+      recover(1'b1, "thresholds_a");
+      snapshot();
+
+      $display("%0d snapshots read, %0d in traffic, %0d of them with records moving", snapshots_read, snapshots_in_traffic, snapshots_moving);
+      if (snapshots_moving < snapshots_in_traffic / 2) fail("bench: too few snapshots were taken while records moved");
+    endtask
+
+    // each class count carried past 2^16 between two snapshots: staircase is 8,116 solid blocks, graphics under
+    // the reset bank, text and video under their own banks, and a ninth pass takes a class from 64,928 to 73,044
+    static task automatic test_class_carry();
+      counts_t previous;
+      counts_t seen;
+      counts_t added;
+      string records [0:2];
+      int classes [0:2];
+      watchdog_ns = 11000000.0;
+      power_up(1'b1);
+      snapshot_read(previous);
+      records = '{"staircase", "staircase_text", "staircase_video"};
+      classes = '{1, 0, 2};
+      for (int group = 0; group < 3; group++) load_case("staircase", records[group]);
+      for (int group = 0; group < 3; group++) begin
+        if (group == 1) write_bank(BANK_TEXT);
+        if (group == 2) write_bank(BANK_VIDEO);
+        settle_bank();
+        for (int pass = 1; pass <= 9; pass++) begin
+          load_case("staircase", records[group]);
+          added = case_counts();
+          if (added.classes[classes[group]] != added.blocks) fail($sformatf("bench: %s is not of one class", records[group]));
+          scoreboard_on = 1'b1;
+          start_sender(0);
+          while (count_blocks < previous.blocks + 4000) @(negedge clk);
+          snapshot_in_traffic();
+          finish_case(300);
+          snapshot_read(seen);
+          if (!same_counts(difference(seen, previous), added)) begin
+            fail($sformatf("%s pass %0d: the snapshots differ by %s, the case holds %s", records[group], pass,
+                           show_counts(difference(seen, previous)), show_counts(added)));
+          end
+          $display("%s pass %0d: %s", records[group], pass, show_counts(seen));
+          previous = seen;
+        end
+      end
+      for (int c = 0; c < 3; c++) begin
+        if (previous.classes[c] < 65536) fail($sformatf("bench: class %0d reached only %0d", c, previous.classes[c]));
+      end
+    endtask
+
   endclass
 
   initial begin : main
@@ -1438,6 +1913,8 @@
       "ring": steps::test_ring();
       "ring_reset": steps::test_ring_reset();
       "resets": steps::test_resets();
+      "classes": steps::test_classes();
+      "class_carry": steps::test_class_carry();
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
     finish_run();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,13 +13,17 @@
 
 The sender starts every core reset with no credits, counts each cycle of in_credit and offers a beat only while it holds
 a credit. It can pause at random. While in_valid is low, in_data and in_pos carry random values. The scoreboard compares
-each transfer on the output stream with the next expected record and counts records, frames and unlabeled records since
-the last core reset, which is what the snapshot registers must show. out_tready is held high, held low, or driven by a
-seeded random pattern that mixes short phases with stalls of 800 to 2,300 cycles.
+each transfer on the output stream with the next expected record and counts records, frames, unlabeled records and
+the records of each region class (out_tdata bits 31:30) since the last core reset, which is what the snapshot registers
+must show. It keeps these counts after every transfer, so a snapshot taken while records flow can be matched with the
+transfer after which it was copied. out_tready is held high, held low, or driven by a seeded random pattern that mixes
+short phases with stalls of 800 to 2,300 cycles.
 
 The ring master sends packets of four bytes or more, with at least one idle cycle between them. It can place the first
-byte at a given ring_clk edge, counted from the release of either reset. Every byte that the node must take is expected
-back exactly three edges after the edge that sampled it, and any other byte on ring_out_valid is an error.
+byte at a given ring_clk edge, counted from the release of either reset. Edge 0 is the last edge before ring_rst_n
+rises, so a run can start while the ring is still in reset and go on past the release. The master counts the position
+of every byte in its run over all samples of ring_in_valid, dropped or taken. Every byte that the node must take is
+expected back exactly three edges after the edge that sampled it, and any other byte on ring_out_valid is an error.
 
 A procedure that waits on the clocks is a static task of the class ``steps`` declared inside the module. Verilator builds
 a class task once, where it would copy a module task into every caller.
@@ -46,9 +50,15 @@
   reset on. The first three edges are allowed because the reset reaches the port registers through the synchronizer and
   two plain flops.
 * out_tvalid stays low until the initial credits have been given.
-* Each ring byte comes back with the latency above. Bytes 0 and 1 return unchanged, and so does byte 2 of a write. Byte
-  3 returns with 0x01 ORed in for an access that was executed and 0x02 for a missing register or a write to a read-only
-  one. The status byte is sent with other bits already set (0x80, 0x44) to check that the node ORs them in.
+* Each ring byte comes back with the latency above, and known. A byte is byte 0 of a packet only when the sample before
+  it had ring_in_valid low, and the node interprets a packet only when it took byte 0. In a packet to 0x53 that the
+  node interprets, bytes 0 and 1 return unchanged, and so does byte 2 of a write. Byte 3 returns with 0x01 ORed in for
+  an access that was executed and 0x02 for a missing register or a write to a read-only one. Every other byte returns
+  unchanged. This covers packets to other nodes, bytes past the fourth of a run and a run already under way when the
+  node takes its first byte after a ring reset. The status byte is sent with other bits already set (0x80, 0x44) to
+  check that the node ORs them in.
+* A snapshot is read in all sixteen counter registers (0x18 to 0x1E and 0x20 to 0x28), and TEXT + GRAPHICS + VIDEO
+  must equal BLOCKS modulo 2^24. Taken with the output idle, it must equal the scoreboard's counts.
 * A run stops with an error when no beat is sent and no record arrives for 40,000 cycles, and its watchdog stops it at
   about twice its normal length.
 
@@ -94,7 +104,13 @@
                                                 its last three bytes pass unchanged, and a read sampled at edge 5 is
                                                 executed. A ring reset drops a pending snapshot without a report. A
                                                 core reset that meets a pending snapshot gives STATUS abandoned, and a
-                                                read in the first ring cycle after that core reset is answered
+                                                read in the first ring cycle after that core reset is answered. Ring
+                                                resets of 25 ns with another node's run under way at edge 5, first a
+                                                packet for node 0x10 from edge 4, then runs of five to seven bytes with
+                                                0x53 sampled at edge 5 and a write of 0x77 to TEXT_COLORS behind it.
+                                                Every byte from edge 5 on passes unchanged, TEXT_COLORS still reads 8
+                                                and thresholds is voted with the reset bank. A run of nine bytes from
+                                                edge 0, in the reset, is repeated while records leave
 resets         workload, thresholds             a core reset after random traffic, a ring reset while traffic runs
                                                 (every record still checked), and both resets together, all of 20 ns.
                                                 Then a threshold write followed at once by a snapshot request, with a
@@ -102,6 +118,17 @@
                                                 ring_clk period from 15 to 90 ns after the write starts. After each,
                                                 the initial credits, a ring read, STATUS settling, the snapshot outcome
                                                 and case thresholds against the bank that the ring holds
+classes        regions, workload, thresholds    snapshots while records leave, at one beat a cycle (regions) and in
+                                                bursts under random out_tready (workload). Each must equal the counts
+                                                after the transfer given by its BLOCKS, which must lie between the
+                                                transfers seen before the request and after the report. The class
+                                                totals of regions with the link idle. Nine ring resets in mid-traffic,
+                                                nine core resets in mid-traffic and nine pairs of both together, all
+                                                of 20 ns, each followed by a read of one class register in the first
+                                                ring cycle that takes a byte: 00 after a ring reset, the held snapshot
+                                                after a core reset. Refused writes to the class registers and to the
+                                                missing 0x1F and 0x29, and a read of every missing address, which must
+                                                return 00 while the snapshot registers are not zero
 ============== ================================ ========================================================================
 
 The workload run prints these figures:
@@ -130,6 +157,26 @@
 credit return busy with one credit a cycle from then on. Every later credit would then be seen 11 edges after its beat,
 whatever the design's own latency, so the 9-edge bound could not be measured.
 
+In the resets run the node takes the snapshot request about 58 ns after the threshold write starts, and the snapshot
+is reported complete about 20 ns later. Every clk and ring_clk cycle of the snapshot transfer between the clocks
+therefore meets one core reset and one ring reset of the sweep. These times were read in the RTL once and are not
+checked by the bench. A request has taken effect once its byte 3 leaves the node, five ring_clk edges after its byte 0
+is sampled. A valid snapshot must therefore hold the counts from before a core reset that falls after that, and zeros
+when the reset fell before byte 0 was sampled. Between the two, either is accepted. An abandoned snapshot must leave
+the registers as the last completed one left them.
+
+Long run
+~~~~~~~~
+
+``+test=class_carry`` is not in design.json, because it takes about 90 seconds on its own. It sends staircase, 8,116
+solid blocks in one region, nine times under the reset bank (graphics), nine times under a bank with TEXT_SHARP 0
+(text) and nine times under one with VIDEO_COLORS 1 (video), after one reset. Each pass has a snapshot in mid-traffic
+and one with the link idle, and each pair of idle snapshots must differ by exactly one pass, modulo the register widths.
+Each class count passes 2^16 between the eighth and the ninth snapshot of its group, and BLOCKS ends at 219,132, so the
+carry into bits 23:16 of every class counter and of BLOCKS is seen. The records of the two other banks are in
+staircase_text.expect.hex and staircase_video.expect.hex, which model/gen_cases.py writes with the others. The short
+runs never take a class count past 2,985.
+
 Running
 -------
 
@@ -140,8 +187,11 @@
         rtl/*.v tb/macros/*.v tb/cells/ICGx1_ASAP7_75t_R.v tb/scc_tb.sv --Mdir build/bench -j 4
     build/bench/Vscc_tb +test=workload +period_ns=0.709
 
-The same files run unchanged in the four-state simulator (tools/README.rst). All eleven runs together take 24 to 29
-seconds of Verilator time, a third of it in resets and a fifth in staircase. The sign-off limit is 40 seconds.
+The same files run unchanged in the four-state simulator (tools/README.rst). In the sign-off bench check the twelve
+runs took 18 to 23 seconds of Verilator time in all, a third of it in resets and a seventh in classes. The sign-off limit
+is 40 seconds. The long run reads its case files from the copy that ``make eco-source`` patches::
+
+    build/bench/Vscc_tb +test=class_carry +cases=build/scc_eco/src/tests/cases +period_ns=0.709
 
 Output pass cost
 ----------------
--- a/design.json
+++ b/design.json
@@ -83,7 +83,8 @@
       "+test=core_reset",
       "+test=ring",
       "+test=ring_reset",
-      "+test=resets +seed=5"
+      "+test=resets +seed=5",
+      "+test=classes"
     ],
     "timescale": "1ns/1ps"
   },
