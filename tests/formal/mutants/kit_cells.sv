// Models of the kit cells and black boxes of the memories and the PHY, for the proofs.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule

module ICGx8DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

(* blackbox *)
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

(* blackbox *)
module serdes_rx_phy (
  input  logic        refclk,
  input  logic        rxp,
  input  logic        rxn,
  input  logic        link_rst_n,
  input  logic [15:0] cfg,
  output logic        rx_clk,
  output logic [15:0] rx_data,
  output logic        rx_valid,
  output logic        rx_sof,
  output logic        rx_lock,
  output logic [3:0]  status
);
endmodule
