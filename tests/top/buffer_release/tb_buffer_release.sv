`timescale 1ns/1ps
// Top-level bench of the count buffer released at a view's end while the next frame fills the other buffer.
module tb_buffer_release;

  localparam int NUM_PIXELS = 512;
  localparam int FRAME_WORDS = 2048;
  localparam int AXI_TIMEOUT_CYCLES = 4000;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [17:0] CTRL = 18'h00004;
  localparam logic [17:0] STATUS = 18'h00008;
  localparam logic [17:0] VIEW_COUNT = 18'h00014;
  localparam logic [17:0] FRAMES_DROPPED = 18'h00018;
  localparam logic [17:0] FRAMES_SHORT = 18'h0001C;
  localparam logic [17:0] PHY_CTRL = 18'h00040;
  localparam logic [17:0] PHY_CFG = 18'h00044;

  localparam int STATUS_SWEEP_DONE = 2;
  localparam int STATUS_RX_READY = 3;
  localparam int STATUS_LINK_LOCKED = 4;

  // CLOCKS AND RESETS
  real  core_period_ns;
  logic core_clk;
  logic axi_clk;
  logic phy_refclk;
  logic core_rst_n;
  logic axi_rst_n;

  // PORTS
  logic [17:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [17:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [63:0] m_axis_res_tdata;
  logic        m_axis_res_tvalid;
  logic        m_axis_res_tlast;
  logic        m_axis_res_tready;
  logic        phy_rxp;
  logic        phy_rxn;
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
    .phy_rxp           (phy_rxp),
    .phy_rxn           (phy_rxn),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  // CHECKS
  int errors = 0;

  task automatic fail(input string check, input string message);
    errors++;
    $display("CHECK %s failed: %s", check, message);
  endtask

  task automatic finish_bench();
    $display("results: %0d rays in views 0 to %0d", rays_seen, stream_view);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // CLOCKS
  // The AXI clock rises at every second core edge, and the PHY's reference
  // clock runs at 125 MHz.
  initial begin
    core_period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core clock period %0.3f ns", core_period_ns);
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    phy_refclk = 1'b0;
    forever #4.0 phy_refclk = !phy_refclk;
  end

  initial begin
    #600.0e3;
    fail("watchdog", "still running at 600 us");
    finish_bench();
  end

  // The design's assertions see unreset state before the first reset.
  initial begin
    $assertoff;
    wait (core_rst_n === 1'b0 && axi_rst_n === 1'b0);
    wait (core_rst_n === 1'b1 && axi_rst_n === 1'b1);
    $asserton;
  end

  // TIMING POINTS
  // Inputs change in the middle of the low phase of both clocks.
  task automatic axi_drive_point();
    @(negedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_sample_point();
    #(core_period_ns / 4.0);
  endtask

  task automatic wait_us(input real micro);
    #(micro * 1000.0);
  endtask

  // AXI4-LITE
  task automatic axi_write(input logic [17:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit done;
    int n;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    n = 0;
    while (!done) begin
      axi_drive_point();
      s_axil_awaddr = address;
      s_axil_awvalid = !address_done;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = !data_done;
      s_axil_bready = 1'b1;
      axi_sample_point();
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        done = 1'b1;
      end
      n++;
      if (n > AXI_TIMEOUT_CYCLES) begin
        fail("axi", $sformatf("write to %h: no response after %0d cycles", address, n));
        finish_bench();
      end
    end
    axi_drive_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit done;
    int n;
    address_done = 1'b0;
    done = 1'b0;
    n = 0;
    while (!done) begin
      axi_drive_point();
      s_axil_araddr = address;
      s_axil_arvalid = !address_done;
      s_axil_rready = 1'b1;
      axi_sample_point();
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1'b1;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        done = 1'b1;
      end
      n++;
      if (n > AXI_TIMEOUT_CYCLES) begin
        fail("axi", $sformatf("read of %h: no response after %0d cycles", address, n));
        finish_bench();
      end
    end
    axi_drive_point();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [17:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail("axi", $sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  task automatic read_expect(input string check, input logic [17:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY || (data & mask) !== (expected & mask))
      fail(check, $sformatf("read of %h: expected %h (mask %h), seen %h, response %b", address, expected, mask, data,
                            response));
  endtask

  task automatic wait_status(input int bit_index, input real timeout_us, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      axi_read(STATUS, data, response);
      if ($realtime > limit) begin
        fail("setup", $sformatf("%s: STATUS bit %0d still low after %0.1f us", what, bit_index, timeout_us));
        finish_bench();
      end
    end while (data[bit_index] !== 1'b1);
  endtask

  // RESULT STREAM
  // Every ray must leave in order: pixels 0 to 511 of view 0, then of view 1,
  // and so on. A ray's second beat carries its view, pair and ray.
  int  stream_view = 0;
  int  stream_pixel = -1;
  int  rays_seen = 0;
  bit  second_beat = 1'b0;

  always @(posedge core_clk) begin
    int view;
    int pixel;
    if (core_rst_n === 1'b1 && m_axis_res_tvalid === 1'b1 && m_axis_res_tready === 1'b1) begin
      if (second_beat) begin
        view = int'(m_axis_res_tdata[63:57]);
        pixel = 2 * int'(m_axis_res_tdata[56:49]) + int'(m_axis_res_tdata[48]);
        if (stream_pixel == NUM_PIXELS - 1 ? (view != stream_view + 1 || pixel != 0)
                                           : (view != stream_view || pixel != stream_pixel + 1))
          fail("stream", $sformatf("ray of view %0d pixel %0d after view %0d pixel %0d", view, pixel, stream_view,
                                   stream_pixel));
        stream_view = view;
        stream_pixel = pixel;
        rays_seen++;
      end
      if (m_axis_res_tlast !== second_beat)
        fail("stream", $sformatf("tlast %b on beat %0d of a ray", m_axis_res_tlast, 32'(second_beat)));
      second_beat = !second_beat;
    end
  end

  task automatic wait_ray(input string check, input int view, input int pixel, input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (stream_view < view || (stream_view == view && stream_pixel < pixel)) begin
      wait_us(0.5);
      if ($realtime > limit) begin
        fail(check, $sformatf("view %0d pixel %0d not reached in %0.1f us (stream at view %0d pixel %0d)", view, pixel,
                              timeout_us, stream_view, stream_pixel));
        finish_bench();
      end
    end
  endtask

  // LINK
  // A frame of 2,048 words, with an idle word after every gap_every words.
  task automatic send_frame(input int frame, input int gap_every);
    for (int i = 0; i < FRAME_WORDS; i++) begin
      phy_feed_pkg::words.push_back({1'b1, i == 0, 16'(1000 * frame + i % 977)});
      if (gap_every > 0 && i % gap_every == gap_every - 1)
        phy_feed_pkg::words.push_back(18'h0);
    end
  endtask

  task automatic wait_link_empty(input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (phy_feed_pkg::words.size() > 0) begin
      wait_us(0.5);
      if ($realtime > limit) begin
        fail("setup", $sformatf("the PHY still holds %0d words after %0.1f us", phy_feed_pkg::words.size(),
                                timeout_us));
        finish_bench();
      end
    end
    wait_us(1.0);
  endtask

  // RUN
  initial begin
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 18'h0;
    s_axil_araddr = 18'h0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    m_axis_res_tready = 1'b1;
    phy_rxp = 1'b0;
    phy_rxn = 1'b1;
    phy_feed_pkg::words.delete();
    phy_feed_pkg::lock = 1'b0;
    repeat (40) @(negedge core_clk);
    axi_drive_point();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    wait_status(STATUS_SWEEP_DONE, 10.0, "sweep after reset");
    write_ok(PHY_CFG, 32'h0005);
    write_ok(PHY_CTRL, 32'd1);
    phy_feed_pkg::lock = 1'b1;
    wait_status(STATUS_RX_READY, 20.0, "receiver ready after link_run");
    wait_status(STATUS_LINK_LOCKED, 20.0, "link locked after link_run");

    // View 0 reads the first buffer. The second frame claims the other buffer
    // late in view 0 and, with gaps, is still arriving when the engine
    // releases the first buffer after its last read.
    send_frame(0, 0);
    write_ok(CTRL, 32'd1);
    wait_ray("stream", 0, 360, 200.0);
    send_frame(1, 9);
    wait_ray("stream", 0, NUM_PIXELS - 1, 80.0);
    if (phy_feed_pkg::words.size() == 0)
      fail("setup", "the second frame arrived before view 0 ended");
    else
      $display("second frame: %0d words still on the link at the end of view 0", phy_feed_pkg::words.size());

    // View 1 reads the second buffer. The released first buffer must take the
    // third frame, which view 2 then reads.
    wait_ray("stream", 1, 0, 80.0);
    send_frame(2, 0);
    wait_link_empty(60.0);
    read_expect("dropped", FRAMES_DROPPED, 32'd0, 32'hFFFF);
    read_expect("dropped", FRAMES_SHORT, 32'd0, 32'hFFFF);
    read_expect("waiting", STATUS, 32'h40, 32'hC0);
    wait_ray("view 2", 2, 3, 200.0);
    read_expect("views", VIEW_COUNT, 32'd2, 32'hFFFF);
    finish_bench();
  end

endmodule
