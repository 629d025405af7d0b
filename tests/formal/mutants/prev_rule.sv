// Port rule of the previous-result store on which mutant 19 is hidden.
module prev_rule (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] word,               // the word watched
  input  logic       prev_ready,
  input  logic       prev_rd_en,
  input  logic [7:0] prev_rd_word,
  input  logic       prev_wr_en,
  input  logic       prev_wr_half,
  input  logic [7:0] prev_wr_word,
  output logic       broken
);

  logic read_not_rewritten;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_not_rewritten <= 1'b0;
    end else if (prev_rd_en && prev_rd_word == word) begin
      read_not_rewritten <= 1'b1;
    end else if (prev_wr_en && !prev_wr_half && prev_wr_word == word) begin
      read_not_rewritten <= 1'b0;
    end
  end

  assign broken = rst_n && ((prev_rd_en && prev_wr_en)
                            || (!prev_ready && (prev_rd_en || prev_wr_en))
                            || (prev_rd_en && prev_rd_word == word && read_not_rewritten));

endmodule
