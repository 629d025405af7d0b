// Unit bench of the synchronizer, reset synchronizer, clock gate, clock mux and SRAM wrappers.
module tb_wrappers;
  timeunit 1ps;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [2:0] sync_d = 3'd0;
  logic [2:0] sync_q;
  logic       rst_n_in = 1'b1;
  logic       rst_n_out;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  logic       select = 1'b0;
  logic       clk_out;
  logic       ce = 1'b0;
  logic       we = 1'b0;
  logic [7:0] addr = 8'd0;
  logic [63:0] wdata = 64'd0;
  logic [63:0] rdata;

  int errors = 0;

  bde_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  bde_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  bde_clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  bde_clk_mux u_clk_mux (
    .clk_func (clk),
    .clk_scan (scan_clk),
    .select   (select),
    .clk_out  (clk_out)
  );

  bde_sram_256x64 u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  always #500 clk = ~clk;
  always #2500 scan_clk = ~scan_clk;

  int gated_edges = 0;
  int mux_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(posedge clk_out) begin
    mux_edges++;
  end

  task automatic expect_equal(input string name, input int value, input int expected);
    if (value != expected) begin
      $error("%s: %0d, expected %0d", name, value, expected);
      errors++;
    end
  endtask

  initial begin
    // Synchronizer: two edges of delay
    @(posedge clk);
    #100;
    sync_d = 3'b101;
    @(posedge clk);
    #100;
    expect_equal("sync after one edge", int'(sync_q === 3'b101), 0);
    @(posedge clk);
    #100;
    expect_equal("sync after two edges", int'(sync_q === 3'b101), 1);

    // Reset synchronizer: asserted at once, released after two edges
    #200;
    rst_n_in = 1'b0;
    #10;
    expect_equal("reset asserted asynchronously", int'(rst_n_out === 1'b0), 1);
    repeat (3) @(posedge clk);
    #100;
    rst_n_in = 1'b1;
    @(posedge clk);
    #100;
    expect_equal("reset after one edge", int'(rst_n_out === 1'b0), 1);
    @(posedge clk);
    #100;
    expect_equal("reset after two edges", int'(rst_n_out === 1'b1), 1);

    // Clock gate: enable sampled while the clock is low, test enable overrides
    gated_edges = 0;
    repeat (10) @(posedge clk);
    expect_equal("gated edges while disabled", gated_edges, 0);
    #100;
    enable = 1'b1;
    repeat (10) @(posedge clk);
    #100;
    expect_equal("gated edges while enabled", gated_edges, 10);
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (5) @(posedge clk);
    #100;
    expect_equal("gated edges in test mode", gated_edges, 15);
    test_enable = 1'b0;
    @(posedge clk);
    #100;
    enable = 1'b1;
    #300;
    enable = 1'b0;
    @(posedge clk);
    #100;
    expect_equal("no gated edge from a pulse while the clock is high", gated_edges, 15);

    // Clock mux
    @(negedge clk);
    mux_edges = 0;
    repeat (10) @(negedge clk);
    expect_equal("functional clock edges", mux_edges, 10);
    @(negedge scan_clk);
    @(negedge clk);
    select = 1'b1;
    mux_edges = 0;
    repeat (4) @(posedge scan_clk);
    #100;
    expect_equal("scan clock edges", mux_edges, 4);
    select = 1'b0;

    // SRAM wrapper: write, read a cycle later
    @(posedge clk);
    #100;
    ce = 1'b1;
    we = 1'b1;
    addr = 8'd77;
    wdata = 64'h0123_4567_89AB_CDEF;
    @(posedge clk);
    #100;
    we = 1'b0;
    @(posedge clk);
    #100;
    ce = 1'b0;
    expect_equal("SRAM read data", int'(rdata === 64'h0123_4567_89AB_CDEF), 1);

    if (errors == 0) begin
      $display("BENCH PASS tb_wrappers");
    end else begin
      $display("BENCH FAIL tb_wrappers (%0d errors)", errors);
    end
    $finish;
  end

endmodule
