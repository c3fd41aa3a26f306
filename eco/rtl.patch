--- a/rtl/che.sv
+++ b/rtl/che.sv
@@ -367,6 +367,7 @@
   logic [8*4*WEIGHT_BITS-1:0] weights;
   logic [7:0]                 noise_scale;
   logic [3:0]                 tap_shift;
+  logic                       tap_floor;
   logic                       pkt_valid;
   logic                       pkt_ready;
   logic [63:0]                pkt_data;
@@ -391,6 +392,7 @@
     .weights(weights),
     .noise_scale(noise_scale),
     .tap_shift(tap_shift),
+    .tap_floor(tap_floor),
     .pkt_valid(pkt_valid),
     .pkt_ready(pkt_ready),
     .pkt_data(pkt_data),
@@ -445,6 +447,7 @@
     .weights(weights),
     .noise_scale(noise_scale),
     .tap_shift(tap_shift),
+    .tap_floor(tap_floor),
     .frame_aligned(frame_aligned),
     .busy(array_busy),
     .drop_inc(drop_inc),
--- a/rtl/che_postproc.sv
+++ b/rtl/che_postproc.sv
@@ -25,6 +25,7 @@
   input  logic [8*4*WEIGHT_BITS-1:0]            weights,
   input  logic [7:0]                            noise_scale,
   input  logic [3:0]                            tap_shift,
+  input  logic                                  tap_floor,
 
   // PACKETS
   output logic                                  pkt_valid,
@@ -256,6 +257,7 @@
   logic [WEIGHT_BITS-1:0] weight_set [4];
   logic [WEIGHT_BITS-1:0] weight_q [4];
   logic [3:0]             shift_q;
+  logic                   tap_floor_q;
 
   always_comb begin
     for (int j = 0; j < 4; j++) begin
@@ -278,6 +280,7 @@
     if (first_estimate) begin
       doppler_select_q <= 8'(1 << head_doppler);
       shift_q <= tap_shift;
+      tap_floor_q <= tap_floor;
     end
     if (weight_load_q) begin
       for (int j = 0; j < 4; j++) weight_q[j] <= weight_set[j];
@@ -487,6 +490,7 @@
   logic signed [FILTER_BITS-1:0] filter_q;
   logic               filter_valid_q;
   logic               filter_part_q;
+  logic signed [FILTER_BITS-1:0] filter_round;
   logic signed [FILTER_BITS-1:0] filter_shifted;
   logic               t_valid_q;
   logic               t_part_q;
@@ -504,7 +508,12 @@
   end
 
   // Tap scaling with saturation
-  assign filter_shifted = filter_q >>> (5'd10 + {1'b0, shift_q});
+  // The filter output is first shifted one bit short of the tap's scale, so that bit 9 + TAP_SHIFT of T(d) is
+  // the lowest bit kept. Rounding adds one there before the last bit is dropped, which equals adding
+  // 2^(9 + TAP_SHIFT) to T(d) ahead of the whole shift; in floor mode nothing is added. The half-scaled value
+  // is at most 2^20 in magnitude, so the increment cannot wrap at any TAP_SHIFT.
+  assign filter_round = (filter_q >>> (5'd9 + {1'b0, shift_q})) + $signed({{(FILTER_BITS-1){1'b0}}, !tap_floor_q});
+  assign filter_shifted = filter_round >>> 1;
 
   always_ff @(posedge post_clk) begin
     if (filter_shifted > TAP_MAX) begin
--- a/rtl/che_regs.sv
+++ b/rtl/che_regs.sv
@@ -33,6 +33,7 @@
   output logic [8*4*WEIGHT_BITS-1:0]         weights,
   output logic [7:0]                         noise_scale,
   output logic [3:0]                         tap_shift,
+  output logic                               tap_floor,
 
   input  logic                               frame_aligned,
   input  logic                               busy,
@@ -420,6 +421,7 @@
   logic [3:0]             irq_enable_q;
   logic [7:0]             noise_scale_q;
   logic [3:0]             tap_shift_q;
+  logic                   tap_floor_q;
   logic [31:0]            pilot_q [SLOTS_PER_FRAME];
   logic [WEIGHT_BITS-1:0] weight_q [8][4];
 
@@ -432,6 +434,7 @@
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       run_q <= 1'b0;
+      tap_floor_q <= 1'b0;
       irq_enable_q <= '0;
       noise_scale_q <= '0;
       tap_shift_q <= 4'd4;
@@ -440,7 +443,10 @@
         for (int j = 0; j < 4; j++) weight_q[d][j] <= '0;
       end
     end else if (register_write_q) begin
-      if (write_select_q[REG_CTRL]) run_q <= write_data_q[0];
+      if (write_select_q[REG_CTRL]) begin
+        run_q <= write_data_q[0];
+        tap_floor_q <= write_data_q[1];
+      end
       if (write_select_q[REG_IRQ_ENABLE]) irq_enable_q <= write_data_q[3:0];
       if (write_select_q[REG_NOISE_SCALE]) noise_scale_q <= write_data_q[7:0];
       if (write_select_q[REG_TAP_SHIFT]) tap_shift_q <= write_data_q[3:0];
@@ -461,6 +467,7 @@
   assign run = run_q;
   assign noise_scale = noise_scale_q;
   assign tap_shift = tap_shift_q;
+  assign tap_floor = tap_floor_q;
 
   always_comb begin
     for (int s = 0; s < SLOTS_PER_FRAME; s++) pilot[32*s +: 32] = pilot_q[s];
@@ -555,7 +562,7 @@
       weight_value[i] = '0;
     end
     other_value[REG_ID] = BLOCK_ID;
-    other_value[REG_CTRL][0] = run_q;
+    other_value[REG_CTRL][1:0] = {tap_floor_q, run_q};
     other_value[REG_STATUS][1:0] = {busy, frame_aligned};
     other_value[REG_IRQ_STATUS][3:0] = irq_status_q;
     other_value[REG_IRQ_ENABLE][3:0] = irq_enable_q;
