// Unit bench of bde_axil: registers, responses, the calibration port and the hand-over under resets.
module tb_axil;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n_raw = 1'b1;
  logic        axi_rst_n_raw = 1'b1;
  logic        core_rst_sync;
  logic        axi_rst_sync;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;

  logic [17:0] s_axil_awaddr = 18'd0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0]  s_axil_wstrb = 4'd0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [17:0] s_axil_araddr = 18'd0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  logic        run;
  logic        two_basis;
  logic        busy = 1'b0;
  logic        idle = 1'b1;
  logic [7:0]  loop_max = 8'd0;
  logic        late_update = 1'b0;
  logic        loop_clear;
  logic        view_done = 1'b0;
  logic        basis_we;
  logic [6:0]  basis_addr;
  logic [15:0] basis_wdata;
  logic [15:0] basis_rdata;
  logic        cal_req;
  logic        cal_write;
  logic [14:0] cal_addr;
  logic [31:0] cal_wdata;
  logic [3:0]  cal_wstrb;
  logic        cal_done = 1'b0;
  logic [31:0] cal_rdata = 32'd0;
  logic        prev_ready = 1'b0;
  logic        rx_ready = 1'b0;
  logic [1:0]  buffers_waiting = 2'd0;
  logic        frame_dropped = 1'b0;
  logic        frame_short = 1'b0;
  logic        frame_long = 1'b0;
  logic        lock_loss = 1'b0;
  logic        ray_failed = 1'b0;
  logic        ray_saturated = 1'b0;
  logic        link_run;
  logic [15:0] phy_cfg;
  logic        rx_lock = 1'b0;
  logic [3:0]  phy_status = 4'd0;

  int errors = 0;

  bde_axil dut (.*);

  // CLOCKS AND RESETS
  // axi_clk rises with every second core edge, in the same time step.
  initial begin
    forever begin
      #556;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #556;
      clk = 1'b0;
    end
  end

  bde_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n_raw),
    .rst_n_out (core_rst_sync)
  );

  bde_rst_sync u_axi_rst_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n_raw),
    .rst_n_out (axi_rst_sync)
  );

  // One tree stage each, asserted with the synchronizer
  always @(posedge clk or negedge core_rst_sync) begin
    if (!core_rst_sync) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge axi_clk or negedge axi_rst_sync) begin
    if (!axi_rst_sync) begin
      axi_rst_n <= 1'b0;
    end else begin
      axi_rst_n <= 1'b1;
    end
  end

  initial begin
    #30ms;
    $error("watchdog");
    $finish;
  end

  // ENGINE MODELS
  logic [15:0] basis_table [96];
  int          basis_writes = 0;

  assign basis_rdata = (basis_addr < 7'd96) ? basis_table[basis_addr] : 16'hxxxx;

  always @(posedge clk) begin
    if (basis_we) begin
      if (!(idle && !run)) begin
        $error("basis written while the engine is not idle");
        errors++;
      end
      basis_table[basis_addr] <= basis_wdata;
      basis_writes++;
    end
  end

  logic [31:0] cal_store [logic [14:0]];
  int          cal_transactions = 0;
  int          cal_latency_min = 0;
  int          cal_latency_max = 8;
  bit          cal_pending = 1'b0;
  int          cal_wait;
  logic        cal_write_seen;
  logic [14:0] cal_addr_seen;
  logic [31:0] cal_wdata_seen;
  logic [3:0]  cal_wstrb_seen;

  always @(posedge clk) begin
    #50;
    cal_done = 1'b0;
    if (!rst_n) begin
      cal_pending = 1'b0;
    end else if (cal_req && !cal_pending) begin
      cal_pending = 1'b1;
      cal_wait = $urandom_range(cal_latency_min, cal_latency_max);
      cal_write_seen = cal_write;
      cal_addr_seen = cal_addr;
      cal_wdata_seen = cal_wdata;
      cal_wstrb_seen = cal_wstrb;
    end else if (cal_pending) begin
      if (cal_write !== cal_write_seen || cal_addr !== cal_addr_seen || cal_req !== 1'b1
          || (cal_write_seen && (cal_wdata !== cal_wdata_seen || cal_wstrb !== cal_wstrb_seen))) begin
        $error("calibration request changed before cal_done");
        errors++;
      end
    end
    if (rst_n && cal_pending) begin
      if (cal_wait == 0) begin
        logic [31:0] word;
        word = cal_store.exists(cal_addr_seen) ? cal_store[cal_addr_seen] : 32'd0;
        if (cal_write_seen) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (cal_wstrb_seen[lane]) begin
              word[8 * lane +: 8] = cal_wdata_seen[8 * lane +: 8];
            end
          end
          cal_store[cal_addr_seen] = word;
          cal_rdata = 32'hxxxx_xxxx;
        end else begin
          cal_rdata = word;
        end
        cal_done = 1'b1;
        cal_pending = 1'b0;
        cal_transactions++;
      end else begin
        cal_wait--;
      end
    end
  end

  // The link starts only after cfg has been stable for 36 core cycles
  int cycle = 0;
  int cfg_changed_cycle = 0;
  logic [15:0] phy_cfg_seen = 16'd0;
  logic        link_run_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (phy_cfg !== phy_cfg_seen) begin
        cfg_changed_cycle <= cycle;
      end
      if (link_run === 1'b1 && link_run_seen !== 1'b1 && cycle - cfg_changed_cycle < 36) begin
        $error("link started %0d cycles after a cfg change", cycle - cfg_changed_cycle);
        errors++;
      end
    end
    phy_cfg_seen <= phy_cfg;
    link_run_seen <= link_run;
  end

  int loop_clears = 0;

  always @(posedge clk) begin
    if (rst_n && loop_clear) begin
      loop_clears++;
    end
  end

  // Reset gate of the AXI ports
  task automatic check_port_gate();
    if (!axi_rst_n_raw && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      $error("an AXI ready or valid is high while the AXI reset is asserted");
      errors++;
    end
  endtask

  always @(negedge clk) begin
    check_port_gate();
    if (axi_rst_n && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                                 s_axil_bresp, s_axil_rresp})) begin
      $error("an AXI control output is unknown after reset");
      errors++;
    end
  end

  always @(negedge axi_rst_n_raw) begin
    #1;
    check_port_gate();
  end

  // AXI MASTER
  task automatic axi_edge();
    @(posedge axi_clk);
  endtask

  task automatic drive_delay();
    #100;
  endtask

  task automatic send_aw(input logic [17:0] address, input int delay);
    repeat (delay) axi_edge();
    drive_delay();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    do begin
      axi_edge();
    end while (!s_axil_awready);
    drive_delay();
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 18'h3_FFFF;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) axi_edge();
    drive_delay();
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    do begin
      axi_edge();
    end while (!s_axil_wready);
    drive_delay();
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'hxxxx_xxxx;
  endtask

  task automatic wait_b(output logic [1:0] response);
    drive_delay();
    s_axil_bready = ($urandom_range(0, 1) == 1);
    forever begin
      axi_edge();
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        break;
      end
      drive_delay();
      s_axil_bready = ($urandom_range(0, 2) != 0);
    end
    drive_delay();
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int aw_delay = $urandom_range(0, 2);
    int w_delay = $urandom_range(0, 2);
    fork
      send_aw(address, aw_delay);
      send_w(data, strobe, w_delay);
    join
    wait_b(response);
  endtask

  task automatic send_ar(input logic [17:0] address, input int delay);
    repeat (delay) axi_edge();
    drive_delay();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do begin
      axi_edge();
    end while (!s_axil_arready);
    drive_delay();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 18'h3_FFFF;
  endtask

  task automatic wait_r(output logic [31:0] data, output logic [1:0] response);
    drive_delay();
    s_axil_rready = ($urandom_range(0, 1) == 1);
    forever begin
      axi_edge();
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      drive_delay();
      s_axil_rready = ($urandom_range(0, 2) != 0);
    end
    drive_delay();
    s_axil_rready = 1'b0;
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    send_ar(address, $urandom_range(0, 2));
    wait_r(data, response);
  endtask

  task automatic check_write(input string name, input logic [17:0] address, input logic [31:0] data,
                             input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== expected) begin
      $error("%s: write of %h to %h gave response %b, expected %b", name, data, address, response, expected);
      errors++;
    end
  endtask

  task automatic check_read(input string name, input logic [17:0] address, input logic [31:0] expected_data,
                            input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data) begin
      $error("%s: read of %h gave %h response %b, expected %h response %b", name, address, data, response,
             expected_data, expected);
      errors++;
    end
  endtask

  // CALIBRATION HELPERS
  logic [31:0] cal_expected [logic [14:0]];

  function automatic logic [17:0] cal_address(input int pixel, input int energy, input int word);
    return 18'(32'h2_0000 + 256 * pixel + 8 * energy + 4 * word);
  endfunction

  task automatic cal_write_check(input int pixel, input int energy, input int word, input logic [31:0] data,
                                 input logic [3:0] strobe);
    logic [1:0]  response;
    logic [14:0] index;
    logic [31:0] value;
    index = 15'({9'(pixel), 5'(energy), 1'(word)});
    value = cal_expected.exists(index) ? cal_expected[index] : 32'd0;
    axi_write(cal_address(pixel, energy, word), data, strobe, response);
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        value[8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
    cal_expected[index] = value;
    if (response !== OKAY) begin
      $error("calibration write gave response %b", response);
      errors++;
    end
  endtask

  task automatic cal_read_check(input int pixel, input int energy, input int word);
    logic [14:0] index;
    index = 15'({9'(pixel), 5'(energy), 1'(word)});
    check_read("calibration", cal_address(pixel, energy, word),
               cal_expected.exists(index) ? cal_expected[index] : 32'd0, OKAY);
  endtask

  // RESET HELPERS
  task automatic pulse_axi_reset(input int cycles);
    @(posedge axi_clk);
    #300;
    axi_rst_n_raw = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    #300;
    axi_rst_n_raw = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #200;
    core_rst_n_raw = 1'b0;
    repeat (cycles) @(posedge clk);
    #200;
    core_rst_n_raw = 1'b1;
  endtask

  // Brings the hand-over toggles to the given parity with calibration reads
  task automatic set_toggle_parity(input bit odd);
    while (dut.request != odd) begin
      cal_read_check($urandom_range(0, 511), $urandom_range(0, 31), $urandom_range(0, 1));
    end
    if (dut.acknowledge != odd) begin
      $error("toggles apart after a completed access");
      errors++;
    end
  endtask

  // No access reaches the core for a while, and the toggles agree
  task automatic expect_quiet(input string name, input int transactions);
    repeat (40) @(posedge clk);
    if (cal_transactions != transactions || dut.handling || dut.request != dut.acknowledge) begin
      $error("%s: %0d calibration accesses (expected %0d), handling %b, toggles %b %b", name, cal_transactions,
             transactions, dut.handling, dut.request, dut.acknowledge);
      errors++;
    end
    if (s_axil_bvalid || s_axil_rvalid) begin
      $error("%s: a response appeared without an access", name);
      errors++;
    end
  endtask

  // First-cycle access: AW and W go out in the first AXI cycle after the raw reset rises
  task automatic write_after_axi_reset(input int pixel, input logic [31:0] data);
    logic [1:0]  response;
    logic [14:0] index;
    index = 15'({9'(pixel), 5'd3, 1'b0});
    @(posedge axi_rst_n_raw);
    fork
      send_aw(cal_address(pixel, 3, 0), 0);
      send_w(data, 4'hF, 0);
    join
    wait_b(response);
    cal_expected[index] = data;
    if (response !== OKAY) begin
      $error("first access after the AXI reset gave %b", response);
      errors++;
    end
  endtask

  // REGISTERS, COUNTERS AND CALIBRATION STORE
  task automatic register_tests();
    logic [31:0] data;
    logic [1:0]  response;
    logic [15:0] basis_expected [96];
    logic [17:0] unmapped [12] = '{18'h0_002C, 18'h0_003C, 18'h0_004C, 18'h0_0080, 18'h0_0800, 18'h0_0FFC,
                                   18'h0_1180, 18'h0_11FC, 18'h0_1200, 18'h0_2000, 18'h1_0000, 18'h1_FFFC};

    // REGISTER RESET VALUES
    check_read("ID", 18'h0_0000, 32'h4244_4531, OKAY);
    check_read("CTRL", 18'h0_0004, 32'd0, OKAY);
    check_read("BASIS_COUNT", 18'h0_000C, 32'd3, OKAY);
    check_read("LOOP_STATUS", 18'h0_0010, 32'd0, OKAY);
    check_read("VIEW_COUNT", 18'h0_0014, 32'd0, OKAY);
    check_read("FRAMES_DROPPED", 18'h0_0018, 32'd0, OKAY);
    check_read("FRAMES_SHORT", 18'h0_001C, 32'd0, OKAY);
    check_read("FRAMES_LONG", 18'h0_0020, 32'd0, OKAY);
    check_read("LOCK_LOSS", 18'h0_0024, 32'd0, OKAY);
    check_read("PHY_CTRL", 18'h0_0040, 32'd0, OKAY);
    check_read("PHY_CFG", 18'h0_0044, 32'd0, OKAY);
    check_read("PHY_STATUS", 18'h0_0048, 32'd0, OKAY);
    check_read("STATUS", 18'h0_0008, 32'h0000_0002, OKAY);
    check_read("ID, low address bits ignored", 18'h0_0003, 32'h4244_4531, OKAY);

    // CTRL
    check_write("CTRL", 18'h0_0004, 32'hFFFF_FFFF, OKAY);
    check_read("CTRL", 18'h0_0004, 32'd1, OKAY);
    if (run !== 1'b1) begin
      $error("run not set");
      errors++;
    end

    // BASIS_COUNT and BASIS while running or busy, and invalid values
    check_write("BASIS_COUNT while run", 18'h0_000C, 32'd2, SLVERR);
    check_write("BASIS while run", 18'h0_1000, 32'h1234, SLVERR);
    check_write("CTRL", 18'h0_0004, 32'd0, OKAY);
    idle = 1'b0;
    check_write("BASIS_COUNT while not idle", 18'h0_000C, 32'd2, SLVERR);
    check_write("BASIS while not idle", 18'h0_1004, 32'h1234, SLVERR);
    idle = 1'b1;
    check_write("BASIS_COUNT 5", 18'h0_000C, 32'd5, SLVERR);
    check_write("BASIS_COUNT 0x102", 18'h0_000C, 32'h102, SLVERR);
    check_write("BASIS_COUNT 1", 18'h0_000C, 32'd1, SLVERR);
    check_read("BASIS_COUNT", 18'h0_000C, 32'd3, OKAY);
    check_write("BASIS_COUNT 2", 18'h0_000C, 32'd2, OKAY);
    check_read("BASIS_COUNT", 18'h0_000C, 32'd2, OKAY);
    if (two_basis !== 1'b1) begin
      $error("two_basis not set");
      errors++;
    end
    check_write("BASIS_COUNT 3", 18'h0_000C, 32'd3, OKAY);
    if (two_basis !== 1'b0) begin
      $error("two_basis not cleared");
      errors++;
    end
    if (basis_writes != 0) begin
      $error("refused basis writes reached the table");
      errors++;
    end

    // BASIS table
    for (int entry = 0; entry < 96; entry++) begin
      basis_expected[entry] = 16'($urandom);
      check_write("BASIS", 18'(32'h1000 + 4 * entry), {16'($urandom), basis_expected[entry]}, OKAY);
    end
    for (int entry = 95; entry >= 0; entry--) begin
      check_read("BASIS", 18'(32'h1000 + 4 * entry), {16'd0, basis_expected[entry]}, OKAY);
    end
    if (basis_writes != 96) begin
      $error("%0d basis writes, expected 96", basis_writes);
      errors++;
    end

    // LOOP_STATUS
    loop_max = 8'd57;
    late_update = 1'b1;
    check_read("LOOP_STATUS", 18'h0_0010, 32'h0000_0139, OKAY);
    check_write("LOOP_STATUS", 18'h0_0010, 32'd0, OKAY);
    if (loop_clears != 1) begin
      $error("%0d loop clears, expected 1", loop_clears);
      errors++;
    end

    // STATUS
    busy = 1'b1;
    idle = 1'b0;
    prev_ready = 1'b1;
    rx_ready = 1'b1;
    rx_lock = 1'b1;
    buffers_waiting = 2'd2;
    check_read("STATUS", 18'h0_0008, 32'h0000_00BD, OKAY);
    busy = 1'b0;
    idle = 1'b1;
    late_update = 1'b0;
    buffers_waiting = 2'd1;
    rx_ready = 1'b0;
    check_read("STATUS", 18'h0_0008, 32'h0000_0056, OKAY);

    // PHY registers
    phy_status = 4'hA;
    check_read("PHY_STATUS", 18'h0_0048, 32'h0000_001A, OKAY);
    check_write("PHY_CFG", 18'h0_0044, 32'hFFFF_5A3C, OKAY);
    check_read("PHY_CFG", 18'h0_0044, 32'h0000_5A3C, OKAY);
    check_write("PHY_CTRL", 18'h0_0040, 32'd1, OKAY);
    check_read("PHY_CTRL", 18'h0_0040, 32'd1, OKAY);
    check_write("PHY_CFG while link_run", 18'h0_0044, 32'h0000_1111, SLVERR);
    check_read("PHY_CFG", 18'h0_0044, 32'h0000_5A3C, OKAY);
    if (link_run !== 1'b1 || phy_cfg !== 16'h5A3C) begin
      $error("link_run %b phy_cfg %h", link_run, phy_cfg);
      errors++;
    end
    check_write("PHY_CTRL", 18'h0_0040, 32'd0, OKAY);
    check_write("PHY_CFG", 18'h0_0044, 32'h0000_2222, OKAY);
    if (link_run !== 1'b0 || phy_cfg !== 16'h2222) begin
      $error("link_run %b phy_cfg %h", link_run, phy_cfg);
      errors++;
    end
    check_write("PHY_CTRL right after PHY_CFG", 18'h0_0040, 32'd1, OKAY);
    check_write("PHY_CTRL", 18'h0_0040, 32'd0, OKAY);

    // Read-only registers ignore writes
    check_write("ID", 18'h0_0000, 32'd0, OKAY);
    check_write("STATUS", 18'h0_0008, 32'd0, OKAY);
    check_write("PHY_STATUS", 18'h0_0048, 32'd0, OKAY);
    check_read("ID", 18'h0_0000, 32'h4244_4531, OKAY);

    // Unmapped addresses
    foreach (unmapped[index]) begin
      logic [17:0] address;
      address = unmapped[index];
      check_read("unmapped", address, 32'd0, DECERR);
      check_write("unmapped", address, 32'hFFFF_FFFF, DECERR);
    end
    if (basis_writes != 96 || run !== 1'b0) begin
      $error("an unmapped write had an effect");
      errors++;
    end

    // Counters
    for (int n = 0; n < 5; n++) begin
      @(posedge clk);
      #50;
      view_done = 1'b1;
      frame_short = (n < 3);
      frame_long = (n < 2);
      lock_loss = (n < 4);
      @(posedge clk);
      #50;
      view_done = 1'b0;
      frame_short = 1'b0;
      frame_long = 1'b0;
      lock_loss = 1'b0;
    end
    @(posedge clk);
    #50;
    frame_dropped = 1'b1;
    repeat (65540) @(posedge clk);
    #50;
    frame_dropped = 1'b0;
    check_read("VIEW_COUNT", 18'h0_0014, 32'd5, OKAY);
    check_read("FRAMES_SHORT", 18'h0_001C, 32'd3, OKAY);
    check_read("FRAMES_LONG", 18'h0_0020, 32'd2, OKAY);
    check_read("LOCK_LOSS", 18'h0_0024, 32'd4, OKAY);
    check_read("FRAMES_DROPPED saturates", 18'h0_0018, 32'h0000_FFFF, OKAY);
    @(posedge clk);
    #50;
    view_done = 1'b1;
    repeat (65533) @(posedge clk);
    #50;
    view_done = 1'b0;
    check_read("VIEW_COUNT wraps", 18'h0_0014, 32'd2, OKAY);
    check_write("FRAMES_DROPPED", 18'h0_0018, 32'd7, OKAY);
    check_read("FRAMES_DROPPED", 18'h0_0018, 32'd0, OKAY);
    check_write("VIEW_COUNT", 18'h0_0014, 32'd7, OKAY);
    check_read("VIEW_COUNT", 18'h0_0014, 32'd0, OKAY);
    check_write("FRAMES_SHORT", 18'h0_001C, 32'd7, OKAY);
    check_write("FRAMES_LONG", 18'h0_0020, 32'd7, OKAY);
    check_write("LOCK_LOSS", 18'h0_0024, 32'd7, OKAY);
    check_read("FRAMES_SHORT", 18'h0_001C, 32'd0, OKAY);
    check_read("FRAMES_LONG", 18'h0_0020, 32'd0, OKAY);
    check_read("LOCK_LOSS", 18'h0_0024, 32'd0, OKAY);

    // An event in the cycle of the clearing write is lost
    fork
      check_write("LOCK_LOSS", 18'h0_0024, 32'd0, OKAY);
      begin
        while (!(dut.execute && dut.reg_lock_loss)) begin
          @(posedge clk);
          #50;
        end
        lock_loss = 1'b1;
        view_done = 1'b1;
        @(posedge clk);
        #50;
        lock_loss = 1'b0;
        view_done = 1'b0;
      end
    join
    check_read("LOCK_LOSS after a clear and an event together", 18'h0_0024, 32'd0, OKAY);
    check_read("VIEW_COUNT", 18'h0_0014, 32'd1, OKAY);

    // CALIBRATION STORE
    for (int n = 0; n < 200; n++) begin
      automatic int pixel = ($urandom_range(0, 3) == 0) ? 511 : $urandom_range(0, 511);
      automatic int energy = $urandom_range(0, 31);
      automatic int word = $urandom_range(0, 1);
      if ($urandom_range(0, 1) == 1) begin
        cal_write_check(pixel, energy, word, $urandom, 4'($urandom_range(1, 15)));
      end else begin
        cal_read_check(pixel, energy, word);
      end
    end

    // A read and a write that wait together: the write goes first
    check_write("CTRL", 18'h0_0004, 32'd0, OKAY);
    fork
      send_aw(18'h0_0004, 0);
      send_w(32'd1, 4'hF, 0);
      send_ar(18'h0_0004, 0);
    join
    fork
      wait_b(response);
      wait_r(data, response);
    join
    if (data !== 32'd1) begin
      $error("a read that waited with a write went first");
      errors++;
    end
    check_write("CTRL", 18'h0_0004, 32'd0, OKAY);

  endtask

  // HAND-OVER UNDER RESETS
  task automatic reset_tests();
    logic [1:0] response;
    int         transactions;

    // HAND-OVER UNDER RESETS, AFTER ODD AND EVEN ACCESS COUNTS
    for (int parity = 0; parity < 2; parity++) begin
      // AXI reset alone
      set_toggle_parity(parity[0]);
      transactions = cal_transactions;
      pulse_axi_reset(4);
      expect_quiet($sformatf("AXI reset, parity %0d", parity), transactions);
      if (dut.request != parity[0]) begin
        $error("AXI reset changed the toggles");
        errors++;
      end
      set_toggle_parity(parity[0]);
      transactions = cal_transactions;
      fork
        pulse_axi_reset(3);
        write_after_axi_reset(400 + parity, 32'hA5A5_0000 + parity);
      join
      if (cal_transactions != transactions + 1) begin
        $error("first access after the AXI reset made %0d accesses", cal_transactions - transactions);
        errors++;
      end
      cal_read_check(400 + parity, 3, 0);

      // Core reset alone
      set_toggle_parity(parity[0]);
      check_write("CTRL", 18'h0_0004, 32'd1, OKAY);
      set_toggle_parity(parity[0]);
      transactions = cal_transactions;
      pulse_core_reset(3);
      expect_quiet($sformatf("core reset, parity %0d", parity), transactions);
      check_read("CTRL after a core reset", 18'h0_0004, 32'd0, OKAY);

      // Access in the first AXI cycle after the raw core reset rises
      set_toggle_parity(parity[0]);
      transactions = cal_transactions;
      fork
        pulse_core_reset(4);
        begin
          logic [1:0] first_response;
          @(posedge core_rst_n_raw);
          axi_write(cal_address(410 + parity, 4, 1), 32'h5A5A_0000 + parity, 4'hF, first_response);
          $display("first access after the raw core reset: response %b", first_response);
          if (first_response === OKAY) begin
            cal_expected[15'({9'(410 + parity), 5'd4, 1'b1})] = 32'h5A5A_0000 + parity;
          end else if (first_response !== SLVERR) begin
            $error("first access after the core reset gave %b", first_response);
            errors++;
          end
        end
      join
      cal_read_check(410 + parity, 4, 1);

      // Access in the first AXI cycle after the core's own reset ends
      set_toggle_parity(parity[0]);
      fork
        pulse_core_reset(4);
        begin
          @(posedge rst_n);
          check_write("CTRL in the first cycle after the core reset tree", 18'h0_0004, 32'd1, OKAY);
        end
      join
      check_read("CTRL", 18'h0_0004, 32'd1, OKAY);
      check_write("CTRL", 18'h0_0004, 32'd0, OKAY);
    end

    // Every access while the core is in reset meets SLVERR
    core_rst_n_raw = 1'b0;
    repeat (8) @(posedge clk);
    check_read("ID in core reset", 18'h0_0000, 32'd0, SLVERR);
    check_write("CTRL in core reset", 18'h0_0004, 32'd1, SLVERR);
    check_read("unmapped in core reset", 18'h0_002C, 32'd0, SLVERR);
    transactions = cal_transactions;
    check_write("calibration in core reset", cal_address(5, 5, 0), 32'd1, SLVERR);
    core_rst_n_raw = 1'b1;
    expect_quiet("core reset with accesses", transactions);
    check_read("CTRL", 18'h0_0004, 32'd0, OKAY);

    // Core reset while the core handles a calibration write: SLVERR, the write may be lost. The
    // core takes at least 10 cycles, so that the reset 5 cycles after the request always cuts it.
    cal_latency_min = 10;
    cal_latency_max = 40;
    fork
      begin
        axi_write(cal_address(20, 1, 0), 32'hCAFE_0001, 4'hF, response);
        if (response !== SLVERR) begin
          $error("access cut by a core reset gave %b", response);
          errors++;
        end
      end
      begin
        while (!cal_req) begin
          @(posedge clk);
        end
        repeat (2) @(posedge clk);
        pulse_core_reset(3);
      end
    join
    if (cal_store.exists(15'({9'd20, 5'd1, 1'b0}))) begin
      cal_expected[15'({9'd20, 5'd1, 1'b0})] = cal_store[15'({9'd20, 5'd1, 1'b0})];
    end
    transactions = cal_transactions;
    expect_quiet("core reset in an access", transactions);

    // AXI reset while the core handles a calibration write: the write lands, the response is dropped,
    // and the next access waits for it
    cal_latency_min = 50;
    cal_latency_max = 60;
    fork
      begin
        fork
          send_aw(cal_address(21, 2, 1), 0);
          send_w(32'hBEEF_0002, 4'hF, 0);
        join
      end
      begin
        while (!cal_req) begin
          @(posedge clk);
        end
        pulse_axi_reset(2);
      end
    join
    cal_expected[15'({9'd21, 5'd2, 1'b1})] = 32'hBEEF_0002;
    check_write("CTRL behind an access of the reset AXI side", 18'h0_0004, 32'd1, OKAY);
    if (cal_req || dut.handling) begin
      $error("the access of the reset AXI side did not finish first");
      errors++;
    end
    check_read("CTRL written behind an access of the reset AXI side", 18'h0_0004, 32'd1, OKAY);
    check_write("CTRL", 18'h0_0004, 32'd0, OKAY);

    // An access that waits behind it is withdrawn by a second AXI reset
    fork
      begin
        fork
          send_aw(cal_address(22, 2, 1), 0);
          send_w(32'hBEEF_0003, 4'hF, 0);
        join
      end
      begin
        while (!cal_req) begin
          @(posedge clk);
        end
        pulse_axi_reset(2);
      end
    join
    cal_expected[15'({9'd22, 5'd2, 1'b1})] = 32'hBEEF_0003;
    transactions = cal_transactions + 1;
    fork
      begin
        fork
          send_aw(18'h0_0004, 0);
          send_w(32'd1, 4'hF, 0);
        join
      end
      begin
        repeat (6) @(posedge axi_clk);
        pulse_axi_reset(2);
      end
    join
    while (cal_req || dut.handling) begin
      @(posedge clk);
    end
    expect_quiet("withdrawn access", transactions);
    cal_latency_min = 0;
    cal_latency_max = 8;
    check_read("CTRL after a withdrawn write", 18'h0_0004, 32'd0, OKAY);
    cal_read_check(20, 1, 0);
    cal_read_check(21, 2, 1);
    cal_read_check(22, 2, 1);

    // AXI reset asserted in the cycle in which the request is issued: the core never takes it
    transactions = cal_transactions;
    fork
      begin
        fork
          send_aw(18'h0_0004, 0);
          send_w(32'd1, 4'hF, 0);
        join
      end
      begin
        @(dut.request);
        #100;
        axi_rst_n_raw = 1'b0;
        repeat (3) @(posedge axi_clk);
        #300;
        axi_rst_n_raw = 1'b1;
      end
    join
    expect_quiet("AXI reset at the request", transactions);
    check_read("CTRL after a request cut by an AXI reset", 18'h0_0004, 32'd0, OKAY);

    // Both resets, released in either order
    core_rst_n_raw = 1'b0;
    axi_rst_n_raw = 1'b0;
    repeat (6) @(posedge clk);
    core_rst_n_raw = 1'b1;
    repeat (7) @(posedge clk);
    axi_rst_n_raw = 1'b1;
    transactions = cal_transactions;
    expect_quiet("both resets, core first", transactions);
    cal_read_check(400, 3, 0);
    core_rst_n_raw = 1'b0;
    axi_rst_n_raw = 1'b0;
    repeat (6) @(posedge clk);
    axi_rst_n_raw = 1'b1;
    repeat (9) @(posedge clk);
    core_rst_n_raw = 1'b1;
    transactions = cal_transactions;
    expect_quiet("both resets, AXI first", transactions);
    cal_read_check(401, 3, 0);

  endtask

  // SCENARIO
  initial begin

    for (int entry = 0; entry < 96; entry++) begin
      basis_table[entry] = 16'hxxxx;
    end

    // Power-up reset of both domains
    #1;
    core_rst_n_raw = 1'b0;
    axi_rst_n_raw = 1'b0;
    repeat (6) @(posedge clk);
    core_rst_n_raw = 1'b1;
    axi_rst_n_raw = 1'b1;
    repeat (12) @(posedge clk);

    register_tests();
    reset_tests();

    if (errors == 0) begin
      $display("BENCH PASS tb_axil (%0d calibration accesses)", cal_transactions);
    end else begin
      $display("BENCH FAIL tb_axil (%0d errors)", errors);
    end
    $finish;
  end

endmodule
