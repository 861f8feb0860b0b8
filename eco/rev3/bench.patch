--- a/tb/navsari_dwp_tb.sv
+++ b/tb/navsari_dwp_tb.sv
@@ -43,7 +43,7 @@
   localparam logic [11:0] REG_ISSUED_SAMPLES = 12'h034;
   localparam logic [11:0] REG_ACTIVE_CYCLES  = 12'h038;
 
-  localparam logic [31:0] ID_VALUE           = 32'h4457_5002;
+  localparam logic [31:0] ID_VALUE           = 32'h4457_5003;
   localparam logic [31:0] WIDTH_DEFAULT      = 32'd1280;
   localparam logic [31:0] HEIGHT_DEFAULT     = 32'd960;
 
