diff -ruN a/rtl/scc.v b/rtl/scc.v
--- a/rtl/scc.v
+++ b/rtl/scc.v
@@ -70,6 +70,9 @@
   wire [23:0] cnt_blocks;
   wire [15:0] cnt_frames;
   wire [15:0] cnt_unlabeled;
+  wire [23:0] cnt_text;
+  wire [23:0] cnt_graphics;
+  wire [23:0] cnt_video;
 
   scc_ring u_ring (
     .clk            (clk_ring),
@@ -103,6 +106,9 @@
     .cnt_blocks        (cnt_blocks),
     .cnt_frames        (cnt_frames),
     .cnt_unlabeled     (cnt_unlabeled),
+    .cnt_text          (cnt_text),
+    .cnt_graphics      (cnt_graphics),
+    .cnt_video         (cnt_video),
     .thr_video_colors  (thr_video_colors),
     .thr_video_edges   (thr_video_edges),
     .thr_text_colors   (thr_text_colors),
@@ -230,7 +236,10 @@
     .out_tready    (out_tready),
     .cnt_blocks    (cnt_blocks),
     .cnt_frames    (cnt_frames),
-    .cnt_unlabeled (cnt_unlabeled)
+    .cnt_unlabeled (cnt_unlabeled),
+    .cnt_text      (cnt_text),
+    .cnt_graphics  (cnt_graphics),
+    .cnt_video     (cnt_video)
   );
 
 endmodule
diff -ruN a/rtl/scc_output.v b/rtl/scc_output.v
--- a/rtl/scc_output.v
+++ b/rtl/scc_output.v
@@ -11,7 +11,10 @@
   input  wire        out_tready,
   output reg  [23:0] cnt_blocks,
   output reg  [15:0] cnt_frames,
-  output reg  [15:0] cnt_unlabeled
+  output reg  [15:0] cnt_unlabeled,
+  output reg  [23:0] cnt_text,
+  output reg  [23:0] cnt_graphics,
+  output reg  [23:0] cnt_video
 );
 
   // skid buffer
@@ -29,6 +32,7 @@
   reg        sent;
   reg        sent_last;
   reg        sent_unlabeled;
