// Shifts a chain-specific pattern through every scan chain of the stitched netlist.
module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 256;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (TRACED_LENGTH[chain] > length) length = TRACED_LENGTH[chain];
    return length;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  // PORTS
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  harissa_bde dut (
    .core_clk           (core_clk),
    .core_rst_n         (1'b1),
    .axi_clk            (axi_clk),
    .axi_rst_n          (1'b1),
    .s_axil_awaddr      (18'h0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (),
    .s_axil_wdata       (32'h0),
    .s_axil_wstrb       (4'h0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (),
    .s_axil_bresp       (),
    .s_axil_bvalid      (),
    .s_axil_bready      (1'b0),
    .s_axil_araddr      (18'h0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (),
    .s_axil_rdata       (),
    .s_axil_rresp       (),
    .s_axil_rvalid      (),
    .s_axil_rready      (1'b0),
    .m_axis_res_tdata   (),
    .m_axis_res_tvalid  (),
    .m_axis_res_tlast   (),
    .m_axis_res_tready  (1'b0),
    .phy_refclk         (1'b0),
    .phy_rxp            (1'b0),
    .phy_rxn            (1'b0),
    .scan_en            (1'b1),
    .scan_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Shift clock at 100 MHz on core_clk. axi_clk stays low, since scan_mode puts
  // the AXI and receiver domains on core_clk.
  always #5 core_clk = !core_clk;

  // PATTERN
  // 0011 repeated, scrambled by a 16-bit LFSR seeded per chain, so that the
  // delay is unambiguous and a chain that reads another chain's input fails.
  bit   stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hace1 ^ (16'h1111 * chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stimulus[chain][cycle] = cycle[1] ^ lfsr[0];
        lfsr = {lfsr[0], lfsr[15:1]} ^ (lfsr[0] ? 16'h6000 : 16'h0);
      end
    end
  end

  // SHIFT
  // The output is read and the next input applied at the falling edge.
  initial begin
    automatic int failed = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // MEASURE
    // The shortest delay and polarity at which the output repeats the input
    // for every remaining cycle is the chain's length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = -1;
      automatic bit invert = 0;
      automatic bit passed;
      for (int delay = 1; delay <= CYCLES - MARGIN / 2 && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          automatic bit match = 1;
          for (int cycle = delay; cycle < CYCLES && match; cycle++)
            match = response[chain][cycle] === (stimulus[chain][cycle - delay] ^ polarity[0]);
          if (match) begin
            length = delay;
            invert = polarity[0];
          end
        end
      end

      passed = length > 0 && length == TRACED_LENGTH[chain] && invert == TRACED_INVERT[chain];
      if (!passed) failed++;
      $display("chain %2d traced %s measured %s %s", chain,
               TRACED_LENGTH[chain] > 0 ? $sformatf("%4d %s", TRACED_LENGTH[chain], TRACED_INVERT[chain] ? "inverting" : "true     ") : "none          ",
               length > 0 ? $sformatf("%4d %s", length, invert ? "inverting" : "true     ") : "none          ",
               passed ? "PASS" : "FAIL");
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    else
      $error("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
