// The lane bench at four products a cycle.
module tb_lane_p4;

  tb_lane #(
    .PRODUCTS_PER_CYCLE (4)
  ) bench ();

endmodule
