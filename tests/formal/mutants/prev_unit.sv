// Store and mutant side by side on shared inputs, for the unit proof of mutant 19.
module prev_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        prev_rd_en,
  input  logic [7:0]  prev_rd_word,
  input  logic        prev_wr_en,
  input  logic        prev_wr_half,
  input  logic [7:0]  prev_wr_word,
  input  logic [59:0] prev_wr_data,
  input  logic [7:0]  word,             // held by the proof
  input  logic [63:0] other_word,
  output logic        rule_broken,
  output logic        ports_differ,
  output logic        lemma_broken
);

  logic         golden_ready;
  logic [127:0] golden_data;
  logic         mutant_ready;
  logic [127:0] mutant_data;

  bde_prev u_golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .prev_ready   (golden_ready),
    .prev_rd_en   (prev_rd_en),
    .prev_rd_word (prev_rd_word),
    .prev_rd_data (golden_data),
    .prev_wr_en   (prev_wr_en),
    .prev_wr_half (prev_wr_half),
    .prev_wr_word (prev_wr_word),
    .prev_wr_data (prev_wr_data)
  );

  bde_prev_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .prev_ready   (mutant_ready),
    .prev_rd_en   (prev_rd_en),
    .prev_rd_word (prev_rd_word),
    .prev_rd_data (mutant_data),
    .prev_wr_en   (prev_wr_en),
    .prev_wr_half (prev_wr_half),
    .prev_wr_word (prev_wr_word),
    .prev_wr_data (prev_wr_data)
  );

  prev_rule u_rule (
    .clk          (clk),
    .rst_n        (rst_n),
    .word         (word),
    .prev_ready   (golden_ready),
    .prev_rd_en   (prev_rd_en),
    .prev_rd_word (prev_rd_word),
    .prev_wr_en   (prev_wr_en),
    .prev_wr_half (prev_wr_half),
    .prev_wr_word (prev_wr_word),
    .broken       (rule_broken)
  );

  // PORTS
  // Read data is compared where it is defined, two cycles after a read.
  logic [1:0] read_delay = 2'b00;

  always_ff @(posedge clk) begin
    read_delay <= {read_delay[0], rst_n & prev_rd_en};
  end

  assign ports_differ = (golden_ready != mutant_ready) || (read_delay[1] && (golden_data != mutant_data));

  // LEMMAS
  // Cycles since the first reset, counted to 2.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (!age[1]) begin
      age <= age + 2'd1;
    end
  end

  // The mutant's half 0 took a write that the store did not, and has not
  // been written by both since.
  logic [1:0] pending;
  logic       mutant_wrote = 1'b0;
  logic       unswept;

  for (genvar h = 0; h < 2; h++) begin : g_pending
    assign pending[h] = u_golden.macro_ce[h] && u_golden.macro_we[h] && u_golden.macro_addr[h] == word;
  end

  always_ff @(posedge clk) begin
    if (pending[0]) begin
      mutant_wrote <= 1'b0;
    end else if (u_golden.macro_ce[0] && u_golden.macro_addr[0] == word) begin
      mutant_wrote <= 1'b1;
    end
  end

  assign unswept = !u_golden.sweep_done && ({1'b0, word} + 9'd1 >= {1'b0, u_golden.sweep_word});

  assign lemma_broken = age[1] && (
      u_golden.sweep_done != u_mutant.sweep_done
      || u_golden.sweep_word != u_mutant.sweep_word
      || u_golden.macro_ce != u_mutant.macro_ce
      || u_golden.macro_we[1] != u_mutant.macro_we[1]
      || u_golden.macro_addr[0] != u_mutant.macro_addr[0]
      || u_golden.macro_addr[1] != u_mutant.macro_addr[1]
      || u_golden.macro_wdata != u_mutant.macro_wdata
      || !(u_golden.u_sram_h1.stored == u_mutant.u_sram_h1.stored || pending[1] || unswept)
      || !(u_golden.u_sram_h0.stored == u_mutant.u_sram_h0.stored || pending[0] || mutant_wrote || unswept)
      || (mutant_wrote && !(u_rule.read_not_rewritten || pending[0] || unswept)));

endmodule
