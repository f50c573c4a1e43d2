--- a/rtl/mtr_sharp.sv
+++ b/rtl/mtr_sharp.sv
@@ -111,9 +111,10 @@
   end
 
   // SQUARE OF THE LEVEL
+  // A level from 46,592 up squares its high byte past 2^15, so that square keeps 16 bits.
   logic [7:0]  level_high;
   logic [7:0]  level_low;
-  logic [14:0] level_high_sq;
+  logic [15:0] level_high_sq;
   logic [15:0] level_cross;
   logic [15:0] level_low_sq;
   logic [31:0] energy;
@@ -122,13 +123,13 @@
   assign level_low = level_2[7:0];
 
   always_ff @(posedge clk) begin
-    level_high_sq <= 15'(level_high * level_high);
+    level_high_sq <= level_high * level_high;
     level_cross <= level_high * level_low;
     level_low_sq <= level_low * level_low;
   end
 
   always_ff @(posedge clk) begin
-    energy <= {1'b0, level_high_sq, 16'd0} + {7'd0, level_cross, 9'd0} + 32'(level_low_sq);
+    energy <= {level_high_sq, 16'd0} + {7'd0, level_cross, 9'd0} + 32'(level_low_sq);
   end
 
   // SATURATING SUM
