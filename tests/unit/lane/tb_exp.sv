// Unit bench of bde_exp against the reference model's exponential.
module tb_exp;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int LATENCY = 3;
  localparam int VECTORS = 131777;

  logic        clk = 1'b0;
  logic [20:0] atten = '0;
  logic [23:0] trans;

  logic [44:0] vectors [VECTORS];
  logic [23:0] expected [LATENCY+1];
  logic        expected_valid [LATENCY+1];
  string bad = "";
  int errors = 0;
  int checked = 0;
  string path;

  bde_exp dut (.*);

  always #556 clk = ~clk;

  // CHECK
  always @(negedge clk) begin
    if (expected_valid[LATENCY]) begin
      checked++;
      if (trans !== expected[LATENCY]) begin
        errors++;
        if (errors < 10) begin
          $display("exp mismatch: got %h expected %h", trans, expected[LATENCY]);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "exp.hex";
    end
    void'($value$plusargs("bad=%s", bad));
    $readmemh(path, vectors);
    if (bad == "expect") begin
      vectors[1000][0] = ~vectors[1000][0];
    end
    for (int i = 0; i <= LATENCY; i++) begin
      expected_valid[i] = 1'b0;
    end

    // Inputs change 50 ps after the edge, so no simulator can order them against the registers.
    for (int i = 0; i < VECTORS + LATENCY; i++) begin
      @(posedge clk);
      #50;
      for (int stage = LATENCY; stage > 0; stage--) begin
        expected[stage] = expected[stage-1];
        expected_valid[stage] = expected_valid[stage-1];
      end
      if (i < VECTORS) begin
        atten = vectors[i][44:24];
        expected[0] = vectors[i][23:0];
        expected_valid[0] = 1'b1;
      end else begin
        atten = 21'($urandom);
        expected_valid[0] = 1'b0;
      end
    end
    @(posedge clk);

    if (checked != VECTORS || $isunknown(vectors[VECTORS-1])) begin
      $display("exp checked %0d of %0d vectors", checked, VECTORS);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS exp %0d vectors", checked);
    end else begin
      $display("BENCH FAIL exp %0d errors", errors);
    end
    $finish;
  end

endmodule
