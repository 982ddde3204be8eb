Deliberate test mutant of release 1.2: a write to any register loads the threshold.

--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -174,10 +174,10 @@
     sensor_next = sensor;
 
     if (write_pending) begin
+      threshold_next = hwdata[15:4];
       case (phase_word)
         CONTROL_WORD: begin
           control_next = hwdata[2:0];
-          threshold_next = hwdata[15:4];
         end
         INDEX_WORD: index_next = {hwdata[17:16], hwdata[9:0]};
         DATA0_WORD: holding_next[31:0] = hwdata;
