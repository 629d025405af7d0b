--- a/tb/harissa_bde_tb.sv
+++ b/tb/harissa_bde_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [17:0] FRAMES_SHORT = 18'h0001C;
   localparam logic [17:0] FRAMES_LONG = 18'h00020;
   localparam logic [17:0] LOCK_LOSS = 18'h00024;
+  localparam logic [17:0] RAY_FLAGS = 18'h00028;
   localparam logic [17:0] PHY_CTRL = 18'h00040;
   localparam logic [17:0] PHY_CFG = 18'h00044;
   localparam logic [17:0] PHY_STATUS = 18'h00048;
@@ -118,6 +119,7 @@
   logic [31:0] cal_mem [0:64*MAX_CHECKED-1];
   logic [15:0] frame_mem [0:MAX_VIEWS*FRAME_WORDS-1];
   logic [127:0] expect_mem [0:MAX_VIEWS*MAX_CHECKED-1];
+  logic [31:0] flags_mem [0:MAX_VIEWS];      // leading checked pixels, then RAY_FLAGS after them in each view
   bit          expect_seen [0:MAX_VIEWS*MAX_CHECKED-1];
   int          case_views;
   int          case_pixels;
@@ -135,8 +137,13 @@
   bit          beat_half;
   logic [63:0] first_beat;
   longint      ray_cycle [0:MAX_VIEWS*NUM_PIXELS-1];
-  int          tready_mode;         // 0 always ready, 1 random, 2 stalled, 3 random with long stalls
+  int          tready_mode;         // 0 always ready, 1 random, 2 stalled, 3 random with long stalls, 4 counted beats, 5 one cycle
   int          stall_left;
+  int          beats_left;          // mode 4: beats still to pass
+  longint      pulse_cycle;         // mode 5: the one cycle with tready high
+  int          flags_failed;        // RAY_FLAGS as the beats 0 that left give it
+  int          flags_saturated;
+  int          flags_unknown;       // beats 0 with an unknown flag since the last clear
   bit          last_tvalid;
   bit          last_tready;
   logic [63:0] last_tdata;
@@ -249,7 +256,7 @@
   // CASE LOADING
   task automatic load_case(input string name);
     string prefix;
-    prefix = {"tests/cases/", name};
+    prefix = {"build/eco/ray_flags/copy/tests/cases/", name};
     case_name = name;
     $readmemh({prefix, ".info.hex"}, case_info);
     $readmemh({prefix, ".basis.hex"}, basis_mem);
@@ -260,6 +267,7 @@
     $readmemh({prefix, ".cal.hex"}, cal_mem, 0, 64 * case_pixels - 1);
     $readmemh({prefix, ".frames.hex"}, frame_mem, 0, case_views * FRAME_WORDS - 1);
     $readmemh({prefix, ".expect.hex"}, expect_mem, 0, case_views * case_pixels - 1);
+    $readmemh({prefix, ".flags.hex"}, flags_mem, 0, case_views);
     for (int p = 0; p < NUM_PIXELS; p++)
       pixel_slot[p] = -1;
     for (int i = 0; i < case_pixels; i++)
@@ -310,6 +318,29 @@
     end
   endtask
 
