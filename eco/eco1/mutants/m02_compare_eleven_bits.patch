Deliberate test mutant of release 1.2: the comparison drops bit 11 of the reading and the threshold.

--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -196,7 +196,7 @@
   end
 
   // Compare the reading that a read would return with the threshold
-  assign over_temperature = sensor_next[24] & (threshold_next != 12'd0) & (sensor_next[11:0] >= threshold_next);
+  assign over_temperature = sensor_next[24] & (threshold_next != 12'd0) & (sensor_next[10:0] >= threshold_next[10:0]);
 
   // Read mux
   always_comb begin
