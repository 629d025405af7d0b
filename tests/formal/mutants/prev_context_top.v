// Proof top of the port rule at u_prev in the block, after a reset of three core cycles, in functional mode.
module prev_context_top (
  input core_clk,
  input core_rst_n,
  input axi_clk,
  input axi_rst_n,
  input [17:0] s_axil_awaddr,
  input s_axil_awvalid,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  input s_axil_wvalid,
  input s_axil_bready,
  input [17:0] s_axil_araddr,
  input s_axil_arvalid,
  input s_axil_rready,
  input m_axis_res_tready,
  input phy_refclk,
  input phy_rxp,
  input phy_rxn,
  input [15:0] scan_in,
  input [7:0] word
);

  wire rule_broken;
  wire read_unused_broken;
  wire lemma_broken;
  reg [1:0] cycles = 2'd0;
  reg [7:0] word_held;

  prev_context u_proof (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .axi_clk (axi_clk), .axi_rst_n (axi_rst_n),
    .s_axil_awaddr (s_axil_awaddr), .s_axil_awvalid (s_axil_awvalid), .s_axil_wdata (s_axil_wdata),
    .s_axil_wstrb (s_axil_wstrb), .s_axil_wvalid (s_axil_wvalid), .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr), .s_axil_arvalid (s_axil_arvalid), .s_axil_rready (s_axil_rready),
    .m_axis_res_tready (m_axis_res_tready), .phy_refclk (phy_refclk), .phy_rxp (phy_rxp), .phy_rxn (phy_rxn),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (scan_in),
    .word (word), .rule_broken (rule_broken), .read_unused_broken (read_unused_broken), .lemma_broken (lemma_broken)
  );

  // The core reset is held for the first three core cycles, so that it
  // reaches every unit, and is free after. The watched word is any one, held.
  always @(posedge core_clk) begin
    if (cycles != 2'd3) cycles <= cycles + 2'd1;
    word_held <= word;
  end

  always @* begin
    if (cycles != 2'd3) assume (!core_rst_n);
    if (cycles != 2'd0) assume (word == word_held);
    if (cycles == 2'd3) assert (!rule_broken && !read_unused_broken);
`ifndef PORTS_ONLY
    if (cycles == 2'd3) assert (!lemma_broken);
`endif
  end

endmodule
