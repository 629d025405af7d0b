deliberate test bug: the first-view flag is cleared when the first view's
count buffer is released, after its last pair is fetched, instead of by
view_done, so the first view's last rays go out without it. The top-level
bench and the unit bench must fail on those rays.

--- a/eco/first_view/rtl.patch
+++ b/eco/first_view/rtl.patch
@@ -17,7 +17,7 @@
 +  always_ff @(posedge clk) begin
 +    if (!rst_n) begin
 +      first_view <= 1'b1;
-+    end else if (view_done) begin
++    end else if (count_release) begin
 +      first_view <= 1'b0;
 +    end
 +  end
