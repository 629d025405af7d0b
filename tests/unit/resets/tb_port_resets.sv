`timescale 1ns/1ps
// Unit bench of the port resets: no ready or valid while a reset is low, and the first accesses after the shortest reset.
module tb_port_resets;

  localparam int FRAME_WORDS = 2048;
  localparam int AXI_TIMEOUT_CYCLES = 4000;
  localparam int STALE_CYCLES = 300;           // watched after a reset ends, before the next access or view
  localparam int SHORTEST_EDGES = 2;           // shortest reset, in rising edges of its own clock
  localparam int READY_EDGE = 4;               // axi_clk edge after an AXI reset at which the readies rise
  localparam int CORE_TREE_EDGE = 3;           // core_clk edge after a core reset at which the core leaves it
  localparam int FIRST_ACCESS_EDGES = 200;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] NO_RESPONSE = 2'b01;  // bench only: the access was cut by an AXI reset

  localparam logic [17:0] ID = 18'h00000;
  localparam logic [17:0] CTRL = 18'h00004;
  localparam logic [17:0] STATUS = 18'h00008;
  localparam logic [17:0] FRAMES_LONG = 18'h00020;
  localparam logic [17:0] PHY_CTRL = 18'h00040;
  localparam logic [17:0] PHY_CFG = 18'h00044;
  localparam logic [17:0] BASIS_BASE = 18'h01000;
  localparam logic [17:0] CAL_BASE = 18'h20000;

  localparam int STATUS_SWEEP_DONE = 2;
  localparam int STATUS_RX_READY = 3;
  localparam int STATUS_LINK_LOCKED = 4;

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
  logic        m_axis_res_tready = 1'b0;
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
    .m_axis_res_tready (m_axis_res_tready),
    .phy_refclk        (phy_refclk),
    .phy_rxp           (1'b0),
    .phy_rxn           (1'b1),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  int errors = 0;

  // Literals of different lengths in a ?: are padded to one width, so
  // strings are chosen here.
  function automatic string pick(input bit condition, input string when_true, input string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("FAIL %s", message);
  endtask

  // CLOCKS
  // The period is kept in whole picoseconds, with the high phase taking the
  // odd one. axi_clk rises on every second rising edge of core_clk.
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

  initial begin
    $assertoff;
    wait (core_rst_n === 1'b0 && axi_rst_n === 1'b0);
    wait (core_rst_n === 1'b1 && axi_rst_n === 1'b1);
    $asserton;
  end

  // AFTER-RESET FINDINGS
  // A finding after a reset of the specified width or longer fails the
  // bench. Shorter resets are outside the specification: their findings are
  // counted by width and kind, printed, and fail nothing.
  localparam string OUTSIDE_LABEL = "short_";

  int outside_width = 0;
  int outside_domain = 0;                      // 0 AXI, 1 core
  bit outside_found = 1'b0;
  int outside_trials [4];                      // by 2 * width + domain
  int outside_with_findings [4];
  int outside_seen [string];
  int outside_lines = 0;

  task automatic after_reset(input string label, input string kind, input string message);
    string key;
    if (label != OUTSIDE_LABEL) begin
      fail({label, message});
      return;
    end
    key = $sformatf("%0d%0d%s", outside_width, outside_domain, kind);
    if (outside_seen.exists(key))
      outside_seen[key]++;
    else
      outside_seen[key] = 1;
    outside_found = 1'b1;
    outside_lines++;
    if (outside_lines <= 40)
      $display("OUTSIDE %s%s", label, message);
  endtask

  function automatic string outside_summary(input int width, input int domain);
    string text;
    string prefix;
    text = "";
    prefix = $sformatf("%0d%0d", width, domain);
    foreach (outside_seen[key])
      if (key.substr(0, 1) == prefix)
        text = {text, pick(text == "", "", ", "), $sformatf("%s in %0d", key.substr(2, key.len() - 1), outside_seen[key])};
    return text;
  endfunction

  // EDGES SINCE A RELEASE
  int axi_edges_after_release = 1000;
  int core_edges_after_release = 1000;
  string axi_release_label = "";
  string axi_release_what = "";
  bit axi_release_seen = 1'b0;

  initial forever begin
    @(posedge axi_clk);
    axi_edges_after_release++;
  end

  initial forever begin
    @(posedge core_clk);
    core_edges_after_release++;
  end

  // PORT CHECKS
  // Each check runs one picosecond after the event that wakes it, when the
  // time step has settled: the assertion of a reset, any change of a checked
  // output, and every edge of both clocks. Outputs change only at events, so
  // together these see the outputs at every time step of a reset.
  bit checks_on = 1'b0;
  int axi_reset_checks = 0;
  int core_reset_checks = 0;
  int axi_port_failures = 0;
  int core_port_failures = 0;

  function automatic string axi_outputs_high();
    string names;
    names = "";
    if (s_axil_awready !== 1'b0) names = {names, $sformatf(" s_axil_awready=%b", s_axil_awready)};
    if (s_axil_wready !== 1'b0) names = {names, $sformatf(" s_axil_wready=%b", s_axil_wready)};
    if (s_axil_arready !== 1'b0) names = {names, $sformatf(" s_axil_arready=%b", s_axil_arready)};
    if (s_axil_bvalid !== 1'b0) names = {names, $sformatf(" s_axil_bvalid=%b", s_axil_bvalid)};
    if (s_axil_rvalid !== 1'b0) names = {names, $sformatf(" s_axil_rvalid=%b", s_axil_rvalid)};
    return names;
  endfunction

  task automatic check_axi_ports(input string event_name);
    string names;
    if (!checks_on)
      return;
    if (axi_rst_n === 1'b0) begin
      axi_reset_checks++;
      names = axi_outputs_high();
      if (names != "") begin
        axi_port_failures++;
        fail($sformatf("axi_reset %s at %0.3f ns:%s while axi_rst_n is low", event_name, $realtime, names));
      end
    end
    else if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
      fail($sformatf("axi_unknown %s at %0.3f ns: a ready or valid is unknown:%s", event_name, $realtime, axi_outputs_high()));
    end
    else if (axi_edges_after_release < READY_EDGE && !axi_release_seen) begin
      names = axi_outputs_high();
      if (names != "") begin
        axi_release_seen = 1'b1;
        after_reset(axi_release_label, $sformatf("ready or valid high before axi_clk edge %0d", READY_EDGE),
                    $sformatf("after_axi_reset %s:%s %s at %0.3f ns, %0d axi_clk edges after the release", axi_release_what,
                              names, event_name, $realtime, axi_edges_after_release));
      end
    end
  endtask

  task automatic check_core_port(input string event_name);
    if (!checks_on)
      return;
    if (core_rst_n === 1'b0) begin
      core_reset_checks++;
      if (m_axis_res_tvalid !== 1'b0) begin
        core_port_failures++;
        fail($sformatf("core_reset %s at %0.3f ns: m_axis_res_tvalid=%b while core_rst_n is low", event_name, $realtime,
                       m_axis_res_tvalid));
      end
    end
    else if ($isunknown(m_axis_res_tvalid)) begin
      fail($sformatf("core_unknown %s at %0.3f ns: m_axis_res_tvalid is unknown", event_name, $realtime));
    end
  endtask

  // Event loops, not always blocks, so that Verilator does not take them for
  // combinational logic.
  initial forever begin
    @(negedge axi_rst_n);
    #0.001;
    check_axi_ports("after the assertion");
  end

  initial forever begin
    @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_rvalid);
    #0.001;
    check_axi_ports("at an output change");
  end

  initial forever begin
    @(negedge core_rst_n);
    #0.001;
    check_core_port("after the assertion");
  end

  initial forever begin
    @(m_axis_res_tvalid);
    #0.001;
    check_core_port("at an output change");
  end

  initial forever begin
    @(core_clk or axi_clk);
    #0.001;
    check_axi_ports("at a clock edge");
    check_core_port("at a clock edge");
  end

  // TIMING POINTS
  task automatic drive_point();
    @(negedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic sample_point();
    #(core_period_ns / 4.0);
  endtask

  // RESULT STREAM
  // tready is set in the middle of each core cycle: high, low, or random.
  int tready_mode = 0;
  int beats = 0;

  initial forever begin
    @(negedge core_clk);
    case (tready_mode)
      0: m_axis_res_tready = 1'b1;
      1: m_axis_res_tready = 1'b0;
      default: m_axis_res_tready = $urandom_range(1, 0) == 1;
    endcase
    #(core_period_ns / 4.0);
    if (core_rst_n === 1'b1 && m_axis_res_tvalid === 1'b1 && m_axis_res_tready)
      beats++;
  end

  // AXI MASTER
  // An access is given up at the first drive or sample point in an AXI
  // reset, or after one that started since the access did. It then leaves
  // the signals alone: the reset has dropped the valids, and the first
  // access after the reset may already be driving them. With now set, the
  // first cycle is driven at once, the caller being at a drive point
  // already. Stale responses are counted while an access waits for its own.
  bit hold_responses = 1'b0;
  int axi_resets = 0;
  int stale_responses = 0;

  task automatic idle_axi();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, output logic [1:0] response,
                           input bit now = 1'b0);
    bit address_done;
    bit data_done;
    int resets_before;
    address_done = 1'b0;
    data_done = 1'b0;
    response = NO_RESPONSE;
    resets_before = axi_resets;
    for (int cycle = 0; response === NO_RESPONSE; cycle++) begin
      if (!now || cycle > 0)
        drive_point();
      if (axi_rst_n !== 1'b1 || axi_resets != resets_before)
        return;
      s_axil_awaddr = address;
      s_axil_awvalid = !address_done;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = !data_done;
      s_axil_bready = !hold_responses;
      s_axil_rready = 1'b1;
      sample_point();
      if (axi_resets != resets_before)
        return;
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (s_axil_rvalid === 1'b1)
        stale_responses++;
      if (s_axil_bready && s_axil_bvalid === 1'b1)
        response = s_axil_bresp;
      if (cycle > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("axi_timeout write of %h to %h: no response after %0d cycles", data, address, cycle));
        finish_bench();
      end
    end
    drive_point();
    if (axi_resets == resets_before)
      idle_axi();
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit now = 1'b0, input int timeout = AXI_TIMEOUT_CYCLES);
    bit address_done;
    int resets_before;
    address_done = 1'b0;
    response = NO_RESPONSE;
    data = 32'h0;
    resets_before = axi_resets;
    for (int cycle = 0; response === NO_RESPONSE; cycle++) begin
      if (!now || cycle > 0)
        drive_point();
      if (axi_rst_n !== 1'b1 || axi_resets != resets_before)
        return;
      s_axil_araddr = address;
      s_axil_arvalid = !address_done;
      s_axil_rready = !hold_responses;
      s_axil_bready = 1'b1;
      sample_point();
      if (axi_resets != resets_before)
        return;
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1'b1;
      if (s_axil_bvalid === 1'b1)
        stale_responses++;
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      if (cycle > timeout && timeout < AXI_TIMEOUT_CYCLES) begin
        idle_axi();
        return;
      end
      if (cycle > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("axi_timeout read of %h: no response after %0d cycles", address, cycle));
        finish_bench();
      end
    end
    drive_point();
    if (axi_resets == resets_before)
      idle_axi();
  endtask

  task automatic write_ok(input logic [17:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("access %s: write of %h to %h answered %b", what, data, address, response));
  endtask

  task automatic read_ok(input logic [17:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("access %s: read of %h answered %b", what, address, response));
  endtask

  task automatic wait_status(input int bit_index, input real timeout_us, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_ok(STATUS, data, what);
      if (data[bit_index] === 1'b1)
        return;
      if ($realtime > limit) begin
        fail($sformatf("status %s: STATUS[%0d] not set within %0.1f us (STATUS %h)", what, bit_index, timeout_us, data));
        finish_bench();
      end
      repeat (100) @(negedge core_clk);
    end
  endtask

  // RESETS
  // The master drops its valids with the reset, as AXI asks of it.
  task automatic assert_axi_reset();
    axi_rst_n = 1'b0;
    idle_axi();
    axi_resets++;
    #0.001;
    check_axi_ports("just after the assertion");
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    #0.001;
    check_core_port("just after the assertion");
  endtask

  // The edges after a release are counted from here, and the AXI ports are
  // watched until the readies' edge.
  task automatic release_axi_reset(input string label = "", input string what = "the initial reset");
    axi_rst_n = 1'b1;
    axi_edges_after_release = 0;
    axi_release_label = label;
    axi_release_what = what;
    axi_release_seen = 1'b0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_edges_after_release = 0;
  endtask

  // TIMES AND PHASES
  // The clocks start at 0 and their rising edges fall on whole picoseconds,
  // so reset edges are placed by time rather than by counting clock events.
  // A wait that ends in the time step of a clock edge would otherwise count
  // that edge or not as the simulator orders its events. The time is read
  // into a variable first, because Verilator 5.046 folds an expression of
  // $realtime times a constant to a constant.
  function automatic int time_ps();
    realtime now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  task automatic wait_until_ps(input int target);
    if (target < time_ps())
      fail($sformatf("bench_timing: %0d ps asked for at %0d ps", target, time_ps()));
    else if (target > time_ps())
      #((target - time_ps()) / 1000.0);
  endtask

  function automatic int next_axi_rise_ps();
    int first;
    first = core_period_ps - core_period_ps / 2;
    return first + 2 * core_period_ps * ((time_ps() - first) / (2 * core_period_ps) + 1);
  endfunction

  // Phases of a reset edge after a rising edge of core_clk: just after it,
  // a quarter period, either side of and at the falling edge, the master's
  // sample point and just before the next rising edge. No reset edge is put
  // in the time step of a rising edge of its own clock, where the order of
  // events in the simulator, not the design, would decide whether that
  // clock edge lies inside the reset.
  localparam int CORE_PHASES = 7;
  localparam int AXI_PHASES = 2 * CORE_PHASES + 1;

  function automatic int core_phase_ps(input int index);
    case (index)
      0: return 1;
      1: return core_period_ps / 4;
      2: return core_period_ps / 2 - 1;
      3: return core_period_ps / 2;
      4: return core_period_ps / 2 + 1;
      5: return 3 * core_period_ps / 4;
      default: return core_period_ps - 1;
    endcase
  endfunction

  // An axi_clk cycle spans two core cycles. Its falling edge is a rising
  // edge of core_clk, which an AXI reset edge may meet.
  function automatic int axi_phase_ps(input int index);
    if (index == AXI_PHASES - 1)
      return core_period_ps;
    return core_phase_ps(index % CORE_PHASES) + (index / CORE_PHASES) * core_period_ps;
  endfunction

  // EDGE-TIMED MASTER
  // The first access after a reset starts at the phase where the reset
  // ended, so it samples the ports a picosecond before each rising edge of
  // axi_clk and drives them a picosecond after it. It is started at the
  // release, and edges are counted from there: the readies are raised at
  // once, and the valids so that edge valid_edge is the first to see them
  // (2 after an AXI reset, since AXI lets a master raise them only at an
  // edge after its reset). The axi_clk and core_clk edges of the handshake
  // are returned.
  task automatic edge_access(input bit write, input logic [17:0] address, input logic [31:0] data, input int valid_edge,
                             output logic [1:0] response, output logic [31:0] read_data, output int accepted_edge,
                             output int accepted_core_edge, output int stale);
    int rise;
    int edge_index;
    bit address_done;
    bit data_done;
    bit taken;
    response = NO_RESPONSE;
    read_data = 32'h0;
    accepted_edge = 0;
    accepted_core_edge = 0;
    stale = 0;
    address_done = 1'b0;
    data_done = !write;
    s_axil_awaddr = address;
    s_axil_araddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    for (int count = 0; count < FIRST_ACCESS_EDGES && response === NO_RESPONSE; count++) begin
      edge_index = count + 1;
      if (edge_index >= valid_edge) begin
        s_axil_awvalid = write & !address_done;
        s_axil_wvalid = write & !data_done;
        s_axil_arvalid = !write & !address_done;
      end
      rise = next_axi_rise_ps();
      wait_until_ps(rise - 1);
      taken = accepted_edge != 0;
      if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_arvalid && s_axil_arready === 1'b1))
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && !taken) begin
        accepted_edge = edge_index;
        accepted_core_edge = core_edges_after_release + 1;
      end
      if (taken && write && s_axil_bvalid === 1'b1)
        response = s_axil_bresp;
      else if (taken && !write && s_axil_rvalid === 1'b1) begin
        response = s_axil_rresp;
        read_data = s_axil_rdata;
      end
      else if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
        stale++;
      wait_until_ps(rise + 1);
    end
    idle_axi();
  endtask

  // CASE DATA
  string       cases;
  logic [15:0] case_info [0:2];
  logic [15:0] basis_mem [0:95];
  logic [8:0]  pixel_mem [0:15];
  logic [31:0] cal_mem [0:1023];
  logic [15:0] frame_mem [0:4*FRAME_WORDS-1];   // the first frame is sent
  int          case_pixels;
  logic [15:0] config_value = 16'h00C3;

  task automatic load_case(input string name);
    string prefix;
    prefix = {cases, "/", name};
    $readmemh({prefix, ".info.hex"}, case_info);
    case_pixels = case_info[2];
    $readmemh({prefix, ".basis.hex"}, basis_mem);
    $readmemh({prefix, ".pixels.hex"}, pixel_mem, 0, case_pixels - 1);
    $readmemh({prefix, ".cal.hex"}, cal_mem, 0, 64 * case_pixels - 1);
    $readmemh({prefix, ".frames.hex"}, frame_mem, 0, case_info[1] * FRAME_WORDS - 1);
    if ($isunknown(frame_mem[FRAME_WORDS - 1]) || $isunknown(basis_mem[95]))
      fail($sformatf("case %s: data not read from %s", name, prefix));
  endtask

  // A view is set up as the top-level bench does: basis table, link, one
  // frame and run. The calibration is written once and kept by core resets.
  task automatic write_calibration();
    for (int i = 0; i < case_pixels; i++)
      for (int w = 0; w < 64; w++)
        write_ok(CAL_BASE + 18'(256 * pixel_mem[i] + 4 * w), cal_mem[64 * i + w], "calibration");
  endtask

  task automatic start_view();
    wait_status(STATUS_SWEEP_DONE, 20.0, "sweep");
    for (int i = 0; i < 96; i++)
      write_ok(BASIS_BASE + 18'(4 * i), {16'h0, basis_mem[i]}, "basis");
    write_ok(PHY_CFG, {16'h0, config_value}, "PHY_CFG");
    write_ok(PHY_CTRL, 32'd1, "PHY_CTRL.link_run");
    phy_feed_pkg::lock = 1'b1;
    wait_status(STATUS_RX_READY, 20.0, "receiver ready");
    wait_status(STATUS_LINK_LOCKED, 20.0, "link locked");
    for (int i = 0; i < FRAME_WORDS; i++)
      phy_feed_pkg::words.push_back({1'b1, i == 0, frame_mem[i]});
    write_ok(CTRL, 32'd1, "CTRL.run");
  endtask

  task automatic wait_tvalid(input int cycles_high, input real timeout_us, input string what);
    realtime limit;
    int high;
    limit = $realtime + timeout_us * 1000.0;
    high = 0;
    while (high < cycles_high) begin
      @(negedge core_clk);
      high = m_axis_res_tvalid === 1'b1 ? high + 1 : 0;
      if ($realtime > limit) begin
        fail($sformatf("stream %s: m_axis_res_tvalid not high for %0d cycles within %0.1f us", what, cycles_high, timeout_us));
        finish_bench();
      end
    end
  endtask

  // AXI RESET TRIALS
  // Kinds: 0 idle, 1 write response held, 2 read response held, 3 register
  // write in flight, 4 register read in flight, 5 calibration read in flight,
  // 6 calibration write in flight. The reset falls offset_ps after a rising
  // edge of axi_clk, delay core cycles after the response appeared or the
  // access started, and lasts length axi cycles. The first access after it,
  // started in the first cycle, must get its own answer with no stale one.
  int axi_trials = 0;
  int held_at_reset = 0;

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "idle";
      1: return "write response held";
      2: return "read response held";
      3: return "register write in flight";
      4: return "register read in flight";
      5: return "calibration read in flight";
      default: return "calibration write in flight";
    endcase
  endfunction

  task automatic axi_traffic(input int kind);
    logic [31:0] data;
    logic [1:0] response;
    case (kind)
      1, 3: axi_write(FRAMES_LONG, 32'h0, response);
      2, 4: axi_read(ID, data, response);
      5: axi_read(CAL_BASE + 18'(256 * 300 + 4 * (axi_trials % 64)), data, response);
      6: axi_write(CAL_BASE + 18'(256 * 301 + 4 * (axi_trials % 64)), $urandom, response);
      default: ;
    endcase
  endtask

  task automatic wait_for_held_response(input int kind, input string what);
    if (kind == 1 || kind == 2) begin
      for (int cycle = 0; {s_axil_bvalid, s_axil_rvalid} === 2'b00; cycle++) begin
        @(negedge core_clk);
        if (cycle > 200) begin
          fail($sformatf("axi_trial %s: no response to hold", what));
          break;
        end
      end
    end
  endtask

  // A full reset brings the slave back after a failed trial.
  task automatic recover_axi(input string what);
    logic [31:0] data;
    logic [1:0] response;
    drive_point();
    assert_axi_reset();
    repeat (8) @(posedge axi_clk);
    drive_point();
    release_axi_reset();
    axi_read(PHY_CFG, data, response);
    if (response !== OKAY || data !== {16'h0, config_value})
      fail($sformatf("axi_recovery after %s: read of PHY_CFG answered %b with %h", what, response, data));
  endtask

  task automatic axi_reset_trial(input int kind, input int delay, input int offset_ps, input int length);
    string what;
    logic [31:0] data;
    logic [1:0] response;
    int stale_before;
    int errors_before;
    what = $sformatf("AXI reset %0d (%s, delay %0d, offset %0d ps, %0d cycles)", axi_trials, kind_name(kind), delay,
                     offset_ps, length);
    hold_responses = kind == 1 || kind == 2;
    fork
      axi_traffic(kind);
      begin
        wait_for_held_response(kind, what);
        repeat (delay) @(posedge core_clk);
        @(posedge axi_clk);
        #(offset_ps / 1000.0);
        if ({s_axil_bvalid, s_axil_rvalid} !== 2'b00)
          held_at_reset++;
        assert_axi_reset();
        hold_responses = 1'b0;
        repeat (length) @(posedge axi_clk);
        drive_point();
        release_axi_reset("", what);
      end
    join

    // The first access after the reset
    stale_before = stale_responses;
    errors_before = errors;
    axi_read(PHY_CFG, data, response, 1'b1, 200);
    if (response === NO_RESPONSE)
      fail($sformatf("after_axi_reset %s: no answer to the first read of PHY_CFG within 200 cycles", what));
    else if (response !== OKAY || data !== {16'h0, config_value})
      fail($sformatf("after_axi_reset %s: first read of PHY_CFG answered %b with %h, expected OKAY with %h", what,
                     response, data, config_value));
    if (stale_responses != stale_before)
      fail($sformatf("after_axi_reset %s: %0d stale responses", what, stale_responses - stale_before));
    axi_trials++;

    if (errors != errors_before)
      recover_axi(what);
  endtask

  task automatic axi_reset_trials(input int count, input int length_min, input int length_max);
    int axi_period_ps;
    int offset_ps;
    axi_period_ps = 2 * core_period_ps;
    for (int i = 0; i < count; i++) begin
      // The first offsets are the edges themselves and their neighbours.
      case (i % 10)
        0: offset_ps = 0;
        1: offset_ps = 1;
        2: offset_ps = axi_period_ps - 1;
        3: offset_ps = core_period_ps;
        4: offset_ps = core_period_ps - core_period_ps / 2;
        default: offset_ps = $urandom_range(axi_period_ps - 1, 0);
      endcase
      axi_reset_trial(i % 7, $urandom_range(12, 0), offset_ps, $urandom_range(length_max, length_min));
    end
  endtask

  // AXI RESETS OF A GIVEN WIDTH
  // The reset falls at phase fall after a rising edge of axi_clk and rises
  // at phase rise after the last of the edges rising inside it, or after
  // the same edge for a reset that spans none. The first access after it
  // (a read of PHY_CFG, or a write of a new value that is read back) has
  // its valids up from the first axi_clk cycle after the reset and must be
  // taken at the edge after the readies rise, once, with its own answer.
  int shortest_axi_trials = 0;
  int shortest_axi_taken_at_ready = 0;

  task automatic axi_edge_trial(input int kind, input int delay, input int fall, input int edges, input int rise,
                                input string label);
    string what;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit write;
    int start;
    int accepted;
    int accepted_core;
    int stale;
    int errors_before;
    write = axi_trials % 2 == 1;
    value = write ? 32'(16'h5A00 | 16'(axi_trials % 256)) : {16'h0, config_value};
    what = $sformatf("AXI reset %0d of %0d edges (%s, delay %0d, falls %0d ps after an axi_clk edge, rises %0d ps after the %s, first access a %s)",
                     axi_trials, edges, kind_name(kind), delay, axi_phase_ps(fall), axi_phase_ps(rise),
                     pick(edges == 0, "same edge", "last edge inside"), pick(write, "write", "read"));
    errors_before = errors;
    outside_found = 1'b0;
    outside_width = edges;
    outside_domain = 0;
    hold_responses = kind == 1 || kind == 2;
    fork
      axi_traffic(kind);
      begin
        wait_for_held_response(kind, what);
        repeat (delay) @(posedge core_clk);
        @(posedge axi_clk);
        start = time_ps();
        wait_until_ps(start + axi_phase_ps(fall));
        if ({s_axil_bvalid, s_axil_rvalid} !== 2'b00)
          held_at_reset++;
        assert_axi_reset();
        hold_responses = 1'b0;
        wait_until_ps(start + 2 * core_period_ps * edges + axi_phase_ps(rise));
        release_axi_reset(label, what);
        edge_access(write, PHY_CFG, value, 2, response, data, accepted, accepted_core, stale);
      end
    join

    if (response === NO_RESPONSE) begin
      after_reset(label, "first access unanswered",
                  $sformatf("after_axi_reset %s: no answer within %0d axi_clk edges", what, FIRST_ACCESS_EDGES));
    end
    else begin
      if (accepted != READY_EDGE + 1)
        after_reset(label, "first access taken at another edge",
                    $sformatf("after_axi_reset %s: first access taken at axi_clk edge %0d after the release, expected %0d",
                              what, accepted, READY_EDGE + 1));
      else if (label != OUTSIDE_LABEL)
        shortest_axi_taken_at_ready++;
      if (response !== OKAY || data !== (write ? 32'h0 : value))
        after_reset(label, "first access answered wrongly",
                    $sformatf("after_axi_reset %s: first access answered %b with %h, expected OKAY with %h", what,
                              response, data, write ? 32'h0 : value));
    end
    if (stale != 0)
      after_reset(label, "stale response",
                  $sformatf("after_axi_reset %s: %0d stale responses before the first access's own", what, stale));

    // The written value must stand, and is then put back.
    if (write && response === OKAY) begin
      axi_read(PHY_CFG, data, response, 1'b0, 200);
      if (response !== OKAY || data !== value)
        after_reset(label, "first write without its effect",
                    $sformatf("after_axi_reset %s: PHY_CFG read back as %b with %h after the first write of %h", what,
                              response, data, value));
      if (response !== NO_RESPONSE)
        write_ok(PHY_CFG, {16'h0, config_value}, what);
    end

    axi_trials++;
    if (label == OUTSIDE_LABEL) begin
      outside_trials[2 * edges]++;
      if (outside_found)
        outside_with_findings[2 * edges]++;
    end
    else begin
      shortest_axi_trials++;
    end
    if (errors != errors_before || outside_found)
      recover_axi(what);
  endtask

  // CORE RESET TRIALS
  // A view runs with tready low (the port holds a beat and the buffer
  // fills) or random, and the core reset falls offset_ps after a rising edge
  // of core_clk. With tready random that edge follows a cycle with tvalid
  // high, so an offset of 0 meets the edge that may take the beat. No beat
  // may leave in the cycles after the reset ends.
  int core_trials = 0;

  task automatic core_traffic(input int mode, input string what, output int beats_before);
    tready_mode = 0;
    start_view();
    beats_before = beats;
    wait_tvalid(1, 120.0, what);
    tready_mode = mode;
    if (mode == 1) begin
      wait_tvalid(30, 5.0, what);
    end
    else begin
      repeat (3000) @(negedge core_clk);
      do begin
        @(negedge core_clk);
        #(core_period_ns / 4.0);
      end while (m_axis_res_tvalid !== 1'b1);
    end
  endtask

  task automatic core_reset_trial(input int mode, input int offset_ps, input int length);
    string what;
    string mode_name;
    int beats_before;
    logic tvalid_at_reset;
    logic tready_at_reset;
    mode_name = "random";
    if (mode == 1)
      mode_name = "low";
    what = $sformatf("core reset %0d (tready %s, offset %0d ps, %0d cycles)", core_trials, mode_name, offset_ps, length);
    core_traffic(mode, what, beats_before);
    @(posedge core_clk);
    #(offset_ps / 1000.0);
    if (m_axis_res_tvalid !== 1'b1 && mode == 1)
      fail($sformatf("core_trial %s: m_axis_res_tvalid not high at the reset", what));
    tvalid_at_reset = m_axis_res_tvalid;
    tready_at_reset = m_axis_res_tready;
    assert_core_reset();
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    release_core_reset();
    tready_mode = 0;
    #0.001;
    if (m_axis_res_tvalid !== 1'b0)
      fail($sformatf("after_core_reset %s: m_axis_res_tvalid=%b as the reset ends", what, m_axis_res_tvalid));

    $display("TRIAL %s: %0d beats before it, tvalid %b and tready %b at the reset", what, beats - beats_before,
             tvalid_at_reset, tready_at_reset);
    for (int cycle = 0; cycle < STALE_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (m_axis_res_tvalid !== 1'b0) begin
        fail($sformatf("after_core_reset %s: m_axis_res_tvalid=%b %0d cycles after the reset ended", what,
                       m_axis_res_tvalid, cycle));
        break;
      end
    end
    core_trials++;
  endtask

  // CORE RESETS OF A GIVEN WIDTH
  // The reset falls at phase fall after a rising edge of core_clk that is
  // an axi_clk edge (half 0) or lies between two (half 1), and rises at
  // phase rise after the last edge inside it. tready is high from the
  // release, and no beat may follow. An AXI write of PHY_CFG has its valids
  // up from the release. It is taken at the first axi_clk edge and passed
  // to the core at the next one, which gets SLVERR and no effect up to the
  // core's own release and is executed after it.
  localparam logic [1:0] SLVERR = 2'b10;

  int shortest_core_trials = 0;
  int shortest_core_refused = 0;
  int shortest_core_executed = 0;

  task automatic core_edge_trial(input int mode, input int half, input int fall, input int edges, input int rise,
                                 input string label);
    string what;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] expected;
    int start;
    int accepted;
    int accepted_core;
    int stale;
    int beats_before;
    logic tvalid_at_reset;
    logic tready_at_reset;
    value = 32'(16'hA500 | 16'(core_trials % 256));
    what = $sformatf("core reset %0d of %0d edges (tready %s, falls %0d ps after a core_clk edge %s, rises %0d ps after the %s)",
                     core_trials, edges, pick(mode == 1, "low", "random"), core_phase_ps(fall),
                     pick(half == 0, "on an axi_clk edge", "between axi_clk edges"), core_phase_ps(rise),
                     pick(edges == 0, "same edge", "last edge inside"));
    outside_found = 1'b0;
    outside_width = edges;
    outside_domain = 1;
    core_traffic(mode, what, beats_before);

    @(posedge axi_clk);
    start = time_ps() + half * core_period_ps;
    wait_until_ps(start + core_phase_ps(fall));
    if (m_axis_res_tvalid !== 1'b1 && mode == 1)
      fail($sformatf("core_trial %s: m_axis_res_tvalid not high at the reset", what));
    tvalid_at_reset = m_axis_res_tvalid;
    tready_at_reset = m_axis_res_tready;
    assert_core_reset();
    wait_until_ps(start + core_period_ps * edges + core_phase_ps(rise));
    release_core_reset();
    tready_mode = 0;
    m_axis_res_tready = 1'b1;
    fork
      begin
        #0.001;
        if (m_axis_res_tvalid !== 1'b0)
          after_reset(label, "tvalid high as the reset ends, so the held beat goes at the next edge",
                      $sformatf("after_core_reset %s: m_axis_res_tvalid=%b as the reset ends", what, m_axis_res_tvalid));
        for (int cycle = 0; cycle < STALE_CYCLES; cycle++) begin
          @(negedge core_clk);
          if (m_axis_res_tvalid !== 1'b0) begin
            after_reset(label, "tvalid high in the cycles after",
                        $sformatf("after_core_reset %s: m_axis_res_tvalid=%b %0d cycles after the reset ended", what,
                                  m_axis_res_tvalid, cycle));
            break;
          end
        end
      end
      edge_access(1'b1, PHY_CFG, value, 1, response, data, accepted, accepted_core, stale);
    join
    $display("TRIAL %s%s: %0d beats before it, tvalid %b and tready %b at the reset, first AXI write taken at core_clk edge %0d and answered %b",
             label, what, beats - beats_before, tvalid_at_reset, tready_at_reset, accepted_core, response);

    // The first AXI access after the reset
    expected = accepted_core + 2 <= CORE_TREE_EDGE ? SLVERR : OKAY;
    if (response === NO_RESPONSE) begin
      after_reset(label, "first AXI access unanswered",
                  $sformatf("after_core_reset %s: no answer to the AXI write within %0d axi_clk edges", what,
                            FIRST_ACCESS_EDGES));
    end
    else begin
      if (accepted != 1)
        after_reset(label, "first AXI access taken late",
                    $sformatf("after_core_reset %s: AXI write taken at axi_clk edge %0d after the release", what, accepted));
      if (response !== expected)
        after_reset(label, "first AXI access answered against the rule",
                    $sformatf("after_core_reset %s: AXI write taken at core_clk edge %0d answered %b, expected %b", what,
                              accepted_core, response, expected));
      else if (label != OUTSIDE_LABEL && response === SLVERR)
        shortest_core_refused++;
      else if (label != OUTSIDE_LABEL)
        shortest_core_executed++;
      axi_read(PHY_CFG, data, response, 1'b0, 200);
      if (response !== OKAY || data !== (expected === OKAY ? value : 32'h0))
        after_reset(label, "first AXI access with the wrong effect",
                    $sformatf("after_core_reset %s: PHY_CFG read back as %b with %h, expected OKAY with %h", what,
                              response, data, expected === OKAY ? value : 32'h0));
    end
    if (stale != 0)
      after_reset(label, "stale AXI response",
                  $sformatf("after_core_reset %s: %0d stale AXI responses", what, stale));

    core_trials++;
    if (label == OUTSIDE_LABEL) begin
      outside_trials[2 * edges + 1]++;
      if (outside_found)
        outside_with_findings[2 * edges + 1]++;

      // A full reset follows every short one.
      @(negedge core_clk);
      assert_core_reset();
      repeat (40) @(negedge core_clk);
      release_core_reset();
    end
    else begin
      shortest_core_trials++;
    end
  endtask

  // RUN
  // Groups of trials, given as a list in +only: axi and core (resets of
  // three edges or more), shortest_axi and shortest_core (the shortest
  // reset), short (shorter resets, outside the specification). The default,
  // all, is every group but short.
  string only;

  function automatic bit selected(input string group);
    string list;
    string key;
    if (only == "all")
      return group != "short";
    list = {",", only, ","};
    key = {",", group, ","};
    for (int i = 0; i + key.len() <= list.len(); i++)
      if (list.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string summary();
    return $sformatf("core %0.3f ns axi %0.3f ns: %0d AXI resets (%0d with a response up) with %0d checks in reset, %0d core resets with %0d checks in reset, %0d beats; of %0d rising edges, %0d AXI resets (first access taken at edge %0d in %0d) and %0d core resets (first AXI write refused in %0d, executed in %0d)",
                     core_period_seen, axi_period_seen, axi_trials, held_at_reset, axi_reset_checks,
                     core_trials, core_reset_checks, beats, SHORTEST_EDGES, shortest_axi_trials, READY_EDGE + 1,
                     shortest_axi_taken_at_ready, shortest_core_trials, shortest_core_refused, shortest_core_executed);
  endfunction

  function automatic string findings(input int width, input int domain);
    string text;
    text = outside_summary(width, domain);
    return $sformatf("%0d with findings after the reset%s", outside_with_findings[2 * width + domain],
                     pick(text == "", "", {" (", text, ")"}));
  endfunction

  task automatic finish_bench();
    for (int width = 0; width < SHORTEST_EDGES; width++)
      if (outside_trials[2 * width] + outside_trials[2 * width + 1] > 0)
        $display("OUTSIDE SPEC reset of %0d rising edge%s: %0d AXI resets, %s; %0d core resets, %s", width,
                 pick(width == 1, "", "s"), outside_trials[2 * width], findings(width, 0), outside_trials[2 * width + 1],
                 findings(width, 1));
    if (errors == 0)
      $display("BENCH PASS %s", summary());
    else
      $display("BENCH FAIL (%0d errors, %0d at the AXI ports, %0d at the stream port) %s", errors, axi_port_failures,
               core_port_failures, summary());
    $finish;
  endtask

  typedef struct packed {
    int mode;
    int half;
    int fall;
    int edges;
    int rise;
  } core_edge_t;

  core_edge_t core_edge_list [$];

  initial begin
    int seed;
    core_edge_t trial;
    static int core_modes [5] = '{1, 2, 1, 2, 1};
    static int core_offsets [5] = '{-1, 0, -2, -3, 1};   // -1 random, -2 the falling edge, -3 a picosecond before the next rise
    static int core_lengths [5] = '{40, 10, 3, 6, 20};
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("only=%s", only))
      only = "all";
    load_case("resets");
    core_offsets[2] = core_period_ps - core_period_ps / 2;
    core_offsets[3] = core_period_ps - 1;
    phy_feed_pkg::words.delete();
    phy_feed_pkg::lock = 1'b0;
    phy_feed_pkg::status = 4'h0;

    repeat (40) @(negedge core_clk);
    drive_point();
    release_core_reset();
    release_axi_reset();
    checks_on = 1'b1;
    if ($rtoi(core_period_seen * 1000.0 + 0.5) != core_period_ps || $rtoi(axi_period_seen * 1000.0 + 0.5) != 2 * core_period_ps)
      fail($sformatf("clocks: core %0.4f ns and axi %0.4f ns, expected %0.3f and %0.3f", core_period_seen, axi_period_seen,
                     core_period_ps / 1000.0, core_period_ps / 500.0));
    write_ok(PHY_CFG, {16'h0, config_value}, "PHY_CFG");

    if (selected("axi")) begin
      axi_reset_trials(70, 3, 20);
      if (axi_reset_checks == 0)
        fail("axi_reset no check ran during an AXI reset");
    end

    // Every fall phase meets every rise phase, at the shortest width and,
    // outside the specification, at shorter ones.
    for (int edges = 0; edges <= SHORTEST_EDGES; edges++)
      if (selected(pick(edges == SHORTEST_EDGES, "shortest_axi", "short")))
        for (int fall = 0; fall < AXI_PHASES; fall++)
          for (int rise = 0; rise < AXI_PHASES; rise++)
            if (edges > 0 || axi_phase_ps(rise) > axi_phase_ps(fall))
              axi_edge_trial(axi_trials % 7, $urandom_range(12, 0), fall, edges, rise,
                             pick(edges == SHORTEST_EDGES, "shortest_", OUTSIDE_LABEL));

    if (selected("core") || selected("shortest_core") || selected("short"))
      write_calibration();

    if (selected("core")) begin
      foreach (core_modes[i])
        core_reset_trial(core_modes[i], core_offsets[i] < 0 ? $urandom_range(core_period_ps - 1, 1) : core_offsets[i],
                         core_lengths[i]);
      if (core_reset_checks == 0)
        fail("core_reset no check ran during a core reset");
    end

    // A core trial takes a whole frame, so each fall phase, in either half
    // of the axi_clk cycle, meets two rise phases: at the shortest width its
    // mirror (the shortest and the longest reset among them) with tready low
    // and its own with tready random. Outside the specification, one edge
    // takes the mirror and none the next phase, both with tready low.
    for (int edges = 0; edges <= SHORTEST_EDGES; edges++)
      if (selected(pick(edges == SHORTEST_EDGES, "shortest_core", "short")))
        for (int half = 0; half < 2; half++)
          for (int fall = 0; fall < CORE_PHASES; fall++)
            for (int pairing = 0; pairing < 2; pairing++) begin
              trial.mode = 1;
              trial.half = half;
              trial.fall = fall;
              trial.edges = edges;
              if (edges == SHORTEST_EDGES && pairing == 1) begin
                trial.mode = 2;
                trial.rise = fall;
              end
              else if (edges == 0) begin
                trial.rise = fall + 1;
              end
              else begin
                trial.rise = CORE_PHASES - 1 - fall;
              end
              if (trial.rise < CORE_PHASES && (edges == SHORTEST_EDGES || pairing == 0))
                core_edge_list.push_back(trial);
            end
    foreach (core_edge_list[i])
      core_edge_trial(core_edge_list[i].mode, core_edge_list[i].half, core_edge_list[i].fall, core_edge_list[i].edges,
                      core_edge_list[i].rise, pick(core_edge_list[i].edges == SHORTEST_EDGES, "shortest_", OUTSIDE_LABEL));

    finish_bench();
  end

  // WATCHDOG
  initial begin
    #3000000.0;
    fail("watchdog at 3 ms");
    finish_bench();
  end

endmodule
