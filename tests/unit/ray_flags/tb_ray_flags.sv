// Unit bench of RAY_FLAGS: bde_out counting beats 0 into bde_axil, with clears, saturation and resets.
module tb_ray_flags;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [17:0] RAY_FLAGS = 18'h0_0028;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n_raw = 1'b1;
  logic        axi_rst_n_raw = 1'b1;
  logic        core_rst_sync;
  logic        axi_rst_sync;
  logic        rst_n = 1'b1;
  logic        rst_n_raw;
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
  logic [15:0] basis_rdata = 16'd0;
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
  logic        link_run;
  logic [15:0] phy_cfg;
  logic        rx_lock = 1'b0;
  logic [3:0]  phy_status = 4'd0;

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

  bde_axil u_axil (.*);
  bde_out u_out (.*);

  assign rst_n_raw = core_rst_n_raw;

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
    #5ms;
    $error("watchdog");
    $finish;
  end

  // SEQUENCER MODEL
  // Rays wait in a queue as their flags, {saturated, failed}. Beat 1 carries
  // random bits 60 and 62, which must never be counted.
  logic [1:0] ray_queue [$];
  int         pending = 0;
  bit         second_beat = 1'b0;
  logic [1:0] current_ray;

  always @(posedge clk) begin
    #50;
    out_reserve = 1'b0;
    out_valid = 1'b0;
    if (rst_n && core_rst_n_raw) begin
      if (out_space && 2 * ray_queue.size() + (second_beat ? 1 : 0) > pending) begin
        out_reserve = 1'b1;
        pending += 4;
      end
      if (pending > (out_reserve ? 4 : 0) && (second_beat || ray_queue.size() > 0)) begin
        out_valid = 1'b1;
        pending--;
        if (!second_beat) begin
          current_ray = ray_queue.pop_front();
          out_data = {1'b0, current_ray[1], 1'b0, current_ray[0], 60'($urandom) << 28 | 60'($urandom)};
          out_last = 1'b0;
          second_beat = 1'b1;
        end else begin
          out_data = {$urandom, $urandom};
          out_last = 1'b1;
          second_beat = 1'b0;
        end
      end
    end
  end

  task automatic queue_rays(input int count, input int failed_percent, input int saturated_percent);
    for (int i = 0; i < count; i++) begin
      ray_queue.push_back({$urandom_range(0, 99) < saturated_percent, $urandom_range(0, 99) < failed_percent});
    end
  endtask

  // SINK
  // Mode 0: tready high with ready_percent; 1: high only in pulse_cycle; 2: low.
  int     cycle = 0;
  int     ready_mode = 0;
  int     ready_percent = 100;
  int     pulse_cycle = -1;
  int     beats0 = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #50;
    case (ready_mode)
      0: m_axis_res_tready = $urandom_range(0, 99) < ready_percent;
      1: m_axis_res_tready = (cycle == pulse_cycle);
      default: m_axis_res_tready = 1'b0;
    endcase
  end

  // REFERENCE
  // In the middle of each core cycle the two fields are compared with the
  // model, which then takes the coming edge. bde_out registers the flags of a
  // beat 0 that moves at the port, and the count takes them one edge later,
  // so a clearing write's strobe inside bde_axil meets the flags of the
  // transfer one cycle before it; the clear wins. A core reset clears both
  // the fields and the registered flags.
  int     model_failed = 0;
  int     model_saturated = 0;
  bit     flag_failed = 1'b0;
  bit     flag_saturated = 1'b0;
  int     coincidences = 0;
  bit     checks_on = 1'b0;
  string  bad = "";

  function automatic logic [31:0] model_value();
    return {16'(model_saturated), 16'(model_failed)};
  endfunction

  always @(negedge clk) begin
    bit transfer;
    bit clear;
    if (checks_on && rst_n === 1'b1 && core_rst_n_raw) begin
      if ({u_axil.ray_saturated_count, u_axil.ray_failed_count} !== model_value()) begin
        $error("cycle %0d: RAY_FLAGS holds %h, expected %h", cycle,
               {u_axil.ray_saturated_count, u_axil.ray_failed_count}, model_value());
        errors++;
      end
    end
    transfer = m_axis_res_tvalid === 1'b1 && m_axis_res_tready && m_axis_res_tlast === 1'b0;
    clear = u_axil.write_ok === 1'b1 && u_axil.reg_ray_flags === 1'b1;
    if (transfer) begin
      beats0++;
    end
    if ((flag_failed || flag_saturated) && clear) begin
      coincidences++;
    end
    if (rst_n !== 1'b1 || clear) begin
      model_failed = 0;
      model_saturated = 0;
    end else begin
      if (flag_failed && (model_failed < 65535 || bad == "wrap")) begin
        model_failed = (model_failed + 1) % 65536;
      end
      if (flag_saturated && (model_saturated < 65535 || bad == "wrap")) begin
        model_saturated = (model_saturated + 1) % 65536;
      end
    end
    if (rst_n !== 1'b1) begin
      flag_failed = 1'b0;
      flag_saturated = 1'b0;
    end else begin
      flag_failed = transfer && m_axis_res_tdata[60];
      flag_saturated = transfer && m_axis_res_tdata[62];
    end
  end

  // AXI MASTER
  // Inputs change and outputs are sampled in the middle of the core cycle
  // before each AXI edge, so a handshake at that edge is known exactly.
  task automatic axi_point();
    @(negedge clk);
    while (axi_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    axi_point();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 1'b1;
    forever begin
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response = s_axil_bresp;
      if (s_axil_bvalid) begin
        axi_point();
        break;
      end
      axi_point();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    axi_point();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    forever begin
      address_taken = s_axil_arvalid && s_axil_arready;
      data = s_axil_rdata;
      response = s_axil_rresp;
      if (s_axil_rvalid) begin
        axi_point();
        break;
      end
      axi_point();
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic check_read(input string what, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(RAY_FLAGS, data, response);
    if (response !== OKAY || data !== expected) begin
      $error("%s: RAY_FLAGS read %h response %b, expected %h OKAY", what, data, response, expected);
      errors++;
    end
  endtask

  // The stream is held for the access, so the value read is the one expected.
  task automatic stalled_read(input string what);
    int mode;
    mode = ready_mode;
    ready_mode = 2;
    repeat (2) @(posedge clk);
    check_read(what, model_value());
    ready_mode = mode;
  endtask

  task automatic clear(input string what, input logic [3:0] strobe);
    logic [1:0] response;
    int mode;
    mode = ready_mode;
    ready_mode = 2;
    repeat (2) @(posedge clk);
    axi_write(RAY_FLAGS, $urandom, strobe, response);
    if (response !== OKAY) begin
      $error("%s: RAY_FLAGS write gave response %b", what, response);
      errors++;
    end
    check_read({what, ", after the clear"}, 32'h0);
    ready_mode = mode;
  endtask

  task automatic wait_queue_empty(input int timeout_cycles);
    int limit;
    limit = cycle + timeout_cycles;
    while (ray_queue.size() > 0 || second_beat || u_out.committed != 4'(pending) || m_axis_res_tvalid) begin
      @(posedge clk);
      if (cycle > limit) begin
        $error("rays still waiting after %0d cycles", timeout_cycles);
        errors++;
        return;
      end
    end
  endtask

  // Beat 0 of one ray waits at the port, a clearing write starts at a fixed
  // phase, and tready is high in the one core cycle "offset" after it.
  task automatic clear_meets_count(input int offset);
    logic [1:0] response;
    ready_mode = 2;
    ray_queue.push_back(2'b11);
    ray_queue.push_back(2'b00);
    while (!(m_axis_res_tvalid === 1'b1 && m_axis_res_tlast === 1'b0)) begin
      @(posedge clk);
    end
    axi_point();
    pulse_cycle = cycle + offset;
    ready_mode = 1;
    axi_write(RAY_FLAGS, 32'h0, 4'hF, response);
    while (cycle <= pulse_cycle + 2) begin
      @(posedge clk);
    end
    ready_mode = 2;
    check_read($sformatf("clear at offset %0d", offset), model_value());
    ready_mode = 0;
    wait_queue_empty(100);
  endtask

  // SCENARIO
  initial begin
    int coincidences_before;
    logic [31:0] data;
    logic [1:0]  response;

    void'($value$plusargs("bad=%s", bad));

    // Power-up reset of both domains
    #1;
    core_rst_n_raw = 1'b0;
    axi_rst_n_raw = 1'b0;
    repeat (6) @(posedge clk);
    core_rst_n_raw = 1'b1;
    axi_rst_n_raw = 1'b1;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    check_read("reset value", 32'h0);

    // Random traffic, with beats 0 held at the port by a random tready
    ready_percent = 40;
    queue_rays(600, 50, 30);
    repeat (400) @(posedge clk);
    stalled_read("random traffic");
    clear("random traffic, all strobes", 4'hF);
    repeat (400) @(posedge clk);
    clear("random traffic, no strobe", 4'h0);
    repeat (300) @(posedge clk);
    clear("random traffic, one strobe", 4'h2);
    wait_queue_empty(5000);
    stalled_read("after random traffic");

    // A clear that meets a count, at every offset through the write
    ready_percent = 100;
    queue_rays(4, 100, 100);
    wait_queue_empty(200);
    coincidences_before = coincidences;
    for (int offset = 1; offset <= 14; offset++) begin
      clear_meets_count(offset);
    end
    if (coincidences - coincidences_before != 1) begin
      $error("%0d offsets put the count of a transfer in the cycle of the clear, expected exactly 1", coincidences - coincidences_before);
      errors++;
    end

    // Saturation of the failed field, then of the saturated field
    clear("before saturation", 4'hF);
    for (int i = 0; i < 65540; i++) begin
      ray_queue.push_back({i[0], 1'b1});
      if (ray_queue.size() > 64) begin
        @(posedge clk);
        while (ray_queue.size() > 32) begin
          @(posedge clk);
        end
      end
    end
    wait_queue_empty(1000);
    stalled_read("failed field saturated");
    check_read("failed field saturated", 32'h8002_FFFF);
    for (int i = 0; i < 32769; i++) begin
      ray_queue.push_back({1'b1, i[0]});
      if (ray_queue.size() > 64) begin
        while (ray_queue.size() > 32) begin
          @(posedge clk);
        end
      end
    end
    wait_queue_empty(1000);
    check_read("both fields saturated", 32'hFFFF_FFFF);
    queue_rays(3, 100, 100);
    wait_queue_empty(200);
    check_read("both fields saturated, three more rays", 32'hFFFF_FFFF);
    clear("after saturation", 4'hF);
    queue_rays(1, 100, 0);
    wait_queue_empty(200);
    check_read("one failed ray after the clear", 32'h0000_0001);

    // Core reset alone in mid-traffic clears it; the first access after the
    // reset is refused or reads 0
    ready_percent = 50;
    queue_rays(200, 60, 60);
    repeat (150) @(posedge clk);
    #300;
    core_rst_n_raw = 1'b0;
    repeat (6) @(posedge clk);
    ray_queue.delete();
    pending = 0;
    second_beat = 1'b0;
    core_rst_n_raw = 1'b1;
    axi_read(RAY_FLAGS, data, response);
    if (!(response === SLVERR || (response === OKAY && data === 32'h0))) begin
      $error("first read after the core reset: %h response %b", data, response);
      errors++;
    end
    repeat (4) @(posedge clk);
    check_read("after the core reset", 32'h0);

    // AXI reset alone in mid-traffic keeps it and its counting
    queue_rays(300, 60, 60);
    repeat (200) @(posedge clk);
    #300;
    axi_rst_n_raw = 1'b0;
    repeat (200) @(posedge clk);
    ready_mode = 2;
    repeat (2) @(posedge clk);
    axi_rst_n_raw = 1'b1;
    check_read("first read after the AXI reset", model_value());
    if (model_value() == 32'h0) begin
      $error("nothing was counted before the reads after the AXI reset");
      errors++;
    end
    ready_mode = 0;
    wait_queue_empty(5000);
    stalled_read("at the end");

    if (errors == 0) begin
      $display("BENCH PASS tb_ray_flags (%0d beats 0 counted, %0d clears met a count)", beats0, coincidences);
    end else begin
      $display("BENCH FAIL tb_ray_flags (%0d errors)", errors);
    end
    $finish;
  end

endmodule
