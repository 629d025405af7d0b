--- a/tb/harissa_bde_tb.sv
+++ b/tb/harissa_bde_tb.sv
@@ -120,6 +120,7 @@
   logic [15:0] frame_mem [0:MAX_VIEWS*FRAME_WORDS-1];
   logic [127:0] expect_mem [0:MAX_VIEWS*MAX_CHECKED-1];
   logic [31:0] flags_mem [0:MAX_VIEWS];      // leading checked pixels, then RAY_FLAGS after them in each view
+  logic        first_mem [0:MAX_VIEWS-1];    // beat 0 bit 63 of each view after the core reset
   bit          expect_seen [0:MAX_VIEWS*MAX_CHECKED-1];
   int          case_views;
   int          case_pixels;
@@ -144,6 +145,7 @@
   int          flags_failed;        // RAY_FLAGS as the beats 0 that left give it
   int          flags_saturated;
   int          flags_unknown;       // beats 0 with an unknown flag since the last clear
+  int          first_rays [0:MAX_VIEWS-1];  // rays of each view since the core reset, all held to first_mem
   bit          last_tvalid;
   bit          last_tready;
   logic [63:0] last_tdata;
@@ -256,7 +258,7 @@
   // CASE LOADING
   task automatic load_case(input string name);
     string prefix;
-    prefix = {"tests/cases/", name};
+    prefix = {"build/eco/first_view/copy/tests/cases/", name};
     case_name = name;
     $readmemh({prefix, ".info.hex"}, case_info);
     $readmemh({prefix, ".basis.hex"}, basis_mem);
@@ -268,6 +270,7 @@
     $readmemh({prefix, ".frames.hex"}, frame_mem, 0, case_views * FRAME_WORDS - 1);
     $readmemh({prefix, ".expect.hex"}, expect_mem, 0, case_views * case_pixels - 1);
     $readmemh({prefix, ".flags.hex"}, flags_mem, 0, case_views);
+    $readmemh({prefix, ".first.hex"}, first_mem);
     for (int p = 0; p < NUM_PIXELS; p++)
       pixel_slot[p] = -1;
     for (int i = 0; i < case_pixels; i++)
@@ -288,6 +291,25 @@
     return saturated;
   endfunction
 
+  // FIRST VIEW
+  // Bit 63 of every ray's beat 0 against the model's flag for its view, the
+  // views counted from the last core reset as stream_view is.
+  task automatic check_first_view(input string where, input logic [63:0] beat0);
+    if (stream_view >= MAX_VIEWS) begin
+      fail({where, ": first_view has no model value this many views after the core reset"});
+      return;
+    end
+    check_equal({where, " first_view (beat 0 bit 63)"}, beat0[63], first_mem[stream_view]);
+    first_rays[stream_view]++;
+  endtask
+
+  task automatic require_first_view(input string what, input int view, input int rays);
+    $display("%s: first_view %b on %0d rays of view %0d after the core reset", what, first_mem[view], first_rays[view], view);
+    if (first_rays[view] < rays)
+      fail($sformatf("%s: first_view checked on %0d rays of view %0d, expected at least %0d",
+                     what, first_rays[view], view, rays));
+  endtask
+
   task automatic check_ray(input logic [63:0] beat0, input logic [63:0] beat1);
     string where;
     int slot;
@@ -295,7 +317,7 @@
     where = $sformatf("view %0d pixel %0d", stream_view, stream_pixel);
     check_equal({where, " beat 1 pixel index"}, beat1[56:48], stream_pixel[8:0]);
     check_equal({where, " beat 1 view index"}, beat1[63:57], stream_view[6:0]);
-    check_equal({where, " beat 0 bit 63"}, beat0[63], 1'b0);
+    check_first_view(where, beat0);
     check_equal({where, " two_basis flag"}, beat0[61], two_basis_mode);
     // A pixel whose calibration the bench has not written gives unknown
     // coefficients in a four-state run; only known fields are held to the rules.
@@ -345,6 +367,8 @@
     stream_view = 0;
     stream_pixel = 0;
     beat_half = 1'b0;
+    for (int v = 0; v < MAX_VIEWS; v++)
+      first_rays[v] = 0;
   endtask
 
   // tready is set in the middle of the low phase, after tvalid is sampled there,
@@ -944,6 +968,8 @@
     check_loop_status();
     require_results(1, 3);
     check_ray_flags("workload at the end");
+    require_first_view("workload", 0, NUM_PIXELS);
+    require_first_view("workload", 1, 4);
   endtask
 
   task automatic run_two_basis();
@@ -970,6 +996,8 @@
     read_expect(VIEW_COUNT, 32'd1, 32'hFFFF, "VIEW_COUNT");
     check_loop_status();
     check_ray_flags("two-basis run at the end");
+    require_first_view("two-basis run", 0, NUM_PIXELS);
+    require_first_view("two-basis run", 1, 4);
   endtask
 
   task automatic run_numeric();
@@ -1000,6 +1028,9 @@
     require_results(2, 7);
     check_loop_status();
     check_ray_flags("numeric at the end");
+    require_first_view("numeric", 0, NUM_PIXELS);
+    require_first_view("numeric", 1, NUM_PIXELS);
+    require_first_view("numeric", 2, 8);
   endtask
 
   task automatic end_stall(input real start, input real micro);
@@ -1068,6 +1099,8 @@
     read_expect(LOCK_LOSS, 32'd1, 32'hFFFF, "LOCK_LOSS at the end");
     check_loop_status();
     check_ray_flags("frames at the end");
+    require_first_view("frames", 0, NUM_PIXELS);
+    require_first_view("frames", 1, 2);
   endtask
 
   // An access that the reset may or may not have reached: either it was served,
@@ -1252,6 +1285,8 @@
     // CORE RESET
     // In mid-view with a beat waiting at the stream port and a calibration read waiting for the core
     check_ray_flags("before the core reset in mid-view");
+    require_first_view("before the core reset in mid-view", 0, NUM_PIXELS);
+    require_first_view("before the core reset in mid-view", 1, 13);
     if (flags_tally() == 32'h0)
       fail("RAY_FLAGS is 0 before the core reset in mid-view");
     tready_mode = 2;
@@ -1319,6 +1354,7 @@
     // the engine, so no beat may follow.
     while (!stream_passed(0, 4))
       core_point();
+    require_first_view("after the core reset in mid-view", 0, 5);
     if (flags_tally() == 32'h0)
       fail("RAY_FLAGS is 0 before the short core reset");
     wait_core_cycles(38);
@@ -1332,6 +1368,22 @@
     end
     check_after_core_reset("short core reset in mid-view");
     check_ray_flags("resets at the end");
+
+    // FIRST VIEW AGAIN
+    // The short reset came while the first view's flag was still set. The
+    // view after it must be flagged on every ray, its last pair included, and
+    // the view after that on none.
+    clear_results();
+    link_up(16'h0011);
+    send_frame(0);
+    send_frame(1);
+    write_basis();
+    write_ok(CTRL, 32'd1, "CTRL.run after the short core reset");
+    wait_ray(1, 3, 250.0);
+    require_results(1, 3);
+    require_first_view("after the short core reset", 0, NUM_PIXELS);
+    require_first_view("after the short core reset", 1, 4);
+    check_loop_status();
   endtask
 
   task automatic run_axi();
@@ -1500,6 +1552,8 @@
     require_results(1, 3);
     check_loop_status();
     check_ray_flags("axi at the end");
+    require_first_view("axi", 0, NUM_PIXELS);
+    require_first_view("axi", 1, 4);
   endtask
 
   // With scan_mode at 1 the AXI and receiver domains run on core_clk and every
