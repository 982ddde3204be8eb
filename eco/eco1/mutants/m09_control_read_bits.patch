Deliberate test mutant of release 1.2: CONTROL returns the threshold in bits 14:3.

--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -202,7 +202,7 @@
   always_comb begin
     case (serve_word)
       ID_WORD: read_value = BLOCK_ID;
-      CONTROL_WORD: read_value = {16'b0, threshold_next, 1'b0, control_next};
+      CONTROL_WORD: read_value = {17'b0, threshold_next, control_next};
       STATUS_WORD: read_value = {29'b0, over_temperature, fence_seen, ~core_active};
       INDEX_WORD: read_value = {14'b0, index_next[11:10], 6'b0, index_next[9:0]};
       DATA0_WORD: read_value = holding_next[31:0];
