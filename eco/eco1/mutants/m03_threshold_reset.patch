Deliberate test mutant of release 1.2: the fabric reset no longer clears the threshold.

--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -273,7 +273,6 @@
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
       control <= '0;
-      threshold <= '0;
       index <= '0;
       holding <= '0;
       sensor <= '0;
