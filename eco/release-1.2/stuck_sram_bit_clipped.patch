deliberate test bug: bit 5 of the 1024x32 wrapper's read data stuck at 0 in the patched copy of the clipped-gate ECO, which the memory BIST must flag

--- a/build/eco/src/rtl/sram_1024x32.v
+++ b/build/eco/src/rtl/sram_1024x32.v
@@ -44,6 +44,6 @@
     always @(posedge clock)
         read_register <= macro_data;
 
-    assign read_data = read_register;
+    assign read_data = {read_register[31:6], 1'b0, read_register[4:0]};
 
 endmodule
