// Releases the resets of a gate netlist that starts with every flop unknown and checks that no control output stays unknown and no memory is clocked with an unknown request.
`timescale 1ns/1ps
module xprop_tb;

  localparam int RESET_CYCLES = 20;  // core cycles with both resets asserted
  localparam int SETTLE_CYCLES = 8;  // core cycles from release to the first check
  localparam int CHECK_CYCLES = 400; // core cycles checked, past the previous-result sweep

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        phy_refclk = 1'b0;

  logic [17:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [17:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [63:0] m_axis_res_tdata;
  logic        m_axis_res_tvalid;
  logic        m_axis_res_tlast;
  logic [15:0] scan_out;

  harissa_bde dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .m_axis_res_tdata   (m_axis_res_tdata),
    .m_axis_res_tvalid  (m_axis_res_tvalid),
    .m_axis_res_tlast   (m_axis_res_tlast),
    .m_axis_res_tready  (1'b1),
    .phy_refclk         (phy_refclk),
    .phy_rxp            (1'b0),
    .phy_rxn            (1'b0),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
  );

  // CLOCKS
  // axi_clk rises on every second rising edge of core_clk.
  always #0.556 core_clk = !core_clk;
  always @(posedge core_clk) axi_clk <= !axi_clk;
  always #4 phy_refclk = !phy_refclk;

`ifdef PLANT_X
  // Failing case of the check: the result valid register loads an unknown value forever.
  initial force dut.\u_out.port_valid$_DFFE_PP_ .D = 1'bx;
