diff -ruN a/rtl/bme_acc_store.v b/rtl/bme_acc_store.v
--- a/rtl/bme_acc_store.v
+++ b/rtl/bme_acc_store.v
@@ -22,7 +22,8 @@
   output wire [35:0] rank_sig0,
   output wire [35:0] rank_sig1,
   output wire [27:0] rank_intf0,
-  output wire [27:0] rank_intf1
+  output wire [27:0] rank_intf1,
+  output reg         sat_tap
 );
 
   // =========================================================================
@@ -225,6 +226,16 @@
     end
   end
 
+  // Saturation tap. The carry out of either add is qualified as w_valid
+  // is, so an update that an abort discards sets nothing.
+  always @(posedge gclk) begin
+    if (!rst_n) begin
+      sat_tap <= 1'b0;
+    end else begin
+      sat_tap <= x_valid & ~flush & (sig_sum[36] | intf_sum[28]);
+    end
+  end
+
   always @(posedge gclk) begin
     w_addr  <= x_addr;
     w_data  <= {intf_new, sig_new};
diff -ruN a/rtl/bme_regfile.v b/rtl/bme_regfile.v
--- a/rtl/bme_regfile.v
+++ b/rtl/bme_regfile.v
@@ -58,6 +58,7 @@
   input  wire [16*PANELS-1:0]  res_beam,
   input  wire [160*PANELS-1:0] res_sig,
   input  wire [128*PANELS-1:0] res_intf,
+  input  wire [PANELS-1:0]     sat_taps,
 
   output reg                   fw_req,
   output reg                   fw_we,
@@ -76,7 +77,7 @@
 
   localparam [7:0]  PANEL_COUNT = PANELS[7:0];
   localparam [2:0]  PANEL_LIMIT = PANELS[2:0];
-  localparam [31:0] ID_VALUE    = {16'h424D, 8'h01, PANEL_COUNT};
+  localparam [31:0] ID_VALUE    = {16'h424D, 8'h02, PANEL_COUNT};
 
   // Core-side values read by the AXI side
   reg  [5:0]  flags;
@@ -84,6 +85,7 @@
   reg  [15:0] sweep_count;
   reg  [15:0] drop_count;
   reg  [15:0] result_sweep;
+  reg         sat_held;
   reg         fw_busy;
   reg         done_toggle;
   reg  [31:0] fw_rdata_half;
@@ -423,7 +425,7 @@
           6'h05:   read_value = {4'd0, subband_width, 10'd0, group_size};
           6'h06:   read_value = {16'd0, sweep_count};
           6'h07:   read_value = {16'd0, drop_count};
-          6'h08:   read_value = {16'd0, result_sweep};
+          6'h08:   read_value = {15'd0, sat_held, result_sweep};
           default: read_value = 32'd0;
         endcase
       end
@@ -558,6 +560,36 @@
       end
     end
   end
+
+  // --------------------------------------------------------------------------
+  // Saturation of the sweep and of the held set
+  // --------------------------------------------------------------------------
+
+  // The clear after an abort waits two cycles for the flush to reach the
+  // stores, so a tap from an update that the abort does not discard
+  // cannot set the bit again after it.
+  reg        sat_sweep;
+  reg  [1:0] sat_abort;
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      sat_abort <= 2'd0;
+      sat_sweep <= 1'b0;
+      sat_held  <= 1'b0;
+    end else begin
+      sat_abort <= {sat_abort[0], ev_aborted};
+
+      if (ev_ranked | sat_abort[1]) begin
+        sat_sweep <= 1'b0;
+      end else begin
+        sat_sweep <= sat_sweep | (|sat_taps);
+      end
+
+      if (load) begin
+        sat_held <= sat_sweep;
+      end
+    end
+  end
 
   // --------------------------------------------------------------------------
   // Sequence store port
diff -ruN a/rtl/p4/bogra_bme_p4.v b/rtl/p4/bogra_bme_p4.v
--- a/rtl/p4/bogra_bme_p4.v
+++ b/rtl/p4/bogra_bme_p4.v
@@ -75,6 +75,7 @@
     wire [16*PANELS-1:0]    res_beam;
     wire [160*PANELS-1:0]   res_sig;
     wire [128*PANELS-1:0]   res_intf;
+    wire [PANELS-1:0]       sat_tap;
 
     wire        fw_req;
     wire        fw_we;
@@ -128,6 +129,7 @@
         .res_beam          (res_beam),
         .res_sig           (res_sig),
         .res_intf          (res_intf),
+        .sat_taps          (sat_tap),
         .fw_req            (fw_req),
         .fw_we             (fw_we),
         .fw_addr           (fw_addr),
@@ -414,7 +416,8 @@
                 .rank_sig0   (rank_sig0),
                 .rank_sig1   (rank_sig1),
                 .rank_intf0  (rank_intf0),
-                .rank_intf1  (rank_intf1)
+                .rank_intf1  (rank_intf1),
+                .sat_tap     (sat_tap[p])
             );
 
             // Ranker
