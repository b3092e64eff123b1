--- a/rtl/gedrite_sec.sv
+++ b/rtl/gedrite_sec.sv
@@ -47,6 +47,21 @@
     .sync_rst_n  (core_rst_n)
   );
 
+  // The shot queue and its write port take a copy that also asserts at a clock edge, because their
+  // registers drive the macros' enables, addresses and data through logic, and a reset that cleared them
+  // between edges could move those pins inside the macros' setup and hold window.
+  logic queue_rst_n;
+  logic queue_run;
+
+  gs_reset_edge u_queue_reset (
+    .clk         (clk),
+    .async_rst_n (rst_n),
+    .sync_rst_n  (core_rst_n),
+    .test_mode   (test_mode),
+    .edge_rst_n  (queue_rst_n),
+    .edge_run    (queue_run)
+  );
+
   gs_reset_sync u_sensor_reset_sync (
     .clk         (sns_clk),
     .async_rst_n (sns_rst_n),
@@ -91,6 +106,7 @@
   gs_front_end u_front_end (
     .clk                (clk),
     .rst_n              (core_rst_n),
+    .queue_rst_n        (queue_rst_n),
     .test_mode          (test_mode),
     .scan_en            (scan_en),
     .pkt_valid          (pkt_valid),
@@ -135,7 +151,9 @@
 
   gs_shot_queue u_queue (
     .clk          (clk),
-    .rst_n        (core_rst_n),
+    .rst_n        (queue_rst_n),
+    .run          (queue_run),
+    .core_rst_n   (core_rst_n),
     .test_mode    (test_mode),
     .scan_en      (scan_en),
     .write_valid  (queue_write_valid),
--- a/rtl/gs_field_grid.sv
+++ b/rtl/gs_field_grid.sv
@@ -1,5 +1,6 @@
 module gs_field_grid (
   input  logic         clk,
+  input  logic         run,
   input  logic         scan_en,
   input  logic         read_enable,
   input  logic         read_done,
@@ -20,6 +21,7 @@
 
     gs_grid_ram u_ram (
       .clk          (clk),
+      .run          (run),
       .enable       (read_enable | word_write),
       .write_enable (word_write),
       .address      (subfield),
--- a/rtl/gs_front_end.sv
+++ b/rtl/gs_front_end.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        queue_rst_n,
   input  logic        test_mode,
   input  logic        scan_en,
 
@@ -171,8 +172,9 @@
     queue_write_record <= current;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // the queue's reset copy, since this flop drives the queue macros' write enable
+  always_ff @(posedge clk or negedge queue_rst_n) begin
+    if (!queue_rst_n) begin
       queue_write_valid <= 1'b0;
     end else begin
       queue_write_valid <= queue_push;
--- a/rtl/gs_grid_ram.sv
+++ b/rtl/gs_grid_ram.sv
@@ -1,5 +1,6 @@
 module gs_grid_ram (
   input  logic        clk,
+  input  logic        run,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -7,10 +8,13 @@
   output logic [63:0] read_data
 );
 
+  // The enable also needs run, which falls at the edge at which the queue's reset copy asserts. The copy
+  // clears the registers behind the other inputs through its tree, and they can take more than a cycle to
+  // settle, so the macro must stay idle from the next edge on.
   // one port, read or write per cycle; BIST held off, delay trim at its datasheet value
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (enable),
+    .A_MEN       (enable & run),
     .A_WEN       (write_enable),
     .A_REN       (enable & ~write_enable),
     .A_ADDR      (address),
--- a/rtl/gs_kalman_axis.sv
+++ b/rtl/gs_kalman_axis.sv
@@ -876,11 +876,22 @@
 
   assign ready = started & (warmup_count >= warmup) & (age < 8'(STALE_AGE));
 
-  // the state write of a measurement that found the sequencer idle comes within 40 cycles of its first word
+  // A measurement that finds the sequencer idle, and every measurement of a source that keeps its sampling
+  // instants, a waiting one included, is written within 30 cycles of its first word's read: 40 from the
+  // port less the crossing's largest read delay of 9 cycles and the cycle to the first release. Such a
+  // source has an axis's first word read 7 to 22 cycles after its instant, so an axis's sample times lie
+  // within 15 cycles of a multiple of 40 apart, and a source that starts again elsewhere first falls silent
+  // until the axis is idle.
   logic [31:0] state_latency;
+  logic [31:0] sample_gap;
+  logic [5:0]  gap_phase;
+  logic        on_grid;
   logic        event_waited;
 
   assign state_latency = timebase - event_time;
+  assign sample_gap    = event_time - snapshot_time;
+  assign gap_phase     = 6'(sample_gap % 32'd40);
+  assign on_grid       = (event_kind == EVENT_START) | (gap_phase <= 6'd15) | (gap_phase >= 6'd25);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -889,7 +900,7 @@
       if (consume) begin
         event_waited <= ~measurement_arrive;
       end
-      assert (!snapshot_write || event_waited || (state_latency <= 32'd40));
+      assert (!snapshot_write || (event_waited && !on_grid) || (state_latency <= 32'd30));
     end
   end
 
--- a/rtl/gs_queue_ram.sv
+++ b/rtl/gs_queue_ram.sv
@@ -1,5 +1,6 @@
 module gs_queue_ram (
   input  logic        clk,
+  input  logic        run,
 
   // write port
   input  logic        write_enable,
@@ -14,10 +15,11 @@
 
   logic [31:0] port_a_unused;
 
+  // The enables also need run, as in the grid's wrapper.
   // port A writes, port B reads; BIST held off, delay trim at its datasheet value
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (write_enable),
+    .A_MEN       (write_enable & run),
     .A_WEN       (write_enable),
     .A_REN       (1'b0),
     .A_ADDR      (write_address),
@@ -34,7 +36,7 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (clk),
-    .B_MEN       (read_enable),
+    .B_MEN       (read_enable & run),
     .B_WEN       (1'b0),
     .B_REN       (read_enable),
     .B_ADDR      (read_address),
--- a/rtl/gs_reset_edge.sv
+++ b/rtl/gs_reset_edge.sv
@@ -0,0 +1,38 @@
+module gs_reset_edge (
+  input  logic clk,
+  input  logic async_rst_n,
+  input  logic sync_rst_n,
+  input  logic test_mode,
+  output logic edge_rst_n,
+  output logic edge_run
+);
+
+  logic first_stage;
+  logic second_stage;
+  logic joined;
+
+  // assertion at a clock edge as well as release
+  always_ff @(posedge clk) begin
+    first_stage  <= async_rst_n;
+    second_stage <= first_stage;
+  end
+
+  // The copy is released with the core's synchronized reset at the latest, so the queue never misses a
+  // record that the front end sends in the first cycles after a reset. The OR is a kit cell like the
+  // bypass, so that synthesis keeps the reset's structure.
+  sg13g2_or2_1 u_join (
+    .A (second_stage),
+    .B (sync_rst_n),
+    .X (joined)
+  );
+
+  assign edge_run = joined;
+
+  sg13g2_mux2_1 u_bypass (
+    .A0 (joined),
+    .A1 (async_rst_n),
+    .S  (test_mode),
+    .X  (edge_rst_n)
+  );
+
+endmodule
--- a/rtl/gs_shot_queue.sv
+++ b/rtl/gs_shot_queue.sv
@@ -3,6 +3,9 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         run,
+  // the core's reset, which holds the assertions off while the copy may still run from the start state
+  input  logic         core_rst_n,
   input  logic         test_mode,
   input  logic         scan_en,
 
@@ -51,6 +54,7 @@
   for (genvar b = 0; b < 3; b++) begin : g_bank
     gs_queue_ram u_ram (
       .clk           (clk),
+      .run           (run),
       .write_enable  (write_valid),
       .write_address (write_pointer),
       .write_data    (write_record[32*b +: 32]),
@@ -73,8 +77,8 @@
       read_pending  <= read_issue;
 
       // the two-port macros never read and write one address in one cycle
-      assert (!(read_issue && write_valid && read_pointer == write_pointer));
-      assert (!(write_valid && stored == 10'(QUEUE_DEPTH)));
+      assert (!core_rst_n || !(read_issue && write_valid && read_pointer == write_pointer));
+      assert (!core_rst_n || !(write_valid && stored == 10'(QUEUE_DEPTH)));
     end
   end
 
@@ -183,8 +187,8 @@
       end
       prefetch_count <= prefetch_count + 3'(capture_valid) - 3'(prefetch_pop);
 
-      assert (!(capture_valid && prefetch_count == 3'(PREFETCH_DEPTH) && !prefetch_pop));
-      assert (!(capture_valid && uv_write && prefetch_tail == uv_write_slot));
+      assert (!core_rst_n || !(capture_valid && prefetch_count == 3'(PREFETCH_DEPTH) && !prefetch_pop));
+      assert (!core_rst_n || !(capture_valid && uv_write && prefetch_tail == uv_write_slot));
     end
   end
 
@@ -322,6 +326,7 @@
 
   gs_field_grid u_grid (
     .clk          (clk),
+    .run          (run),
     .scan_en      (scan_en),
     .read_enable  (grid_read),
     .read_done    (grid_reading),
@@ -341,7 +346,7 @@
       grid_reading <= grid_read;
 
       // the front end sends only shot-path records
-      assert (!next_ready || next_opcode inside {OP_SHOT, OP_GRID_WRITE, OP_PATH_WRITE});
+      assert (!core_rst_n || !next_ready || next_opcode inside {OP_SHOT, OP_GRID_WRITE, OP_PATH_WRITE});
     end
   end
 
@@ -431,8 +436,8 @@
       end
 
       // the release unit takes a path write in the cycle it reaches the head
-      assert (!head_pop || head_valid);
-      assert (!(head_valid && !head_is_shot) || head_pop);
+      assert (!core_rst_n || !head_pop || head_valid);
+      assert (!core_rst_n || !(head_valid && !head_is_shot) || head_pop);
     end
   end
 
