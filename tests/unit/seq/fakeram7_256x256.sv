// Unit-test model of the 256x256 macro: a write replaces the word, and the read data is unknown after a cycle without a read.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  // The bench loads and compares the array directly, so it is written from a plain always block.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
