// Unit bench of bde_out: credits, random tready, beat order, tlast and the reset gate.
module tb_out;
  timeunit 1ps;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n_raw = 1'b0;
  logic [2:0]  rst_pipe = 3'b000;
  logic        rst_n;
  logic        out_space;
  logic        out_reserve = 1'b0;
  logic        out_valid = 1'b0;
  logic [63:0] out_data = 64'd0;
  logic        out_last = 1'b0;
  logic [63:0] m_axis_res_tdata;
  logic        m_axis_res_tvalid;
  logic        m_axis_res_tlast;
  logic        m_axis_res_tready = 1'b0;
  logic        ray_failed;
  logic        ray_saturated;

  int errors = 0;
  int cycle = 0;

  bde_out dut (.*);

  always #556 clk = ~clk;

  // Reset synchronizer and tree as at the top
  always @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      rst_pipe <= 3'b000;
    end else begin
      rst_pipe <= {rst_pipe[1:0], 1'b1};
    end
  end
  assign rst_n = rst_pipe[2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $error("watchdog");
      $finish;
    end
  end

  function automatic logic [63:0] beat_value(input int index);
    return {32'(index) * 32'h9E37_79B9, 32'(index)};
  endfunction

  // SEQUENCER MODEL
  int reserve_percent = 50;
  int beat_percent = 50;
  int pending = 0;
  int sent = 0;
  bit source_on = 1'b0;

  always @(posedge clk) begin
    #50;
    out_reserve = 1'b0;
    out_valid = 1'b0;
    if (rst_n && source_on) begin
      if (out_space && $urandom_range(0, 99) < reserve_percent) begin
        out_reserve = 1'b1;
        pending += 4;
      end
      if (pending > (out_reserve ? 4 : 0) && $urandom_range(0, 99) < beat_percent) begin
        out_valid = 1'b1;
        out_data = beat_value(sent);
        out_last = sent[0];
        sent++;
        pending--;
      end
    end
  end

  // SINK
  int ready_percent = 50;
  int received = 0;
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;

  always @(posedge clk) begin
    if (rst_n_raw && m_axis_res_tvalid) begin
      if (held_valid && {m_axis_res_tlast, m_axis_res_tdata} !== held_beat) begin
        $error("beat changed while stalled");
        errors++;
      end
      if (m_axis_res_tready) begin
        if (m_axis_res_tdata !== beat_value(received) || m_axis_res_tlast !== received[0]) begin
          $error("beat %0d: got %h last %b", received, m_axis_res_tdata, m_axis_res_tlast);
          errors++;
        end
        received++;
      end
    end else if (rst_n_raw && held_valid) begin
      $error("tvalid fell before the transfer");
      errors++;
    end
    held_valid <= m_axis_res_tvalid & !m_axis_res_tready & rst_n_raw;
    held_beat <= {m_axis_res_tlast, m_axis_res_tdata};
    #50;
    m_axis_res_tready = ($urandom_range(0, 99) < ready_percent);
  end

  // Reset gate: tvalid is low whenever the raw reset is low
  always @(negedge clk) begin
    if (!rst_n_raw && m_axis_res_tvalid !== 1'b0) begin
      $error("tvalid high in reset");
      errors++;
    end
    if (m_axis_res_tvalid !== 1'b0 && m_axis_res_tvalid !== 1'b1) begin
      $error("tvalid unknown");
      errors++;
    end
    if (rst_n && m_axis_res_tlast !== 1'b0 && m_axis_res_tlast !== 1'b1) begin
      $error("tlast unknown after reset");
      errors++;
    end
  end

  task automatic drain();
    source_on = 1'b0;
    reserve_percent = 0;
    ready_percent = 100;
    while (pending > 0 || received != sent) begin
      @(posedge clk);
      if (pending > 0) begin
        source_on = 1'b1;
      end
    end
    source_on = 1'b0;
  endtask

  task automatic phase(input int cycles, input int reserve, input int beat, input int ready);
    reserve_percent = reserve;
    beat_percent = beat;
    ready_percent = ready;
    source_on = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int    start_cycle;
    int    start_received;
    string bad;
    repeat (4) @(posedge clk);
    rst_n_raw = 1'b1;
    repeat (4) @(posedge clk);

    if ($value$plusargs("bad=%s", bad)) begin
      if (bad == "no_space") begin
        ready_percent = 0;
        repeat (20) begin
          @(posedge clk);
          #60;
          out_reserve = 1'b1;
        end
      end
      if (bad == "unreserved") begin
        @(posedge clk);
        #60;
        out_valid = 1'b1;
      end
    end

    phase(3000, 50, 50, 50);
    phase(3000, 90, 90, 20);
    phase(3000, 90, 90, 95);
    phase(2000, 100, 100, 0);
    if (sent - received < 8 || sent - received > 11) begin
      $error("a long stall holds %0d beats, expected 8 to 11", sent - received);
      errors++;
    end
    phase(3000, 30, 100, 80);
    drain();

    // Full rate with tready high; the model loses one cycle when it reserves with no beat pending
    start_cycle = cycle;
    start_received = received;
    phase(2000, 100, 100, 100);
    if (received - start_received < 1600) begin
      $error("only %0d beats in 2000 cycles at full rate", received - start_received);
      errors++;
    end
    drain();

    // Core reset in mid-stream: the stream restarts from the next reservation
    phase(500, 90, 90, 30);
    @(posedge clk);
    #300;
    rst_n_raw = 1'b0;
    source_on = 1'b0;
    #10;
    if (m_axis_res_tvalid !== 1'b0) begin
      $error("tvalid still high just after the raw reset");
      errors++;
    end
    repeat (5) @(posedge clk);
    pending = 0;
    sent = 0;
    received = 0;
    rst_n_raw = 1'b1;
    phase(3000, 60, 60, 60);
    drain();

    if (received < 1000) begin
      $error("only %0d beats received", received);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS tb_out (%0d beats after the last reset)", received);
    end else begin
      $display("BENCH FAIL tb_out (%0d errors)", errors);
    end
    $finish;
  end

endmodule
