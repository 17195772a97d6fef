// ----------------------------------------------------------------------------
// clock_reset.v : reset synchronizers of the three clock domains
// ----------------------------------------------------------------------------
module clock_reset (
  input  wire clk_core,
  input  wire clk_rx,
  input  wire clk_apb,
  input  wire rst_core_n,
  input  wire rst_rx_n,
  input  wire rst_apb_n,
  input  wire test_mode,
  output wire core_reset,
  output wire rx_reset,
  output wire apb_reset
);

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (core_reset)
  );

  reset_sync u_rx_reset_sync (
    .clk       (clk_rx),
    .rst_n_pin (rst_rx_n),
    .test_mode (test_mode),
    .rst_out   (rx_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_n_pin (rst_apb_n),
    .test_mode (test_mode),
    .rst_out   (apb_reset)
  );

endmodule
