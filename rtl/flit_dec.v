// ----------------------------------------------------------------------------
// flit_dec.v : flit assembly, DLP decode and window check
// ----------------------------------------------------------------------------
module flit_dec (
  input  wire         clk,
  input  wire         core_reset,

  // beat FIFO, core side
  input  wire         beat_valid,
  input  wire [511:0] beat_data,
  input  wire [1:0]   beat_index,
  input  wire         beat_par_err,
  input  wire         beat_frame_err,
  input  wire         beat_crc_ok,
  input  wire         beat_fec_uncorr,
  input  wire [1:0]   beat_fec_corr,

  // window state
  input  wire         synced,
  input  wire [9:0]   release_ptr,
  input  wire [9:0]   received_ptr,
  input  wire [9:0]   next_seq,
  input  wire [9:0]   highest_next,
  input  wire [127:0] slot_pending,

  // write pool and reorder control
  output wire         pool_load,
  output wire         pool_drop,
  output wire         flit_commit,
  output wire [9:0]   flit_seq,
  output wire         flit_extend,
  output wire         flit_known,
  output wire         flit_sync,

  // to acknak
  output reg          flit_bad,

  // transmit layer
  output wire         tx_rack_valid,
  output reg          tx_rack_nak,
  output reg  [9:0]   tx_rack_seq,
  output wire         tx_fc_valid,
  output reg  [2:0]   tx_fc_type,
  output reg  [7:0]   tx_fc_hdr,
  output reg  [11:0]  tx_fc_data,

  // event strobes
  output reg          ev_flit_good,
  output reg          ev_flit_nop,
  output reg          ev_err_crc,
  output reg          ev_err_parity,
  output reg          ev_err_fec,
  output reg  [1:0]   ev_fec_corr,
  output reg          ev_duplicate,
  output reg          ev_out_of_window,
  output reg          ev_framing
);

  // --------------------------------------------------------------------------
  // Beat order
  // --------------------------------------------------------------------------
  reg       assembling;
  reg [1:0] expected;
  reg       parity_seen;

  wire first_beat = beat_valid & (beat_index == 2'd0);
  wire next_beat  = beat_valid & assembling & (beat_index == expected);
  wire last_beat  = next_beat & (beat_index == 2'd3);

  always @(posedge clk) begin
    if (core_reset) begin
      assembling <= 1'b0;
      expected <= 2'd0;
      parity_seen <= 1'b0;
    end else if (first_beat) begin
      assembling <= 1'b1;
      expected <= 2'd1;
      parity_seen <= beat_par_err;
    end else if (next_beat) begin
      assembling <= ~last_beat;
      expected <= expected + 2'd1;
      parity_seen <= parity_seen | beat_par_err;
    end
  end

  // --------------------------------------------------------------------------
  // DLP fields of beat 3
  // --------------------------------------------------------------------------
  wire [47:0] dlp = beat_data[399:352];

  wire [1:0]  flit_type  = dlp[1:0];
  wire [9:0]  seq        = dlp[11:2];
  wire [1:0]  acknak     = dlp[13:12];
  wire [9:0]  acknak_seq = dlp[23:14];
  wire        fc_present = dlp[24];
  wire [2:0]  fc_type    = dlp[27:25];
  wire [7:0]  fc_hdr     = dlp[35:28];
  wire [11:0] fc_data    = dlp[47:36];

  // verdict, counted under the first cause
  wire fec_bad    = beat_fec_uncorr;
  wire parity_bad = parity_seen | beat_par_err;
  wire crc_bad    = ~beat_crc_ok;
  wire good       = ~fec_bad & ~parity_bad & ~crc_bad;

  wire is_payload  = good & (flit_type == 2'd1);
  wire is_nop      = good & ~flit_type[0];
  wire is_boundary = good & (flit_type == 2'd2);
  wire is_reserved = good & (flit_type == 2'd3);

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  wire [9:0] distance = seq - release_ptr;
  wire [7:0] used     = next_seq[7:0] - release_ptr[7:0];
  wire [9:0] lead     = seq - received_ptr;
  wire [9:0] known    = highest_next - received_ptr;

  // beyond: at or past next_seq; past_known: at or past highest + 1
  wire in_window  = (distance[9:7] == 3'd0);
  wire behind     = lead[9];
  wire ahead      = ~in_window & ~behind;
  wire beyond     = (distance[7:0] >= used);
  wire past_known = ~behind & (lead >= known);

  // Presence implies pending, so the pending bit alone marks a busy slot.
  wire busy = slot_pending[seq[6:0]];

  wire payload_in_sync = last_beat & is_payload & synced;
  wire nop_in_sync     = last_beat & is_nop & synced;

  // A pending slot lies below next_seq, so a flit beyond it is never a
  // duplicate and flit_extend needs no busy term.
  assign flit_commit = payload_in_sync & in_window & ~busy;
  assign flit_extend = (payload_in_sync | nop_in_sync) & in_window & beyond;
  assign flit_known  = (payload_in_sync | nop_in_sync) & past_known;
  assign flit_sync   = last_beat & is_boundary & ~synced;
  assign flit_seq    = seq;

  // A slot between release and received is pending, so a flit inside the
  // window that lies behind received is caught by the busy term.
  wire duplicate     = payload_in_sync & ((in_window & busy) | (~in_window & behind));
  wire out_of_window = payload_in_sync & ahead;

  // --------------------------------------------------------------------------
  // Pool control
  // --------------------------------------------------------------------------
  // Every beat in order is loaded, and beat 3 becomes an entry only when its
  // flit commits. A new beat 0 discards a partial flit.
  assign pool_load = first_beat | next_beat;
  assign pool_drop = (last_beat & ~flit_commit) | (first_beat & assembling);

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------
  wire forward = last_beat & good & ~is_reserved;

  reg rack_valid_q;
  reg fc_valid_q;

  always @(posedge clk) begin
    if (core_reset) begin
      rack_valid_q <= 1'b0;
      tx_rack_nak <= 1'b0;
      tx_rack_seq <= 10'd0;
      fc_valid_q <= 1'b0;
      tx_fc_type <= 3'd0;
      tx_fc_hdr <= 8'd0;
      tx_fc_data <= 12'd0;
    end else begin
      rack_valid_q <= forward & (acknak == 2'd1 | acknak == 2'd2);
      fc_valid_q <= forward & fc_present;
      if (forward) begin
        tx_rack_nak <= acknak[1];
        tx_rack_seq <= acknak_seq;
        tx_fc_type <= fc_type;
        tx_fc_hdr <= fc_hdr;
        tx_fc_data <= fc_data;
      end
    end
  end

  // The reset state is asserted as the pin falls, so a message already in
  // the register is withdrawn at once rather than at the next edge.
  assign tx_rack_valid = rack_valid_q & ~core_reset;
  assign tx_fc_valid   = fc_valid_q & ~core_reset;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (core_reset) begin
      flit_bad <= 1'b0;
      ev_flit_good <= 1'b0;
      ev_flit_nop <= 1'b0;
      ev_err_crc <= 1'b0;
      ev_err_parity <= 1'b0;
      ev_err_fec <= 1'b0;
      ev_fec_corr <= 2'd0;
      ev_duplicate <= 1'b0;
      ev_out_of_window <= 1'b0;
      ev_framing <= 1'b0;
    end else begin
      flit_bad <= last_beat & ~good;
      ev_flit_good <= flit_commit;
      ev_flit_nop <= last_beat & is_nop;
      ev_err_fec <= last_beat & fec_bad;
      ev_err_parity <= last_beat & ~fec_bad & parity_bad;
      ev_err_crc <= last_beat & ~fec_bad & ~parity_bad & crc_bad;
      ev_fec_corr <= (last_beat & good) ? beat_fec_corr : 2'd0;
      ev_duplicate <= duplicate;
      ev_out_of_window <= out_of_window;
      ev_framing <= (first_beat & beat_frame_err) | (last_beat & is_reserved);
    end
  end

endmodule
