diff -ruN a/tb/nuc_tb_pkg.sv b/tb/nuc_tb_pkg.sv
--- a/tb/nuc_tb_pkg.sv
+++ b/tb/nuc_tb_pkg.sv
@@ -21,7 +21,7 @@
     localparam logic [11:0] REG_FRAME_SIZE  = 12'h094;
     localparam logic [11:0] REG_LAST_FRAME  = 12'h098;
 
-    localparam logic [31:0] ID_VALUE = 32'h4E55_4301;
+    localparam logic [31:0] ID_VALUE = 32'h4E55_4302;
 
     // STATUS BITS
     localparam logic [4:0] RD_UNDERRUN  = 5'b00001;
