// ----------------------------------------------------------------------------
// reorder_cluster.v : reorder units wired as in frx
// ----------------------------------------------------------------------------
module reorder_cluster (
  input  wire         clk_core,
  input  wire         core_reset,
  input  wire         scan_en,

  // beat FIFO, core side
  input  wire         beat_valid,
  input  wire [511:0] beat_data,
  input  wire [1:0]   beat_index,
  input  wire         beat_par_err,
  input  wire         beat_frame_err,
  input  wire         beat_crc_ok,
  input  wire         beat_fec_uncorr,
  input  wire [1:0]   beat_fec_corr,

  // parser side
  output wire         rel_valid,
  output wire [511:0] rel_data,
  output wire [1:0]   rel_beat,
  input  wire         rel_credit,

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

  // registers
  input  wire [15:0]  nak_interval,
  output wire         ev_flit_good,
  output wire         ev_flit_nop,
  output wire         ev_err_crc,
  output wire         ev_err_parity,
  output wire         ev_err_fec,
  output wire [1:0]   ev_fec_corr,
  output wire         ev_duplicate,
  output wire         ev_out_of_window,
  output wire         ev_framing,
  output wire         ev_nak_sent,
  output wire         ev_ack_sent,
  output wire         ev_flit_released,
  output wire         st_synced,
  output wire         st_gap_open,
  output wire [9:0]   st_release_ptr,
  output wire [9:0]   st_ack_seq
);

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

endmodule
