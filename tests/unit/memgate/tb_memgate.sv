// Unit bench of the memory clock gates: the edges that reach each macro's clock pin, and the data it holds.
module tb_memgate;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int RANDOM_CYCLES = 4000;

  logic         clk = 1'b0;
  logic         test_enable = 1'b0;

  logic         ce64 = 1'b0;
  logic         we64 = 1'b0;
  logic [7:0]   addr64 = 8'd0;
  logic [63:0]  wdata64 = 64'd0;
  logic [63:0]  rdata64;

  logic         ce256 = 1'b0;
  logic         we256 = 1'b0;
  logic [7:0]   addr256 = 8'd0;
  logic [255:0] wdata256 = 256'd0;
  logic [255:0] rdata256;

  bde_sram_256x64 u_sram64 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce64),
    .we          (we64),
    .addr        (addr64),
    .wdata       (wdata64),
    .rdata       (rdata64)
  );

  bde_sram_256x256 u_sram256 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce256),
    .we          (we256),
    .addr        (addr256),
    .wdata       (wdata256),
    .rdata       (rdata256)
  );

  // CHECKERS
  // Each one watches the clock pin of its wrapper's macro, not the wrapper's
  // gate output, so it also sees a macro that is wired around its gate.
  memgate_check #(.WIDTH(64), .NAME("u_sram64")) u_check64 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce64),
    .we          (we64),
    .addr        (addr64),
    .wdata       (wdata64),
    .rdata       (rdata64),
    .macro_clk   (u_sram64.u_macro.clk)
  );

  memgate_check #(.WIDTH(256), .NAME("u_sram256")) u_check256 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce256),
    .we          (we256),
    .addr        (addr256),
    .wdata       (wdata256),
    .rdata       (rdata256),
    .macro_clk   (u_sram256.u_macro.clk)
  );

  always #500 clk = ~clk;

  int high_phase_changes = 0;
  int low_phase_changes = 0;

  always @(test_enable) begin
    if (clk) high_phase_changes++;
    else low_phase_changes++;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

  // STIMULUS
  // Requests change 100 ps after a rising edge, as from a flop.
  int case_errors = 0;
  int case_start64;
  int case_start256;
  string case_name;

  task automatic next_cycle();
    @(posedge clk);
    #100;
  endtask

  function automatic logic [63:0] word64(input logic [7:0] address, input int salt);
    return {address, 24'(salt), 32'($urandom)};
  endfunction

  function automatic logic [255:0] word256(input logic [7:0] address, input int salt);
    return {address, 24'(salt), 32'($urandom), 64'($urandom) << 13, 128'($urandom) << 70};
  endfunction

  // Idle requests carry random we, address and data, so a write enable without
  // ce is seen too.
  task automatic drive_idle();
    ce64 = 1'b0;
    we64 = 1'($urandom);
    addr64 = 8'($urandom);
    wdata64 = word64(addr64, 0);
    ce256 = 1'b0;
    we256 = 1'($urandom);
    addr256 = 8'($urandom);
    wdata256 = word256(addr256, 0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive_idle();
      next_cycle();
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input int salt);
    ce64 = 1'b1;
    we64 = write;
    addr64 = address;
    wdata64 = word64(address, salt);
    ce256 = 1'b1;
    we256 = write;
    addr256 = address;
    wdata256 = word256(address, salt);
    next_cycle();
  endtask

  task automatic open_case(input string name);
    case_name = name;
    case_start64 = u_check64.edges;
    case_start256 = u_check256.edges;
  endtask

  // The last request of a case is sampled at the next edge, so two idle cycles
  // pass before the totals are read.
  task automatic close_case(input int expected);
    idle(2);
    if (u_check64.edges - case_start64 != expected) begin
      $error("u_sram64 case_edges: %s gave %0d macro edges, expected %0d", case_name, u_check64.edges - case_start64, expected);
      case_errors++;
    end
    if (u_check256.edges - case_start256 != expected) begin
      $error("u_sram256 case_edges: %s gave %0d macro edges, expected %0d", case_name, u_check256.edges - case_start256, expected);
      case_errors++;
    end
    $display("case %s: %0d edges expected", case_name, expected);
  endtask

  // Waits for the next rising edge (high) or falling edge, then for offset ps.
  task automatic wait_phase(input bit high, input int offset);
    if (high) @(posedge clk);
    else @(negedge clk);
    #offset;
  endtask

  int random_expected64 = 0;
  int random_expected256 = 0;
  int shift_left = 0;
  int shift_pause = 0;
  bit short_shift = 1'b0;

  initial begin
    short_shift = $test$plusargs("short_shift");
    next_cycle();

    // Idle, with we toggling
    open_case("idle with random we");
    idle(30);
    close_case(0);

    // Single writes and reads, apart
    open_case("single writes");
    for (int i = 0; i < 8; i++) begin
      access(1'b1, 8'(16 * i + 3), i);
      idle(3);
    end
    close_case(8);

    open_case("single reads");
    for (int i = 0; i < 8; i++) begin
      access(1'b0, 8'(16 * i + 3), 0);
      idle(2 + i);
    end
    close_case(8);

    // Back to back
    open_case("back-to-back writes and reads");
    for (int i = 0; i < 16; i++) access(1'b1, 8'(200 + i), i);
    for (int i = 0; i < 16; i++) access(1'b0, 8'(200 + i), 0);
    close_case(32);

    open_case("alternate write and read");
    for (int i = 0; i < 12; i++) begin
      access(1'b1, 8'(100 + i), 50 + i);
      access(1'b0, 8'(100 + i), 0);
    end
    close_case(24);

    open_case("ce held for 100 reads");
    for (int i = 0; i < 100; i++) access(1'b0, 8'(200 + i % 16), 0);
    close_case(100);

    // Isolated access after a long idle, and read data held after it
    open_case("read after 500 idle cycles");
    idle(500);
    access(1'b0, 8'd35, 0);
    idle(40);
    close_case(1);

    open_case("write after 300 idle cycles");
    idle(300);
    access(1'b1, 8'd36, 77);
    idle(5);
    access(1'b0, 8'd36, 0);
    idle(20);
    close_case(2);

    // Shift mode, entered and left in the low phase
    open_case("shift, 40 cycles");
    wait_phase(1'b0, 200);
    test_enable = 1'b1;
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 2) access(1'b1, 8'(60 + i), 1000 + i);
      else if (i % 5 == 4) access(1'b0, 8'(200 + i % 16), 0);
      else idle(1);
    end
    wait_phase(1'b0, 200);
    test_enable = 1'b0;
    close_case(40);

    open_case("read back words written in shift");
    for (int i = 2; i < 40; i += 5) begin
      access(1'b0, 8'(60 + i), 0);
      idle(1);
    end
    close_case(8);

    // Test enable changes at each phase
    open_case("shift entered and left in the high phase");
    wait_phase(1'b1, 300);
    test_enable = 1'b1;
    repeat (6) @(posedge clk);
    #300;
    test_enable = 1'b0;
    close_case(6);

    open_case("shift entered and left early in the low phase");
    wait_phase(1'b0, 20);
    test_enable = 1'b1;
    repeat (6) @(posedge clk);
    wait_phase(1'b0, 20);
    test_enable = 1'b0;
    close_case(6);

    open_case("shift entered and left late in the low phase");
    wait_phase(1'b0, 480);
    test_enable = 1'b1;
    repeat (6) @(posedge clk);
    wait_phase(1'b0, 480);
    test_enable = 1'b0;
    close_case(6);

    open_case("shift entered high, left low");
    wait_phase(1'b1, 450);
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    wait_phase(1'b0, 250);
    test_enable = 1'b0;
    close_case(3);

    open_case("shift entered low, left high");
    wait_phase(1'b0, 250);
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    #50;
    test_enable = 1'b0;
    close_case(3);

    open_case("shift for one edge");
    wait_phase(1'b1, 350);
    test_enable = 1'b1;
    @(posedge clk);
    #350;
    test_enable = 1'b0;
    close_case(1);

    open_case("test enable within one low phase");
    wait_phase(1'b0, 100);
    test_enable = 1'b1;
    #300;
    test_enable = 1'b0;
    close_case(0);

    open_case("test enable within one high phase");
    wait_phase(1'b1, 100);
    test_enable = 1'b1;
    #300;
    test_enable = 1'b0;
    close_case(0);

    // Test enable toggling under a held request, once at a falling edge itself,
    // then a request that ends as shift mode starts
    open_case("test enable toggling under 12 reads");
    ce64 = 1'b1;
    we64 = 1'b0;
    ce256 = 1'b1;
    we256 = 1'b0;
    for (int i = 0; i < 6; i++) begin
      addr64 = 8'(200 + i);
      addr256 = 8'(200 + i);
      #(200 + 100 * i);
      test_enable = !test_enable;
      @(posedge clk);
      #100;
      addr64 = 8'(206 + i);
      addr256 = 8'(206 + i);
      next_cycle();
    end
    drive_idle();
    wait_phase(1'b0, 100);
    test_enable = 1'b0;
    close_case(12);

    open_case("read as shift starts in the high phase");
    access(1'b0, 8'd203, 0);
    #100;
    test_enable = 1'b1;
    drive_idle();
    repeat (2) next_cycle();
    wait_phase(1'b0, 100);
    test_enable = 1'b0;
    close_case(3);

    // Test enable high, or low, across one rising edge and no falling edge.
    // The wrappers' assertions see test enable only at falling edges, so they
    // expect the opposite of what the gate must do at that edge. These cases
    // and the shorter random bursts and pauses run only with +short_shift.
    if (short_shift) begin
      open_case("shift for one edge between two falling edges");
      wait_phase(1'b0, 300);
      test_enable = 1'b1;
      @(posedge clk);
      #200;
      test_enable = 1'b0;
      close_case(1);

      open_case("shift paused for one edge between two falling edges");
      wait_phase(1'b0, 100);
      test_enable = 1'b1;
      repeat (2) @(posedge clk);
      wait_phase(1'b0, 300);
      test_enable = 1'b0;
      @(posedge clk);
      #200;
      test_enable = 1'b1;
      repeat (2) @(posedge clk);
      wait_phase(1'b0, 100);
      test_enable = 1'b0;
      close_case(4);
    end

    // RANDOM
    // Each wrapper gets its own requests. Shift bursts of 2 to 12 cycles, at
    // least 2 cycles apart (1 to 12, and 1 apart, with +short_shift), start and
    // end at random points of either phase.
    open_case("random requests and shift bursts");
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      drive_idle();
      if ($urandom_range(5) == 0) begin
        ce64 = 1'b1;
        addr64 = 8'($urandom_range(23));
        wdata64 = word64(addr64, cycle);
      end
      if ($urandom_range(5) == 0) begin
        ce256 = 1'b1;
        addr256 = 8'($urandom_range(23));
        wdata256 = word256(addr256, cycle);
      end

      // The next edge samples test enable as it stands after this cycle's change.
      if (shift_left == 0 && shift_pause == 0 && $urandom_range(60) == 0) begin
        #($urandom_range(850, 50) / 50 * 50 + 10);
        test_enable = 1'b1;
        shift_left = $urandom_range(12, short_shift ? 1 : 2);
      end else if (shift_left == 1) begin
        #($urandom_range(850, 50) / 50 * 50 + 10);
        test_enable = 1'b0;
        shift_left = 0;
        shift_pause = short_shift ? 0 : 1;
      end else if (shift_left > 1) begin
        shift_left--;
      end else if (shift_pause > 0) begin
        shift_pause--;
      end
      random_expected64 += int'(ce64 || test_enable);
      random_expected256 += int'(ce256 || test_enable);
      next_cycle();
    end
    if (test_enable) begin
      wait_phase(1'b0, 100);
      test_enable = 1'b0;
    end
    idle(2);
    if (u_check64.edges - case_start64 != random_expected64) begin
      $error("u_sram64 case_edges: random gave %0d macro edges, expected %0d", u_check64.edges - case_start64, random_expected64);
      case_errors++;
    end
    if (u_check256.edges - case_start256 != random_expected256) begin
      $error("u_sram256 case_edges: random gave %0d macro edges, expected %0d", u_check256.edges - case_start256, random_expected256);
      case_errors++;
    end
    $display("case %s: %0d and %0d edges expected", case_name, random_expected64, random_expected256);

    // The wrappers' own checks of the last cycles fire at later falling edges.
    idle(5);
    @(negedge clk);
    #100;

    $display("u_sram64: %0d macro edges in %0d cycles, %0d of them in shift, %0d read data checks",
             u_check64.edges, u_check64.cycles, u_check64.shift_edges, u_check64.data_checks);
    $display("u_sram256: %0d macro edges in %0d cycles, %0d of them in shift, %0d read data checks",
             u_check256.edges, u_check256.cycles, u_check256.shift_edges, u_check256.data_checks);
    $display("test enable changed %0d times in the high phase, %0d in the low phase", high_phase_changes, low_phase_changes);
    if (case_errors == 0 && u_check64.errors == 0 && u_check256.errors == 0) begin
      $display("BENCH PASS tb_memgate: %0d cycles, %0d and %0d macro edges each as expected",
               u_check64.cycles, u_check64.edges, u_check256.edges);
    end else begin
      $display("BENCH FAIL tb_memgate (%0d case, %0d u_sram64, %0d u_sram256 errors)",
               case_errors, u_check64.errors, u_check256.errors);
    end
    $finish;
  end

endmodule

// Counts the rising edges at one macro's clock pin in each clock cycle and
// keeps a copy of its contents.
module memgate_check #(
  parameter int    WIDTH = 64,
  parameter string NAME = ""
) (
  input logic             clk,
  input logic             test_enable,
  input logic             ce,
  input logic             we,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] wdata,
  input logic [WIDTH-1:0] rdata,
  input logic             macro_clk
);
  timeunit 1ps;
  timeprecision 1ps;

  int edges = 0;           // rising edges at the macro pin
  int window_edges = 0;    // since the last falling edge of clk
  int cycles = 0;
  int shift_edges = 0;
  int data_checks = 0;
  int errors = 0;
  int edge_errors = 0;
  int data_errors = 0;
  bit clocked = 1'b0;      // expected at the last rising edge of clk
  logic sampled_ce = 1'b0;
  logic sampled_test_enable = 1'b0;

  logic [WIDTH-1:0] words [256];
  bit               written [256];
  logic [WIDTH-1:0] read_word;
  bit               read_valid = 1'b0;

  always @(posedge macro_clk) begin
    edges++;
    window_edges++;
  end

  always @(macro_clk) begin
    if ($isunknown(macro_clk)) begin
      errors++;
      if (errors <= 10) $error("%s unknown_clock: the macro clock pin is %b", NAME, macro_clk);
    end
  end

  // The macro must be clocked at every rising edge of clk at which ce is high
  // or test enable is high, and at no other.
  always @(posedge clk) begin
    cycles++;
    sampled_ce = ce;
    sampled_test_enable = test_enable;
    clocked = ce === 1'b1 || test_enable === 1'b1;
    if (clocked && test_enable === 1'b1) shift_edges++;
    if (clocked) begin
      if (ce === 1'b1 && we === 1'b1) begin
        words[addr] = wdata;
        written[addr] = 1'b1;
      end
      if (ce === 1'b1 && we === 1'b0) begin
        read_word = words[addr];
        read_valid = written[addr];
      end else begin
        read_valid = 1'b0;
      end
    end
  end

  // A read word stays on rdata until the macro is clocked again.
  always @(negedge clk) begin
    if (window_edges != int'(clocked)) begin
      errors++;
      edge_errors++;
      if (edge_errors <= 10) begin
        $error("%s edge_count: %0d macro edges in the cycle, expected %0d (ce %b, test enable %b at the edge)",
               NAME, window_edges, int'(clocked), sampled_ce, sampled_test_enable);
      end
    end
    window_edges = 0;
    if (read_valid) begin
      data_checks++;
      if (rdata !== read_word) begin
        errors++;
        data_errors++;
        if (data_errors <= 10) $error("%s read_data: 0x%h, expected 0x%h", NAME, rdata, read_word);
      end
    end
  end

endmodule
