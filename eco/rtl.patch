diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -37,6 +37,7 @@
   localparam logic [9:0] K_WORD = 10'h002;
   localparam logic [9:0] MASK_WORD = 10'h008;
   localparam logic [9:0] LANES_WORD = 10'h010;
+  localparam logic [9:0] FLOOR_WORD = 10'h011;
   localparam logic [9:0] LANE_STATUS_WORD = 10'h040;
 
   // decode
@@ -46,6 +47,7 @@
   logic [SETTINGS-1:0]   is_setting;
   logic [MASK_WORDS-1:0] is_mask;
   logic                  is_lanes;
+  logic                  is_floor;
   logic                  is_lane_status;
   logic [1:0]            status_lane;
   logic [1:0]            status_field;
@@ -54,6 +56,7 @@
   assign is_ctrl = word == CTRL_WORD;
   assign is_status = word == STATUS_WORD;
   assign is_lanes = word == LANES_WORD;
+  assign is_floor = word == FLOOR_WORD;
   assign status_lane = word[3:2];
   assign status_field = word[1:0];
   assign is_lane_status = word[9:4] == LANE_STATUS_WORD[9:4] && 32'(status_lane) < LANES && status_field != 2'd3;
@@ -72,7 +75,7 @@
   logic bad_k;
   logic error;
 
-  assign is_config = |is_setting || |is_mask;
+  assign is_config = |is_setting || |is_mask || is_floor;
   assign read_only = is_lanes || is_lane_status;
   assign bad_k = is_setting[0] && (apb_pwdata[4:0] == 5'd0 || apb_pwdata[4:0] > 5'd18);
   assign error = !(is_ctrl || is_status || is_config || read_only) || (apb_pwrite && (read_only || bad_k));
@@ -161,6 +164,25 @@
     end
   end
 
+  // threshold floor
+  logic [15:0] floor;
+  logic        floor_clk;
+
+  clock_gate u_floor_gate (
+    .clk(pclk),
+    .enable(rst || (write && is_floor)),
+    .test_enable(scan_en),
+    .gated_clk(floor_clk)
+  );
+
+  always_ff @(posedge floor_clk) begin
+    if (rst) begin
+      floor <= saluda_pkg::FLOOR_DEFAULT;
+    end else begin
+      floor <= apb_pwdata[15:0];
+    end
+  end
+
   // doppler mask, one gate per word
   wire [32*MASK_WORDS-1:0] doppler_mask;
 
@@ -186,7 +208,7 @@
     assign doppler_mask[32*index +: 32] = mask_word;
   end
 
-  assign registers = {doppler_mask, range_hi, range_lo, scale, beta, alpha, k};
+  assign registers = {floor, doppler_mask, range_hi, range_lo, scale, beta, alpha, k};
 
   // framing errors, set wins over clear
   logic [LANES-1:0] frame_error;
@@ -239,6 +261,9 @@
     if (is_lanes) begin
       read_word[2:0] = 3'(LANES);
     end
+    if (is_floor) begin
+      read_word[15:0] = floor;
+    end
     for (int lane = 0; lane < LANES; lane++) begin
       if (is_lane_status && status_lane == 2'(lane)) begin
         case (status_field)
diff -ruN a/rtl/cfar_lane.sv b/rtl/cfar_lane.sv
--- a/rtl/cfar_lane.sv
+++ b/rtl/cfar_lane.sv
@@ -272,6 +272,7 @@
     .cut_power(cut_power),
     .cut_index(cut_index),
     .threshold(threshold_value),
+    .floor(lane_config.floor),
     .detect(detect),
     .detect_row(detect_row),
     .detect_bin(detect_bin),
diff -ruN a/rtl/decision.sv b/rtl/decision.sv
--- a/rtl/decision.sv
+++ b/rtl/decision.sv
@@ -5,6 +5,7 @@
   input  logic [15:0] cut_power,
   input  logic [17:0] cut_index,
   input  logic [21:0] threshold,
+  input  logic [15:0] floor,
 
   output logic        detect,
   output logic [7:0]  detect_row,
@@ -39,7 +40,7 @@
   logic        above;
 
   assign power = power_pipe[STAGES-1];
-  assign above = (threshold[21:16] == 6'd0) && (power > threshold[15:0]);
+  assign above = (threshold[21:16] == 6'd0) && (power > threshold[15:0]) && (power > floor);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -51,7 +52,7 @@
 
   always_ff @(posedge clk) begin
     detect_power <= power;
-    detect_threshold <= threshold[15:0];
+    detect_threshold <= (floor > threshold[15:0]) ? floor : threshold[15:0];
   end
 
   // The schedule index moves once per advance, and a result is queued thirteen
diff -ruN a/rtl/saluda_pkg.sv b/rtl/saluda_pkg.sv
--- a/rtl/saluda_pkg.sv
+++ b/rtl/saluda_pkg.sv
@@ -16,8 +16,12 @@
   localparam logic [11:0] SCALE_DEFAULT = 12'd128;
   localparam logic [9:0] RANGE_LO_DEFAULT = 10'd0;
   localparam logic [9:0] RANGE_HI_DEFAULT = 10'd1023;
+  localparam logic [15:0] FLOOR_DEFAULT = 16'd0;
 
+  // The floor is the most significant field, so the bit positions of the
+  // other fields, and the names of their registers, stay as before.
   typedef struct packed {
+    logic [15:0] floor;
     logic [255:0] doppler_mask;
     logic [9:0] range_hi;
     logic [9:0] range_lo;
@@ -28,6 +32,7 @@
   } cfar_config_t;
 
   localparam cfar_config_t CONFIG_DEFAULT = '{
+    floor: FLOOR_DEFAULT,
     doppler_mask: '1,
     range_hi: RANGE_HI_DEFAULT,
     range_lo: RANGE_LO_DEFAULT,
