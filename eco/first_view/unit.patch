--- a/tests/unit/seq/tb_seq.sv
+++ b/tests/unit/seq/tb_seq.sv
@@ -660,7 +660,7 @@
           for (int b = 0; b < 4; b++) begin
             counts[b] = count_value(upd_view[k], p, b);
           end
-          beat0 = {1'b0, (counts[0] == 16'hFFFF) | (counts[1] == 16'hFFFF) | (counts[2] == 16'hFFFF) | (counts[3] == 16'hFFFF),
+          beat0 = {upd_view[k] == 0, (counts[0] == 16'hFFFF) | (counts[1] == 16'hFFFF) | (counts[2] == 16'hFFFF) | (counts[3] == 16'hFFFF),
                    two_basis, sticky, coef};
           beat1[15:0] = sticky ? 16'hFFFF : variance[15:0];
           beat1[31:16] = sticky ? 16'hFFFF : variance[31:16];
--- a/tests/unit/seq/check_beats.py
+++ b/tests/unit/seq/check_beats.py
@@ -40,7 +40,7 @@
         ray = {"coef": coef, "var": var, "failed": failed, "two_basis": two_basis,
                "saturated": any(c == 0xFFFF for c in counts),
                "next_start": [0, 0, 0] if failed else coef}
-        beat0, beat1 = bde.result_beats(ray, pixel, view)
+        beat0, beat1 = bde.result_beats(ray, pixel, view, bde.first_view(view))
         seen = (int(beat_words[0]), int(beat_words[1]), int(beat_words[2], 16), int(beat_words[3], 16))
         if seen != (pixel, view % 128, beat0, beat1):
             print("pixel %d view %d: beats %x %x, model %x %x" % (pixel, view, seen[2], seen[3], beat0, beat1))
--- /dev/null
+++ b/tests/unit/first_view/run.sh
@@ -0,0 +1,108 @@
+#!/bin/sh
+# Builds and runs the first-view bench of the sequencer in Verilator and in the
+# four-state simulator, whose command (taking sources, --top, --seed and
+# plusargs) comes in SIMULATOR from tools/.
+set -e
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+out=${OUT:-$root/build/unit}
+here=$root/tests/unit/first_view
+mkdir -p "$out"
+status=0
+
+# With the argument "faults", each patch in ECO_PATCHES/faults is applied to a
+# copy of the change's RTL patch, which then patches the release's sequencer
+# from RELEASE_RTL, and the bench must fail on each in both simulators. So
+# must it on index_zero, planted here in the copy's sequencer: the flag taken
+# from the ray's 7-bit view index, which only the run past the index's wrap
+# can tell from the register.
+check_fault() {
+  RTL="$dir/rtl" OUT="$dir" sh "$0" > "$dir/result.txt" 2>&1 || true
+  for sim in verilator simulator; do
+    if grep -q "^FAIL $sim" "$dir/result.txt" && grep -q "first_view" "$dir/tb_first_view.$sim.log"; then
+      echo "PASS $sim fails on the planted fault $name"
+    else
+      echo "FAIL $sim passes with the planted fault $name"
+      status=1
+    fi
+  done
+}
+
+if [ "$1" = faults ]; then
+  if [ -z "$ECO_PATCHES" ] || [ -z "$RELEASE_RTL" ] || ! ls "$ECO_PATCHES"/faults/*.patch > /dev/null 2>&1; then
+    echo "FAIL faults: ECO_PATCHES must name the change's patches, with faults/*.patch, and RELEASE_RTL the release's RTL"
+    exit 1
+  fi
+  for fault in "$ECO_PATCHES"/faults/*.patch; do
+    name=$(basename "$fault" .patch)
+    dir=$out/faults/$name
+    rm -rf "$dir"
+    mkdir -p "$dir/eco/first_view" "$dir/rtl"
+    cp "$ECO_PATCHES/rtl.patch" "$dir/eco/first_view/"
+    cp "$RELEASE_RTL/bde_seq.sv" "$dir/rtl/"
+    if ! patch -s -p1 -d "$dir" < "$fault" > "$dir/patch.log" 2>&1; then
+      echo "FAIL fault $name: it does not apply to the change's RTL patch"
+      status=1
+      continue
+    fi
+    if [ -f "$dir/eco/first_view/rtl.patch" ]; then
+      patch -s -p1 -d "$dir" < "$dir/eco/first_view/rtl.patch" >> "$dir/patch.log" 2>&1 || {
+        echo "FAIL fault $name: the planted RTL patch does not apply"
+        status=1
+        continue
+      }
+    fi
+    if cmp -s "$root/rtl/bde_seq.sv" "$dir/rtl/bde_seq.sv"; then
+      echo "FAIL fault $name: the sequencer is unchanged"
+      status=1
+      continue
+    fi
+    check_fault
+  done
+
+  name=index_zero
+  dir=$out/faults/$name
+  rm -rf "$dir"
+  mkdir -p "$dir/rtl"
+  sed 's/out_data <= {first_view, saturated/out_data <= {view[update_ray] == 7'"'"'d0, saturated/' \
+    "$root/rtl/bde_seq.sv" > "$dir/rtl/bde_seq.sv"
+  if cmp -s "$root/rtl/bde_seq.sv" "$dir/rtl/bde_seq.sv"; then
+    echo "FAIL fault $name: the edit changed nothing"
+    status=1
+  else
+    check_fault
+  fi
+  exit $status
+fi
+
+rtl=${RTL:-$root/rtl}
+files="$here/tb_first_view.sv $rtl/bde_seq.sv"
+bench=tb_first_view
+
+rm -rf "$out/$bench.obj"
+log=$out/$bench.verilator.log
+if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
+     --build-jobs 2 --top-module "$bench" -Mdir "$out/$bench.obj" -o "$bench" $files > "$out/$bench.verilator.build.log" 2>&1 \
+   && "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$log" 2>&1 \
+   && tail -n 5 "$log" | grep -q "BENCH PASS" \
+   && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
+  echo "PASS verilator $bench: $(grep 'BENCH PASS' "$log")"
+else
+  echo "FAIL verilator $bench (see $log)"
+  status=1
+fi
+
+log=$out/$bench.simulator.log
+if [ -z "$SIMULATOR" ]; then
+  echo "no simulator command in SIMULATOR" > "$log"
+  echo "FAIL simulator $bench: SIMULATOR is not set"
+  status=1
+elif $SIMULATOR $files --top "$bench" --seed 3 "$@" > "$log" 2>&1 \
+   && grep -q "BENCH PASS" "$log" \
+   && ! grep -q -E "BENCH FAIL|Assertion failed" "$log"; then
+  echo "PASS simulator $bench: $(grep 'BENCH PASS' "$log")"
+else
+  echo "FAIL simulator $bench (see $log)"
+  status=1
+fi
+
+exit $status
--- /dev/null
+++ b/tests/unit/first_view/tb_first_view.sv
@@ -0,0 +1,343 @@
+// Unit bench of the first-view flag in bde_seq: views back to back, core resets in mid-view and at view_done.
+module tb_first_view;
+  timeunit 1ps;
+  timeprecision 1ps;
+
+  localparam int P = 8;
+  localparam int PIXELS = 512;
+  localparam int LOOP_LATENCY = 51;              // last issue of a pass to upd_valid, as the loop datapath gives it
+  localparam int SWEEP_CYCLES = 300;             // previous-result sweep after a core reset
+  localparam int MAX_VIEWS = 130;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  always #556 clk = ~clk;
+
+  // DUT PORTS
+  logic         run = 1'b0;
+  logic         two_basis = 1'b0;
+  logic         busy;
+  logic         idle;
+  logic [7:0]   loop_max;
+  logic         late_update;
+  logic         loop_clear = 1'b0;
+  logic         view_start;
+  logic         view_done;
+  logic         cal_req = 1'b0;
+  logic         cal_write = 1'b0;
+  logic [14:0]  cal_addr = 15'd0;
+  logic [31:0]  cal_wdata = 32'd0;
+  logic [3:0]   cal_wstrb = 4'd0;
+  logic         cal_done;
+  logic [31:0]  cal_rdata;
+  logic         count_ready = 1'b0;
+  logic         count_take;
+  logic         count_rd_en;
+  logic [7:0]   count_rd_word;
+  logic [127:0] count_rd_data = {32'hFFFF_0400, 32'h0B00_1234, 32'h0C00_0A00, 32'h0300_2000};
+  logic         count_release;
+  logic         prev_ready = 1'b0;
+  logic         prev_rd_en;
+  logic [7:0]   prev_rd_word;
+  logic [127:0] prev_rd_data = 128'd0;
+  logic         prev_wr_en;
+  logic         prev_wr_half;
+  logic [7:0]   prev_wr_word;
+  logic [59:0]  prev_wr_data;
+  logic         out_space = 1'b1;
+  logic         out_reserve;
+  logic         out_valid;
+  logic [63:0]  out_data;
+  logic         out_last;
+  logic         issue_valid;
+  logic         issue_ray;
+  logic [4:0]   issue_energy;
+  logic         issue_first;
+  logic         issue_last;
+  logic [59:0]  issue_coef;
+  logic [63:0]  resp_word;
+  logic         pass_done = 1'b0;
+  logic         pass_ray = 1'b0;
+  logic [127:0] ray_counts;
+  logic [119:0] ray_coef;
+  logic         upd_valid = 1'b0;
+  logic         upd_ray = 1'b0;
+  logic [59:0]  upd_coef = 60'd0;
+  logic         upd_failed = 1'b0;
+  logic [47:0]  upd_var = 48'd0;
+  logic [3:0]   bank_read;
+  logic [1:0]   bank_read_macro;
+  logic [7:0]   bank_read_word;
+  logic [3:0]   bank_select;
+  logic [1:0]   bank_select_energy;
+  logic [255:0] bank_energy_word = 256'd0;
+  logic [3:0]   bank_cal_read;
+  logic [3:0]   bank_cal_write;
+  logic [3:0]   bank_cal_select;
+  logic [1:0]   bank_cal_macro;
+  logic [7:0]   bank_cal_word;
+  logic [2:0]   bank_cal_index;
+  logic [31:0]  bank_cal_wdata;
+  logic [3:0]   bank_cal_wstrb;
+
+  bde_seq #(.PRODUCTS_PER_CYCLE(P)) u_seq (.*);
+
+  // BENCH STATE
+  int     errors = 0;
+  longint cycle = 0;
+  int     frames_waiting = 0;
+  int     feed_left = 0;                         // frames still to come, two buffers at most
+  int     sweep_left = 0;
+  int     pop_percent = 100;
+  int     stall_left = 0;
+  int     committed = 0;
+  int     held = 0;
+  bit     update_due [512];
+  bit     update_ray_due [512];
+  int     rays = 0;                              // rays since the core reset
+  bit     beat_half = 1'b0;
+  int     view_rays [MAX_VIEWS];
+  int     view_flagged [MAX_VIEWS];
+  longint last_beat1_cycle = -1;
+  longint done_cycle = -1;
+  int     ended = 0;                             // views ended since the core reset
+  int     done_after_beat_min = 1 << 30;
+  int     done_after_beat_max = 0;
+  int     next_beat0_min = 1 << 30;
+  int     views_done = 0;
+  int     resets_at_done = 0;                    // reset edges that met view_done
+
+  task automatic fail(input string message);
+    errors++;
+    $display("ERROR at cycle %0d: %s", cycle, message);
+  endtask
+
+  function automatic void restart_count();
+    rays = 0;
+    beat_half = 1'b0;
+    last_beat1_cycle = -1;
+    done_cycle = -1;
+    ended = 0;
+    for (int v = 0; v < MAX_VIEWS; v++) begin
+      view_rays[v] = 0;
+      view_flagged[v] = 0;
+    end
+  endfunction
+
+  // COUNT BUFFERS, SWEEP AND RESULT BUFFER
+  // The bench's frames wait in the count buffers; a core reset empties them.
+  always @(posedge clk) begin
+    cycle++;
+    if (!rst_n) begin
+      count_ready <= 1'b0;
+      prev_ready <= 1'b0;
+      frames_waiting = 0;
+      sweep_left = SWEEP_CYCLES;
+      committed = 0;
+      held = 0;
+      out_space <= 1'b1;
+    end else begin
+      if (count_take) begin
+        if (frames_waiting == 0) fail("count_take with no frame waiting");
+        frames_waiting--;
+      end
+      if (feed_left > 0 && frames_waiting < 2) begin
+        frames_waiting++;
+        feed_left--;
+      end
+      count_ready <= frames_waiting > 0;
+      if (sweep_left > 0) sweep_left--;
+      prev_ready <= sweep_left == 0;
+
+      if (stall_left > 0) begin
+        stall_left--;
+      end else if (held > 0 && $urandom_range(99, 0) < pop_percent) begin
+        held--;
+        committed--;
+      end
+      if (out_reserve) begin
+        if (committed > 4) fail("out_reserve without space");
+        committed += 4;
+      end
+      if (out_valid) begin
+        if (held >= committed) fail("result beat without a reservation");
+        held++;
+      end
+      out_space <= committed <= 4;
+    end
+  end
+
+  // LOOP DATAPATH
+  // Each pass's update comes LOOP_LATENCY cycles after its last sample issues.
+  always @(posedge clk) begin
+    int k;
+    k = int'(cycle % 512);
+    if (!rst_n) begin
+      for (int i = 0; i < 512; i++)
+        update_due[i] = 1'b0;
+      upd_valid <= 1'b0;
+    end else begin
+      if (issue_valid && issue_last) begin
+        update_due[(k + LOOP_LATENCY - 1) % 512] = 1'b1;
+        update_ray_due[(k + LOOP_LATENCY - 1) % 512] = issue_ray;
+      end
+      upd_valid <= update_due[k];
+      upd_ray <= update_ray_due[k];
+      upd_coef <= {$urandom, $urandom};
+      upd_var <= {$urandom, $urandom};
+      update_due[k] = 1'b0;
+    end
+  end
+
+  // RESULT CHECKS
+  // A ray's view is its place since the core reset, 512 rays a view, and
+  // only the first view's rays carry first_view. Beat 1 keeps the view index
+  // in its bits 63:57.
+  always @(posedge clk) begin
+    int view;
+    if (!rst_n) begin
+      if (view_done === 1'b1) resets_at_done++;
+      restart_count();
+    end else begin
+      view = rays / PIXELS;
+      if (view_done) begin
+        if (last_beat1_cycle < 0 || rays != PIXELS * (ended + 1)) begin
+          fail($sformatf("view_done after %0d rays, %0d views ended before it", rays, ended));
+        end else begin
+          done_after_beat_min = int'(cycle - last_beat1_cycle) < done_after_beat_min ? int'(cycle - last_beat1_cycle) : done_after_beat_min;
+          done_after_beat_max = int'(cycle - last_beat1_cycle) > done_after_beat_max ? int'(cycle - last_beat1_cycle) : done_after_beat_max;
+        end
+        done_cycle = cycle;
+        ended++;
+        views_done++;
+      end
+      if (out_valid) begin
+        if (out_last !== beat_half) fail($sformatf("ray %0d: out_last %b on beat %0d", rays, out_last, beat_half));
+        if (!beat_half) begin
+          if (view >= MAX_VIEWS) begin
+            fail($sformatf("ray %0d: first_view has no expected value this far after the core reset", rays));
+          end else begin
+            if (out_data[63] !== (view == 0))
+              fail($sformatf("view %0d pixel %0d: first_view %b, expected %b", view, rays % PIXELS, out_data[63], view == 0));
+            view_rays[view]++;
+            if (out_data[63] === 1'b1) view_flagged[view]++;
+          end
+          if (ended != view)
+            fail($sformatf("view %0d pixel %0d: beat 0 with %0d views ended since the core reset", view, rays % PIXELS, ended));
+          else if (rays % PIXELS == 0 && view > 0 && int'(cycle - done_cycle) < next_beat0_min)
+            next_beat0_min = int'(cycle - done_cycle);
+        end else begin
+          if (out_data[56:48] !== 9'(rays % PIXELS))
+            fail($sformatf("ray %0d: beat 1 pixel %0d", rays, out_data[56:48]));
+          if (out_data[63:57] !== 7'(view))
+            fail($sformatf("ray %0d: beat 1 bits 63:57 %h, expected view %0d; first_view must leave beat 1 alone", rays, out_data[63:57], view));
+          if (rays % PIXELS == PIXELS - 1)
+            last_beat1_cycle = cycle;
+          rays++;
+        end
+        beat_half = !beat_half;
+      end
+    end
+  end
+
+  // STEPS
+  task automatic core_reset(input int cycles);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (cycles) @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  task automatic wait_rays(input int count, input string what);
+    longint limit;
+    limit = cycle + longint'(count - rays + 8) * 260 + 20000;
+    while (rays < count) begin
+      @(posedge clk);
+      if (cycle > limit) begin
+        fail($sformatf("%s: %0d rays after the core reset, expected %0d", what, rays, count));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_view_done();
+    longint limit;
+    limit = cycle + 20000;
+    while (view_done !== 1'b1 && cycle < limit)
+      @(negedge clk);
+    if (view_done !== 1'b1)
+      fail("no view_done after the last ray of the view");
+  endtask
+
+  task automatic require_view(input string what, input int view, input int count);
+    $display("%s: view %0d after the core reset, %0d rays, %0d with first_view", what, view, view_rays[view], view_flagged[view]);
+    if (view_rays[view] < count)
+      fail($sformatf("%s: first_view checked on %0d rays of view %0d, expected at least %0d", what, view_rays[view], view, count));
+  endtask
+
+  initial begin
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    run = 1'b1;
+
+    // First and second view back to back, with the result port stalled
+    // while the first view's last pairs are in flight
+    frames_waiting = 2;
+    pop_percent = 70;
+    wait_rays(PIXELS - 6, "first view");
+    stall_left = 1500;
+    wait_rays(PIXELS + 300, "second view");
+    require_view("views back to back", 0, PIXELS);
+    require_view("views back to back", 1, 300);
+
+    // Core reset in the middle of the second view
+    core_reset(2);
+    frames_waiting = 1;
+    wait_rays(200, "first view after a reset in the second view");
+    require_view("after a reset in the second view", 0, 200);
+
+    // Core reset in the middle of the first view, then one at view_done
+    core_reset(2);
+    frames_waiting = 1;
+    wait_rays(PIXELS, "first view after a reset in the first view");
+    require_view("after a reset in the first view", 0, PIXELS);
+    resets_at_done = 0;
+    wait_view_done();
+    rst_n = 1'b0;
+    repeat (2) @(negedge clk);
+    rst_n = 1'b1;
+    if (resets_at_done != 1) fail($sformatf("%0d reset edges met view_done, expected 1", resets_at_done));
+
+    // After the reset that met view_done, the first view and the start of the next
+    pop_percent = 100;
+    frames_waiting = 2;
+    wait_rays(PIXELS + 4, "views after a reset at view_done");
+    require_view("after a reset at view_done", 0, PIXELS);
+    require_view("after a reset at view_done", 1, 4);
+
+    // Index wrap: view 128 after the reset carries view index 0 again
+    core_reset(2);
+    feed_left = 130;
+    wait_rays(129 * PIXELS + 4, "views across the index wrap");
+    require_view("across the index wrap", 0, PIXELS);
+    require_view("across the index wrap", 127, PIXELS);
+    require_view("across the index wrap", 128, PIXELS);
+    require_view("across the index wrap", 129, 4);
+
+    $display("FIGURE view_done after the view's last beat 1, cycles min %0d max %0d", done_after_beat_min, done_after_beat_max);
+    $display("FIGURE next view's first beat 0 after view_done, cycles min %0d", next_beat0_min);
+    if (errors == 0)
+      $display("BENCH PASS first_view: %0d views ended, %0d cycles", views_done, cycle);
+    else
+      $display("BENCH FAIL first_view: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #(64'd20_000_000_000);
+    $display("BENCH FAIL watchdog");
+    $finish;
+  end
+
+endmodule
