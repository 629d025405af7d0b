deliberate test bug: only the first core reset after power-up sets the
first-view flag (a register with a power-on value gates the set), so a core
reset in the middle of a later view leaves it clear. The top-level bench and
the unit bench must fail on the first view after a core reset in mid-view.

--- a/eco/first_view/rtl.patch
+++ b/eco/first_view/rtl.patch
@@ -1,21 +1,30 @@
 --- a/rtl/bde_seq.sv
 +++ b/rtl/bde_seq.sv
-@@ -359,6 +359,7 @@
+@@ -359,6 +359,8 @@
    logic [47:0] final_var;
    logic        second_beat;
    logic [63:0] second_data;
 +  logic        first_view;
++  logic        reset_seen;
    logic        prev_pending;
  
    assign final_failed = failed[update_ray] | update_failed;
-@@ -379,12 +380,22 @@
+@@ -379,12 +381,30 @@
      end
    end
  
 +  // No view has completed since the core reset. view_done follows the last
 +  // ray's beat 1, well ahead of the next view's first beat 0.
-+  always_ff @(posedge clk) begin
++  initial reset_seen = 1'b0;
++
++  always @(posedge clk) begin
 +    if (!rst_n) begin
++      reset_seen <= 1'b1;
++    end
++  end
++
++  always_ff @(posedge clk) begin
++    if (!rst_n && !reset_seen) begin
 +      first_view <= 1'b1;
 +    end else if (view_done) begin
 +      first_view <= 1'b0;
