--- a/rtl/bde_axil.sv
+++ b/rtl/bde_axil.sv
@@ -48,6 +48,8 @@
   input  logic        frame_short,
   input  logic        frame_long,
   input  logic        lock_loss,
+  input  logic        ray_failed,
+  input  logic        ray_saturated,
   output logic        link_run,
   output logic [15:0] phy_cfg,
   input  logic        rx_lock,
@@ -246,6 +248,7 @@
   logic        reg_frames_short;
   logic        reg_frames_long;
   logic        reg_lock_loss;
+  logic        reg_ray_flags;
   logic        reg_phy_ctrl;
   logic        reg_phy_cfg;
   logic        reg_phy_status;
@@ -268,13 +271,14 @@
   assign reg_frames_short = is_register & (op_word[5:0] == 6'd7);
   assign reg_frames_long = is_register & (op_word[5:0] == 6'd8);
   assign reg_lock_loss = is_register & (op_word[5:0] == 6'd9);
+  assign reg_ray_flags = is_register & (op_word[5:0] == 6'd10);
   assign reg_phy_ctrl = is_register & (op_word[5:0] == 6'd16);
   assign reg_phy_cfg = is_register & (op_word[5:0] == 6'd17);
   assign reg_phy_status = is_register & (op_word[5:0] == 6'd18);
 
   assign mapped = is_cal | is_basis | reg_id | reg_ctrl | reg_status | reg_basis_count | reg_loop_status
                 | reg_view_count | reg_frames_dropped | reg_frames_short | reg_frames_long | reg_lock_loss
-                | reg_phy_ctrl | reg_phy_cfg | reg_phy_status;
+                | reg_ray_flags | reg_phy_ctrl | reg_phy_cfg | reg_phy_status;
 
   assign engine_idle = idle & !run;
   assign basis_count_valid = (op_wdata == 32'd2) | (op_wdata == 32'd3);
@@ -313,6 +317,8 @@
   logic [15:0] frames_short_count;
   logic [15:0] frames_long_count;
   logic [15:0] lock_loss_count;
+  logic [15:0] ray_failed_count;
+  logic [15:0] ray_saturated_count;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -377,6 +383,23 @@
     end
   end
 
+  // One write clears both fields.
+  always_ff @(posedge clk) begin
+    if (!rst_n || (write_ok && reg_ray_flags)) begin
+      ray_failed_count <= 16'd0;
+    end else if (ray_failed && ray_failed_count != 16'hFFFF) begin
+      ray_failed_count <= ray_failed_count + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || (write_ok && reg_ray_flags)) begin
+      ray_saturated_count <= 16'd0;
+    end else if (ray_saturated && ray_saturated_count != 16'hFFFF) begin
+      ray_saturated_count <= ray_saturated_count + 16'd1;
+    end
+  end
+
   assign loop_clear = write_ok & reg_loop_status;
   assign basis_we = write_ok & is_basis;
   assign basis_addr = op_word[6:0];
@@ -398,6 +421,7 @@
       6'd7: register_data = {16'd0, frames_short_count};
       6'd8: register_data = {16'd0, frames_long_count};
       6'd9: register_data = {16'd0, lock_loss_count};
+      6'd10: register_data = {ray_saturated_count, ray_failed_count};
       6'd16: register_data = {31'd0, link_run};
       6'd17: register_data = {16'd0, phy_cfg};
       6'd18: register_data = {27'd0, phy_status_sync};
--- a/rtl/bde_out.sv
+++ b/rtl/bde_out.sv
@@ -11,7 +11,9 @@
   output logic [63:0] m_axis_res_tdata,
   output logic        m_axis_res_tvalid,
   output logic        m_axis_res_tlast,
-  input  logic        m_axis_res_tready
+  input  logic        m_axis_res_tready,
+  output logic        ray_failed,        // beat 0 of a failed ray was transferred
+  output logic        ray_saturated      // beat 0 of a saturated ray was transferred
 );
 
   logic [64:0] buffer_entry [8];
@@ -112,6 +114,20 @@
   assign m_axis_res_tlast = port_last;
   assign m_axis_res_tvalid = port_valid & rst_n_raw;
 
+  // RAY FLAGS
+  // Every ray is two beats, so a beat without tlast is its beat 0. The flags
+  // are registered here because the counters sit beside the AXI slave on the
+  // far side of the block.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ray_failed <= 1'b0;
+      ray_saturated <= 1'b0;
+    end else begin
+      ray_failed <= pop & !port_last & port_data[60];
+      ray_saturated <= pop & !port_last & port_data[62];
+    end
+  end
+
   // CHECKS
   reserve_with_space: assert property (@(posedge clk) disable iff (!rst_n) out_reserve |-> out_space);
   beat_was_reserved: assert property (@(posedge clk) disable iff (!rst_n) out_valid |-> (committed != buffer_count));
--- a/rtl/harissa_bde.sv
+++ b/rtl/harissa_bde.sv
@@ -167,6 +167,8 @@
   logic         frame_short;
   logic         frame_long;
   logic         lock_loss;
+  logic         ray_failed;
+  logic         ray_saturated;
 
   bde_axil u_axil (
     .axi_clk         (axi_clock),
@@ -217,6 +219,8 @@
     .frame_short     (frame_short),
     .frame_long      (frame_long),
     .lock_loss       (lock_loss),
+    .ray_failed      (ray_failed),
+    .ray_saturated   (ray_saturated),
     .link_run        (link_run),
     .phy_cfg         (phy_cfg),
     .rx_lock         (rx_lock),
@@ -589,7 +593,9 @@
     .m_axis_res_tdata  (m_axis_res_tdata),
     .m_axis_res_tvalid (m_axis_res_tvalid),
     .m_axis_res_tlast  (m_axis_res_tlast),
-    .m_axis_res_tready (m_axis_res_tready)
+    .m_axis_res_tready (m_axis_res_tready),
+    .ray_failed        (ray_failed),
+    .ray_saturated     (ray_saturated)
   );
 
   // SCAN
