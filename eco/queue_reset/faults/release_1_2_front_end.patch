--- a/rtl/gs_front_end.sv
+++ b/rtl/gs_front_end.sv
@@ -50,7 +50,7 @@
   input  logic [1:0]  miss_events
 );
 
-  localparam logic [31:0] BUILD_ID = {16'h4753, 8'h02, 8'(LANES)};
+  localparam logic [31:0] BUILD_ID = {16'h4753, 8'h01, 8'(LANES)};
 
   // input capture
   logic        capture_valid;
@@ -252,8 +252,6 @@
   // status and counters
   logic        hold_seen;
   logic        hold_clear;
-  logic        late_seen;
-  logic        late_clear;
   logic [15:0] late_count;
   logic [15:0] drop_count;
   logic [15:0] hold_count;
@@ -265,21 +263,18 @@
     return sum[16] ? 16'hFFFF : sum[15:0];
   endfunction
 
-  // a hold or a late shot in the cycle of the clearing write keeps its bit set
+  // a hold in the cycle of the clearing write keeps the bit set
   assign hold_clear = control_write & (address == REG_STATUS) & write_data[0];
-  assign late_clear = control_write & (address == REG_STATUS) & write_data[4];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_seen  <= 1'b0;
-      late_seen  <= 1'b0;
       late_count <= '0;
       drop_count <= '0;
       hold_count <= '0;
       miss_count <= '0;
     end else begin
       hold_seen  <= hold_event | (hold_seen & ~hold_clear);
-      late_seen  <= late_event | (late_seen & ~late_clear);
       late_count <= saturating_add(late_count, {1'b0, late_event});
       drop_count <= saturating_add(drop_count, drop_events);
       hold_count <= saturating_add(hold_count, {1'b0, hold_event});
@@ -290,11 +285,11 @@
   // read responses
   logic [31:0] read_value;
   logic [9:0]  level_seen;
-  logic [4:0]  status;
+  logic [3:0]  status;
 
   // a record decoded in the previous cycle is still on its way into the queue
   assign level_seen = queue_level + 10'(queue_write_valid);
-  assign status     = {late_seen, queue_empty & ~queue_write_valid, axis_y_ready, axis_x_ready, hold_seen};
+  assign status     = {queue_empty & ~queue_write_valid, axis_y_ready, axis_x_ready, hold_seen};
 
   always_comb begin
     case (address)
@@ -310,7 +305,7 @@
       REG_KAL_P1:      read_value = kal_p1;
       REG_KAL_P2:      read_value = kal_p2;
       REG_WARMUP:      read_value = {28'd0, warmup};
-      REG_STATUS:      read_value = {27'd0, status};
+      REG_STATUS:      read_value = {28'd0, status};
       REG_LATE_COUNT:  read_value = {16'd0, late_count};
       REG_DROP_COUNT:  read_value = {16'd0, drop_count};
       REG_HOLD_COUNT:  read_value = {16'd0, hold_count};
