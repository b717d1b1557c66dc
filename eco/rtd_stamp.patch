--- a/rtl/rtd_capture.sv
+++ b/rtl/rtd_capture.sv
@@ -24,16 +24,16 @@
   output logic rtd_valid
 );
 
-  // Three stages from the framer's word count to the pins, and two for the
-  // synchronizer. The residue of the crossing is below one word.
+  // Three stages from the framer's word count to the pins, and three for the
+  // synchronizer and edge register. The residue of the crossing is below one word.
   localparam int TX_LATENCY = 3;
-  localparam int CROSSING = 2;
+  localparam int CROSSING = 3;
   localparam logic [11:0] OFFSET = 12'(RX_LATENCY + CROSSING + TX_LATENCY);
 
   logic rx_toggle_q;
   logic rx_up;
-  logic rx_armed_q;
   logic rx_toggle_sync;
+  logic rx_toggle_late;
   logic rx_toggle_prev;
   logic rx_event;
   logic tx_seen_q;
@@ -70,19 +70,21 @@
     .q    (rx_toggle_sync)
   );
 
+  // A receive reset clears the toggle and falls through u_rx_up in the same
+  // cycles, so the edge is taken one stage late and masked by rx_up itself.
   always_ff @(posedge tx_clk or negedge tx_rst_n) begin
     if (!tx_rst_n) begin
-      rx_armed_q <= 1'b0;
+      rx_toggle_late <= 1'b0;
       rx_toggle_prev <= 1'b0;
       tx_seen_q <= 1'b0;
     end else begin
-      rx_armed_q <= rx_up;
-      rx_toggle_prev <= rx_toggle_sync;
+      rx_toggle_late <= rx_toggle_sync;
+      rx_toggle_prev <= rx_toggle_late;
       tx_seen_q <= tx_seen_q | tx_hf_start;
     end
   end
 
-  assign rx_event = rx_armed_q & tx_seen_q & (rx_toggle_sync ^ rx_toggle_prev);
+  assign rx_event = rx_up & tx_seen_q & (rx_toggle_late ^ rx_toggle_prev);
 
   // The word count restarts at every transmit hyperframe start, so the latest
   // transmit stamp is always 0 and the receive stamp is the delay.
