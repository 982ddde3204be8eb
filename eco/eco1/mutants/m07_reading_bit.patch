Deliberate test mutant of release 1.2: the reading-arrived term is taken from voltage bit 11 instead of SENSOR bit 31.

--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -196,7 +196,7 @@
   end
 
   // Compare the reading that a read would return with the threshold
-  assign over_temperature = sensor_next[24] & (threshold_next != 12'd0) & (sensor_next[11:0] >= threshold_next);
+  assign over_temperature = sensor_next[23] & (threshold_next != 12'd0) & (sensor_next[11:0] >= threshold_next);
 
   // Read mux
   always_comb begin
