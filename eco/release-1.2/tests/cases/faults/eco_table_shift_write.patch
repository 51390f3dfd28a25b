deliberate test bug: the single-port 512x32 wrapper no longer holds its functional port off
while scan_en is 1, so the table takes the writes that reach it during scan shift.

--- a/build/eco/src/rtl/sram_sp_512x32.sv
+++ b/build/eco/src/rtl/sram_sp_512x32.sv
@@ -21,7 +21,7 @@ module sram_sp_512x32 (
   logic enable;
   logic bist_enable;
 
-  assign enable = men & ~scan_en;
+  assign enable = men;
   assign bist_enable = bist_men & ~scan_en;
 
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