+  reg [1:0]  sent_class;
 
   assign rec_ready = (skid_count != 2'd2);
 
@@ -91,13 +95,18 @@
       sent <= 1'b0;
       sent_last <= 1'b0;
       sent_unlabeled <= 1'b0;
+      sent_class <= 2'd0;
       cnt_blocks <= 24'd0;
       cnt_frames <= 16'd0;
       cnt_unlabeled <= 16'd0;
+      cnt_text <= 24'd0;
+      cnt_graphics <= 24'd0;
+      cnt_video <= 24'd0;
     end else begin
       sent <= port_valid & out_tready;
       sent_last <= port_last;
       sent_unlabeled <= port_data[43];
+      sent_class <= port_data[31:30];
       if (sent) begin
         cnt_blocks <= cnt_blocks + 24'd1;
       end
@@ -107,6 +116,15 @@
       if (sent & sent_unlabeled) begin
         cnt_unlabeled <= cnt_unlabeled + 16'd1;
       end
+      if (sent & (sent_class == 2'd0)) begin
+        cnt_text <= cnt_text + 24'd1;
+      end
+      if (sent & (sent_class == 2'd1)) begin
+        cnt_graphics <= cnt_graphics + 24'd1;
+      end
+      if (sent & (sent_class == 2'd2)) begin
+        cnt_video <= cnt_video + 24'd1;
+      end
     end
   end
 
diff -ruN a/rtl/scc_regs.v b/rtl/scc_regs.v
--- a/rtl/scc_regs.v
+++ b/rtl/scc_regs.v
@@ -16,6 +16,9 @@
   input  wire [23:0] cnt_blocks,
   input  wire [15:0] cnt_frames,
   input  wire [15:0] cnt_unlabeled,
+  input  wire [23:0] cnt_text,
+  input  wire [23:0] cnt_graphics,
+  input  wire [23:0] cnt_video,
   output wire [7:0]  thr_video_colors,
   output wire [7:0]  thr_video_edges,
   output wire [7:0]  thr_text_colors,
@@ -28,7 +31,7 @@
 );
 
   localparam [7:0] ENGINE_COUNT = ENGINES;
-  localparam [7:0] VERSION = 8'h01;
+  localparam [7:0] VERSION = 8'h02;
 
   // threshold bank, register 0x08 + i in byte i
   localparam [71:0] BANK_RESET = {
@@ -151,7 +154,7 @@
   wire snap_ack_seen;
   wire snap_req_seen;
   reg  snap_ack;
-  reg  [55:0] snap_hold;
+  reg  [127:0] snap_hold;
   reg  snap_pending;
   reg  snap_valid;
   reg  snap_abandoned;
@@ -159,6 +162,9 @@
   reg  [23:0] snap_blocks;
   reg  [15:0] snap_frames;
   reg  [15:0] snap_unlabeled;
+  reg  [23:0] snap_text;
+  reg  [23:0] snap_graphics;
+  reg  [23:0] snap_video;
 
   wire snap_accept  = reg_write && reg_address == 7'h03 && reg_write_data[0] && !snap_pending;
   wire snap_abandon = snap_pending & ring_core_rst;
@@ -190,10 +196,16 @@
       snap_blocks <= 24'd0;
       snap_frames <= 16'd0;
       snap_unlabeled <= 16'd0;
+      snap_text <= 24'd0;
+      snap_graphics <= 24'd0;
+      snap_video <= 24'd0;
     end else if (snap_done) begin
       snap_blocks <= snap_hold[55:32];
       snap_frames <= snap_hold[31:16];
       snap_unlabeled <= snap_hold[15:0];
+      snap_text <= snap_hold[79:56];
+      snap_graphics <= snap_hold[103:80];
+      snap_video <= snap_hold[127:104];
     end
   end
 
@@ -228,7 +240,7 @@
 
   always @(posedge clk) begin
     if (snap_capture)
-      snap_hold <= {cnt_blocks, cnt_frames, cnt_unlabeled};
+      snap_hold <= {cnt_video, cnt_graphics, cnt_text, cnt_blocks, cnt_frames, cnt_unlabeled};
   end
 
   // register map
@@ -265,6 +277,24 @@
         reg_read_data = snap_unlabeled[7:0];
       7'h1E:
         reg_read_data = snap_unlabeled[15:8];
+      7'h20:
+        reg_read_data = snap_text[7:0];
+      7'h21:
+        reg_read_data = snap_text[15:8];
+      7'h22:
+        reg_read_data = snap_text[23:16];
+      7'h23:
+        reg_read_data = snap_graphics[7:0];
+      7'h24:
+        reg_read_data = snap_graphics[15:8];
+      7'h25:
+        reg_read_data = snap_graphics[23:16];
+      7'h26:
+        reg_read_data = snap_video[7:0];
+      7'h27:
+        reg_read_data = snap_video[15:8];
+      7'h28:
+        reg_read_data = snap_video[23:16];
       default:
         reg_exists = 1'b0;
     endcase
diff -ruN a/rtl/scc_ring.v b/rtl/scc_ring.v
--- a/rtl/scc_ring.v
+++ b/rtl/scc_ring.v
@@ -28,6 +28,17 @@
     in_data <= ring_in_data;
   end
 
+  // ring_in_valid as sampled at every edge, ring reset or not: a byte is byte 0 of a packet only when the
+  // sample before it was idle, so the first byte taken after a ring reset continues a run already under way
+  // when the sample before it was valid
+  reg in_sampled;
+  reg mid_sampled;
+
+  always @(posedge clk) begin
+    in_sampled  <= ring_in_valid;
+    mid_sampled <= in_sampled;
+  end
+
   // byte position in the run, 4 for every byte past the packet
   reg       mid_valid;
   reg [7:0] mid_data;
@@ -35,7 +46,7 @@
   reg       packet_ours;
   reg       packet_read;
 
-  wire [2:0] in_index = !mid_valid ? 3'd0 :
+  wire [2:0] in_index = !mid_valid ? (mid_sampled ? BEYOND : 3'd0) :
                         (mid_index == BEYOND) ? BEYOND : mid_index + 3'd1;
 
   always @(posedge clk) begin
