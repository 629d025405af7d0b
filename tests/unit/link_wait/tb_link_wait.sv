`timescale 1ns/1ps
// Unit bench of the link start and stop at the PHY's pins and in STATUS.rx_ready.
package link_pins;
  bit      checks_on = 1'b0;
  realtime cfg_changed_at = 0.0;
  realtime released_at = 0.0;
  realtime wait_ns = -1.0;
  realtime low_ns = -1.0;                     // link_rst_n low before the last release
  int      releases = 0;
  int      cfg_changes_while_running = 0;
  realtime stopped_at = 0.0;
  realtime shortest_stop_ns = 1.0e9;          // from link_rst_n falling to the next cfg change
  int      cfg_changes_with_stop = 0;         // cfg changes in the time step where link_rst_n falls
endpackage

// A cfg change and the release in one time step must still count as a wait
// of zero, so the wait is taken one picosecond after the release.
module link_pin_monitor (
  input logic [15:0] cfg,
  input logic        link_rst_n
);

  // Event loops, not always blocks, so that Verilator does not take them for
  // combinational logic and skip them.
  initial forever begin
    @(cfg);
    link_pins::cfg_changed_at = $realtime;
    #0.001;
    if (link_pins::checks_on && link_rst_n === 1'b1 && link_pins::released_at < link_pins::cfg_changed_at) begin
      link_pins::cfg_changes_while_running++;
      $display("FAIL cfg changed to %h at %0.3f ns while link_rst_n is high", cfg, link_pins::cfg_changed_at);
    end
    if (link_pins::checks_on && link_rst_n === 1'b0) begin
      if (link_pins::stopped_at == link_pins::cfg_changed_at)
        link_pins::cfg_changes_with_stop++;
      else if (link_pins::cfg_changed_at - link_pins::stopped_at < link_pins::shortest_stop_ns)
        link_pins::shortest_stop_ns = link_pins::cfg_changed_at - link_pins::stopped_at;
    end
  end

  initial forever begin
    @(negedge link_rst_n);
    link_pins::stopped_at = $realtime;
  end

  initial forever begin
    @(posedge link_rst_n);
    link_pins::released_at = $realtime;
    #0.001;
    link_pins::wait_ns = link_pins::released_at - link_pins::cfg_changed_at;
    link_pins::low_ns = link_pins::released_at - link_pins::stopped_at;
    if (link_pins::checks_on)
      link_pins::releases++;
  end

endmodule

module tb_link_wait;

  localparam real SETTLE_NS = 32.0;            // two rx_clk periods
  localparam int SETTLE_CYCLES = 36;           // PHY_CTRL completes this many core cycles after PHY_CFG or a stop
  localparam real RX_PERIOD_NS = 16.0;
  localparam int AXI_TIMEOUT_CYCLES = 400;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b01;  // bench only: the access was cut by a reset

  localparam logic [17:0] STATUS = 18'h00008;
  localparam logic [17:0] PHY_CTRL = 18'h00040;
  localparam logic [17:0] PHY_CFG = 18'h00044;

  // CLOCKS AND RESETS
  real  core_period_ns;
  int   core_period_ps;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic phy_refclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // PORTS
  logic [17:0] s_axil_awaddr = 18'h0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0]  s_axil_wstrb = 4'h0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [17:0] s_axil_araddr = 18'h0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [63:0] m_axis_res_tdata;
  logic        m_axis_res_tvalid;
  logic        m_axis_res_tlast;
  logic [15:0] scan_out;

  harissa_bde dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (1'b1),
    .phy_refclk        (phy_refclk),
    .phy_rxp           (1'b0),
    .phy_rxn           (1'b1),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  task automatic finish_bench();
    $display("%s", stop_summary());
    if (errors == 0)
      $display("BENCH PASS %s", summary());
    else
      $display("BENCH FAIL (%0d errors) %s", errors, summary());
    $finish;
  endtask

  // CLOCKS
  // The period is kept in whole picoseconds, with the high phase taking the
  // odd one, so 1.111 ns stays 1.111 ns. axi_clk rises on every second rising
  // edge of core_clk.
  initial begin
    core_period_ns = 1.111;
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    forever begin
      #((core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  always #4.0 phy_refclk = !phy_refclk;

  // The design's assertions start after the first reset, as in the top-level bench.
  initial begin
    $assertoff;
    wait (core_rst_n === 1'b0 && axi_rst_n === 1'b0);
    wait (core_rst_n === 1'b1 && axi_rst_n === 1'b1);
    $asserton;
  end

  // MEASURED PERIODS
  realtime core_rise_at = 0.0;
  realtime core_period_seen = 0.0;
  realtime axi_rise_at = 0.0;
  realtime axi_period_seen = 0.0;

  always @(posedge core_clk) begin
    core_period_seen = $realtime - core_rise_at;
    core_rise_at = $realtime;
  end

  always @(posedge axi_clk) begin
    axi_period_seen = $realtime - axi_rise_at;
    axi_rise_at = $realtime;
  end

  // PHY PINS
  // The monitor sits inside the PHY model and sees its own input pins.
  bind serdes_rx_phy link_pin_monitor u_link_pins (
    .cfg        (cfg),
    .link_rst_n (link_rst_n)
  );

  wire [15:0] cfg_pins = dut.u_phy.cfg;
  wire        link_rst_n_pin = dut.u_phy.link_rst_n;

  // RECEIVER READY
  wire     rx_ready_signal = dut.rx_ready;
  realtime rx_rose_at = 0.0;
  realtime rx_fell_at = 0.0;

  initial forever begin
    @(posedge rx_ready_signal);
    rx_rose_at = $realtime;
  end

  initial forever begin
    @(negedge rx_ready_signal);
    rx_fell_at = $realtime;
  end

  // Bounds from the response of the PHY_CTRL write. Behind link_rst_n the
  // receiver's reset synchronizer, its tree register and its ready flag take
  // four rx_clk edges to rise and two to fall, and the flag's synchronizer in
  // the core takes at most three core edges.
  function automatic real rise_bound_ns();
    return 4.0 * RX_PERIOD_NS + 3.0 * core_period_ns;
  endfunction

  function automatic real fall_bound_ns();
    return 2.0 * RX_PERIOD_NS + 3.0 * core_period_ns;
  endfunction

  // TIMING POINTS
  // Inputs change in the middle of the low phase of axi_clk, which is a
  // falling edge of core_clk, and outputs are sampled a little later.
  task automatic drive_point();
    @(negedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic sample_point();
    #(core_period_ns / 4.0);
  endtask

  task automatic wait_axi_cycles(input int cycles);
    repeat (cycles) drive_point();
  endtask

  // AXI MASTER
  // Each call starts at the next drive point, so a call that follows another
  // drives its first cycle right after the previous response was taken. The
  // time of a write is that of the rising edge of axi_clk that takes its
  // response.
  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, output logic [1:0] response,
                           output realtime done_at);
    bit address_done;
    bit data_done;
    int cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    response = NO_RESPONSE;
    done_at = 0.0;
    for (cycle = 0; response === NO_RESPONSE; cycle++) begin
      drive_point();
      s_axil_awaddr = address;
      s_axil_awvalid = !address_done;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = !data_done;
      s_axil_bready = 1'b1;
      sample_point();
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        @(posedge axi_clk);
        done_at = $realtime;
      end
      if (cycle > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write of %h to %h: no response after %0d cycles", data, address, cycle));
        finish_bench();
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  // The second write's address and data are offered as soon as the first's
  // are taken, before the first response.
  task automatic axi_write_pair(input logic [17:0] address [2], input logic [31:0] data [2],
                                output logic [1:0] response [2], output realtime done_at [2]);
    int address_sent;
    int data_sent;
    int responses;
    address_sent = 0;
    data_sent = 0;
    responses = 0;
    for (int cycle = 0; responses < 2; cycle++) begin
      drive_point();
      s_axil_awaddr = address[address_sent % 2];
      s_axil_awvalid = address_sent < 2;
      s_axil_wdata = data[data_sent % 2];
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = data_sent < 2;
      s_axil_bready = 1'b1;
      sample_point();
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_sent++;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_sent++;
      if (s_axil_bvalid === 1'b1) begin
        response[responses] = s_axil_bresp;
        @(posedge axi_clk);
        done_at[responses] = $realtime;
        responses++;
      end
      if (cycle > 2 * AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write pair to %h and %h: %0d responses after %0d cycles", address[0], address[1], responses, cycle));
        finish_bench();
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    address_done = 1'b0;
    response = NO_RESPONSE;
    data = 32'h0;
    for (int cycle = 0; response === NO_RESPONSE; cycle++) begin
      drive_point();
      s_axil_araddr = address;
      s_axil_arvalid = !address_done;
      s_axil_rready = 1'b1;
      sample_point();
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1'b1;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      if (cycle > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("read of %h: no response after %0d cycles", address, cycle));
        finish_bench();
      end
    end
    s_axil_arvalid = 1'b0;
  endtask

  task automatic write_ok(input logic [17:0] address, input logic [31:0] data, output realtime done_at,
                          input string what);
    logic [1:0] response;
    axi_write(address, data, response, done_at);
    if (response !== OKAY)
      fail($sformatf("%s: write of %h to %h answered %b", what, data, address, response));
  endtask

  // RESULTS
  int      starts = 0;
  realtime shortest_ns = 1.0e9;
  string   shortest_case = "none";
  int      shortest_response_cycles = 1 << 30;
  realtime shortest_low_ns = 1.0e9;
  string   shortest_low_case = "none";
  realtime longest_rise_ns = 0.0;
  realtime longest_fall_ns = 0.0;
  int      stops = 0;

  function automatic string summary();
    string link_part;
    string ready_part;
    link_part = $sformatf("core %0.3f ns axi %0.3f ns: %0d link starts, shortest wait %0.3f ns (%s), shortest response gap %0d core cycles",
                          core_period_seen, axi_period_seen, starts, shortest_ns, shortest_case, shortest_response_cycles);
    ready_part = $sformatf("shortest link_rst_n low %0.3f ns (%s), rx_ready rose at most %0.3f ns after %0d starts and fell at most %0.3f ns after %0d stops",
                           shortest_low_ns, shortest_low_case, longest_rise_ns, starts, longest_fall_ns, stops);
    return {link_part, ", ", ready_part};
  endfunction

  // Not held to a rule: the documents give no time from the link stop to a
  // cfg change, and a core reset changes cfg in the step where the link stops.
  function automatic string stop_summary();
    return $sformatf("STOP shortest time from link_rst_n falling to a cfg change %0.3f ns (%0.1f core cycles), %0d cfg changes in the step where link_rst_n fell",
                     link_pins::shortest_stop_ns, link_pins::shortest_stop_ns / core_period_ns, link_pins::cfg_changes_with_stop);
  endfunction

  // A stop of a link whose receiver was ready must drop rx_ready within the
  // bound. The issue time tells a fall after this stop from an earlier one.
  task automatic check_stop(input string what, input bit was_ready, input realtime issued_at, input realtime stop_done_at,
                            input bit read_status);
    logic [31:0] data;
    logic [1:0] response;
    realtime fall_ns;
    if (!was_ready)
      return;
    while (!(rx_ready_signal === 1'b0 && rx_fell_at > issued_at) && $realtime <= stop_done_at + fall_bound_ns())
      #1.0;
    if (rx_fell_at <= issued_at) begin
      fail($sformatf("rx %s: rx_ready still high %0.3f ns after PHY_CTRL.link_run = 0 was answered, bound %0.3f ns",
                     what, $realtime - stop_done_at, fall_bound_ns()));
      return;
    end
    stops++;
    fall_ns = rx_fell_at - stop_done_at;
    if (fall_ns > longest_fall_ns)
      longest_fall_ns = fall_ns;
    if (fall_ns > fall_bound_ns())
      fail($sformatf("rx %s: rx_ready fell %0.3f ns after PHY_CTRL.link_run = 0 was answered, bound %0.3f ns",
                     what, fall_ns, fall_bound_ns()));
    if (read_status) begin
      axi_read(STATUS, data, response);
      if (response !== OKAY || data[3] !== 1'b0)
        fail($sformatf("rx %s: STATUS reads %h (%b) with the link stopped", what, data, response));
    end
  endtask

  // The link is stopped before each case, so that a PHY_CFG write is taken.
  task automatic stop_link(input string what);
    realtime done_at;
    realtime issued_at;
    bit was_ready;
    was_ready = rx_ready_signal === 1'b1;
    issued_at = $realtime;
    write_ok(PHY_CTRL, 32'd0, done_at, {what, ": PHY_CTRL.link_run cleared"});
    check_stop(what, was_ready, issued_at, done_at, 1'b1);
    wait_axi_cycles(4);
    if (link_rst_n_pin !== 1'b0)
      fail($sformatf("%s: link_rst_n is %b after link_run was cleared", what, link_rst_n_pin));
  endtask

  // The wait and the low time before the release are measured at the PHY's
  // pins. The response gap, between the responses of the last PHY_CFG or
  // stopping write and of the PHY_CTRL write, is held to the register's own
  // rule when such a write came before it.
  task automatic check_start(input string what, input int releases_before, input realtime settle_done_at,
                             input realtime link_done_at);
    int response_cycles;
    for (int cycle = 0; link_pins::releases == releases_before && cycle < 20; cycle++)
      drive_point();
    if (link_pins::releases != releases_before + 1) begin
      fail($sformatf("%s: link_rst_n rose %0d times, expected once", what, link_pins::releases - releases_before));
    end else begin
      starts++;
      response_cycles = settle_done_at > 0.0 ? $rtoi((link_done_at - settle_done_at) / core_period_ns + 0.5) : -1;
      $display("WAIT %s, core %0.3f ns: cfg to link_rst_n %0.3f ns (%0.1f core cycles), link_rst_n low %0.3f ns (%0.1f core cycles), %s",
               what, core_period_ns, link_pins::wait_ns, link_pins::wait_ns / core_period_ns,
               link_pins::low_ns, link_pins::low_ns / core_period_ns,
               response_cycles >= 0 ? $sformatf("response gap %0d core cycles", response_cycles) : "no PHY_CFG or stopping write since the reset");
      if (link_pins::wait_ns < shortest_ns) begin
        shortest_ns = link_pins::wait_ns;
        shortest_case = what;
      end
      if (link_pins::wait_ns < SETTLE_NS)
        fail($sformatf("wait %s: link_rst_n rose %0.3f ns after cfg changed, below %0.1f ns", what, link_pins::wait_ns, SETTLE_NS));
      if (link_pins::low_ns < shortest_low_ns) begin
        shortest_low_ns = link_pins::low_ns;
        shortest_low_case = what;
      end
      if (link_pins::low_ns < SETTLE_NS)
        fail($sformatf("low %s: link_rst_n was low for %0.3f ns before it rose, below %0.1f ns", what, link_pins::low_ns, SETTLE_NS));
      if (response_cycles >= 0) begin
        if (response_cycles < shortest_response_cycles)
          shortest_response_cycles = response_cycles;
        if (response_cycles < SETTLE_CYCLES)
          fail($sformatf("cycles %s: PHY_CTRL completed %0d core cycles after the last PHY_CFG or stopping write, below %0d", what,
                         response_cycles, SETTLE_CYCLES));
      end
    end
    check_ready_rise(what, link_done_at);
  endtask

  task automatic check_ready_rise(input string what, input realtime link_done_at);
    logic [31:0] data;
    logic [1:0] response;
    realtime rise_ns;
    while (rx_ready_signal !== 1'b1 && $realtime <= link_done_at + rise_bound_ns())
      #1.0;
    if (rx_ready_signal !== 1'b1) begin
      fail($sformatf("rx %s: rx_ready still low %0.3f ns after PHY_CTRL.link_run = 1 was answered, bound %0.3f ns",
                     what, $realtime - link_done_at, rise_bound_ns()));
      return;
    end
    rise_ns = rx_rose_at - link_done_at;
    if (rise_ns > longest_rise_ns)
      longest_rise_ns = rise_ns;
    if (rise_ns > rise_bound_ns())
      fail($sformatf("rx %s: rx_ready rose %0.3f ns after PHY_CTRL.link_run = 1 was answered, bound %0.3f ns",
                     what, rise_ns, rise_bound_ns()));
    axi_read(STATUS, data, response);
    if (response !== OKAY || data[3] !== 1'b1)
      fail($sformatf("rx %s: STATUS reads %h (%b) after rx_ready rose", what, data, response));
  endtask

  // CASES
  task automatic start_after(input string what, input logic [15:0] config_value, input int gap);
    realtime cfg_done_at;
    realtime link_done_at;
    int releases_before;
    stop_link(what);
    releases_before = link_pins::releases;
    write_ok(PHY_CFG, {16'h0, config_value}, cfg_done_at, {what, ": PHY_CFG"});
    wait_axi_cycles(gap);
    write_ok(PHY_CTRL, 32'd1, link_done_at, {what, ": PHY_CTRL.link_run"});
    check_start(what, releases_before, cfg_done_at, link_done_at);
  endtask

  task automatic start_pipelined(input string what, input logic [15:0] config_value);
    logic [17:0] address [2];
    logic [31:0] data [2];
    logic [1:0] response [2];
    realtime done_at [2];
    int releases_before;
    stop_link(what);
    releases_before = link_pins::releases;
    address = '{PHY_CFG, PHY_CTRL};
    data = '{{16'h0, config_value}, 32'd1};
    axi_write_pair(address, data, response, done_at);
    if (response[0] !== OKAY || response[1] !== OKAY)
      fail($sformatf("%s: responses %b and %b", what, response[0], response[1]));
    check_start(what, releases_before, done_at[0], done_at[1]);
  endtask

  task automatic start_after_two(input string what, input logic [15:0] first, input logic [15:0] second,
                                 input int between);
    realtime cfg_done_at;
    realtime link_done_at;
    int releases_before;
    stop_link(what);
    releases_before = link_pins::releases;
    write_ok(PHY_CFG, {16'h0, first}, cfg_done_at, {what, ": first PHY_CFG"});
    wait_axi_cycles(between);
    write_ok(PHY_CFG, {16'h0, second}, cfg_done_at, {what, ": second PHY_CFG"});
    write_ok(PHY_CTRL, 32'd1, link_done_at, {what, ": PHY_CTRL.link_run"});
    check_start(what, releases_before, cfg_done_at, link_done_at);
  endtask

  // A PHY_CFG write refused while the link runs changes nothing, so the wait
  // of the next start still runs from the last write that was taken.
  task automatic start_after_refused(input string what, input logic [15:0] config_value);
    logic [1:0] response;
    realtime cfg_done_at;
    realtime refused_at;
    realtime link_done_at;
    int releases_before;
    stop_link(what);
    write_ok(PHY_CFG, {16'h0, config_value}, cfg_done_at, {what, ": PHY_CFG"});
    write_ok(PHY_CTRL, 32'd1, link_done_at, {what, ": first PHY_CTRL.link_run"});
    axi_write(PHY_CFG, {16'h0, ~config_value}, response, refused_at);
    if (response !== SLVERR)
      fail($sformatf("%s: PHY_CFG write while the link runs answered %b, expected SLVERR", what, response));
    stop_link(what);
    releases_before = link_pins::releases;
    write_ok(PHY_CTRL, 32'd1, link_done_at, {what, ": PHY_CTRL.link_run"});
    check_start(what, releases_before, cfg_done_at, link_done_at);
  endtask

  // The core reset falls while the link runs and clears cfg, and the first
  // access after the reset tree is released starts the link. Accesses before
  // that release meet SLVERR.
  task automatic start_after_core_reset(input string what, input int reset_cycles);
    logic [1:0] response;
    realtime cfg_done_at;
    realtime link_done_at;
    int releases_before;
    int tries;
    stop_link(what);
    write_ok(PHY_CFG, 32'h0000_5A5A, cfg_done_at, {what, ": PHY_CFG before the reset"});
    write_ok(PHY_CTRL, 32'd1, link_done_at, {what, ": PHY_CTRL.link_run before the reset"});
    wait_axi_cycles(4);
    if (link_rst_n_pin !== 1'b1)
      fail($sformatf("%s: link_rst_n is %b before the core reset", what, link_rst_n_pin));
    drive_point();
    core_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge core_clk);
    drive_point();
    core_rst_n = 1'b1;
    releases_before = link_pins::releases;
    response = SLVERR;
    for (tries = 0; response === SLVERR && tries < 8; tries++)
      axi_write(PHY_CTRL, 32'd1, response, link_done_at);
    if (response !== OKAY)
      fail($sformatf("%s: PHY_CTRL.link_run answered %b after %0d tries", what, response, tries));
    if (cfg_pins !== 16'h0)
      fail($sformatf("%s: cfg is %h after the core reset", what, cfg_pins));
    check_start(what, releases_before, 0.0, link_done_at);
  endtask

  // A running link is stopped and started again long after the last
  // PHY_CFG write. A negative gap offers the second write as soon as the
  // first is taken, so the two execute about ten core cycles apart unless the
  // start is held.
  task automatic restart(input string what, input int gap);
    logic [17:0] address [2];
    logic [31:0] data [2];
    logic [1:0] response [2];
    realtime done_at [2];
    realtime issued_at;
    int releases_before;
    bit was_ready;
    start_after({what, ": first start"}, 16'h0909, 0);
    wait_axi_cycles(40);
    releases_before = link_pins::releases;
    was_ready = rx_ready_signal === 1'b1;
    issued_at = $realtime;
    if (gap < 0) begin
      address = '{PHY_CTRL, PHY_CTRL};
      data = '{32'd0, 32'd1};
      axi_write_pair(address, data, response, done_at);
      if (response[0] !== OKAY || response[1] !== OKAY)
        fail($sformatf("%s: responses %b and %b", what, response[0], response[1]));
    end else begin
      write_ok(PHY_CTRL, 32'd0, done_at[0], {what, ": PHY_CTRL.link_run cleared"});
      wait_axi_cycles(gap);
      write_ok(PHY_CTRL, 32'd1, done_at[1], {what, ": PHY_CTRL.link_run set again"});
    end
    if (!was_ready)
      fail($sformatf("rx %s: rx_ready low before the stop", what));
    check_stop(what, was_ready, issued_at, done_at[0], 1'b0);
    check_start(what, releases_before, done_at[0], done_at[1]);
  endtask

  initial begin
    static int gaps [] = '{0, 1, 2, 3, 4, 6, 8, 10, 12, 13, 14, 15, 16, 17, 18, 19, 20, 24, 30};
    static int restart_gaps [] = '{-1, 0, 1, 2, 4, 8, 12, 16, 20};
    logic [31:0] data;
    logic [1:0] response;
    realtime done_at;

    phy_feed_pkg::words.delete();
    phy_feed_pkg::lock = 1'b0;
    phy_feed_pkg::status = 4'h0;
    repeat (40) @(negedge core_clk);
    drive_point();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    link_pins::checks_on = 1'b1;
    wait_axi_cycles(4);
    if (link_rst_n_pin !== 1'b0 || cfg_pins !== 16'h0)
      fail($sformatf("after reset: link_rst_n %b cfg %h", link_rst_n_pin, cfg_pins));
    if ($rtoi(core_period_seen * 1000.0 + 0.5) != core_period_ps || $rtoi(axi_period_seen * 1000.0 + 0.5) != 2 * core_period_ps)
      fail($sformatf("clock periods: core %0.4f ns and axi %0.4f ns, expected %0.3f and %0.3f",
                     core_period_seen, axi_period_seen, core_period_ps / 1000.0, core_period_ps / 500.0));
    $display("core_clk %0.3f ns, axi_clk %0.3f ns", core_period_seen, axi_period_seen);

    // First start after reset, with the link start right behind the PHY_CFG response
    begin
      realtime cfg_done_at;
      realtime link_done_at;
      int releases_before;
      releases_before = link_pins::releases;
      write_ok(PHY_CFG, 32'h0000_0101, cfg_done_at, "first start: PHY_CFG");
      write_ok(PHY_CTRL, 32'd1, link_done_at, "first start: PHY_CTRL.link_run");
      check_start("first start after reset", releases_before, cfg_done_at, link_done_at);
    end

    start_pipelined("PHY_CTRL offered before PHY_CFG answers", 16'h0202);
    foreach (gaps[i])
      start_after($sformatf("gap of %0d axi cycles", gaps[i]), 16'h1000 + 16'(i), gaps[i]);
    start_after_two("two PHY_CFG writes 10 axi cycles apart", 16'h0303, 16'h0404, 10);
    start_after_two("two PHY_CFG writes 20 axi cycles apart", 16'h0505, 16'h0606, 20);
    start_after_refused("a refused PHY_CFG write between", 16'h0707);

    // A status read between the two writes
    begin
      realtime cfg_done_at;
      realtime link_done_at;
      int releases_before;
      stop_link("a STATUS read between");
      releases_before = link_pins::releases;
      write_ok(PHY_CFG, 32'h0000_0808, cfg_done_at, "a STATUS read between: PHY_CFG");
      axi_read(STATUS, data, response);
      if (response !== OKAY)
        fail($sformatf("STATUS read between the writes answered %b", response));
      write_ok(PHY_CTRL, 32'd1, link_done_at, "a STATUS read between: PHY_CTRL.link_run");
      check_start("a STATUS read between", releases_before, cfg_done_at, link_done_at);
    end

    foreach (restart_gaps[i])
      restart(restart_gaps[i] < 0 ? "restart with both writes offered at once" : $sformatf("restart after a gap of %0d axi cycles", restart_gaps[i]),
              restart_gaps[i]);

    start_after_core_reset("first access after a core reset of 4", 4);
    start_after_core_reset("first access after a core reset of 40", 40);

    if (starts == 0)
      fail("no link start was measured");
    errors += link_pins::cfg_changes_while_running;
    finish_bench();
  end

  // WATCHDOG
  initial begin
    #200000.0;
    fail("watchdog at 200 us");
    finish_bench();
  end

endmodule
