--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -40,7 +40,7 @@
     gains:          {16{8'd16}}
   };
 
-  localparam logic [7:0] IDENT = 8'h91;
+  localparam logic [7:0] IDENT = 8'h92;
 
   logic [1:0]  position;
   logic        header_cycle;
--- a/rtl/output_format.sv
+++ b/rtl/output_format.sv
@@ -30,6 +30,7 @@
   input  logic [23:0] track_velocity,
   input  logic        track_valid,
   input  logic [10:0] window_low,
+  input  logic        frame_lost,
 
   output logic        out_valid,
   output logic [63:0] out_data
@@ -41,7 +42,7 @@
 
   logic [3:0][63:0] record;
 
-  assign record[0] = {process_config.cosine, 9'd0, track_valid, seabed_valid, surface_valid,
+  assign record[0] = {process_config.cosine, 8'd0, frame_lost, track_valid, seabed_valid, surface_valid,
                       frame_lanes, process_config.gate_start, frame_number};
   assign record[1] = {surface_peak, 5'd0, surface_bin, noise_532, noise_1064};
   assign record[2] = {vertical_depth, slant_depth, seabed_peak, 5'd0, seabed_bin};
--- a/rtl/peebles_hist.sv
+++ b/rtl/peebles_hist.sv
@@ -543,6 +543,7 @@
     .track_velocity (track_velocity),
     .track_valid    (track_valid),
     .window_low     (window_low),
+    .frame_lost     (frame_lost),
     .out_valid      (out_valid),
     .out_data       (out_data)
   );
@@ -552,6 +553,7 @@
   // ==========================================================================
 
   status_t status;
+  logic    frame_lost;
 
   config_ring u_ring (
     .ring_clock         (ring_clk),
@@ -581,7 +583,8 @@
     .aligned       (aligned),
     .frame_opened  (frame_opened),
     .frame_error   (frame_error),
-    .status        (status)
+    .status        (status),
+    .frame_lost    (frame_lost)
   );
 
 endmodule
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -17,7 +17,8 @@
   input  logic        frame_opened,
   input  logic        frame_error,
 
-  output status_t     status
+  output status_t     status,
+  output logic        frame_lost
 );
 
   logic [3:0][8:0] drop_sum;
@@ -57,6 +58,26 @@
     end
   end
 
+  // Losses of the open and the closed frame
+  logic loss;
+  logic open_lost;
+
+  assign loss = |{buffer_lost, queue_drop};
+
+  // A queue loss comes three cycles after its event left the deskew, so
+  // the closed frame takes losses up to the cycle of frame_opened.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      open_lost  <= 1'b0;
+      frame_lost <= 1'b0;
+    end else begin
+      open_lost <= !frame_opened & (open_lost | loss);
+      if (frame_opened) begin
+        frame_lost <= open_lost | loss;
+      end
+    end
+  end
+
   // Frame counters
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
