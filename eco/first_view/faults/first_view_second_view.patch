deliberate test bug: the first-view flag is cleared by the second view_done
after the core reset instead of the first, so the rays of the second view
also carry it. The top-level bench and the unit bench must fail on the
second view's rays.

--- a/eco/first_view/rtl.patch
+++ b/eco/first_view/rtl.patch
@@ -1,14 +1,15 @@
 --- a/rtl/bde_seq.sv
 +++ b/rtl/bde_seq.sv
-@@ -359,6 +359,7 @@
+@@ -359,6 +359,8 @@
    logic [47:0] final_var;
    logic        second_beat;
    logic [63:0] second_data;
 +  logic        first_view;
++  logic        first_done;
    logic        prev_pending;
  
    assign final_failed = failed[update_ray] | update_failed;
-@@ -379,12 +380,22 @@
+@@ -379,12 +381,24 @@
      end
    end
  
@@ -17,8 +18,10 @@
 +  always_ff @(posedge clk) begin
 +    if (!rst_n) begin
 +      first_view <= 1'b1;
++      first_done <= 1'b0;
 +    end else if (view_done) begin
-+      first_view <= 1'b0;
++      first_view <= !first_done;
++      first_done <= 1'b1;
 +    end
 +  end
 +
