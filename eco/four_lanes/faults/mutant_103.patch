mutant 103 of the sign-off's control draw: operand_load stuck at 1 as the load condition of a_q in the
multiplier of lane 3, so a_q also loads in the cycles in which the lane's work clock runs without an issue.
Only lane 3 sets the parameter MUTANT, and b_q keeps its load condition.
--- a/rtl/gs_corrector_lane.sv
+++ b/rtl/gs_corrector_lane.sv
@@ -1,4 +1,6 @@
-module gs_corrector_lane (
+module gs_corrector_lane #(
+  parameter bit MUTANT = 1'b0
+) (
   input  logic               clk,
   input  logic               rst_n,
   input  logic               test_mode,
@@ -188,7 +190,8 @@
   gs_multiplier #(
     .A_WIDTH (16),
     .B_WIDTH (16),
-    .GATED   (1'b0)
+    .GATED   (1'b0),
+    .MUTANT  (MUTANT)
   ) u_multiplier (
     .clk         (work_clk),
     .rst_n       (rst_n),
--- a/rtl/gs_multiplier.sv
+++ b/rtl/gs_multiplier.sv
@@ -1,7 +1,8 @@
 module gs_multiplier #(
   parameter int A_WIDTH = 16,
   parameter int B_WIDTH = 16,
-  parameter bit GATED   = 1'b1
+  parameter bit GATED   = 1'b1,
+  parameter bit MUTANT  = 1'b0
 ) (
   input  logic                               clk,
   // An ungated multiplier has no use for the reset and the test enable.
@@ -74,8 +75,10 @@
 
   // operand registers
   always_ff @(posedge operand_clk) begin
-    if (operand_load) begin
+    if (operand_load | MUTANT) begin
       a_q <= operand_a;
+    end
+    if (operand_load) begin
       b_q <= operand_b;
     end
   end
--- a/rtl/gs_shot_datapath.sv
+++ b/rtl/gs_shot_datapath.sv
@@ -104,7 +104,9 @@
   );
 
   for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
-    gs_corrector_lane u_corrector (
+    gs_corrector_lane #(
+      .MUTANT (lane == 3)
+    ) u_corrector (
       .clk              (clk),
       .rst_n            (rst_n),
       .test_mode        (test_mode),
