deliberate test bug: the first-view flag is also ORed into bit 63 of beat 1,
the top bit of the view index. The top-level bench and the unit bench must
fail on beat 1 of the first view's rays.

--- a/eco/first_view/rtl.patch
+++ b/eco/first_view/rtl.patch
@@ -8,7 +8,7 @@
    logic        prev_pending;
  
    assign final_failed = failed[update_ray] | update_failed;
-@@ -379,12 +380,22 @@
+@@ -379,18 +380,28 @@
      end
    end
  
@@ -32,3 +32,10 @@
      end
    end
  
+   always_ff @(posedge clk) begin
+     if (update_valid) begin
+-      second_data <= {view[update_ray], pair[update_ray], update_ray, final_var};
++      second_data <= {view[update_ray][6] | first_view, view[update_ray][5:0], pair[update_ray], update_ray, final_var};
+     end
+   end
+ 
