diff --git a/rtl/mfta.sv b/rtl/mfta.sv
--- a/rtl/mfta.sv
+++ b/rtl/mfta.sv
@@ -75,6 +75,7 @@
 
   // LANES
   logic                   freeze;
+  logic                   truncate;
   logic [LANES-1:0]       clear_done;
   logic [LANES-1:0]       host_valid;
   logic                   host_we;
@@ -107,6 +108,7 @@
       .host_done   (host_done[lane]),
       .host_rdata  (host_rdata[lane]),
       .freeze      (freeze),
+      .truncate    (truncate),
       .clear_done  (clear_done[lane]),
       .evt_push    (evt_push[lane]),
       .evt_word    (evt_word[lane]),
@@ -170,6 +172,7 @@
     .clear_done  (clear_done),
     .core_ready  (core_ready),
     .freeze      (freeze),
+    .truncate    (truncate),
     .host_valid  (host_valid),
     .host_we     (host_we),
     .host_addr   (host_addr),
diff --git a/rtl/mfta_lane.sv b/rtl/mfta_lane.sv
--- a/rtl/mfta_lane.sv
+++ b/rtl/mfta_lane.sv
@@ -23,6 +23,7 @@
   output logic [31:0]           host_rdata,
 
   input  logic                  freeze,
+  input  logic                  truncate,
   output logic                  clear_done,
 
   output logic                  evt_push,
@@ -236,6 +237,7 @@
     .l1_class       (stage_class[6]),
     .l2_state_write (stage_state_write[7]),
     .l2_flow        (stage_flow[7]),
+    .truncate       (truncate),
     .bin_wander     (bin_wander),
     .bin_drift      (bin_drift),
     .bin_latency    (bin_latency),
diff --git a/rtl/mfta_loop.sv b/rtl/mfta_loop.sv
--- a/rtl/mfta_loop.sv
+++ b/rtl/mfta_loop.sv
@@ -25,6 +25,7 @@
   input  logic [1:0]  l1_class,
   input  logic        l2_state_write,
   input  logic [4:0]  l2_flow,
+  input  logic        truncate,
 
   output logic [63:0] bin_wander,
   output logic [15:0] bin_drift,
@@ -333,13 +334,18 @@
   // A shifted error outside 17 bits saturates whatever the drift, so only 18 bits are added.
   logic [63:0] drift_step;
   logic        drift_step_fits;
+  logic        drift_round;
   logic [17:0] drift_sum;
   logic [15:0] drift_saturated;
   logic [15:0] new_drift;
 
   assign drift_step = 64'($signed(l2_error) >>> l2_kd);
   assign drift_step_fits = (drift_step[63:16] == {48{drift_step[16]}});
-  assign drift_sum = {{2{l2_drift[15]}}, l2_drift} + {drift_step[16], drift_step[16:0]};
+
+  // Round half up: add the last bit shifted out, unless the host keeps the base revision's truncation.
+  // A step that rounds into the 17-bit range still saturates the sum, so the saturation below stands.
+  assign drift_round = ~truncate & (l2_kd != 5'd0) & l2_error[l2_kd - 5'd1];
+  assign drift_sum = {{2{l2_drift[15]}}, l2_drift} + {drift_step[16], drift_step[16:0]} + {17'd0, drift_round};
 
   always_comb begin
     if (!drift_step_fits) begin
diff --git a/rtl/mfta_reg_core.sv b/rtl/mfta_reg_core.sv
--- a/rtl/mfta_reg_core.sv
+++ b/rtl/mfta_reg_core.sv
@@ -15,6 +15,7 @@
   input  logic [LANES-1:0]       clear_done,
   output logic                   core_ready,
   output logic                   freeze,
+  output logic                   truncate,
 
   output logic [LANES-1:0]       host_valid,
   output logic                   host_we,
@@ -131,10 +132,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       freeze <= 1'b0;
+      truncate <= 1'b0;
       scratch <= '0;
     end else begin
       if (control_write) begin
         freeze <= host_wdata[0];
+        truncate <= host_wdata[1];
       end
       if (scratch_write) begin
         scratch <= host_wdata;
@@ -175,7 +178,7 @@
     case (host_addr[2:0])
       3'd0:    global_rdata = BLOCK_ID;
       3'd1:    global_rdata = BLOCK_CONFIG;
-      3'd2:    global_rdata = {31'd0, freeze};
+      3'd2:    global_rdata = {30'd0, truncate, freeze};
       3'd4:    global_rdata = drop_count;
       3'd5:    global_rdata = evt_drop_count;
       3'd6:    global_rdata = rec_count;
