diff -ruN a/rtl/top/abelia_sc.v b/rtl/top/abelia_sc.v
--- a/rtl/top/abelia_sc.v
+++ b/rtl/top/abelia_sc.v
@@ -44,6 +44,8 @@
   wire         config_write;
   wire [7:0]   config_address;
   wire [15:0]  config_data;
+  wire [7:0]   strip_mask;
+  wire [7:0]   strip_mask_now;
 
   cluster_input u_cluster_input (
     .clk            (clk),
@@ -62,6 +64,7 @@
     .word_strip     (word_strip),
     .word_write     (word_write),
     .collision_drop (collision_drop),
+    .strip_mask     (strip_mask_now),
     .segment_end    (segment_end),
     .end_tag        (end_tag),
     .config_write   (config_write),
@@ -85,9 +88,14 @@
     .threshold  (threshold),
     .bin_edges  (bin_edges),
     .eta_window (eta_window),
+    .strip_mask (strip_mask),
     .road_table (road_table)
   );
 
+  // The words after a mask write can be taken while the write register still
+  // holds it, one edge before the mask register does, so they read it here.
+  assign strip_mask_now = config_write && config_address == 8'h0A ? config_data[7:0] : strip_mask;
+
   // Strip writer
   wire [7:0]   ram_write_enable;
   wire [47:0]  ram_write_address;
@@ -109,6 +117,7 @@
     .word_strip        (word_strip),
     .word_write        (word_write),
     .collision_drop    (collision_drop),
+    .strip_mask        (strip_mask_now),
     .segment_end       (segment_end),
     .end_tag           (end_tag),
     .half_available    (half_available),
diff -ruN a/rtl/top/cluster_input.v b/rtl/top/cluster_input.v
--- a/rtl/top/cluster_input.v
+++ b/rtl/top/cluster_input.v
@@ -21,6 +21,7 @@
   output wire [11:0]  word_strip,
   output wire [3:0]   word_write,
   output wire         collision_drop,
+  input  wire [7:0]   strip_mask,
   output wire         segment_end,
   output wire [7:0]   end_tag,
   output reg          config_write,
@@ -82,12 +83,20 @@
                                        (is_cluster[1] & word_strip[11:9] == word_strip[5:3]) |
                                        (is_cluster[2] & word_strip[11:9] == word_strip[8:6]));
 
+  // A masked word keeps its strip's place in the beat but never flags a drop
+  wire [3:0] masked;
+
+  assign masked[0] = strip_mask[word_strip[2:0]];
+  assign masked[1] = strip_mask[word_strip[5:3]];
+  assign masked[2] = strip_mask[word_strip[8:6]];
+  assign masked[3] = strip_mask[word_strip[11:9]];
+
   wire [3:0] segment_cluster = segment & is_cluster;
   wire [3:0] segment_end_word = segment & is_end;
   wire       needs_half = |(segment_cluster | segment_end_word);
 
   assign word_write = segment_cluster & ~collide;
-  assign collision_drop = |(segment_cluster & collide);
+  assign collision_drop = |(segment_cluster & collide & ~masked);
   assign segment_end = |segment_end_word;
   assign end_tag = ({8{segment_end_word[0]}} & word[0][7:0]) |
                    ({8{segment_end_word[1]}} & word[1][7:0]) |
diff -ruN a/rtl/top/config_regs.v b/rtl/top/config_regs.v
--- a/rtl/top/config_regs.v
+++ b/rtl/top/config_regs.v
@@ -1,4 +1,4 @@
-// Seed threshold, bin edges, eta window and road table, written in-band
+// Seed threshold, bin edges, eta window, strip mask and road table, written in-band
 
 module config_regs (
   input  wire          clk,
@@ -10,6 +10,7 @@
   output reg  [13:0]   threshold,
   output wire [97:0]   bin_edges,
   output reg  [8:0]    eta_window,
+  output reg  [7:0]    strip_mask,
   output wire [1023:0] road_table
 );
 
@@ -85,6 +86,24 @@
     end
   end
 
+  // Strip mask
+  wire mask_clock;
+
+  clock_gate u_mask_gate (
+    .clk         (clk),
+    .enable      (write & address == 8'h0A | !rst_n),
+    .test_enable (scan_en),
+    .gated_clock (mask_clock)
+  );
+
+  always @(posedge mask_clock) begin
+    if (!rst_n) begin
+      strip_mask <= 8'd0;
+    end else begin
+      strip_mask <= data[7:0];
+    end
+  end
+
   // Road table, entry 8 b + d at address 0x40 + 8 b + d, far bound above near
   generate
     for (i = 0; i < 64; i = i + 1) begin : g_road
diff -ruN a/rtl/top/strip_writer.v b/rtl/top/strip_writer.v
--- a/rtl/top/strip_writer.v
+++ b/rtl/top/strip_writer.v
@@ -2,7 +2,8 @@
 // owns, and copies the first two entries of each strip into that half's head
 // bank. An event takes the next half at its first word or its end marker and
 // gives it back when event control releases it. Words past 32 in a strip and
-// words that collide in a beat are dropped and flag the event.
+// words that collide in a beat are dropped and flag the event. Words of a
+// masked strip are neither written nor counted, and flag nothing.
 
 module strip_writer (
   input  wire          clk,
@@ -13,6 +14,7 @@
   input  wire [11:0]   word_strip,
   input  wire [3:0]    word_write,
   input  wire          collision_drop,
+  input  wire [7:0]    strip_mask,
   input  wire          segment_end,
   input  wire [7:0]    end_tag,
   output wire          half_available,
@@ -90,8 +92,8 @@
       // A new event counts from zero in its half
       assign current = write_half ? count[48 + 6 * s + 5 : 48 + 6 * s] : count[6 * s + 5 : 6 * s];
       assign strip_count[6 * s + 5 : 6 * s] = writing ? current : 6'd0;
-      assign overflow[s] = segment_go & |select & strip_count[6 * s + 5];
-      assign strip_write[s] = segment_go & |select & !strip_count[6 * s + 5];
+      assign overflow[s] = segment_go & |select & strip_count[6 * s + 5] & !strip_mask[s];
+      assign strip_write[s] = segment_go & |select & !strip_count[6 * s + 5] & !strip_mask[s];
 
       for (h = 0; h < 2; h = h + 1) begin : g_half
         always @(posedge clk) begin
