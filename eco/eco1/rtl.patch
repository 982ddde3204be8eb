--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -43,7 +43,7 @@
   localparam logic [9:0] DATA3_WORD = 10'h00B;
   localparam logic [9:0] SENSOR_WORD = 10'h010;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4444_5001;
+  localparam logic [31:0] BLOCK_ID = 32'h4444_5002;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -77,6 +77,9 @@
 
   logic [2:0]     control;
   logic [2:0]     control_next;
+  logic [11:0]    threshold;
+  logic [11:0]    threshold_next;
+  logic           over_temperature;
   logic [11:0]    index;
   logic [11:0]    index_next;
   logic [127:0]   holding;
@@ -165,13 +168,17 @@
 
   always_comb begin
     control_next = control;
+    threshold_next = threshold;
     index_next = index;
     holding_next = holding;
     sensor_next = sensor;
 
     if (write_pending) begin
       case (phase_word)
-        CONTROL_WORD: control_next = hwdata[2:0];
+        CONTROL_WORD: begin
+          control_next = hwdata[2:0];
+          threshold_next = hwdata[15:4];
+        end
         INDEX_WORD: index_next = {hwdata[17:16], hwdata[9:0]};
         DATA0_WORD: holding_next[31:0] = hwdata;
         DATA1_WORD: holding_next[63:32] = hwdata;
@@ -188,12 +195,15 @@
       sensor_next = {1'b1, reading_voltage, reading_temperature};
   end
 
+  // Compare the reading that a read would return with the threshold
+  assign over_temperature = sensor_next[24] & (threshold_next != 12'd0) & (sensor_next[11:0] >= threshold_next);
+
   // Read mux
   always_comb begin
     case (serve_word)
       ID_WORD: read_value = BLOCK_ID;
-      CONTROL_WORD: read_value = {29'b0, control_next};
-      STATUS_WORD: read_value = {30'b0, fence_seen, ~core_active};
+      CONTROL_WORD: read_value = {16'b0, threshold_next, 1'b0, control_next};
+      STATUS_WORD: read_value = {29'b0, over_temperature, fence_seen, ~core_active};
       INDEX_WORD: read_value = {14'b0, index_next[11:10], 6'b0, index_next[9:0]};
       DATA0_WORD: read_value = holding_next[31:0];
       DATA1_WORD: read_value = holding_next[63:32];
@@ -263,11 +273,13 @@
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
       control <= '0;
+      threshold <= '0;
       index <= '0;
       holding <= '0;
       sensor <= '0;
     end else begin
       control <= control_next;
+      threshold <= threshold_next;
       index <= index_next;
       holding <= holding_next;
       sensor <= sensor_next;