`endif

  // CHECKS
  // Control outputs must be 0 or 1 in every checked cycle. Data outputs are
  // checked only where their valid is 1.
  int checked = 0;
  int unknown = 0;
  bit checking = 0;

  function automatic void expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask = (64'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= 20) $display("%t unknown %s = %0b", $realtime, name, value & mask);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      expect_known("m_axis_res_tvalid", m_axis_res_tvalid, 1);
      expect_known("s_axil_awready", s_axil_awready, 1);
      expect_known("s_axil_wready", s_axil_wready, 1);
      expect_known("s_axil_bvalid", s_axil_bvalid, 1);
      expect_known("s_axil_bresp", s_axil_bresp, 2);
      expect_known("s_axil_arready", s_axil_arready, 1);
      expect_known("s_axil_rvalid", s_axil_rvalid, 1);
      expect_known("s_axil_rresp", s_axil_rresp, 2);
      expect_known("scan_out", scan_out, 16);
      if (m_axis_res_tvalid === 1'b1) begin
        expect_known("m_axis_res_tdata", m_axis_res_tdata, 64);
        expect_known("m_axis_res_tlast", m_axis_res_tlast, 1);
      end
      if (s_axil_rvalid === 1'b1) expect_known("s_axil_rdata", s_axil_rdata, 32);
    end
  end

  // MEMORY CLOCKS
  // From the release of the resets, each macro's clock pin must be known and
  // must never rise while its ce_in is unknown. scan_en is held low here, so
  // each memory clock gate passes only its requests.
  localparam int MACROS = 22;

  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_ce;
  string macro_name [MACROS] = '{
    "u_cal_bank0.u_sram_lo_h0",
    "u_cal_bank0.u_sram_lo_h1",
    "u_cal_bank0.u_sram_hi_h0",
    "u_cal_bank0.u_sram_hi_h1",
    "u_cal_bank1.u_sram_lo_h0",
    "u_cal_bank1.u_sram_lo_h1",
    "u_cal_bank1.u_sram_hi_h0",
    "u_cal_bank1.u_sram_hi_h1",
    "u_cal_bank2.u_sram_lo_h0",
    "u_cal_bank2.u_sram_lo_h1",
    "u_cal_bank2.u_sram_hi_h0",
    "u_cal_bank2.u_sram_hi_h1",
    "u_cal_bank3.u_sram_lo_h0",
    "u_cal_bank3.u_sram_lo_h1",
    "u_cal_bank3.u_sram_hi_h0",
    "u_cal_bank3.u_sram_hi_h1",
    "u_prev.u_sram_h0",
    "u_prev.u_sram_h1",
    "u_count.u_sram_b0h0",
    "u_count.u_sram_b0h1",
    "u_count.u_sram_b1h0",
    "u_count.u_sram_b1h1"
  };

  assign macro_clk[0] = dut.\u_cal_bank0.u_sram_lo_h0.u_macro .clk;
  assign macro_ce[0] = dut.\u_cal_bank0.u_sram_lo_h0.u_macro .ce_in;
  assign macro_clk[1] = dut.\u_cal_bank0.u_sram_lo_h1.u_macro .clk;
  assign macro_ce[1] = dut.\u_cal_bank0.u_sram_lo_h1.u_macro .ce_in;
  assign macro_clk[2] = dut.\u_cal_bank0.u_sram_hi_h0.u_macro .clk;
  assign macro_ce[2] = dut.\u_cal_bank0.u_sram_hi_h0.u_macro .ce_in;
  assign macro_clk[3] = dut.\u_cal_bank0.u_sram_hi_h1.u_macro .clk;
  assign macro_ce[3] = dut.\u_cal_bank0.u_sram_hi_h1.u_macro .ce_in;
  assign macro_clk[4] = dut.\u_cal_bank1.u_sram_lo_h0.u_macro .clk;
  assign macro_ce[4] = dut.\u_cal_bank1.u_sram_lo_h0.u_macro .ce_in;
  assign macro_clk[5] = dut.\u_cal_bank1.u_sram_lo_h1.u_macro .clk;
  assign macro_ce[5] = dut.\u_cal_bank1.u_sram_lo_h1.u_macro .ce_in;
  assign macro_clk[6] = dut.\u_cal_bank1.u_sram_hi_h0.u_macro .clk;
  assign macro_ce[6] = dut.\u_cal_bank1.u_sram_hi_h0.u_macro .ce_in;
  assign macro_clk[7] = dut.\u_cal_bank1.u_sram_hi_h1.u_macro .clk;
  assign macro_ce[7] = dut.\u_cal_bank1.u_sram_hi_h1.u_macro .ce_in;
  assign macro_clk[8] = dut.\u_cal_bank2.u_sram_lo_h0.u_macro .clk;
  assign macro_ce[8] = dut.\u_cal_bank2.u_sram_lo_h0.u_macro .ce_in;
  assign macro_clk[9] = dut.\u_cal_bank2.u_sram_lo_h1.u_macro .clk;
  assign macro_ce[9] = dut.\u_cal_bank2.u_sram_lo_h1.u_macro .ce_in;
  assign macro_clk[10] = dut.\u_cal_bank2.u_sram_hi_h0.u_macro .clk;
  assign macro_ce[10] = dut.\u_cal_bank2.u_sram_hi_h0.u_macro .ce_in;
  assign macro_clk[11] = dut.\u_cal_bank2.u_sram_hi_h1.u_macro .clk;
  assign macro_ce[11] = dut.\u_cal_bank2.u_sram_hi_h1.u_macro .ce_in;
  assign macro_clk[12] = dut.\u_cal_bank3.u_sram_lo_h0.u_macro .clk;
  assign macro_ce[12] = dut.\u_cal_bank3.u_sram_lo_h0.u_macro .ce_in;
  assign macro_clk[13] = dut.\u_cal_bank3.u_sram_lo_h1.u_macro .clk;
  assign macro_ce[13] = dut.\u_cal_bank3.u_sram_lo_h1.u_macro .ce_in;
  assign macro_clk[14] = dut.\u_cal_bank3.u_sram_hi_h0.u_macro .clk;
  assign macro_ce[14] = dut.\u_cal_bank3.u_sram_hi_h0.u_macro .ce_in;
  assign macro_clk[15] = dut.\u_cal_bank3.u_sram_hi_h1.u_macro .clk;
  assign macro_ce[15] = dut.\u_cal_bank3.u_sram_hi_h1.u_macro .ce_in;
  assign macro_clk[16] = dut.\u_prev.u_sram_h0.u_macro .clk;
  assign macro_ce[16] = dut.\u_prev.u_sram_h0.u_macro .ce_in;
  assign macro_clk[17] = dut.\u_prev.u_sram_h1.u_macro .clk;
  assign macro_ce[17] = dut.\u_prev.u_sram_h1.u_macro .ce_in;
  assign macro_clk[18] = dut.\u_count.u_sram_b0h0.u_macro .clk;
  assign macro_ce[18] = dut.\u_count.u_sram_b0h0.u_macro .ce_in;
  assign macro_clk[19] = dut.\u_count.u_sram_b0h1.u_macro .clk;
  assign macro_ce[19] = dut.\u_count.u_sram_b0h1.u_macro .ce_in;
  assign macro_clk[20] = dut.\u_count.u_sram_b1h0.u_macro .clk;
  assign macro_ce[20] = dut.\u_count.u_sram_b1h0.u_macro .ce_in;
  assign macro_clk[21] = dut.\u_count.u_sram_b1h1.u_macro .clk;
  assign macro_ce[21] = dut.\u_count.u_sram_b1h1.u_macro .ce_in;

  bit memory_checking = 0;
  int memory_edges [MACROS];
  int unknown_clock [MACROS];
  int unknown_request_edges [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_memory
    always @(macro_clk[m]) begin
      if (memory_checking && $isunknown(macro_clk[m])) unknown_clock[m]++;
    end

    always @(posedge macro_clk[m]) begin
      if (memory_checking) begin
        if (macro_clk[m] === 1'b1) memory_edges[m]++;
        if ($isunknown(macro_ce[m])) unknown_request_edges[m]++;
      end
    end
  end

  // A pin already unknown at the release would raise no event.
  task automatic start_memory_check();
    memory_checking = 1;
    for (int m = 0; m < MACROS; m++) begin
      if ($isunknown(macro_clk[m])) unknown_clock[m]++;
    end
  endtask

  int memory_edge_total = 0;

  function automatic int report_memory_clocks();
    int failing = 0;
    for (int m = 0; m < MACROS; m++) begin
      memory_edge_total += memory_edges[m];
      if (unknown_clock[m] != 0 || unknown_request_edges[m] != 0) begin
        failing++;
        $display("memory %s: clock pin unknown %0d times, %0d rising edges with unknown ce_in",
                 macro_name[m], unknown_clock[m], unknown_request_edges[m]);
      end
    end
    $display("memory clocks: %0d macros checked from the release of the resets, %0d rising edges, %0d failing",
             MACROS, memory_edge_total, failing);
    return failing;
  endfunction

`ifdef PLANT_MEMORY_X
  // Failing case of the memory clock check: one macro's request, at the macro
  // and at its clock gate, is unknown from 20 cycles after the release.
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (20) @(posedge core_clk);
    #0.1;
    force dut.\u_cal_bank1.u_sram_hi_h0.u_macro .ce_in = 1'bx;
    force dut.\u_cal_bank1.u_sram_hi_h0.u_macro_gate.g_macro.u_icg .ENA = 1'bx;
  end
