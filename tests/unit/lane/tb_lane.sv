// Unit bench of bde_lane: whole passes of two interleaved rays against the reference model.
module tb_lane;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int PRODUCTS_PER_CYCLE = 8;

  localparam int SLOT = 16 / PRODUCTS_PER_CYCLE;
  localparam int DRAIN = 11 + SLOT;
  localparam int RESPONSE_DELAY = 8;
  localparam int HOLD_CYCLES = 50;
  localparam int CAPACITY = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         two_basis = 1'b0;
  logic         issue_valid = 1'b0;
  logic         issue_ray = 1'b0;
  logic [4:0]   issue_energy = '0;
  logic         issue_first = 1'b0;
  logic         issue_last = 1'b0;
  logic [59:0]  issue_coef = '0;
  logic [63:0]  resp_word = '0;
  logic         basis_we = 1'b0;
  logic [6:0]   basis_addr = '0;
  logic [15:0]  basis_wdata = '0;
  logic [15:0]  basis_rdata;
  logic         pass_done;
  logic         pass_ray;
  logic [703:0] acc;

  bde_lane #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) dut (.*);

  always #556 clk = ~clk;

  typedef struct {
    bit           ray;
    int           issue_cycle;
    logic [703:0] acc;
  } pass_t;

  logic [63:0] vectors [CAPACITY];
  logic [63:0] pending_response [int];
  pass_t       expected_passes [$];
  string bad = "";
  int cycle = 0;
  int errors = 0;
  int passes = 0;
  int expected_total = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // One clock; inputs change 50 ps after the edge and are idle or random unless set after the call.
  task automatic tick();
    @(posedge clk);
    #50;
    cycle++;
    if (pending_response.exists(cycle)) begin
      resp_word = pending_response[cycle];
      pending_response.delete(cycle);
    end else begin
      resp_word = {$urandom, $urandom};
    end
    issue_valid = 1'b0;
    issue_ray = 1'($urandom);
    issue_energy = 5'($urandom);
    issue_first = 1'($urandom);
    issue_last = 1'($urandom);
    issue_coef = {28'($urandom), $urandom};
    basis_we = 1'b0;
    basis_addr = 7'($urandom);
    basis_wdata = 16'($urandom);
  endtask

  always begin
    @(posedge clk);
    if (cycle > 200000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // PASS CHECKS
  logic [703:0] held_acc;
  int           hold_left = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown(pass_done)) begin
        fail("pass_done unknown");
      end
      if (hold_left > 0) begin
        if (acc !== held_acc) begin
          fail("acc changed within 50 cycles of pass_done");
        end
        hold_left--;
      end
      if (pass_done === 1'b1) begin
        if (expected_passes.size() == 0) begin
          fail("pass_done with no pass outstanding");
        end else begin
          pass_t pass;
          pass = expected_passes.pop_front();
          if (pass_ray !== pass.ray) begin
            fail($sformatf("pass_ray %b, expected %b", pass_ray, pass.ray));
          end
          if (cycle - pass.issue_cycle != DRAIN) begin
            fail($sformatf("drain %0d cycles, expected %0d", cycle - pass.issue_cycle, DRAIN));
          end
          for (int n = 0; n < 16; n++) begin
            if (acc[44*n +: 44] !== pass.acc[44*n +: 44]) begin
              fail($sformatf("ray %0d acc[%0d][%0d] %h, expected %h", pass.ray, n / 4, n % 4, acc[44*n +: 44], pass.acc[44*n +: 44]));
            end
          end
          held_acc = acc;
          hold_left = HOLD_CYCLES;
          passes++;
        end
      end
    end
  end

  // BASIS TABLE
  task automatic write_basis(input int address, input logic [15:0] value);
    tick();
    basis_we = 1'b1;
    basis_addr = 7'(address);
    basis_wdata = value;
  endtask

  task automatic check_basis(input logic [15:0] table_words [96]);
    for (int address = 0; address < 128; address++) begin
      tick();
      basis_addr = 7'(address);
      @(negedge clk);
      if (basis_rdata !== ((address < 96) ? table_words[address] : 16'd0)) begin
        fail($sformatf("basis_rdata[%0d] %h", address, basis_rdata));
      end
    end
  endtask

  // ISSUE
  task automatic issue(input bit ray, input int energy, input logic [59:0] coef, input logic [63:0] response, input pass_t pass);
    tick();
    issue_valid = 1'b1;
    issue_ray = ray;
    issue_energy = 5'(energy);
    issue_first = energy == 0;
    issue_last = energy == 31;
    issue_coef = coef;
    pending_response[cycle + RESPONSE_DELAY + ((bad == "late") ? 1 : 0)] = response;
    if (energy == 31) begin
      pass.issue_cycle = cycle;
      expected_passes.push_back(pass);
      expected_total++;
    end
    for (int idle = 1; idle < SLOT; idle++) begin
      tick();
    end
  endtask

  // CASES
  initial begin
    string path;
    int    pointer;
    int    cases;
    int    rounds;
    pass_t dropped;
    logic [15:0] zero_table [96];

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "lane.hex";
    end
    void'($value$plusargs("bad=%s", bad));
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    rounds = int'(vectors[1]);
    pointer = 2;

    // The reset writes zero to the whole table.
    for (int address = 0; address < 96; address++) begin
      zero_table[address] = '0;
    end
    repeat (4) begin
      tick();
    end
    rst_n = 1'b1;
    check_basis(zero_table);

    // Planted fault: two samples in consecutive cycles.
    if (bad == "spacing") begin
      tick();
      issue_valid = 1'b1;
      tick();
      issue_valid = 1'b1;
      repeat (DRAIN) begin
        tick();
      end
    end

    for (int case_index = 0; case_index < cases; case_index++) begin
      logic [15:0] table_words [96];
      logic [59:0] coef [2];
      logic [63:0] response [2][32];
      pass_t       pass [2];

      // The table is written twice, so every word also sees a change.
      two_basis = vectors[pointer][0];
      pointer++;
      for (int address = 0; address < 96; address++) begin
        table_words[address] = vectors[pointer + address][15:0];
        write_basis(address, ~table_words[address]);
      end
      for (int address = 95; address >= 0; address--) begin
        write_basis(address, table_words[address]);
      end
      pointer += 96;
      check_basis(table_words);

      for (int round = 0; round < rounds; round++) begin
        for (int ray = 0; ray < 2; ray++) begin
          coef[ray] = {vectors[pointer+2][19:0], vectors[pointer+1][19:0], vectors[pointer][19:0]};
          pointer += 3;
          for (int energy = 0; energy < 32; energy++) begin
            response[ray][energy] = vectors[pointer + energy];
          end
          pointer += 32;
          pass[ray].ray = 1'(ray);
          for (int n = 0; n < 16; n++) begin
            pass[ray].acc[44*n +: 44] = vectors[pointer + n][43:0];
          end
          if (bad == "expect" && case_index == 0 && round == 0 && ray == 1) begin
            pass[ray].acc[5] = ~pass[ray].acc[5];
          end
          pointer += 16;
        end

        // Slot order A0 .. A30, B0, A31, B1 .. B31
        for (int energy = 0; energy < 31; energy++) begin
          issue(1'b0, energy, coef[0], response[0][energy], pass[0]);
        end
        issue(1'b1, 0, coef[1], response[1][0], pass[1]);
        issue(1'b0, 31, coef[0], response[0][31], pass[0]);
        for (int energy = 1; energy < 32; energy++) begin
          issue(1'b1, energy, coef[1], response[1][energy], pass[1]);
        end
      end

      while (expected_passes.size() > 0 || hold_left > 0) begin
        tick();
      end
    end

    // A reset during the drain leaves no pass_done behind.
    dropped.ray = 1'b0;
    issue(1'b0, 31, '0, '0, dropped);
    expected_passes.delete();
    expected_total--;
    tick();
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    repeat (DRAIN + 4) begin
      tick();
    end
    check_basis(zero_table);

    if ($isunknown(vectors[pointer - 1]) || pointer > CAPACITY) begin
      fail("vector file shorter than its header");
    end
    if (passes != expected_total || expected_passes.size() != 0) begin
      fail($sformatf("%0d passes checked of %0d", passes, expected_total));
    end
    if (errors == 0) begin
      $display("BENCH PASS lane P=%0d, %0d passes in %0d cases", PRODUCTS_PER_CYCLE, passes, cases);
    end else begin
      $display("BENCH FAIL lane P=%0d, %0d errors", PRODUCTS_PER_CYCLE, errors);
    end
    $finish;
  end

endmodule
