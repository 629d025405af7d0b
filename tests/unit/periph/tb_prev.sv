// Unit bench of bde_prev: the clearing sweep, reads and writes of both halves.
module tb_prev;
  timeunit 1ps;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         prev_ready;
  logic         prev_rd_en = 1'b0;
  logic [7:0]   prev_rd_word = 8'd0;
  logic [127:0] prev_rd_data;
  logic         prev_wr_en = 1'b0;
  logic         prev_wr_half = 1'b0;
  logic [7:0]   prev_wr_word = 8'd0;
  logic [59:0]  prev_wr_data = 60'd0;

  int errors = 0;
  int cycle = 0;
  logic [59:0] expect_mem [2][256];

  bde_prev dut (.*);

  always #556 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 20000) begin
      $error("watchdog");
      $finish;
    end
  end

  // Read checker: data exactly two cycles after the read
  logic [7:0]   read_word_d1;
  logic [7:0]   read_word_d2;
  logic [127:0] expect_d1;
  logic [127:0] expect_d2;
  logic       read_d1 = 1'b0;
  logic       read_d2 = 1'b0;
  int         reads_checked = 0;

  always @(posedge clk) begin
    read_d1 <= prev_rd_en;
    read_d2 <= read_d1;
    read_word_d1 <= prev_rd_word;
    read_word_d2 <= read_word_d1;
    expect_d1 <= {4'd0, expect_mem[1][prev_rd_word], 4'd0, expect_mem[0][prev_rd_word]};
    expect_d2 <= expect_d1;
    if (read_d2) begin
      reads_checked <= reads_checked + 1;
      if (prev_rd_data !== expect_d2) begin
        $error("read word %0d: got %h", read_word_d2, prev_rd_data);
        errors++;
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #100;
  endtask

  task automatic read_word(input int word);
    prev_rd_en = 1'b1;
    prev_rd_word = 8'(word);
    step();
    prev_rd_en = 1'b0;
  endtask

  task automatic write_word(input int half, input int word, input logic [59:0] data);
    prev_wr_en = 1'b1;
    prev_wr_half = 1'(half);
    prev_wr_word = 8'(word);
    prev_wr_data = data;
    step();
    expect_mem[half][word] = data;
    prev_wr_en = 1'b0;
  endtask

  initial begin
    int    ready_cycle;
    string bad;
    for (int word = 0; word < 256; word++) begin
      expect_mem[0][word] = 60'd0;
      expect_mem[1][word] = 60'd0;
    end
    repeat (5) step();
    if (prev_ready !== 1'b0) begin
      $error("prev_ready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    ready_cycle = cycle;
    if ($value$plusargs("bad=%s", bad) && bad == "early") begin
      repeat (10) step();
      read_word(0);
    end
    while (prev_ready !== 1'b1) begin
      step();
      if (prev_ready !== 1'b1 && prev_ready !== 1'b0) begin
        $error("prev_ready unknown");
        errors++;
        break;
      end
    end
    if (cycle - ready_cycle < 256 || cycle - ready_cycle > 260) begin
      $error("sweep took %0d cycles", cycle - ready_cycle);
      errors++;
    end

    // Planted faults, each for one check of the unit
    if ($value$plusargs("bad=%s", bad)) begin
      if (bad == "read_write") begin
        prev_wr_en = 1'b1;
        read_word(3);
        prev_wr_en = 1'b0;
      end
    end

    // Every word reads zero after the sweep
    for (int word = 0; word < 256; word++) begin
      read_word(word);
    end

    // Writes to each half, back to back with reads of other words
    for (int n = 0; n < 600; n++) begin
      int half = $urandom_range(0, 1);
      int word = $urandom_range(0, 255);
      if ($urandom_range(0, 1) == 1) begin
        write_word(half, word, {$urandom, $urandom} & 60'hFFF_FFFF_FFFF_FFFF);
      end else begin
        read_word(word);
      end
    end
    for (int word = 0; word < 256; word++) begin
      read_word(word);
    end

    // A second reset sweeps again
    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    for (int word = 0; word < 256; word++) begin
      expect_mem[0][word] = 60'd0;
      expect_mem[1][word] = 60'd0;
    end
    while (prev_ready !== 1'b1) begin
      step();
    end
    for (int word = 255; word >= 0; word--) begin
      read_word(word);
    end
    repeat (4) step();

    if (reads_checked < 1000) begin
      $error("only %0d reads checked", reads_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS tb_prev (%0d reads checked)", reads_checked);
    end else begin
      $display("BENCH FAIL tb_prev (%0d errors)", errors);
    end
    $finish;
  end

endmodule