+  // RAY FLAGS
+  // The bench counts the flags of every beat 0 that leaves, as the register
+  // must. Each counted flag is itself held to the model by check_ray where
+  // the model knows it.
+  function automatic void clear_flags_tally();
+    flags_failed = 0;
+    flags_saturated = 0;
+    flags_unknown = 0;
+  endfunction
+
+  function automatic void count_flags(input logic [63:0] beat0);
+    if ($isunknown({beat0[62], beat0[60]}))
+      flags_unknown++;
+    if (beat0[60] === 1'b1 && flags_failed < 65535)
+      flags_failed++;
+    if (beat0[62] === 1'b1 && flags_saturated < 65535)
+      flags_saturated++;
+  endfunction
+
+  function automatic logic [31:0] flags_tally();
+    return {16'(flags_saturated), 16'(flags_failed)};
+  endfunction
+
   task automatic restart_stream();
     stream_view = 0;
     stream_pixel = 0;
@@ -329,6 +360,9 @@
     last_tdata = 64'h0;
     last_tlast = 1'b0;
     first_beat = 64'h0;
+    beats_left = 0;
+    pulse_cycle = -1;
+    clear_flags_tally();
     restart_stream();
     forever begin
       bit ready;
@@ -338,6 +372,7 @@
         if (m_axis_res_tvalid !== 1'b0)
           fail("m_axis_res_tvalid is not low while core_rst_n is low");
         restart_stream();
+        clear_flags_tally();
         last_tvalid = 1'b0;
       end
       else if (checks_on) begin
@@ -355,6 +390,8 @@
         0: ready = 1'b1;
         1: ready = $urandom_range(1, 0) == 1;
         2: ready = 1'b0;
+        4: ready = beats_left > 0;
+        5: ready = core_cycle == pulse_cycle;
         default: begin
           if (stall_left > 0) begin
             stall_left--;
@@ -368,11 +405,14 @@
         end
       endcase
       m_axis_res_tready = ready;
+      if (m_axis_res_tvalid === 1'b1 && ready && beats_left > 0)
+        beats_left--;
       if (checks_on && core_rst_n === 1'b1 && m_axis_res_tvalid === 1'b1 && ready) begin
         if (!beat_half) begin
           if (m_axis_res_tlast !== 1'b0)
             fail($sformatf("view %0d pixel %0d: tlast on the first beat", stream_view, stream_pixel));
           first_beat = m_axis_res_tdata;
+          count_flags(m_axis_res_tdata);
           beat_half = 1'b1;
         end
         else begin
@@ -652,6 +692,133 @@
     end
   endtask
 
+  // RAY FLAGS CHECKS
+  // tready is held low for two cycles before the register is read or cleared,
+  // so no beat 0 leaves while the access is in progress and the count is exact.
+  task automatic stall_stream(output int mode);
+    mode = tready_mode;
+    tready_mode = 2;
+    wait_core_cycles(2);
+  endtask
+
+  task automatic check_ray_flags(input string what);
+    int mode;
+    stall_stream(mode);
+    if (flags_unknown > 0)
+      fail($sformatf("%s: RAY_FLAGS cannot be predicted, %0d beats 0 left with an unknown flag", what, flags_unknown));
+    read_expect(RAY_FLAGS, flags_tally(), 32'hFFFF_FFFF, {what, ": RAY_FLAGS"});
+    $display("%s: RAY_FLAGS failed %0d saturated %0d", what, flags_failed, flags_saturated);
+    tready_mode = mode;
+  endtask
+
+  task automatic clear_ray_flags(input string what, input logic [31:0] data = 32'hFFFF_FFFF,
+                                 input logic [3:0] strobe = 4'hF);
+    int mode;
+    stall_stream(mode);
+    write_expect(RAY_FLAGS, data, OKAY, {what, ": RAY_FLAGS clear"}, strobe);
+    clear_flags_tally();
+    read_expect(RAY_FLAGS, 32'h0, 32'hFFFF_FFFF, {what, ": RAY_FLAGS after the clear"});
+    tready_mode = mode;
+  endtask
+
+  // The first rays of view 0, where all are checked pixels, against the
+  // model's RAY_FLAGS for them alone. Called before the engine starts.
+  task automatic check_first_rays();
+    int leading;
+    leading = flags_mem[0];
+    tready_mode = 4;
+    beats_left = 2 * leading;
+    wait_ray(0, leading - 1, 100.0);
+    wait_core_cycles(4);
+    check_equal("beats after the first rays", stream_passed(0, leading), 1'b0);
+    check_equal("RAY_FLAGS tally of the first rays", flags_tally(), flags_mem[1]);
+    read_expect(RAY_FLAGS, flags_mem[1], 32'hFFFF_FFFF, $sformatf("RAY_FLAGS after the first %0d rays", leading));
+    tready_mode = 0;
+  endtask
+
+  // A CLEAR THAT MEETS A COUNT
+  // A ray's beat 0 waits at the port. A write to RAY_FLAGS starts at a fixed
+  // phase of both clocks, and tready is high in the single core cycle "offset"
+  // after its start. The count made before the clear and the count that
+  // meets the clear both read 0 afterwards, and a later one reads the ray's
+  // flags, so over the offsets the value read must step once from 0 to the
+  // flags and never show the count from before the write. The step falls
+  // where the clear takes effect; a second sweep must find it at the same
+  // offset.
+  task automatic wait_beat0_at_port(input real timeout_us);
+    real limit;
+    limit = $realtime + timeout_us * 1000.0;
+    tready_mode = 2;
+    forever begin
+      core_point();
+      #(core_period_ns * 0.05);
+      if (m_axis_res_tvalid === 1'b1 && !beat_half)
+        return;
+      if (m_axis_res_tvalid === 1'b1 && beat_half) begin
+        pulse_cycle = core_cycle + 1;
+        tready_mode = 5;
+        wait_core_cycles(2);
+        tready_mode = 2;
+      end
+      if ($realtime > limit) begin
+        fail("no beat 0 at the stream port for the clear that meets a count");
+        finish_bench();
+      end
+    end
+  endtask
+
+  task automatic clear_meets_count(input int first, input int last, output int step);
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [31:0] ray;
+    bit counted [$];
+    step = -1;
+    for (int offset = first; offset <= last; offset++) begin
+      wait_beat0_at_port(20.0);
+      if (flags_tally() == 32'h0) begin
+        tready_mode = 4;
+        beats_left = 2;
+        while (beats_left > 0)
+          core_point();
+        wait_beat0_at_port(20.0);
+      end
+      if (!frame_saturated(view_frame[stream_view], stream_pixel))
+        fail($sformatf("clear that meets a count: view %0d pixel %0d is not a saturated ray", stream_view, stream_pixel));
+      if (flags_tally() == 32'h0)
+        fail("clear that meets a count: RAY_FLAGS is 0 before the write");
+      axi_drive_point();
+      #(core_period_ns * 0.05);
+      pulse_cycle = core_cycle + offset;
+      tready_mode = 5;
+      axi_write(RAY_FLAGS, $urandom, 4'($urandom), response, 0, 0, 1'b1);
+      check_equal($sformatf("RAY_FLAGS clear at offset %0d: response", offset), response, OKAY);
+      while (core_cycle <= pulse_cycle + 1)
+        core_point();
+      tready_mode = 2;
+      check_equal($sformatf("RAY_FLAGS clear at offset %0d: the beat 0 left", offset), beat_half, 1'b1);
+      ray = {15'd0, first_beat[62], 15'd0, first_beat[60]};
+      read_value(RAY_FLAGS, data, "RAY_FLAGS after a clear that meets a count");
+      if (data === 32'h0)
+        counted.push_back(1'b0);
+      else if (data === ray)
+        counted.push_back(1'b1);
+      else
+        fail($sformatf("RAY_FLAGS clear at offset %0d: expected 0 or the ray's flags %h, seen %h (before the write %h)",
+                       offset, ray, data, flags_tally()));
+      flags_failed = data[15:0];
+      flags_saturated = data[31:16];
+    end
+    for (int i = 0; i < counted.size(); i++)
+      if (counted[i] && step < 0)
+        step = first + i;
+      else if (!counted[i] && step >= 0)
+        fail($sformatf("RAY_FLAGS clear: the ray at offset %0d was lost after one at offset %0d was counted", first + i, step));
+    if (step <= first || counted.size() != last - first + 1)
+      fail($sformatf("RAY_FLAGS clear: no single step from lost to counted over offsets %0d to %0d", first, last));
+    else
+      $display("RAY_FLAGS clear: a beat 0 at offset %0d or earlier is not counted, one at %0d is", step - 1, step);
+  endtask
+
   // SET-UP
   task automatic reset_all();
     checks_on = 1'b0;
@@ -662,6 +829,7 @@
     core_rst_n = 1'b1;
     axi_rst_n = 1'b1;
     restart_stream();
+    clear_flags_tally();
     checks_on = 1'b1;
   endtask
 
@@ -758,6 +926,8 @@
     wait_ray(0, 400, 120.0);
     print_ray_interval(0, 16, 400);
     tready_mode = 3;
+    wait_us(3.0);
+    clear_ray_flags("workload in mid-traffic", $urandom, 4'($urandom));
     while (!stream_passed(1, 3)) begin
       read_value(STATUS, data, "STATUS during the workload");
       check_equal("STATUS.late_update during the workload", data[STATUS_LATE], 1'b0);
@@ -773,6 +943,7 @@
     read_expect(VIEW_COUNT, 32'd1, 32'hFFFF, "VIEW_COUNT after the first view");
     check_loop_status();
     require_results(1, 3);
+    check_ray_flags("workload at the end");
   endtask
 
   task automatic run_two_basis();
@@ -798,9 +969,12 @@
     require_results(1, 3);
     read_expect(VIEW_COUNT, 32'd1, 32'hFFFF, "VIEW_COUNT");
     check_loop_status();
+    check_ray_flags("two-basis run at the end");
   endtask
 
   task automatic run_numeric();
+    int step;
+    int second_step;
     load_case("numeric");
     watchdog_ns = 400.0e3;
     start_case(16'h0000);
@@ -809,12 +983,23 @@
     write_basis();
     write_calibration();
     write_ok(CTRL, 32'd1, "CTRL.run");
+    check_equal("no ray before the first-rays check", stream_passed(0, 0), 1'b0);
+    check_first_rays();
+
+    // Pixels 96 to 159 carry a saturated count in every view
+    wait_ray(0, 95, 60.0);
+    clear_meets_count(1, 12, step);
+    clear_meets_count(step - 3, step + 2, second_step);
+    check_equal("RAY_FLAGS clear: offset of the step in the second sweep", second_step, step);
+    tready_mode = 0;
+    check_ray_flags("numeric after the clears that meet a count");
 
     wait_ray(0, NUM_PIXELS - 1, 200.0);
     send_frame(2);
     wait_ray(2, 7, 250.0);
     require_results(2, 7);
     check_loop_status();
+    check_ray_flags("numeric at the end");
   endtask
 
   task automatic end_stall(input real start, input real micro);
@@ -882,6 +1067,7 @@
     read_expect(FRAMES_LONG, 32'd1, 32'hFFFF, "FRAMES_LONG at the end");
     read_expect(LOCK_LOSS, 32'd1, 32'hFFFF, "LOCK_LOSS at the end");
     check_loop_status();
+    check_ray_flags("frames at the end");
   endtask
 
   // An access that the reset may or may not have reached: either it was served,
@@ -946,6 +1132,8 @@
     read_expect(FRAMES_SHORT, 32'h0, 32'hFFFF, {what, ": FRAMES_SHORT"});
     read_expect(FRAMES_LONG, 32'h0, 32'hFFFF, {what, ": FRAMES_LONG"});
     read_expect(LOCK_LOSS, 32'h0, 32'hFFFF, {what, ": LOCK_LOSS"});
+    read_expect(RAY_FLAGS, 32'h0, 32'hFFFF_FFFF, {what, ": RAY_FLAGS"});
+    check_equal({what, ": RAY_FLAGS tally"}, flags_tally(), 32'h0);
     wait_status(STATUS_SWEEP_DONE, 1'b1, 10.0, {what, ": sweep"});
     read_expect(STATUS, 32'h06, 32'hFF, {what, ": STATUS idle, swept, link down, no buffer waiting"});
     check_equal({what, ": PHY link_rst_n"}, phy_feed_pkg::link_rst_n_pin, 1'b0);
@@ -953,6 +1141,7 @@
   endtask
 
   task automatic run_resets();
+    int rays_before;
     logic [31:0] data;
     logic [1:0] response;
     logic [31:0] late_data;
@@ -1036,10 +1225,35 @@
     wait_ray(1, 12, 200.0);
     require_results(1, 3);
     clear_results();
+
+    // AXI RESET IN MID-TRAFFIC
+    // Rays keep leaving and being counted while the AXI side is in reset; the
+    // first access after it reads the count, with the stream stalled.
+    check_ray_flags("before the AXI reset in mid-traffic");
+    if (flags_tally() == 32'h0)
+      fail("RAY_FLAGS is 0 before the AXI reset in mid-traffic");
+    tready_mode = 1;
+    rays_before = rays_seen;
+    #(core_period_ns * 0.3);
+    assert_axi_reset();
+    wait_core_cycles(600);
+    tready_mode = 2;
+    wait_core_cycles(2);
+    if (rays_seen == rays_before)
+      fail("no ray left during the AXI reset in mid-traffic");
+    axi_drive_point();
+    axi_rst_n = 1'b1;
+    axi_read(RAY_FLAGS, data, response, 1'b1);
+    check_equal("RAY_FLAGS read in the first cycle after the AXI reset: response", response, OKAY);
+    check_equal("RAY_FLAGS read in the first cycle after the AXI reset", data, flags_tally());
+    tready_mode = 0;
     read_expect(FRAMES_SHORT, 32'd2, 32'hFFFF, "FRAMES_SHORT after the frame that ends the open short one");
 
     // CORE RESET
     // In mid-view with a beat waiting at the stream port and a calibration read waiting for the core
+    check_ray_flags("before the core reset in mid-view");
+    if (flags_tally() == 32'h0)
+      fail("RAY_FLAGS is 0 before the core reset in mid-view");
     tready_mode = 2;
     wait_core_cycles(400);
     fork
@@ -1068,12 +1282,18 @@
     write_ok(CTRL, 32'd1, "CTRL.run, one access");
     axi_drive_point();
     core_reset_pulse();
+    axi_read(RAY_FLAGS, data, response, 1'b1);
+    check_served_or_refused("RAY_FLAGS read in the first cycle after the core reset", response, data, 32'h0);
     wait_core_cycles(40);
     read_expect(CTRL, 32'h0, 32'h1, "CTRL after a core reset that followed one access");
     write_ok(CTRL, 32'd1, "CTRL.run, first of two accesses");
     write_ok(CTRL, 32'd1, "CTRL.run, second of two accesses");
     axi_drive_point();
     core_reset_pulse();
+    axi_write(RAY_FLAGS, 32'hFFFF_FFFF, 4'hF, response, 0, 0, 1'b1);
+    if (response !== OKAY && response !== SLVERR)
+      fail($sformatf("RAY_FLAGS write in the first cycle after the core reset: expected OKAY or SLVERR, seen %s",
+                     response_name(response)));
     wait_core_cycles(40);
     read_expect(CTRL, 32'h0, 32'h1, "CTRL after a core reset that followed two accesses");
     check_after_core_reset("core reset after two accesses");
@@ -1099,6 +1319,8 @@
     // the engine, so no beat may follow.
     while (!stream_passed(0, 4))
       core_point();
+    if (flags_tally() == 32'h0)
+      fail("RAY_FLAGS is 0 before the short core reset");
     wait_core_cycles(38);
     assert_core_reset();
     wait_core_cycles(3);
@@ -1109,6 +1331,7 @@
         fail("m_axis_res_tvalid after a short core reset in mid-view");
     end
     check_after_core_reset("short core reset in mid-view");
+    check_ray_flags("resets at the end");
   endtask
 
   task automatic run_axi();
@@ -1129,6 +1352,7 @@
     read_expect(FRAMES_SHORT, 32'h0, 32'hFFFF, "FRAMES_SHORT reset value");
     read_expect(FRAMES_LONG, 32'h0, 32'hFFFF, "FRAMES_LONG reset value");
     read_expect(LOCK_LOSS, 32'h0, 32'hFFFF, "LOCK_LOSS reset value");
+    read_expect(RAY_FLAGS, 32'h0, 32'hFFFF_FFFF, "RAY_FLAGS reset value");
     read_expect(PHY_CTRL, 32'h0, 32'h1, "PHY_CTRL reset value");
     read_expect(PHY_CFG, 32'h0, 32'hFFFF, "PHY_CFG reset value");
     read_expect(PHY_STATUS, 32'h09, 32'h1F, "PHY_STATUS with the link in reset");
@@ -1146,6 +1370,11 @@
         write_expect(address, 32'hFFFF_FFFF, DECERR, "write to an unmapped address");
     end
 
+    // RAY_FLAGS takes a write with any strobes
+    write_expect(RAY_FLAGS, 32'h0001_0001, OKAY, "RAY_FLAGS write with no strobe", 4'h0);
+    write_expect(RAY_FLAGS | 18'h1, 32'h0, OKAY, "RAY_FLAGS write at a byte address with low bits set", 4'h8);
+    read_expect(RAY_FLAGS | 18'h2, 32'h0, 32'hFFFF_FFFF, "RAY_FLAGS after writes");
+
     // Low address bits are ignored, and wstrb on registers
     read_expect(ID | 18'h3, ID_VALUE, 32'hFFFF_FFFF, "ID at a byte address with low bits set");
     write_expect(PHY_CFG | 18'h2, 32'h0000_BEEF, OKAY, "PHY_CFG with low address bits and one strobe", 4'h1);
@@ -1270,6 +1499,7 @@
     read_expect(STATUS, 32'h41, 32'hC3, "STATUS busy with one full buffer waiting");
     require_results(1, 3);
     check_loop_status();
+    check_ray_flags("axi at the end");
   endtask
 
   // With scan_mode at 1 the AXI and receiver domains run on core_clk and every
@@ -1333,7 +1563,7 @@
 
   function automatic logic [17:0] unmapped_address(input int index);
     case (index)
-      0: return 18'h00028;
+      0: return 18'h00030;
       1: return 18'h0002C;
       2: return 18'h0003C;
       3: return 18'h0004C;
