--- a/rtl/cpr_control.v
+++ b/rtl/cpr_control.v
@@ -4,16 +4,16 @@
   input  wire        reset,
   input  wire        block_start,
   input  wire [2:0]  block_number,
-  output wire [23:0] block_side,
+  output wire [24:0] block_side,
   input  wire        config_request_async,
-  input  wire [16:0] config_word_async,
+  input  wire [17:0] config_word_async,
   output reg         config_ack,
   output reg         config_needed,
   output wire        config_ready,
   input  wire [15:0] latest_phase,
   input  wire [5:0]  flag_events,
   output reg         status_request,
-  output reg  [38:0] status_word,
+  output reg  [39:0] status_word,
   input  wire        status_ack_async
 );
 
@@ -32,6 +32,7 @@
   reg [5:0] pilot_b;
   reg [3:0] step;
   reg       bypass;
+  reg       hold;
 
   wire config_load = config_request & ~config_ack;
 
@@ -41,6 +42,7 @@
       pilot_b <= 6'd52;
       step <= 4'd8;
       bypass <= 1'b0;
+      hold <= 1'b0;
       config_ack <= 1'b0;
       config_needed <= 1'b1;
     end else begin
@@ -49,6 +51,7 @@
         pilot_b <= config_word_async[11:6];
         step <= config_word_async[15:12];
         bypass <= config_word_async[16];
+        hold <= config_word_async[17];
         config_needed <= 1'b0;
       end
 
@@ -89,7 +92,7 @@
     end
   end
 
-  assign block_side = {bypass, step, pilot_b, pilot_a, block_tag, block_number};
+  assign block_side = {hold, bypass, step, pilot_b, pilot_a, block_tag, block_number};
 
   // STATUS
 
@@ -138,7 +141,7 @@
 
   always @(posedge clk) begin
     if (status_capture) begin
-      status_word <= {bypass, step, pilot_b, pilot_a, flags | flag_events, latest_phase};
+      status_word <= {hold, bypass, step, pilot_b, pilot_a, flags | flag_events, latest_phase};
     end
   end
 

--- a/rtl/cpr_fft.v
+++ b/rtl/cpr_fft.v
@@ -1,6 +1,6 @@
 // Forward 64-point radix-4 transform, natural order in and digit-reversed order out.
 module cpr_fft #(
-  parameter SIDE_WIDTH = 24
+  parameter SIDE_WIDTH = 25
 ) (
   input  wire                  clk,
   input  wire                  reset,

--- a/rtl/cpr_pilot.v
+++ b/rtl/cpr_pilot.v
@@ -5,10 +5,10 @@
   input  wire        fft_valid,
   input  wire        fft_start,
   input  wire [63:0] fft_data,
-  input  wire [23:0] fft_side,
+  input  wire [24:0] fft_side,
   output wire        phase_valid,
   output wire [15:0] phase,
-  output wire [23:0] phase_side
+  output wire [24:0] phase_side
 );
 
   // Cycles from FFT beat 0 to phase_valid.
@@ -16,12 +16,12 @@
 
   // BIN SELECTION
   reg  [4:0]  beat_count;
-  reg  [23:0] side_held;
+  reg  [24:0] side_held;
   reg  [31:0] bin_a;
   reg  [31:0] bin_b;
 
   wire [4:0]  beat = fft_start ? 5'd0 : beat_count;
-  wire [23:0] side_now = fft_start ? fft_side : side_held;
+  wire [24:0] side_now = fft_start ? fft_side : side_held;
   wire [5:0]  pilot_a = side_now[12:7];
   wire [5:0]  pilot_b = side_now[18:13];
 
@@ -58,7 +58,7 @@
   reg        first_block;
   reg [11:0] pilots_last;
   reg [1:0]  block_count;
-  reg [23:0] side_work;
+  reg [24:0] side_work;
   reg        fresh_work;
   reg [1:0]  hop_a;
   reg [1:0]  hop_b;
@@ -186,7 +186,7 @@
   // UNWRAP
   reg        phase_valid_out;
   reg [15:0] phase_out;
-  reg [23:0] side_out;
+  reg [24:0] side_out;
   reg [11:0] common_last;
   reg [15:0] unwrapped_last;
 

--- a/rtl/cpr_ring.v
+++ b/rtl/cpr_ring.v
@@ -7,11 +7,11 @@
   output reg         ring_out_valid,
   output reg  [7:0]  ring_out_data,
   output reg         config_request,
-  output reg  [16:0] config_word,
+  output reg  [17:0] config_word,
   input  wire        config_ack_async,
   input  wire        config_needed_async,
   input  wire        status_request_async,
-  input  wire [38:0] status_word_async,
+  input  wire [39:0] status_word_async,
   output reg         status_ack
 );
 
@@ -102,27 +102,27 @@
 
   reg [5:0]  pilot_a;
   reg [5:0]  pilot_b;
