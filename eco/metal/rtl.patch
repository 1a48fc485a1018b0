--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -58,7 +58,7 @@
   localparam logic [7:0]  ADDR_REVISION     = 8'h11;
 
   localparam logic [15:0] ID_VALUE          = 16'h4D43;
-  localparam logic [15:0] REVISION_VALUE    = 16'h0120;
+  localparam logic [15:0] REVISION_VALUE    = 16'h0121;
   localparam logic [9:0]  WIDTH_RESET       = 10'd720;
   localparam logic [8:0]  LINES_RESET       = 9'd240;
 
@@ -166,7 +166,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      enable  <= 1'b1;
+      enable  <= 1'b0;
       width   <= WIDTH_RESET;
       lines   <= LINES_RESET;
       scratch <= '0;
