// Unit bench of bde_seq with four bde_cal_bank: slot order, calibration reads and accesses, prefetch, holds, loop status and results.
module tb_seq;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int P = 8;

  localparam int SLOT = 16 / P;
  localparam int PAIR_CYCLES = 192 * SLOT;
  localparam int PASS_GAP = 32 * SLOT;
  localparam int DRAIN = 13;
  localparam int LOOP_LATENCY = DRAIN + 38;
  localparam int HANDOFF = 2;                    // upd_valid to the context register
  localparam int VIEWS = 5;
  localparam int STALL_PAIR = 256 + 100;
  localparam int STALL_CYCLES = 1500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #556 clk = ~clk;

  // DUT PORTS
  logic         run = 1'b0;
  logic         two_basis = 1'b0;
  logic         busy;
  logic         idle;
  logic [7:0]   loop_max;
  logic         late_update;
  logic         loop_clear = 1'b0;
  logic         view_start;
  logic         view_done;
  logic         cal_req = 1'b0;
  logic         cal_write = 1'b0;
  logic [14:0]  cal_addr = 15'd0;
  logic [31:0]  cal_wdata = 32'd0;
  logic [3:0]   cal_wstrb = 4'd0;
  logic         cal_done;
  logic [31:0]  cal_rdata;
  logic         count_ready = 1'b0;
  logic         count_take;
  logic         count_rd_en;
  logic [7:0]   count_rd_word;
  logic [127:0] count_rd_data = 'x;
  logic         count_release;
  logic         prev_ready = 1'b0;
  logic         prev_rd_en;
  logic [7:0]   prev_rd_word;
  logic [127:0] prev_rd_data = 'x;
  logic         prev_wr_en;
  logic         prev_wr_half;
  logic [7:0]   prev_wr_word;
  logic [59:0]  prev_wr_data;
  logic         out_space = 1'b1;
  logic         out_reserve;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_last;
  logic         issue_valid;
  logic         issue_ray;
  logic [4:0]   issue_energy;
  logic         issue_first;
  logic         issue_last;
  logic [59:0]  issue_coef;
  logic [63:0]  resp_word;
  logic         pass_done = 1'b0;
  logic         pass_ray = 1'b0;
  logic [127:0] ray_counts;
  logic [119:0] ray_coef;
  logic         upd_valid = 1'b0;
  logic         upd_ray = 1'b0;
  logic [59:0]  upd_coef = 'x;
  logic         upd_failed = 1'b0;
  logic [47:0]  upd_var = 'x;
  logic [3:0]   bank_read;
  logic [1:0]   bank_read_macro;
  logic [7:0]   bank_read_word;
  logic [3:0]   bank_select;
  logic [1:0]   bank_select_energy;
  logic [255:0] bank_energy_word;
  logic [3:0]   bank_cal_read;
  logic [3:0]   bank_cal_write;
  logic [3:0]   bank_cal_select;
  logic [1:0]   bank_cal_macro;
  logic [7:0]   bank_cal_word;
  logic [2:0]   bank_cal_index;
  logic [31:0]  bank_cal_wdata;
  logic [3:0]   bank_cal_wstrb;

  bde_seq #(.PRODUCTS_PER_CYCLE(P)) u_seq (.*);

  // BENCH STATE
  int          errors = 0;
  int          cycle = 0;
  bit          late_mode = 1'b0;
  bit          pop_enable = 1'b1;
  bit          cal_enable = 1'b1;
  bit          force_cal = 1'b0;
  int          force_pixel;
  bit          forced_active = 1'b0;
  int          forced_start = 0;
  int          restart = 0;
  int          restart_offsets [$];
  logic [63:0] shadow [512][32];
  logic [59:0] prev_mem [2][256];
  logic [64:0] expect_beats [$];
  logic [69:0] expect_prev [$];
  int          frame_ready_at [VIEWS];
  event        compare_macros;

  task automatic fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CALIBRATION CONTENT
  // Every 16-bit response names its energy, pixel and bin, so a word from a
  // wrong line, macro, half or energy is seen at once.
  function automatic logic [63:0] initial_word(input int pixel, input int energy);
    logic [63:0] word;
    for (int b = 0; b < 4; b++) begin
      word[16*b +: 16] = {5'(energy), 9'(pixel), 2'(b)};
    end
    return word;
  endfunction

  function automatic logic [255:0] initial_line(input int channel, input int upper, input int half, input int word);
    logic [255:0] line;
    for (int j = 0; j < 4; j++) begin
      line[64*j +: 64] = initial_word(2*word + half, 4*(channel + 4*upper) + j);
    end
    return line;
  endfunction

  function automatic logic [255:0] shadow_line(input int channel, input int upper, input int half, input int word);
    logic [255:0] line;
    for (int j = 0; j < 4; j++) begin
      line[64*j +: 64] = shadow[2*word + half][4*(channel + 4*upper) + j];
    end
    return line;
  endfunction

  int lines_compared = 0;

  task automatic check_line(input int channel, input int upper, input int half, input int word, input logic [255:0] line);
    lines_compared++;
    if (line !== shadow_line(channel, upper, half, word)) begin
      fail($sformatf("macro of channel %0d upper %0d half %0d word %0d differs from the expected store", channel, upper, half, word));
    end
  endtask

  for (genvar c = 0; c < 4; c++) begin : g_bank
    bde_cal_bank u_cal_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (1'b0),
      .read          (bank_read[c]),
      .read_macro    (bank_read_macro),
      .read_word     (bank_read_word),
      .select        (bank_select[c]),
      .select_energy (bank_select_energy),
      .energy_word   (bank_energy_word[64*c +: 64]),
      .cal_read      (bank_cal_read[c]),
      .cal_write     (bank_cal_write[c]),
      .cal_select    (bank_cal_select[c]),
      .cal_macro     (bank_cal_macro),
      .cal_word      (bank_cal_word),
      .cal_index     (bank_cal_index),
      .cal_wdata     (bank_cal_wdata),
      .cal_wstrb     (bank_cal_wstrb)
    );

    // Loaded after the first reset edges: before them the port flops are
    // unknown and may write the macros, as they can at power-up.
    initial begin
      repeat (3) @(posedge clk);
      for (int w = 0; w < 256; w++) begin
        u_cal_bank.u_sram_lo_h0.u_macro.mem[w] = initial_line(c, 0, 0, w);
        u_cal_bank.u_sram_lo_h1.u_macro.mem[w] = initial_line(c, 0, 1, w);
        u_cal_bank.u_sram_hi_h0.u_macro.mem[w] = initial_line(c, 1, 0, w);
        u_cal_bank.u_sram_hi_h1.u_macro.mem[w] = initial_line(c, 1, 1, w);
      end
    end

    always @(compare_macros) begin
      for (int w = 0; w < 256; w++) begin
        check_line(c, 0, 0, w, u_cal_bank.u_sram_lo_h0.u_macro.mem[w]);
        check_line(c, 0, 1, w, u_cal_bank.u_sram_lo_h1.u_macro.mem[w]);
        check_line(c, 1, 0, w, u_cal_bank.u_sram_hi_h0.u_macro.mem[w]);
        check_line(c, 1, 1, w, u_cal_bank.u_sram_hi_h1.u_macro.mem[w]);
      end
    end
  end

  // COUNTS AND FAKE LOOP
  function automatic logic [15:0] count_value(input int view, input int pixel, input int bin);
    if (((pixel % 41) == (3 + view)) && (bin == (pixel % 4))) begin
      return 16'hFFFF;
    end
    if (((pixel % 43) == (9 + view)) && (bin == (pixel % 4))) begin
      return 16'hFFFE;
    end
    return 16'((view * 911 + pixel * 37 + bin * 5003) % 60000);
  endfunction

  function automatic logic [63:0] ray_count_word(input int view, input int pixel);
    logic [63:0] word;
    for (int b = 0; b < 4; b++) begin
      word[16*b +: 16] = count_value(view, pixel, b);
    end
    return word;
  endfunction

  function automatic bit pass_fails(input int pixel, input int view, input int pass);
    return (((pixel % 23) == 7) && (pass == 1) && (view != 1)) || (((pixel % 29) == 11) && (pass == 2));
  endfunction

  function automatic logic [59:0] next_coef(input logic [59:0] coef, input int pixel, input int view, input int pass, input bit basis2);
    logic [59:0] result;
    int delta;
    for (int k = 0; k < 3; k++) begin
      delta = (((pixel * 13 + view * 7 + pass * 3 + k * 5) % 41) - 20) * 64;
      result[20*k +: 20] = coef[20*k +: 20] + 20'(delta);
    end
    if (basis2) begin
      result[59:40] = 20'd0;
    end
    return result;
  endfunction

  function automatic logic [47:0] pass_var(input int pixel, input int view, input bit basis2);
    logic [47:0] result;
    for (int k = 0; k < 3; k++) begin
      result[16*k +: 16] = 16'(pixel * 131 + view * 17 + k * 7 + 1);
    end
    if (basis2) begin
      result[47:32] = 16'd0;
    end
    return result;
  endfunction

  // Cycles from the last issue to upd_valid. The pixel-6 pass 0 of view 0
  // lands in the last on-time cycle. In the late run the pixel-21 pass 1
  // lands one cycle after it, and the pixel-24 last pass lands after the next
  // ray of its context has started. At four products a cycle the pixel-30
  // pass 0 lands 256 cycles after its last issue, where the loop count
  // saturates.
  function automatic int loop_latency(input int pixel, input int view, input int pass);
    if ((pixel == 6) && (view == 0) && (pass == 0)) begin
      return PASS_GAP - HANDOFF;
    end
    if (late_mode && (pixel == 21) && (view == 0) && (pass == 1)) begin
      return PASS_GAP - HANDOFF + 1;
    end
    if (late_mode && (pixel == 24) && (view == 0) && (pass == 2)) begin
      return PASS_GAP + 2;
    end
    if (late_mode && (P == 4) && (pixel == 30) && (view == 0) && (pass == 0)) begin
      return 256 - HANDOFF;
    end
    return LOOP_LATENCY;
  endfunction

  // COUNT BUFFERS
  int frames_filled = 0;
  int frames_taken = 0;
  int frames_released = 0;
  int reads_in_view = 0;
  int read_view = -1;
  logic [127:0] count_pipe;
  bit           count_pipe_valid = 1'b0;
  int           views_started = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_ready <= 1'b0;
    end else begin
      if (count_take) begin
        if (frames_filled <= frames_taken) fail("count_take without a full buffer");
        if (!run) fail("count_take while run is 0");
        if (!prev_ready) fail("count_take before the previous-result sweep");
        if (frames_taken != frames_released) fail("count_take before the previous buffer was released");
        frames_taken++;
        read_view++;
        reads_in_view = 0;
        views_started++;
      end
      if (view_start !== count_take) fail("view_start differs from count_take");
      count_rd_data <= count_pipe_valid ? count_pipe : 'x;
      count_pipe_valid = 1'b0;
      if (count_rd_en) begin
        if (frames_taken == frames_released) fail("count read with no buffer taken");
        if (count_rd_word != 8'(reads_in_view)) fail($sformatf("count read of pair %0d, expected %0d", count_rd_word, reads_in_view));
        count_pipe = {ray_count_word(read_view, 2*count_rd_word + 1), ray_count_word(read_view, 2*count_rd_word)};
        count_pipe_valid = 1'b1;
        reads_in_view++;
      end
      if (count_release) begin
        if (reads_in_view != 256) fail($sformatf("count_release after %0d reads", reads_in_view));
        frames_released++;
      end
      if ((frames_filled < VIEWS) && (cycle >= frame_ready_at[frames_filled]) && (frames_filled - frames_released < 2)) begin
        frames_filled++;
      end
      count_ready <= (frames_filled > frames_taken);
    end
  end

  // PREVIOUS RESULTS
  logic [127:0] prev_pipe;
  bit           prev_pipe_valid = 1'b0;
  int           prev_collisions = 0;
  bit           prev_write_waiting = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      prev_ready <= 1'b0;
    end else begin
      if (cycle > 300) begin
        prev_ready <= 1'b1;
      end
      if (prev_rd_en && prev_wr_en) fail("previous-result read and write in one cycle");
      if (prev_write_waiting && prev_wr_en && !prev_rd_en) begin
        prev_collisions++;
      end
      prev_write_waiting = prev_rd_en && u_seq.prev_pending;
      if (prev_rd_en != count_rd_en) fail("previous-result and count reads apart");
      prev_rd_data <= prev_pipe_valid ? prev_pipe : 'x;
      prev_pipe_valid = 1'b0;
      if (prev_rd_en) begin
        prev_pipe = {4'hA, prev_mem[1][prev_rd_word], 4'h5, prev_mem[0][prev_rd_word]};
        prev_pipe_valid = 1'b1;
      end
      if (prev_wr_en && !late_mode) begin
        if (expect_prev.size() == 0) begin
          fail("unexpected previous-result write");
        end else begin
          if ({prev_wr_half, prev_wr_word, prev_wr_data} !== expect_prev[0][68:0]) begin
            fail($sformatf("previous-result write half %0d word %0d data %h, expected %h", prev_wr_half, prev_wr_word, prev_wr_data, expect_prev[0]));
          end
          void'(expect_prev.pop_front());
        end
        prev_mem[prev_wr_half][prev_wr_word] = prev_wr_data;
        $display("PREV %0d %0d %h", prev_wr_half, prev_wr_word, prev_wr_data);
      end
    end
  end

  // RESULT BUFFER
  int committed = 0;
  int held = 0;
  int beats_seen = 0;
  bit done_due = 1'b0;
  int views_done = 0;
  logic [63:0] first_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_space <= 1'b1;
    end else begin
      if (pop_enable && (held > 0)) begin
        held--;
        committed--;
      end
      if (out_reserve) begin
        if (committed > 4) fail("out_reserve without space");
        committed += 4;
      end
      if (view_done !== done_due) fail($sformatf("view_done is %b, expected %b", view_done, done_due));
      if (view_done) begin
        views_done++;
      end
      done_due = 1'b0;
      if (out_valid) begin
        if (held >= committed) fail("result beat without a reservation");
        held++;
        beats_seen++;
        if (late_mode) begin
          // the late last pass leaves with the next ray's pixel
        end else if (expect_beats.size() == 0) begin
          fail("unexpected result beat");
        end else begin
          if ({out_last, out_data} !== expect_beats[0]) begin
            fail($sformatf("result beat %h last %b, expected %h", out_data, out_last, expect_beats[0]));
          end
          void'(expect_beats.pop_front());
        end
        if (!out_last) begin
          first_beat = out_data;
        end else begin
          $display("BEATS %0d %0d %h %h", out_data[56:48], out_data[63:57], first_beat, out_data);
          done_due = (out_data[56:48] == 9'h1FF);
        end
      end
      out_space <= (committed <= 4);
    end
  end

  // SCHEDULE, CALIBRATION AND LOOP
  int          pairs_started = 0;
  int          pair_start = 0;
  int          interval_min = 1 << 30;
  int          interval_max = 0;
  int          holds = 0;
  int          issues_seen = 0;
  int          exp_pixel [2];
  int          exp_view [2];
  logic [59:0] exp_coef [2];
  bit          exp_failed [2];
  int          last_issue [2];
  int          last_pass [2];
  bit          late_seen = 1'b0;
  bit          late_pending = 1'b0;

  // events due at a later edge, indexed by edge modulo 512
  bit          read_due [512];
  int          read_channel [512];
  int          read_macro [512];
  int          read_word [512];
  bit          snap_due [512];
  int          snap_ray [512];
  int          snap_pixel [512];
  int          snap_group [512];
  bit          resp_due [512];
  int          resp_ray [512];
  int          resp_group [512];
  int          resp_energy [512];
  logic [255:0] snap [2][8];
  bit          done_due_loop [512];
  int          done_ray [512];
  bit          upd_due [512];
  int          upd_due_ray [512];
  int          upd_pixel [512];
  int          upd_view [512];
  int          upd_pass [512];
  int          upd_issue [512];
  logic [59:0] upd_in [512];
  bit          write_due = 1'b0;
  int          write_cycle;
  int          write_pixel;
  int          write_energy;
  logic [63:0] write_value;
  bit          clear_request = 1'b0;
  int          clear_edge = -1;
  int          clear_check = -1;

  // calibration driver
  int          cal_gap = 20;
  int          cal_wait = 0;
  int          cal_wait_max = 0;
  int          cal_reads = 0;
  int          cal_writes = 0;
  int          cal_running = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int offset;
      int slot;
      int time_slot;
      bit want;
      bit want_ray;
      int want_energy;
      bit want_first;
      bit want_last;
      int pass;
      int r;
      int e;
      int p;
      int k;

      // no control output is unknown once out of reset
      if ($isunknown({busy, idle, loop_max, late_update, view_start, view_done, cal_done, count_take, count_rd_en,
                      count_release, prev_rd_en, prev_wr_en, out_reserve, out_valid, out_last, issue_valid, issue_ray,
                      issue_energy, issue_first, issue_last, bank_read, bank_select, bank_cal_read, bank_cal_write,
                      bank_cal_select})) begin
        fail("a control output is unknown");
      end

      // shadow update of the calibration write, at the edge the macro writes
      if (write_due && (cycle == write_cycle)) begin
        shadow[write_pixel][write_energy] = write_value;
        write_due = 1'b0;
      end

      // macro line reads of the engine
      k = cycle % 512;
      if (snap_due[k]) begin
        for (int j = 0; j < 4; j++) begin
          snap[snap_ray[k]][snap_group[k]][64*j +: 64] = shadow[snap_pixel[k]][4*snap_group[k] + j];
        end
        snap_due[k] = 1'b0;
      end
      if (read_due[k]) begin
        if ((bank_read !== (4'd1 << read_channel[k])) || (bank_read_macro !== 2'(read_macro[k])) || (bank_read_word !== 8'(read_word[k]))) begin
          fail($sformatf("line read: bank %b macro %0d word %0d, expected bank %0d macro %0d word %0d", bank_read, bank_read_macro, bank_read_word, read_channel[k], read_macro[k], read_word[k]));
        end
        read_due[k] = 1'b0;
      end else if (bank_read !== 4'd0) begin
        fail($sformatf("unexpected line read %b", bank_read));
      end
      if (resp_due[k]) begin
        if (resp_word !== snap[resp_ray[k]][resp_group[k]][64*(resp_energy[k] % 4) +: 64]) begin
          fail($sformatf("resp_word %h for ray %0d energy %0d, expected %h", resp_word, resp_ray[k], resp_energy[k], snap[resp_ray[k]][resp_group[k]][64*(resp_energy[k] % 4) +: 64]));
        end
        resp_due[k] = 1'b0;
      end

      // pair starts
      if (out_reserve) begin
        if (pairs_started > 0) begin
          if (cycle - pair_start < PAIR_CYCLES) fail("pair started before the previous one ended");
          if ((pairs_started < STALL_PAIR) && (cycle - pair_start != PAIR_CYCLES)) begin
            fail($sformatf("pair %0d started %0d cycles after the previous, expected %0d", pairs_started, cycle - pair_start, PAIR_CYCLES));
          end
          if (cycle - pair_start < interval_min) interval_min = cycle - pair_start;
          if (cycle - pair_start > interval_max) interval_max = cycle - pair_start;
          if (cycle - pair_start > PAIR_CYCLES) holds++;
        end
        if ((pairs_started > 0) && (cycle - pair_start > PAIR_CYCLES)) begin
          restart = cycle;
        end
        pair_start = cycle;
        pairs_started++;
      end

      // issue stream against the slot order
      offset = cycle - pair_start - 1;
      want = (pairs_started > 0) && (offset >= 0) && (offset < PAIR_CYCLES) && ((offset % SLOT) == 0);
      slot = offset / SLOT;
      time_slot = slot % 64;
      pass = slot / 64;
      want_ray = (time_slot == 31) || (time_slot >= 33);
      want_energy = (time_slot == 31) ? 0 : ((time_slot == 32) ? 31 : (time_slot % 32));
      want_first = (time_slot == 0) || (time_slot == 31);
      want_last = (time_slot == 32) || (time_slot == 63);
      if (issue_valid !== want) begin
        fail($sformatf("issue_valid %b, expected %b (pair offset %0d)", issue_valid, want, offset));
      end else if (want) begin
        issues_seen++;
        if ((issue_ray !== want_ray) || (issue_energy !== 5'(want_energy)) || (issue_first !== want_first) || (issue_last !== want_last)) begin
          fail($sformatf("slot %0d: ray %b energy %0d first %b last %b, expected ray %b energy %0d first %b last %b",
                         slot, issue_ray, issue_energy, issue_first, issue_last, want_ray, want_energy, want_first, want_last));
        end
        r = want_ray;
        e = want_energy;
        if (want_first) begin
          if (pass == 0) begin
            exp_pixel[r] = 2 * ((pairs_started - 1) % 256) + r;
            exp_view[r] = (pairs_started - 1) / 256;
            exp_coef[r] = prev_mem[r][exp_pixel[r] / 2];
            if (two_basis) begin
              exp_coef[r][59:40] = 20'd0;
            end
            exp_failed[r] = 1'b0;
          end else if (cycle - last_issue[r] != PASS_GAP) begin
            fail($sformatf("ray %0d pass %0d issued %0d cycles after the last sample of its previous pass", r, pass, cycle - last_issue[r]));
          end
        end
        if (issue_coef !== exp_coef[r]) begin
          if (late_pending && want_first) begin
            late_seen = 1'b1;
          end else begin
            fail($sformatf("pixel %0d pass %0d energy %0d: issue_coef %h, expected %h", exp_pixel[r], pass, e, issue_coef, exp_coef[r]));
          end
        end
        if (want_first) begin
          late_pending = 1'b0;
        end
        p = exp_pixel[r];

        // calibration line of this sample
        if ((e % 4) == 0) begin
          read_due[(cycle + 3) % 512] = 1'b1;
          read_channel[(cycle + 3) % 512] = (e / 4) % 4;
          read_macro[(cycle + 3) % 512] = 2 * (e / 16) + (p % 2);
          read_word[(cycle + 3) % 512] = p / 2;
          snap_due[(cycle + 4) % 512] = 1'b1;
          snap_ray[(cycle + 4) % 512] = r;
          snap_pixel[(cycle + 4) % 512] = p;
          snap_group[(cycle + 4) % 512] = e / 4;
        end
        resp_due[(cycle + 8) % 512] = 1'b1;
        resp_ray[(cycle + 8) % 512] = r;
        resp_group[(cycle + 8) % 512] = e / 4;
        resp_energy[(cycle + 8) % 512] = e;

        // fake loop
        if (want_last) begin
          last_issue[r] = cycle;
          last_pass[r] = pass;
          k = (cycle + loop_latency(p, exp_view[r], pass) - 1) % 512;
          // The third frame fills so that the first prefetch read of its
          // view meets the previous-result write of view 1's last ray.
          if ((p == 511) && (exp_view[r] == 1) && (pass == 2)) begin
            frame_ready_at[2] = cycle + loop_latency(p, exp_view[r], pass) + HANDOFF - 3;
          end
          upd_due[k] = 1'b1;
          upd_due_ray[k] = r;
          upd_pixel[k] = p;
          upd_view[k] = exp_view[r];
          upd_pass[k] = pass;
          upd_issue[k] = cycle;
          upd_in[k] = exp_coef[r];
          done_due_loop[(cycle + DRAIN - 1) % 512] = 1'b1;
          done_ray[(cycle + DRAIN - 1) % 512] = r;
        end
      end

      // pass_done and upd_valid are driven for the next cycle
      k = cycle % 512;
      pass_done <= done_due_loop[k];
      pass_ray <= done_ray[k];
      done_due_loop[k] = 1'b0;
      upd_valid <= upd_due[k];
      loop_clear <= (cycle == clear_edge);
      if (cycle == clear_edge) begin
        clear_check = cycle + 2;
      end
      if (upd_due[k]) begin
        logic [59:0] coef;
        logic [47:0] variance;
        bit          fails;
        bit          sticky;
        logic [15:0] counts [4];
        logic [63:0] beat0;
        logic [63:0] beat1;
        int          latency;

        r = upd_due_ray[k];
        p = upd_pixel[k];
        latency = cycle + 1 - upd_issue[k];
        fails = pass_fails(p, upd_view[k], upd_pass[k]);
        coef = fails ? upd_in[k] : next_coef(upd_in[k], p, upd_view[k], upd_pass[k], two_basis);
        variance = fails ? 48'hFFFF_FFFF_FFFF : pass_var(p, upd_view[k], two_basis);
        upd_ray <= 1'(r);
        upd_coef <= coef;
        upd_failed <= fails;
        upd_var <= variance;
        sticky = exp_failed[r] | fails;

        if (((upd_pass[k] < 2) || (latency + HANDOFF <= PASS_GAP)) && ((ray_coef[60*r +: 60] !== upd_in[k]) || (ray_counts[64*r +: 64] !== ray_count_word(upd_view[k], p)))) begin
          fail($sformatf("pixel %0d pass %0d: ray context coefficients %h counts %h when its update is taken", p, upd_pass[k], ray_coef[60*r +: 60], ray_counts[64*r +: 64]));
        end

        if (upd_pass[k] < 2) begin
          exp_failed[r] = sticky;
          exp_coef[r] = coef;
          if (latency + HANDOFF > PASS_GAP) begin
            late_pending = 1'b1;
          end
          if (clear_request) begin
            clear_request = 1'b0;
            clear_edge = cycle + 1;
          end
        end else begin
          for (int b = 0; b < 4; b++) begin
            counts[b] = count_value(upd_view[k], p, b);
          end
          beat0 = {1'b0, (counts[0] == 16'hFFFF) | (counts[1] == 16'hFFFF) | (counts[2] == 16'hFFFF) | (counts[3] == 16'hFFFF),
                   two_basis, sticky, coef};
          beat1[15:0] = sticky ? 16'hFFFF : variance[15:0];
          beat1[31:16] = sticky ? 16'hFFFF : variance[31:16];
          beat1[47:32] = two_basis ? 16'd0 : (sticky ? 16'hFFFF : variance[47:32]);
          beat1[56:48] = 9'(p);
          beat1[63:57] = 7'(upd_view[k]);
          expect_beats.push_back({1'b0, beat0});
          expect_beats.push_back({1'b1, beat1});
          expect_prev.push_back({1'b0, 1'(r), 8'(p / 2), sticky ? 60'd0 : coef});
          $display("RAY %0d %0d %h %h %0d %0d %h %h %h %h", p, upd_view[k], coef, variance, sticky, two_basis,
                   counts[0], counts[1], counts[2], counts[3]);
        end
        upd_due[k] = 1'b0;
      end

      if (cycle == clear_check) begin
        clear_check = 0;
        if (loop_max !== 8'd0) fail($sformatf("loop_max %0d after a clear in the cycle of a measurement", loop_max));
      end

      // calibration accesses
      if ((bank_cal_read != 4'd0) && forced_active) begin
        forced_start = cycle;
        forced_active = 1'b0;
      end
      if (bank_cal_write != 4'd0) begin
        int pixel;
        int energy;
        int half;
        logic [63:0] value;

        pixel = cal_addr[14:6];
        energy = cal_addr[5:1];
        half = cal_addr[0];
        if (bank_cal_write !== (4'd1 << ((energy / 4) % 4))) fail($sformatf("calibration write to banks %b", bank_cal_write));
        value = shadow[pixel][energy];
        for (int b = 0; b < 4; b++) begin
          if (cal_wstrb[b]) begin
            value[32*half + 8*b +: 8] = cal_wdata[8*b +: 8];
          end
        end
        write_due = 1'b1;
        write_cycle = cycle + 1;
        write_pixel = pixel;
        write_energy = energy;
        write_value = value;
      end

      if (cal_req) begin
        cal_wait++;
        if (cal_wait > 2000) fail("calibration access not served");
        if (cal_done) begin
          if (cal_wait > cal_wait_max) cal_wait_max = cal_wait;
          if (!cal_write) begin
            logic [63:0] word;
            word = shadow[cal_addr[14:6]][cal_addr[5:1]];
            cal_reads++;
            if (cal_rdata !== word[32*cal_addr[0] +: 32]) begin
              fail($sformatf("calibration read of %h gave %h, expected %h", cal_addr, cal_rdata, word[32*cal_addr[0] +: 32]));
            end
          end else begin
            cal_writes++;
          end
          if (pairs_started > 0 && (cycle - pair_start) < PAIR_CYCLES) cal_running++;
          cal_req <= 1'b0;
          cal_gap = $urandom_range(0, 40);
        end
      end else if (cal_done) begin
        fail("cal_done without a request");
      end else if (force_cal) begin
        cal_req <= 1'b1;
        cal_write <= 1'b1;
        cal_addr <= {9'(force_pixel), 5'd0, 1'b0};
        cal_wdata <= $urandom;
        cal_wstrb <= 4'hF;
        cal_wait = 0;
        force_cal = 1'b0;
        forced_active = 1'b1;
      end else if (cal_enable) begin
        if (cal_gap > 0) begin
          cal_gap--;
        end else begin
          int pixel;
          if (($urandom_range(0, 9) < 3) && (pairs_started > 0)) begin
            pixel = 2 * ((pairs_started - 1) % 256) + $urandom_range(0, 1);
          end else begin
            pixel = $urandom_range(0, 511);
          end
          cal_req <= 1'b1;
          cal_write <= ($urandom_range(0, 9) < 4);
          cal_addr <= {9'(pixel), 5'($urandom_range(0, 31)), 1'($urandom_range(0, 1))};
          cal_wdata <= $urandom;
          cal_wstrb <= 4'($urandom_range(1, 15));
          cal_wait = 0;
        end
      end
    end
  end

  // PASS INTERVAL
  // A ray's next pass issues exactly 32 slots after the last sample of its previous pass.
  pass_interval: assert property (@(posedge clk) disable iff (!rst_n)
    $past(issue_valid && issue_last && (u_seq.issue_pass != 2'd2), PASS_GAP)
    |-> (issue_valid && issue_first && (issue_ray == $past(issue_ray, PASS_GAP))));

  // SCENARIO
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_views_done(input int count, input int limit);
    int start;
    start = cycle;
    while ((views_done < count) && (cycle - start < limit)) @(posedge clk);
    if (views_done < count) fail($sformatf("only %0d views done", views_done));
  endtask

  initial begin
    if ($test$plusargs("late")) begin
      late_mode = 1'b1;
    end
    if ($test$plusargs("two_basis")) begin
      two_basis = 1'b1;
    end
    for (int p = 0; p < 512; p++) begin
      for (int e = 0; e < 32; e++) begin
        shadow[p][e] = initial_word(p, e);
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < 256; w++) begin
        prev_mem[h][w] = 60'd0;
      end
    end
    frame_ready_at[0] = 0;
    frame_ready_at[1] = 0;
    frame_ready_at[2] = 1 << 30;
    frame_ready_at[3] = 1 << 30;
    frame_ready_at[4] = 1 << 30;

    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);
    if (idle !== 1'b1 || busy !== 1'b0) fail("not idle after reset");
    run <= 1'b1;

    // the loop status after the first on-time updates and the boundary case
    while (pairs_started < 2) @(posedge clk);
    wait_cycles(100);
    if (loop_max !== 8'(LOOP_LATENCY + HANDOFF)) fail($sformatf("loop_max %0d, expected %0d", loop_max, LOOP_LATENCY + HANDOFF));
    while (pairs_started < 5) @(posedge clk);
    if (loop_max !== 8'(PASS_GAP)) fail($sformatf("loop_max %0d after the boundary case, expected %0d", loop_max, PASS_GAP));
    if (late_update !== 1'b0) fail("late_update set by an on-time update");

    if (late_mode) begin
      while (pairs_started < 17) @(posedge clk);
      if (!late_seen) fail("the late update did not reach a pass issue");
      if (late_update !== 1'b1) fail("late_update not set by the late update");
      $display("late_update %b loop_max %0d", late_update, loop_max);
      if ((P == 4) && (loop_max !== 8'hFF)) fail($sformatf("loop_max %0d, expected 255 after an update 256 cycles late", loop_max));
      if (errors == 0) begin
        $display("BENCH PASS late P=%0d", P);
      end else begin
        $display("BENCH FAIL late P=%0d errors %0d", P, errors);
      end
      $finish;
    end

    // a clear in the cycle of a measurement wins
    while (pairs_started < 20) @(posedge clk);
    clear_request = 1'b1;
    while (clear_request) @(posedge clk);
    wait_cycles(4);
    if (clear_check != 0) fail("loop_clear not checked");
    wait_cycles(PAIR_CYCLES);
    if (loop_max !== 8'(LOOP_LATENCY + HANDOFF)) fail($sformatf("loop_max %0d after the clear, expected %0d", loop_max, LOOP_LATENCY + HANDOFF));

    // Result stalls: the engine holds at a pair boundary. Each restart
    // meets a write to the first line that the pair reads, at seven offsets.
    for (int offset = -3; offset < 4; offset++) begin
      while (pairs_started < STALL_PAIR + 2 * (offset + 3)) @(posedge clk);
      pop_enable = 1'b0;
      cal_enable = 1'b0;
      wait_cycles(STALL_CYCLES);
      if (committed > 8) fail("more than eight beats committed");
      if (cal_req) fail("calibration access not finished in a hold");
      force_pixel = 2 * (pairs_started % 256);
      if (offset < 0) begin
        pop_enable = 1'b1;
        wait_cycles(-offset);
        force_cal = 1'b1;
      end else begin
        force_cal = 1'b1;
        wait_cycles(offset);
        pop_enable = 1'b1;
      end
      wait_cycles(20);
      restart_offsets.push_back(restart - forced_start);
      cal_enable = 1'b1;
    end
    $write("FIGURE restart cycles after the forced access");
    foreach (restart_offsets[i]) begin
      $write(" %0d", restart_offsets[i]);
    end
    $write("\n");
    if (!(0 inside {restart_offsets})) fail("no pair restarted in the cycle after an access started");

    // the fourth frame arrives well after the third view ends
    wait_views_done(3, 400000);
    if (prev_collisions == 0) fail("no prefetch read met a previous-result write");
    wait_cycles(50);
    if (busy !== 1'b0 || idle !== 1'b0) fail("busy or idle wrong while waiting for a frame with run set");
    frame_ready_at[3] = cycle + 2000;

    // run cleared in mid-view: the view finishes, the next frame waits
    while (views_started < 4) @(posedge clk);
    wait_cycles(10000);
    run <= 1'b0;
    frame_ready_at[4] = cycle;
    wait_views_done(4, 200000);
    wait_cycles(100);
    if (idle !== 1'b1 || busy !== 1'b0) fail("not idle after the view with run cleared");
    if (frames_taken != 4) fail("a frame was taken with run cleared");
    two_basis <= !two_basis;
    wait_cycles(500);
    run <= 1'b1;
    wait_views_done(5, 200000);
    run <= 1'b0;
    wait_cycles(200);
    cal_enable = 1'b0;
    wait_cycles(100);

    // final checks
    if (idle !== 1'b1) fail("not idle at the end");
    if (expect_beats.size() != 0) fail($sformatf("%0d result beats missing", expect_beats.size()));
    if (expect_prev.size() != 0) fail($sformatf("%0d previous-result writes missing", expect_prev.size()));
    if (beats_seen != 2 * 512 * VIEWS) fail($sformatf("%0d beats seen", beats_seen));
    if (late_update !== 1'b0) fail("late_update set");
    if (holds == 0) fail("the result stall did not hold the engine");
    if (cal_running == 0) fail("no calibration access while a pair ran");
    -> compare_macros;
    wait_cycles(2);
    if (lines_compared != 4096) fail("macros not compared");
    $display("FIGURE pair_interval_cycles min %0d max %0d holds %0d", interval_min, interval_max, holds);
    $display("FIGURE loop_max %0d", loop_max);
    $display("FIGURE calibration reads %0d writes %0d served in a run %0d longest wait %0d", cal_reads, cal_writes, cal_running, cal_wait_max);
    $display("FIGURE issues %0d beats %0d", issues_seen, beats_seen);
    if (errors == 0) begin
      $display("BENCH PASS P=%0d two_basis_start=%0d", P, $test$plusargs("two_basis"));
    end else begin
      $display("BENCH FAIL P=%0d errors %0d", P, errors);
    end
    $finish;
  end

  initial begin
    #(64'd3_000_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
