// Proof top of mutant 19 at u_prev's ports: the port rule assumed, the read data compared.
module prev_unit_top (
  input clk,
  input rst_n,
  input test_enable,
  input prev_rd_en,
  input [7:0] prev_rd_word,
  input prev_wr_en,
  input prev_wr_half,
  input [7:0] prev_wr_word,
  input [59:0] prev_wr_data,
  input [7:0] word,
  input [63:0] other_word
);

  wire rule_broken;
  wire ports_differ;
  wire lemma_broken;
  reg started = 1'b0;
  reg [7:0] word_held;

  prev_unit u_proof (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .prev_rd_en (prev_rd_en), .prev_rd_word (prev_rd_word),
    .prev_wr_en (prev_wr_en), .prev_wr_half (prev_wr_half), .prev_wr_word (prev_wr_word), .prev_wr_data (prev_wr_data),
    .word (word), .other_word (other_word),
    .rule_broken (rule_broken), .ports_differ (ports_differ), .lemma_broken (lemma_broken)
  );

  // Both start in reset, from any state. The watched word is any one, held.
  always @(posedge clk) begin
    started <= 1'b1;
    word_held <= word;
  end

  always @* begin
    if (!started) assume (!rst_n);
    if (started) assume (word == word_held);
    assume (!rule_broken);
    if (started) assert (!ports_differ);
`ifndef PORTS_ONLY
    assert (!lemma_broken);
`endif
  end

endmodule
