// The block with the port rule of mutant 19 watched at u_prev, for the context proof.
module prev_context (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [17:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [17:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready,
  input  logic        m_axis_res_tready,
  input  logic        phy_refclk,
  input  logic        phy_rxp,
  input  logic        phy_rxn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  input  logic [7:0]  word,             // held by the proof
  output logic        rule_broken,
  output logic        read_unused_broken,
  output logic        lemma_broken
);

  harissa_bde dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (),
    .s_axil_bresp      (),
    .s_axil_bvalid     (),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (),
    .s_axil_rdata      (),
    .s_axil_rresp      (),
    .s_axil_rvalid     (),
    .s_axil_rready     (s_axil_rready),
    .m_axis_res_tdata  (),
    .m_axis_res_tvalid (),
    .m_axis_res_tlast  (),
    .m_axis_res_tready (m_axis_res_tready),
    .phy_refclk        (phy_refclk),
    .phy_rxp           (phy_rxp),
    .phy_rxn           (phy_rxn),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  prev_rule u_rule (
    .clk          (core_clk),
    .rst_n        (dut.rst_n_prev),
    .word         (word),
    .prev_ready   (dut.prev_ready),
    .prev_rd_en   (dut.prev_rd_en),
    .prev_rd_word (dut.prev_rd_word),
    .prev_wr_en   (dut.prev_wr_en),
    .prev_wr_half (dut.prev_wr_half),
    .prev_wr_word (dut.prev_wr_word),
    .broken       (rule_broken)
  );

  // The sequencer takes the read data only two cycles after its read, where
  // the unit proof compares it.
  logic [1:0] read_delay;

  always_ff @(posedge core_clk) begin
    read_delay <= {read_delay[0], dut.rst_n_prev & dut.prev_rd_en};
  end

  assign read_unused_broken = dut.u_seq.fetch_wait[1] && !read_delay[1];

  // LEMMAS
  // A pair's number is the count of pairs started before it. The fetch
  // counter counts the reads made, and is one ahead of the started pairs
  // while a fetched pair has not started.
  logic       stepped;               // a pair has started since the reset
  logic       unstarted;
  logic [8:0] cycle;
  logic [7:0] started;

  always_ff @(posedge core_clk) begin
    if (!dut.rst_n_seq) begin
      stepped <= 1'b0;
    end else if (dut.u_seq.pair_step) begin
      stepped <= 1'b1;
    end
  end

  assign cycle = dut.u_seq.pair_cycle;
  assign started = dut.u_seq.pairs_started[7:0];
  assign unstarted = dut.u_seq.fetch_wait != 2'd0
                     || (dut.u_seq.staged_valid && !(dut.u_seq.pair_running && cycle >= 9'd2 && cycle <= 9'd62));

  // The watched word, once read, is a pair that waits, runs up to the update
  // of its first ray's last pass, or has that result waiting to be written.
  logic waits;
  logic runs;
  logic writes;

  assign waits = unstarted && started == word;
  assign runs = dut.u_seq.pair_running && stepped && dut.u_seq.pair[0] == word && started == word + 8'd1
                && cycle >= 9'd2 && cycle <= 9'd362;
  assign writes = dut.u_seq.pair_running && stepped && dut.u_seq.pair[0] == word && started == word + 8'd1
                  && cycle >= 9'd363 && cycle <= 9'd364
                  && dut.u_seq.prev_pending && !dut.u_seq.prev_wr_half && dut.u_seq.prev_wr_word == word;

  assign lemma_broken =
      dut.rst_n_seq != dut.rst_n_prev || dut.rst_n_seq != dut.rst_n_lane || dut.rst_n_seq != dut.rst_n_loop
      || dut.u_seq.fetch_wait[0] != read_delay[0]
      || (stepped && dut.u_seq.pair[0] != started - 8'd1)
      || dut.u_seq.fetch_pair != started + 8'(unstarted)
      || (3'(dut.u_seq.count_rd_en) + 3'(dut.u_seq.fetch_wait[0]) + 3'(dut.u_seq.fetch_wait[1]) + 3'(dut.u_seq.staged_valid) > 3'd1)
      || (dut.u_seq.pair_running && cycle <= 9'd62 && !dut.u_seq.staged_valid)
      || cycle > 9'd383
      || (!dut.u_seq.pair_running && cycle != 9'd0)
      || (!dut.prev_ready && (dut.u_seq.view_open || dut.u_seq.count_rd_en || dut.u_seq.fetch_wait != 2'd0
                              || dut.u_seq.staged_valid || dut.u_seq.pair_running || dut.u_seq.prev_pending
                              || dut.u_seq.issue_valid || dut.u_lane.valid_delay != '0 || dut.u_lane.pass_done
                              || dut.u_solver.timeline != '0 || dut.u_solver.upd_valid || dut.u_seq.update_valid))
      || (u_rule.read_not_rewritten && !(waits || runs || writes));

endmodule
