Deliberate test mutant of release 1.2: the threshold is loaded from hwdata bits 14:3.

--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -177,7 +177,7 @@
       case (phase_word)
         CONTROL_WORD: begin
           control_next = hwdata[2:0];
-          threshold_next = hwdata[15:4];
+          threshold_next = hwdata[14:3];
         end
         INDEX_WORD: index_next = {hwdata[17:16], hwdata[9:0]};
         DATA0_WORD: holding_next[31:0] = hwdata;
