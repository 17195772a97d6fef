// ----------------------------------------------------------------------------
// frx.v : flit receive and reorder block, top level
// ----------------------------------------------------------------------------
module frx (
  // clocks and resets
  input  wire         clk_core,
  input  wire         clk_rx,
  input  wire         clk_apb,
  input  wire         rst_core_n,
  input  wire         rst_rx_n,
  input  wire         rst_apb_n,

  // flit input
  input  wire [511:0] rx_dat,
  input  wire         rx_valid,
  input  wire [1:0]   rx_beat,
  input  wire         rx_fec_uncorr,
  input  wire [1:0]   rx_fec_corr,
  input  wire [1:0]   rx_par,

  // fabric header
  output wire [127:0] fab_hdr,
  output wire         fab_hdr_valid,
  input  wire         fab_hdr_ready,

  // fabric data
  output wire [511:0] fab_dat,
  output wire         fab_dat_valid,
  output wire         fab_dat_sop,
  output wire         fab_dat_eop,
  output wire [15:0]  fab_dat_dwen,
  input  wire         fab_dat_ready,

  // transmit layer
  output wire         tx_ack_valid,
  output wire         tx_ack_nak,
  output wire [9:0]   tx_ack_seq,
  output wire         tx_rack_valid,
  output wire         tx_rack_nak,
  output wire [9:0]   tx_rack_seq,
  output wire         tx_fc_valid,
  output wire [2:0]   tx_fc_type,
  output wire [7:0]   tx_fc_hdr,
  output wire [11:0]  tx_fc_data,

  // APB
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  // test
  input  wire [7:0]   scan_in,
  input  wire         scan_en,
  input  wire         test_mode,
  output wire [7:0]   scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = 8'h00;

endmodule