-  reg [4:0]  control;                   // bypass and LMS step
+  reg [5:0]  control;                   // hold, bypass and LMS step
   reg [5:0]  status;
   reg [15:0] phase;
   reg [7:0]  phase_high;                // snapshot taken by a PHASE_LO read
   reg [5:0]  applied_a;
   reg [5:0]  applied_b;
-  reg [4:0]  applied_control;
+  reg [5:0]  applied_control;
   reg        dirty;
 
   always @(*) begin
     case (packet_address)
       8'h00:   read_value = {2'b00, pilot_a};
       8'h01:   read_value = {2'b00, pilot_b};
-      8'h02:   read_value = {3'b000, control};
+      8'h02:   read_value = {2'b00, control};
       8'h03:   read_value = {2'b00, status};
       8'h04:   read_value = phase[7:0];
       8'h05:   read_value = phase_high;
       8'h06:   read_value = 8'hC5;
       8'h08:   read_value = {2'b00, applied_a};
       8'h09:   read_value = {2'b00, applied_b};
-      8'h0A:   read_value = {3'b000, applied_control};
+      8'h0A:   read_value = {2'b00, applied_control};
       default: read_value = 8'h00;
     endcase
   end
@@ -162,13 +162,13 @@
     if (ring_reset) begin
       pilot_a <= 6'd12;
       pilot_b <= 6'd52;
-      control <= 5'h08;
+      control <= 6'h08;
       status <= 6'd0;
       phase <= 16'd0;
       phase_high <= 8'd0;
       applied_a <= 6'd0;
       applied_b <= 6'd0;
-      applied_control <= 5'd0;
+      applied_control <= 6'd0;
     end else begin
       if (write_pilot_a) begin
         pilot_a <= packet_data[5:0];
@@ -179,7 +179,7 @@
       end
 
       if (write_control) begin
-        control <= packet_data[4:0];
+        control <= packet_data[5:0];
       end
 
       status <= (status & ~status_clear) | status_report;
@@ -192,7 +192,7 @@
         phase <= status_word_async[15:0];
         applied_a <= status_word_async[27:22];
         applied_b <= status_word_async[33:28];
-        applied_control <= status_word_async[38:34];
+        applied_control <= status_word_async[39:34];
       end
     end
   end

--- a/rtl/cpr_smoother.v
+++ b/rtl/cpr_smoother.v
@@ -4,7 +4,7 @@
   input  wire        reset,
   input  wire        phase_valid,
   input  wire [15:0] phase,
-  input  wire [23:0] phase_side,
+  input  wire [24:0] phase_side,
   output wire        smooth_valid,
   output wire [15:0] smooth_phase,
   output wire [23:0] smooth_side,
@@ -27,6 +27,7 @@
   reg [15:0]  history_valid;
   reg [119:0] history_side;
   reg [3:0]  step;
+  reg        hold;                   // the update of this block changes no weight
 
   always @(posedge clk) begin
     if (reset) begin
@@ -40,8 +41,9 @@
     if (phase_valid) begin
       history_phase <= {history_phase[239:0], phase};
       history_tag <= {history_tag[59:0], phase_side[6:3]};
-      history_side <= {history_side[95:0], phase_side};
+      history_side <= {history_side[95:0], phase_side[23:0]};
       step <= phase_side[22:19];
+      hold <= phase_side[24];
     end
   end
 
@@ -408,8 +410,10 @@
   reg [17:0] step_weight_a;
   reg [17:0] step_weight_b;
 
+  // A held update is skipped here, at the update valid's reset: no weight changes, the step total stays zero so
+  // the reference tap keeps its value, and only the error can raise the LMS flag.
   always @(posedge clk) begin
-    if (reset) begin
+    if (reset || hold) begin
       step_valid <= 1'b0;
     end else begin
       step_valid <= round_valid;

--- a/rtl/pinios_cpr.v
+++ b/rtl/pinios_cpr.v
@@ -92,15 +92,15 @@
 
   // FORWARD TRANSFORM
 
-  wire [23:0] block_side;
+  wire [24:0] block_side;
   wire        fft_valid;
   wire        fft_start;
   wire [63:0] fft_data;
-  wire [23:0] fft_side;
+  wire [24:0] fft_side;
   wire        fft_saturated;
 
   cpr_fft #(
-    .SIDE_WIDTH (24)
+    .SIDE_WIDTH (25)
   ) u_fft (
     .clk       (clk),
     .reset     (reset),
@@ -120,7 +120,7 @@
 
   wire        phase_valid;
   wire [15:0] phase;
-  wire [23:0] phase_side;
+  wire [24:0] phase_side;
 
   cpr_pilot u_pilot (
     .clk         (clk),
@@ -238,11 +238,11 @@
   // CONTROL AND RING
 
   wire        config_request;
-  wire [16:0] config_word;
+  wire [17:0] config_word;
   wire        config_ack;
   wire        config_needed;
   wire        status_request;
-  wire [38:0] status_word;
+  wire [39:0] status_word;
   wire        status_ack;
 
   wire [5:0] flag_events = {lms_saturated, output_saturated, ifft_saturated, rotator_saturated, fft_saturated, rate_refused};
