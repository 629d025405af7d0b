// One word of a 256x64 memory, kept for the watched word, for the unit proof of bde_prev.
module bde_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] stored;

  // The gate passes the edges at which ce is high, which are the only ones
  // at which the memory acts. A read returns the word as it was before a
  // write in the same cycle, as the memory's model does.
  always_ff @(posedge clk) begin
    if (ce) begin
      if (we && addr == prev_unit.word) begin
        stored <= wdata;
      end
      rdata <= (addr == prev_unit.word) ? stored : prev_unit.other_word;
    end
  end

endmodule
