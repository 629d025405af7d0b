// Simulation model of the receive PHY, fed by the testbench through phy_feed_pkg.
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

  localparam int LOCK_CYCLES = 8;
  localparam real OUTPUT_DELAY_NS = 0.75;

  logic [17:0] word;
  logic [3:0]  lock_count;
  logic        link_was_running;
  logic [15:0] cfg_at_release;

  initial begin
    rx_clk = 1'b0;
    rx_data = 16'h0;
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    lock_count = 4'd0;
    link_was_running = 1'b0;
    cfg_at_release = 16'h0;
  end

  // RECOVERED CLOCK
  // The clock runs from the reference whether or not the link is locked or in reset.
  always @(posedge refclk)
    rx_clk <= !rx_clk;

  // WORDS
  // Words that arrive while the link is held in reset are lost, as on the wire.
  always @(posedge rx_clk) begin
    word = 18'h0;
    if (link_rst_n !== 1'b1)
      phy_feed_pkg::words.delete();
    else if (phy_feed_pkg::words.size() > 0)
      word = phy_feed_pkg::words.pop_front();
    #(OUTPUT_DELAY_NS);
    rx_valid = word[17];
    rx_sof = word[17] & word[16];
    rx_data = word[17] ? word[15:0] : 16'h0;
  end

  // LOCK AND STATUS
  always @(posedge rx_clk) begin
    if (link_rst_n !== 1'b1)
      lock_count <= 4'd0;
    else if (lock_count < LOCK_CYCLES)
      lock_count <= lock_count + 4'd1;
  end

  assign rx_lock = phy_feed_pkg::lock && lock_count == LOCK_CYCLES;
  assign status = phy_feed_pkg::status;

  // CONFIGURATION
  always @(*) begin
    phy_feed_pkg::cfg_pins = cfg;
    phy_feed_pkg::link_rst_n_pin = link_rst_n;
  end

  always @(posedge rx_clk) begin
    if (link_rst_n === 1'b1 && link_was_running && cfg !== cfg_at_release)
      $error("serdes_rx_phy: cfg changed from %h to %h while the link runs", cfg_at_release, cfg);
    if (link_rst_n !== 1'b1)
      cfg_at_release <= cfg;
    link_was_running <= link_rst_n === 1'b1;
  end

endmodule
