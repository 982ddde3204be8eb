Deliberate test mutant of release 1.2: STATUS bit 2 needs the reading above the threshold, not at it.

--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -196,7 +196,7 @@
   end
 
   // Compare the reading that a read would return with the threshold
-  assign over_temperature = sensor_next[24] & (threshold_next != 12'd0) & (sensor_next[11:0] >= threshold_next);
+  assign over_temperature = sensor_next[24] & (threshold_next != 12'd0) & (sensor_next[11:0] > threshold_next);
 
   // Read mux
   always_comb begin
