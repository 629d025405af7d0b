deliberate test bug: the change's RTL patch is removed, so the copy keeps
release 4.0's sequencer, whose beat 0 bit 63 is always 0. The top-level
bench and the unit bench must fail on the first view's rays.

--- a/eco/first_view/rtl.patch
+++ /dev/null
@@ -1,34 +0,0 @@
---- a/rtl/bde_seq.sv
-+++ b/rtl/bde_seq.sv
-@@ -359,6 +359,7 @@
-   logic [47:0] final_var;
-   logic        second_beat;
-   logic [63:0] second_data;
-+  logic        first_view;
-   logic        prev_pending;
- 
-   assign final_failed = failed[update_ray] | update_failed;
-@@ -379,12 +380,22 @@
-     end
-   end
- 
-+  // No view has completed since the core reset. view_done follows the last
-+  // ray's beat 1, well ahead of the next view's first beat 0.
-+  always_ff @(posedge clk) begin
-+    if (!rst_n) begin
-+      first_view <= 1'b1;
-+    end else if (view_done) begin
-+      first_view <= 1'b0;
-+    end
-+  end
-+
-   // Both beats are formed at every update; only a last pass's leave.
-   always_ff @(posedge clk) begin
-     if (second_beat) begin
-       out_data <= second_data;
-     end else if (update_valid) begin
--      out_data <= {1'b0, saturated[update_ray], two_basis, final_failed, update_coef};
-+      out_data <= {first_view, saturated[update_ray], two_basis, final_failed, update_coef};
-     end
-   end
- 