`endif

  // SEQUENCE
  // Both resets are held with the clocks running, released together at a
  // falling axi_clk edge, and the ID and STATUS registers are read once the
  // outputs are checked.
  task automatic read_register(logic [17:0] address);
    @(negedge axi_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axil_arready !== 1'b1);
    #0.1 s_axil_arvalid = 1'b0;
    do @(posedge axi_clk); while (s_axil_rvalid !== 1'b1);
    $display("%t read 0x%05h: 0x%08h resp %b", $realtime, address, s_axil_rdata, s_axil_rresp);
  endtask

  int memory_failing;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    start_memory_check();
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;

    fork
      begin
        read_register(18'h00000);
        read_register(18'h00008);
      end
      repeat (CHECK_CYCLES) @(posedge core_clk);
    join
    checking = 0;
    memory_checking = 0;
    memory_failing = report_memory_clocks();

    if (unknown == 0 && memory_failing == 0)
      $display("XPROP PASS %0d cycles checked from %0d cycles after reset, %0d memory clocks known from the release with %0d rising edges",
               checked, SETTLE_CYCLES, MACROS, memory_edge_total);
    else
      $error("XPROP FAIL %0d unknown outputs in %0d cycles, %0d memory clocks failing", unknown, checked, memory_failing);
    $finish;
  end

endmodule
