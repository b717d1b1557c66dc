--- a/rtl/rx_align.sv
+++ b/rtl/rx_align.sv
@@ -29,24 +29,25 @@
 
   // COMMA SEARCH
   // The older word holds the earlier bits, so it sits in the low half. Offsets
-  // 1 to 40 are searched, so every aligned word ends in the newer word and a
-  // lane without skew gains no rx_clk cycle.
+  // 0 to 39 are searched, so every aligned word starts in the older word and
+  // the delay from the pins to the aligned word is the same at every bit
+  // offset, which the round-trip stamp's fixed offset assumes.
   logic [79:0] window;
-  logic [40:1] found;
+  logic [39:0] found;
   logic found_any;
   logic [5:0] found_offset;
 
   assign window = {data_q, data_prev};
 
   always_comb begin
-    for (int o = 1; o <= 40; o++) begin
+    for (int o = 0; o <= 39; o++) begin
       found[o] = (window[o +: 10] == COMMA_NEG) || (window[o +: 10] == COMMA_POS);
     end
   end
 
   always_comb begin
     found_offset = '0;
-    for (int o = 40; o >= 1; o--) begin
+    for (int o = 39; o >= 0; o--) begin
       if (found[o]) begin
         found_offset = 6'(o);
       end
