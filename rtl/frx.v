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

  // ---------------------------------------------------------------- resets
  wire core_reset;
  wire rx_reset;
  wire apb_reset;

  clock_reset u_clocking (
    .clk_core   (clk_core),
    .clk_rx     (clk_rx),
    .clk_apb    (clk_apb),
    .rst_core_n (rst_core_n),
    .rst_rx_n   (rst_rx_n),
    .rst_apb_n  (rst_apb_n),
    .test_mode  (test_mode),
    .core_reset (core_reset),
    .rx_reset   (rx_reset),
    .apb_reset  (apb_reset)
  );

  // ---------------------------------------------------------------- rx domain
  wire [511:0] pin_data;
  wire [1:0]   pin_beat;
  wire         in_valid;
  wire [511:0] in_data;
  wire [1:0]   in_index;
  wire         in_par_err;
  wire         in_frame_err;
  wire         in_fec_uncorr;
  wire [1:0]   in_fec_corr;
  wire         in_crc_ok;
  wire         fifo_hold;

  rx_in u_rx_in (
    .clk_rx          (clk_rx),
    .rx_reset        (rx_reset),
    .rx_dat          (rx_dat),
    .rx_valid        (rx_valid),
    .rx_beat         (rx_beat),
    .rx_fec_uncorr   (rx_fec_uncorr),
    .rx_fec_corr     (rx_fec_corr),
    .rx_par          (rx_par),
    .fifo_hold       (fifo_hold),
    .pin_data        (pin_data),
    .pin_beat        (pin_beat),
    .beat_valid      (in_valid),
    .beat_data       (in_data),
    .beat_index      (in_index),
    .beat_par_err    (in_par_err),
    .beat_frame_err  (in_frame_err),
    .beat_fec_uncorr (in_fec_uncorr),
    .beat_fec_corr   (in_fec_corr)
  );

  rx_crc u_rx_crc (
    .clk_rx     (clk_rx),
    .pin_data   (pin_data),
    .pin_beat   (pin_beat),
    .beat_valid (in_valid),
    .crc_ok     (in_crc_ok)
  );

  // ---------------------------------------------------------------- beat FIFO
  wire         beat_valid;
  wire [511:0] beat_data;
  wire [1:0]   beat_index;
  wire         beat_par_err;
  wire         beat_frame_err;
  wire         beat_crc_ok;
  wire         beat_fec_uncorr;
  wire [1:0]   beat_fec_corr;

  cdc_fifo u_cdc_fifo (
    .clk_rx          (clk_rx),
    .rx_reset        (rx_reset),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .wr_valid        (in_valid),
    .wr_data         (in_data),
    .wr_index        (in_index),
    .wr_par_err      (in_par_err),
    .wr_frame_err    (in_frame_err),
    .wr_crc_ok       (in_crc_ok),
    .wr_fec_uncorr   (in_fec_uncorr),
    .wr_fec_corr     (in_fec_corr),
    .wr_hold         (fifo_hold),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_par_err    (beat_par_err),
    .beat_frame_err  (beat_frame_err),
    .beat_crc_ok     (beat_crc_ok),
    .beat_fec_uncorr (beat_fec_uncorr),
    .beat_fec_corr   (beat_fec_corr)
  );

  // ---------------------------------------------------------------- reorder buffer
  wire         rel_valid;
  wire [511:0] rel_data;
  wire [1:0]   rel_beat;
  wire         rel_credit;
  wire [15:0]  nak_interval;
  wire         ev_flit_good;
  wire         ev_flit_nop;
  wire         ev_err_crc;
  wire         ev_err_parity;
  wire         ev_err_fec;
  wire [1:0]   ev_fec_corr;
  wire         ev_duplicate;
  wire         ev_out_of_window;
  wire         ev_framing;
  wire         ev_nak_sent;
  wire         ev_ack_sent;
  wire         ev_flit_released;
  wire         ev_tlp_out;
  wire         st_synced;
  wire         st_gap_open;
  wire [9:0]   st_release_ptr;
  wire [9:0]   st_ack_seq;

  wire         pool_load;
  wire         pool_drop;
  wire         flit_commit;
  wire [9:0]   flit_seq;
  wire         flit_extend;
  wire         flit_known;
  wire         flit_sync;
  wire         flit_bad;
  wire [9:0]   next_seq;
  wire [9:0]   highest_next;
  wire [127:0] slot_pending;
  wire         spec_ok;
  wire [6:0]   spec_slot;
  wire [6:0]   release_slot;
  wire [6:0]   release_slot_next;
  wire [1:0]   wr_ready;
  wire         wr_oldest_bank;
  wire         wr_urgent;
  wire         wr_go;
  wire         wr_pick_oldest;
  wire         wr_bank;
  wire         wr_fills_release;
  wire         wr_fills_next;
  wire [7:0]   wr_addr;
  wire         wr_last;
  wire [511:0] wr_data;
  wire [1:0]   mem_ce;
  wire [1:0]   mem_we;
  wire [7:0]   mem_addr0;
  wire [7:0]   mem_addr1;
  wire         rd_bank;
  wire [9:0]   received_ptr;
  wire         recv_walk;
  wire         recv_settled;

  flit_dec u_flit_dec (
    .clk              (clk_core),
    .core_reset       (core_reset),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_par_err     (beat_par_err),
    .beat_frame_err   (beat_frame_err),
    .beat_crc_ok      (beat_crc_ok),
    .beat_fec_uncorr  (beat_fec_uncorr),
    .beat_fec_corr    (beat_fec_corr),
    .synced           (st_synced),
    .release_ptr      (st_release_ptr),
    .received_ptr     (received_ptr),
    .next_seq         (next_seq),
    .highest_next     (highest_next),
    .slot_pending     (slot_pending),
    .pool_load        (pool_load),
    .pool_drop        (pool_drop),
    .flit_commit      (flit_commit),
    .flit_seq         (flit_seq),
    .flit_extend      (flit_extend),
    .flit_known       (flit_known),
    .flit_sync        (flit_sync),
    .flit_bad         (flit_bad),
    .tx_rack_valid    (tx_rack_valid),
    .tx_rack_nak      (tx_rack_nak),
    .tx_rack_seq      (tx_rack_seq),
    .tx_fc_valid      (tx_fc_valid),
    .tx_fc_type       (tx_fc_type),
    .tx_fc_hdr        (tx_fc_hdr),
    .tx_fc_data       (tx_fc_data),
    .ev_flit_good     (ev_flit_good),
    .ev_flit_nop      (ev_flit_nop),
    .ev_err_crc       (ev_err_crc),
    .ev_err_parity    (ev_err_parity),
    .ev_err_fec       (ev_err_fec),
    .ev_fec_corr      (ev_fec_corr),
    .ev_duplicate     (ev_duplicate),
    .ev_out_of_window (ev_out_of_window),
    .ev_framing       (ev_framing)
  );

  wr_pool u_wr_pool (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .pool_load         (pool_load),
    .pool_drop         (pool_drop),
    .flit_commit       (flit_commit),
    .flit_slot         (flit_seq[6:0]),
    .spec_ok           (spec_ok),
    .spec_slot         (spec_slot),
    .release_slot      (release_slot),
    .release_slot_next (release_slot_next),
    .wr_ready          (wr_ready),
    .wr_oldest_bank    (wr_oldest_bank),
    .wr_urgent         (wr_urgent),
    .wr_go             (wr_go),
    .wr_pick_oldest    (wr_pick_oldest),
    .wr_bank           (wr_bank),
    .read_bank         (rd_bank),
    .wr_addr           (wr_addr),
    .wr_last           (wr_last),
    .wr_fills_release  (wr_fills_release),
    .wr_fills_next     (wr_fills_next),
    .wr_data           (wr_data)
  );

  rob_ctl u_rob_ctl (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .flit_commit       (flit_commit),
    .flit_seq          (flit_seq),
    .flit_extend       (flit_extend),
    .flit_known        (flit_known),
    .flit_sync         (flit_sync),
    .next_seq          (next_seq),
    .highest_next      (highest_next),
    .slot_pending      (slot_pending),
    .spec_ok           (spec_ok),
    .spec_slot         (spec_slot),
    .release_slot      (release_slot),
    .release_slot_next (release_slot_next),
    .wr_ready          (wr_ready),
    .wr_oldest_bank    (wr_oldest_bank),
    .wr_urgent         (wr_urgent),
    .wr_addr           (wr_addr),
    .wr_last           (wr_last),
    .wr_fills_release  (wr_fills_release),
    .wr_fills_next     (wr_fills_next),
    .wr_go             (wr_go),
    .wr_pick_oldest    (wr_pick_oldest),
    .wr_bank           (wr_bank),
    .mem_ce            (mem_ce),
    .mem_we            (mem_we),
    .mem_addr0         (mem_addr0),
    .mem_addr1         (mem_addr1),
    .rd_bank           (rd_bank),
    .rel_valid         (rel_valid),
    .rel_beat          (rel_beat),
    .rel_credit        (rel_credit),
    .received_ptr      (received_ptr),
    .recv_walk         (recv_walk),
    .recv_settled      (recv_settled),
    .st_synced         (st_synced),
    .st_gap_open       (st_gap_open),
    .st_release_ptr    (st_release_ptr),
    .ev_flit_released  (ev_flit_released)
  );

  bank_slice u_slice0 (
    .clk        (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr0  (mem_addr0),
    .mem_addr1  (mem_addr1),
    .rd_bank    (rd_bank),
    .wr_data    (wr_data[127:0]),
    .rd_data    (rel_data[127:0])
  );

  bank_slice u_slice1 (
    .clk        (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr0  (mem_addr0),
    .mem_addr1  (mem_addr1),
    .rd_bank    (rd_bank),
    .wr_data    (wr_data[255:128]),
    .rd_data    (rel_data[255:128])
  );

  bank_slice u_slice2 (
    .clk        (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr0  (mem_addr0),
    .mem_addr1  (mem_addr1),
    .rd_bank    (rd_bank),
    .wr_data    (wr_data[383:256]),
    .rd_data    (rel_data[383:256])
  );

  bank_slice u_slice3 (
    .clk        (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr0  (mem_addr0),
    .mem_addr1  (mem_addr1),
    .rd_bank    (rd_bank),
    .wr_data    (wr_data[511:384]),
    .rd_data    (rel_data[511:384])
  );

  acknak u_acknak (
    .clk          (clk_core),
    .core_reset   (core_reset),
    .synced       (st_synced),
    .release_ptr  (st_release_ptr),
    .received_ptr (received_ptr),
    .highest_next (highest_next),
    .slot_pending (slot_pending),
    .recv_walk    (recv_walk),
    .recv_settled (recv_settled),
    .gap_open     (st_gap_open),
    .flit_bad     (flit_bad),
    .flit_dup     (ev_duplicate),
    .nak_interval (nak_interval),
    .tx_ack_valid (tx_ack_valid),
    .tx_ack_nak   (tx_ack_nak),
    .tx_ack_seq   (tx_ack_seq),
    .ev_nak_sent  (ev_nak_sent),
    .ev_ack_sent  (ev_ack_sent),
    .st_ack_seq   (st_ack_seq)
  );

  // ---------------------------------------------------------------- parser and fabric
  wire         hdr_push;
  wire [127:0] hdr_push_data;
  wire         hdr_almost_full;
  wire         queue_valid;
  wire [127:0] queue_data;
  wire         queue_space;
  wire         dat_valid;
  wire [511:0] dat_data;
  wire [15:0]  dat_dwen;
  wire         dat_eop;
  wire [4:0]   dat_starts;
  wire         dat_space;

  tlp_parser u_tlp_parser (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .rel_valid       (rel_valid),
    .rel_data        (rel_data),
    .rel_beat        (rel_beat),
    .rel_credit      (rel_credit),
    .hdr_push        (hdr_push),
    .hdr_push_data   (hdr_push_data),
    .hdr_almost_full (hdr_almost_full),
    .dat_valid       (dat_valid),
    .dat_data        (dat_data),
    .dat_dwen        (dat_dwen),
    .dat_eop         (dat_eop),
    .dat_starts      (dat_starts),
    .dat_space       (dat_space)
  );

  hdr_queue u_hdr_queue (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .push        (hdr_push),
    .push_data   (hdr_push_data),
    .almost_full (hdr_almost_full),
    .out_valid   (queue_valid),
    .out_data    (queue_data),
    .out_space   (queue_space)
  );

  fab_out u_fab_out (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .hdr_valid     (queue_valid),
    .hdr_data      (queue_data),
    .hdr_space     (queue_space),
    .dat_valid     (dat_valid),
    .dat_data      (dat_data),
    .dat_dwen      (dat_dwen),
    .dat_eop       (dat_eop),
    .dat_starts    (dat_starts),
    .dat_space     (dat_space),
    .fab_hdr       (fab_hdr),
    .fab_hdr_valid (fab_hdr_valid),
    .fab_hdr_ready (fab_hdr_ready),
    .fab_dat       (fab_dat),
    .fab_dat_valid (fab_dat_valid),
    .fab_dat_sop   (fab_dat_sop),
    .fab_dat_eop   (fab_dat_eop),
    .fab_dat_dwen  (fab_dat_dwen),
    .fab_dat_ready (fab_dat_ready),
    .ev_tlp_out    (ev_tlp_out)
  );

  // ---------------------------------------------------------------- registers
  apb_regs u_apb_regs (
    .clk_apb          (clk_apb),
    .clk_core         (clk_core),
    .apb_reset        (apb_reset),
    .core_reset       (core_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .ev_flit_good     (ev_flit_good),
    .ev_flit_nop      (ev_flit_nop),
    .ev_err_crc       (ev_err_crc),
    .ev_err_parity    (ev_err_parity),
    .ev_err_fec       (ev_err_fec),
    .ev_fec_corr      (ev_fec_corr),
    .ev_duplicate     (ev_duplicate),
    .ev_out_of_window (ev_out_of_window),
    .ev_framing       (ev_framing),
    .ev_nak_sent      (ev_nak_sent),
    .ev_ack_sent      (ev_ack_sent),
    .ev_flit_released (ev_flit_released),
    .ev_tlp_out       (ev_tlp_out),
    .st_synced        (st_synced),
    .st_gap_open      (st_gap_open),
    .st_release_ptr   (st_release_ptr),
    .st_ack_seq       (st_ack_seq),
    .nak_interval     (nak_interval)
  );

  // Chains are stitched in the layout.
  assign scan_out = 8'h00;

endmodule
