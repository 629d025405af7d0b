// Unit bench of bde_count: frames, short and long frames, lock loss, busy buffers and resets.
module tb_count;
  timeunit 1ps;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rx_clock = 1'b0;
  logic         core_rst_n_raw = 1'b1;
  logic         core_rst_sync;
  logic         rst_n = 1'b1;              // reset tree output
  logic         test_enable = 1'b0;
  logic         link_run = 1'b1;
  logic         link_run_request = 1'b0;
  logic         rx_rst_sync;
  logic         rx_rst_n = 1'b0;
  logic [15:0]  rx_data = 16'd0;
  logic         rx_valid = 1'b0;
  logic         rx_sof = 1'b0;
  logic         rx_lock = 1'b1;
  logic         count_ready;
  logic         count_take = 1'b0;
  logic         count_rd_en = 1'b0;
  logic [7:0]   count_rd_word = 8'd0;
  logic [127:0] count_rd_data;
  logic         count_release = 1'b0;
  logic         rx_ready;
  logic [1:0]   buffers_waiting;
  logic         frame_dropped;
  logic         frame_short;
  logic         frame_long;
  logic         lock_loss;

  int errors = 0;

  bde_count dut (
    .rx_clk (rx_clock),
    .*
  );

  // CLOCKS AND RESETS
  always #556 clk = ~clk;

  bit fast_rx = 1'b0;

  initial begin
    #3333;
    forever begin
      if (fast_rx) begin
        #400;
      end else begin
        #8007;
      end
      rx_clock = ~rx_clock;
    end
  end

  bde_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n_raw),
    .rst_n_out (core_rst_sync)
  );

  // One tree stage, asserted with the synchronizer so that power-up is free of unknowns
  always @(posedge clk or negedge core_rst_sync) begin
    if (!core_rst_sync) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      link_run <= 1'b0;
    end else begin
      link_run <= link_run_request;
    end
  end

  bde_rst_sync u_rx_rst_sync (
    .clk       (rx_clock),
    .rst_n_in  (rst_n & link_run),
    .rst_n_out (rx_rst_sync)
  );

  always @(posedge rx_clock or negedge rx_rst_sync) begin
    if (!rx_rst_sync) begin
      rx_rst_n <= 1'b0;
    end else begin
      rx_rst_n <= 1'b1;
    end
  end

  initial begin
    #40ms;
    $error("watchdog");
    $finish;
  end

  function automatic logic [15:0] word_value(input int frame, input int index);
    return 16'(frame * 7919 + index * 31 + (index >> 5)) ^ 16'(frame << 11);
  endfunction

  // EVENTS
  int dropped_count = 0;
  int short_count = 0;
  int long_count = 0;
  int lock_loss_count = 0;

  bit counting = 1'b0;

  always @(posedge clk) begin
    if (rst_n && counting) begin
      dropped_count += int'(frame_dropped);
      short_count += int'(frame_short);
      long_count += int'(frame_long);
      lock_loss_count += int'(lock_loss);
    end
  end

  // ENGINE MODEL
  bit engine_on = 1'b0;
  bit reading = 1'b0;
  bit release_due = 1'b0;
  int read_index = 0;
  int read_frame = 0;
  int expected_frames[$];
  int frames_checked = 0;
  int takes_before_release = 0;

  bit check_valid[2] = '{1'b0, 1'b0};
  int check_frame[2];
  int check_word[2];

  always @(posedge clk) begin
    if (check_valid[1]) begin
      logic [127:0] expected;
      for (int half = 0; half < 2; half++) begin
        for (int bin = 0; bin < 4; bin++) begin
          expected[64 * half + 16 * bin +: 16] = word_value(check_frame[1], 4 * (2 * check_word[1] + half) + bin);
        end
      end
      if (count_rd_data !== expected) begin
        $error("frame %0d pair %0d: got %h expected %h", check_frame[1], check_word[1], count_rd_data, expected);
        errors++;
      end
    end
    check_valid[1] <= check_valid[0];
    check_frame[1] <= check_frame[0];
    check_word[1] <= check_word[0];
    check_valid[0] <= count_rd_en;
    check_frame[0] <= read_frame;
    check_word[0] <= int'(count_rd_word);
  end

  task automatic take_frame();
    count_take = 1'b1;
    reading = 1'b1;
    read_index = 0;
    if (expected_frames.size() == 0) begin
      $error("a buffer became full that no frame should have filled");
      errors++;
      read_frame = -1;
    end else begin
      read_frame = expected_frames.pop_front();
    end
  endtask

  always @(posedge clk) begin
    #50;
    count_take = 1'b0;
    count_rd_en = 1'b0;
    count_release = 1'b0;
    if (!rst_n) begin
      reading = 1'b0;
      release_due = 1'b0;
    end else begin
      if (release_due) begin
        count_release = 1'b1;
        release_due = 1'b0;
      end
      if (reading && read_index < 256) begin
        if ($urandom_range(0, 3) != 0) begin
          count_rd_en = 1'b1;
          count_rd_word = 8'(read_index);
          read_index++;
        end
      end else if (reading) begin
        frames_checked++;
        // The next buffer is sometimes taken before this one is released.
        if (engine_on && count_ready && $urandom_range(0, 1) == 1) begin
          release_due = 1'b1;
          takes_before_release++;
          take_frame();
        end else begin
          count_release = 1'b1;
          reading = 1'b0;
        end
      end else if (engine_on && count_ready && !count_release) begin
        take_frame();
      end
    end
  end

  // PHY MODEL
  task automatic rx_word(input logic sof, input logic [15:0] data);
    @(posedge rx_clock);
    #700;
    rx_valid = 1'b1;
    rx_sof = sof;
    rx_data = data;
  endtask

  task automatic rx_idle(input int cycles);
    repeat (cycles) begin
      @(posedge rx_clock);
      #700;
      rx_valid = 1'b0;
      rx_sof = 1'b0;
      rx_data = 16'hDEAD;
    end
  endtask

  task automatic send_frame(input int frame, input int words, input int gap_percent);
    for (int index = 0; index < words; index++) begin
      rx_word(index == 0, word_value(frame, index));
      if ($urandom_range(0, 99) < gap_percent) begin
        rx_idle($urandom_range(1, 3));
      end
    end
    rx_idle(1);
  endtask

  // The first word goes out in the first rx cycle after the receiver's reset ends.
  task automatic send_frame_after_reset(input int frame, input int words);
    @(posedge rx_rst_n);
    #700;
    rx_valid = 1'b1;
    rx_sof = 1'b1;
    rx_data = word_value(frame, 0);
    for (int index = 1; index < words; index++) begin
      rx_word(1'b0, word_value(frame, index));
    end
    rx_idle(1);
  endtask

  task automatic wait_engine_idle();
    while (reading || count_ready || expected_frames.size() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_events(input string step, input int dropped, input int short, input int long, input int lost);
    if (dropped_count != dropped || short_count != short || long_count != long || lock_loss_count != lost) begin
      $error("%s: events dropped %0d short %0d long %0d lock loss %0d, expected %0d %0d %0d %0d", step,
             dropped_count, short_count, long_count, lock_loss_count, dropped, short, long, lost);
      errors++;
    end
  endtask

  task automatic core_reset(input int length_ps);
    core_rst_n_raw = 1'b0;
    link_run_request = 1'b0;
    #(length_ps);
    core_rst_n_raw = 1'b1;
    expected_frames.delete();
  endtask

  // SCENARIO
  initial begin
    int    expected_checked;
    string bad;

    // Core reset from power-up, link held in reset
    #1;
    core_rst_n_raw = 1'b0;
    repeat (10) @(posedge clk);
    counting = 1'b1;
    core_rst_n_raw = 1'b1;
    repeat (100) @(posedge clk);
    if (rx_ready !== 1'b0 || count_ready !== 1'b0) begin
      $error("read side open or buffer full with the link in reset");
      errors++;
    end

    // Planted faults, each for one check of the unit
    if ($value$plusargs("bad=%s", bad)) begin
      @(posedge clk);
      #60;
      count_take = (bad == "take");
      count_rd_en = (bad == "read");
      count_release = (bad == "release");
      if (bad == "fast_rx") begin
        fast_rx = 1'b1;
      end
    end

    // Normal frames, the first starting in the first cycle after the link reset ends
    engine_on = 1'b1;
    link_run_request = 1'b1;
    expected_frames.push_back(1);
    send_frame_after_reset(1, 2048);
    expected_frames.push_back(2);
    send_frame(2, 2048, 20);
    expected_frames.push_back(3);
    send_frame(3, 2048, 0);
    wait_engine_idle();
    expect_events("normal", 0, 0, 0, 0);

    // Short frame
    send_frame(4, 1000, 10);
    expected_frames.push_back(5);
    send_frame(5, 2048, 10);
    wait_engine_idle();
    expect_events("short", 0, 1, 0, 0);

    // Long frame
    expected_frames.push_back(6);
    send_frame(6, 2068, 10);
    expected_frames.push_back(7);
    send_frame(7, 2048, 10);
    wait_engine_idle();
    expect_events("long", 0, 1, 1, 0);

    // Lock loss in mid-frame, words while unlocked and before the next SOF
    send_frame(8, 700, 10);
    rx_lock = 1'b0;
    for (int index = 0; index < 20; index++) begin
      rx_word(1'b0, word_value(8, 700 + index));
    end
    rx_lock = 1'b1;
    for (int index = 0; index < 30; index++) begin
      rx_word(1'b0, word_value(8, 720 + index));
    end
    expected_frames.push_back(9);
    send_frame(9, 2048, 10);
    wait_engine_idle();
    expect_events("lock loss in a frame", 0, 1, 1, 1);

    // Lock loss between frames
    rx_idle(5);
    rx_lock = 1'b0;
    rx_idle(10);
    rx_lock = 1'b1;
    rx_idle(10);
    expect_events("lock loss between frames", 0, 1, 1, 2);

    // Both buffers busy: the third frame is dropped, the others come in order
    engine_on = 1'b0;
    expected_frames.push_back(10);
    send_frame(10, 2048, 5);
    expected_frames.push_back(11);
    send_frame(11, 2048, 5);
    send_frame(12, 2048, 5);
    if (buffers_waiting !== 2'd2) begin
      $error("%0d buffers waiting, expected 2", buffers_waiting);
      errors++;
    end
    engine_on = 1'b1;
    wait_engine_idle();
    expect_events("both buffers busy", 1, 1, 1, 2);

    // Buffer 1 fills before buffer 0: the engine takes them in fill order
    expected_frames.push_back(13);
    send_frame(13, 2048, 5);
    while (!reading) begin
      @(posedge clk);
    end
    engine_on = 1'b0;
    expected_frames.push_back(14);
    send_frame(14, 2048, 5);
    expected_frames.push_back(15);
    send_frame(15, 2048, 5);
    engine_on = 1'b1;
    wait_engine_idle();
    expect_events("fill order", 1, 1, 1, 2);

    // Link reset in mid-frame with a full buffer waiting
    engine_on = 1'b0;
    expected_frames.push_back(16);
    send_frame(16, 2048, 5);
    send_frame(17, 500, 5);
    link_run_request = 1'b0;
    for (int index = 0; index < 40; index++) begin
      rx_word(1'b0, word_value(17, 500 + index));
    end
    rx_idle(1);
    if (rx_ready !== 1'b0 || buffers_waiting !== 2'd1) begin
      $error("link reset: rx_ready %b, %0d buffers waiting", rx_ready, buffers_waiting);
      errors++;
    end
    link_run_request = 1'b1;
    expected_frames.push_back(18);
    send_frame_after_reset(18, 2048);
    engine_on = 1'b1;
    wait_engine_idle();
    expect_events("link reset", 1, 1, 1, 2);

    // Core reset shorter than an rx cycle in mid-frame, words keep coming
    send_frame(19, 800, 5);
    fork
      for (int index = 0; index < 300; index++) begin
        rx_word(1'b0, word_value(19, 800 + index));
      end
      begin
        #2000;
        core_reset(3000);
      end
    join
    rx_idle(100);
    if (count_ready !== 1'b0 || rx_ready !== 1'b0 || reading) begin
      $error("core reset: count_ready %b rx_ready %b", count_ready, rx_ready);
      errors++;
    end
    expect_events("core reset", 1, 1, 1, 2);
    link_run_request = 1'b1;
    expected_frames.push_back(20);
    send_frame_after_reset(20, 2048);
    wait_engine_idle();

    // Core reset with two buffers full: both are freed
    engine_on = 1'b0;
    send_frame(21, 2048, 0);
    send_frame(22, 2048, 0);
    core_reset(20000);
    repeat (20) @(posedge clk);
    if (count_ready !== 1'b0 || buffers_waiting !== 2'd0) begin
      $error("core reset left full buffers");
      errors++;
    end
    engine_on = 1'b1;
    link_run_request = 1'b1;
    expected_frames.push_back(23);
    send_frame_after_reset(23, 2048);
    wait_engine_idle();
    expect_events("end", 1, 1, 1, 2);

    expected_checked = 16;
    if (frames_checked != expected_checked) begin
      $error("%0d frames checked, expected %0d", frames_checked, expected_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS tb_count (%0d frames checked, %0d taken before the release)", frames_checked, takes_before_release);
    end else begin
      $display("BENCH FAIL tb_count (%0d errors)", errors);
    end
    $finish;
  end

endmodule
