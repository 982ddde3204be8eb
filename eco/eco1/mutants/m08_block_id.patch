Deliberate test mutant of release 1.2: ID keeps the release 1.1 value.

--- a/rtl/ddp_ahb.sv
+++ b/rtl/ddp_ahb.sv
@@ -43,7 +43,7 @@
   localparam logic [9:0] DATA3_WORD = 10'h00B;
   localparam logic [9:0] SENSOR_WORD = 10'h010;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4444_5002;
+  localparam logic [31:0] BLOCK_ID = 32'h4444_5001;
 
   typedef enum logic [1:0] {
     IDLE,
