// ----------------------------------------------------------------------------
// tb_flit_dec.sv : smoke test of flit decode and window checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_flit_dec;

  reg          clk = 1'b0;
  reg          core_reset = 1'b1;
  reg          beat_valid = 1'b0;
  reg  [511:0] beat_data = 512'd0;
  reg  [1:0]   beat_index = 2'd0;
  reg          beat_par_err = 1'b0;
  reg          beat_frame_err = 1'b0;
  reg          beat_crc_ok = 1'b0;
  reg          beat_fec_uncorr = 1'b0;
  reg  [1:0]   beat_fec_corr = 2'd0;
  reg          synced = 1'b0;
  reg  [9:0]   release_ptr = 10'd0;
  reg  [9:0]   received_ptr = 10'd0;
  reg  [9:0]   next_seq = 10'd0;
  reg  [9:0]   highest_next = 10'd0;
  reg  [127:0] slot_pending = 128'd0;

  wire         pool_load;
  wire         pool_drop;
  wire         flit_commit;
  wire [9:0]   flit_seq;
  wire         flit_extend;
  wire         flit_known;
  wire         flit_sync;
  wire         flit_bad;
  wire         tx_rack_valid;
  wire         tx_rack_nak;
  wire [9:0]   tx_rack_seq;
  wire         tx_fc_valid;
  wire [2:0]   tx_fc_type;
  wire [7:0]   tx_fc_hdr;
  wire [11:0]  tx_fc_data;
  wire         ev_flit_good;
  wire         ev_flit_nop;
  wire         ev_err_crc;
  wire         ev_err_parity;
  wire         ev_err_fec;
  wire [1:0]   ev_fec_corr;
  wire         ev_duplicate;
  wire         ev_out_of_window;
  wire         ev_framing;

  flit_dec dut (
    .clk              (clk),
    .core_reset       (core_reset),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_par_err     (beat_par_err),
    .beat_frame_err   (beat_frame_err),
    .beat_crc_ok      (beat_crc_ok),
    .beat_fec_uncorr  (beat_fec_uncorr),
    .beat_fec_corr    (beat_fec_corr),
    .synced           (synced),
    .release_ptr      (release_ptr),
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

  always #0.5 clk = ~clk;

  integer errors = 0;

  task automatic expect_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      errors = errors + 1;
      $display("MISMATCH %s: got %b, want %b at %0t", what, got, want, $time);
    end
  endtask

  // one beat, driven after the falling edge
  task automatic beat(input [1:0] index, input [47:0] dlp, input par, input frame,
                      input crc_ok, input fec_uncorr, input [1:0] fec_corr);
    @(negedge clk);
    beat_valid = 1'b1;
    beat_index = index;
    beat_data = {16{32'h5A5A0000 | index}};
    beat_data[399:352] = dlp;
    beat_par_err = par;
    beat_frame_err = frame;
    beat_crc_ok = crc_ok;
    beat_fec_uncorr = fec_uncorr;
    beat_fec_corr = fec_corr;
  endtask

  task automatic idle;
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  function automatic [47:0] make_dlp(input [1:0] kind, input [9:0] seq, input [1:0] ack,
                                     input [9:0] ack_seq, input fc, input [2:0] fc_type,
                                     input [7:0] fc_hdr, input [11:0] fc_data);
    make_dlp = {fc_data, fc_hdr, fc_type, fc, ack_seq, ack, seq, kind};
  endfunction

  // Sends beats 0 to 2 and stops ahead of the edge that takes beat 3.
  task automatic flit_to_last(input [47:0] dlp, input par, input crc_ok, input fec_uncorr,
                              input [1:0] fec_corr);
    beat(2'd0, 48'd0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0);
    beat(2'd1, 48'd0, par, 1'b0, 1'b0, 1'b0, 2'd0);
    beat(2'd2, 48'd0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0);
    beat(2'd3, dlp, 1'b0, 1'b0, crc_ok, fec_uncorr, fec_corr);
    #0.1;
  endtask

  task automatic window(input [9:0] release_seq, input [9:0] received_seq, input [9:0] next,
                        input [9:0] highest);
    release_ptr = release_seq;
    received_ptr = received_seq;
    next_seq = next;
    highest_next = highest;
  endtask

  // a good payload flit, checked at beat 3 and one cycle later
  task automatic payload(input [9:0] seq, input commit, input extend, input known, input dup,
                         input oow);
    flit_to_last(make_dlp(2'd1, seq, 2'd0, 10'd0, 1'b0, 3'd0, 8'd0, 12'd0), 1'b0, 1'b1, 1'b0, 2'd1);
    expect_bit($sformatf("commit %0d", seq), flit_commit, commit);
    expect_bit($sformatf("extend %0d", seq), flit_extend, extend);
    expect_bit($sformatf("known %0d", seq), flit_known, known);
    expect_bit("load", pool_load, 1'b1);
    expect_bit("drop", pool_drop, ~commit);
    expect_bit("seq", flit_seq == seq, 1'b1);
    idle();
    expect_bit("ev_flit_good", ev_flit_good, commit);
    expect_bit($sformatf("ev_duplicate %0d", seq), ev_duplicate, dup);
    expect_bit($sformatf("ev_out_of_window %0d", seq), ev_out_of_window, oow);
    expect_bit("ev_fec_corr", ev_fec_corr == 2'd1, 1'b1);
  endtask

  // a good NOP or boundary NOP after synchronization
  task automatic nop(input [1:0] kind, input [9:0] seq, input extend, input known);
    flit_to_last(make_dlp(kind, seq, 2'd0, 10'd0, 1'b0, 3'd0, 8'd0, 12'd0), 1'b0, 1'b1, 1'b0, 2'd0);
    expect_bit($sformatf("nop extend %0d", seq), flit_extend, extend);
    expect_bit($sformatf("nop known %0d", seq), flit_known, known);
    expect_bit("nop commit", flit_commit, 1'b0);
    expect_bit("nop sync", flit_sync, 1'b0);
    idle();
    expect_bit("nop counted", ev_flit_nop, 1'b1);
    expect_bit("nop not counted as payload", ev_duplicate | ev_out_of_window | ev_flit_good, 1'b0);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    core_reset = 1'b0;

    // ------------------------------------------------------------ before sync
    payload(10'd5, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    flit_to_last(make_dlp(2'd2, 10'd1023, 2'd0, 10'd0, 1'b0, 3'd0, 8'd0, 12'd0), 1'b0, 1'b1, 1'b0, 2'd0);
    expect_bit("sync", flit_sync, 1'b1);
    expect_bit("sync seq", flit_seq == 10'd1023, 1'b1);
    expect_bit("sync known", flit_known, 1'b0);
    idle();
    expect_bit("nop counted", ev_flit_nop, 1'b1);

    // ------------------------------------------------------------ window
    // Slots 100 to 109 are pending but for 105, so received is 105.
    synced = 1'b1;
    window(10'd100, 10'd105, 10'd110, 10'd110);
    slot_pending = 128'd0;
    for (int s = 100; s < 110; s++) begin
      slot_pending[s % 128] = (s != 105);
    end
    payload(10'd105, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    payload(10'd110, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    payload(10'd103, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    payload(10'd99, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    payload(10'd228, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    payload(10'd227, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    payload(10'd611, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);

    // From distance 512 on the lead from received decides.
    payload(10'd612, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    payload(10'd616, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    payload(10'd617, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    payload(10'd1023, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);

    // ------------------------------------------------------------ highest ahead of the window
    window(10'd100, 10'd105, 10'd110, 10'd300);
    payload(10'd200, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    payload(10'd250, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    payload(10'd299, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    payload(10'd300, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    payload(10'd616, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    payload(10'd617, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    nop(2'd0, 10'd350, 1'b0, 1'b1);
    nop(2'd0, 10'd299, 1'b0, 1'b0);
    nop(2'd2, 10'd200, 1'b1, 1'b0);
    nop(2'd0, 10'd617, 1'b0, 1'b0);

    // a bad flit tells nothing of highest
    flit_to_last(make_dlp(2'd1, 10'd400, 2'd0, 10'd0, 1'b0, 3'd0, 8'd0, 12'd0), 1'b0, 1'b0, 1'b0, 2'd0);
    expect_bit("bad flit known", flit_known, 1'b0);
    expect_bit("bad flit extend", flit_extend, 1'b0);
    idle();
    expect_bit("bad flit out of window", ev_out_of_window, 1'b0);

    // ------------------------------------------------------------ wrap of the sequence number
    window(10'd1000, 10'd1000, 10'd1000, 10'd1000);
    slot_pending = 128'd0;
    payload(10'd3, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    payload(10'd104, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    payload(10'd487, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    payload(10'd488, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    payload(10'd999, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);

    // ------------------------------------------------------------ NOPs
    window(10'd100, 10'd105, 10'd110, 10'd110);
    nop(2'd0, 10'd115, 1'b1, 1'b1);
    nop(2'd2, 10'd104, 1'b0, 1'b0);
    nop(2'd0, 10'd109, 1'b0, 1'b0);
    nop(2'd0, 10'd300, 1'b0, 1'b1);
    nop(2'd2, 10'd616, 1'b0, 1'b1);
    nop(2'd0, 10'd617, 1'b0, 1'b0);

    // ------------------------------------------------------------ verdict
    flit_to_last(make_dlp(2'd1, 10'd106, 2'd1, 10'd7, 1'b1, 3'd1, 8'd2, 12'd3), 1'b1, 1'b0, 1'b1, 2'd3);
    expect_bit("bad commit", flit_commit, 1'b0);
    expect_bit("bad known", flit_known, 1'b0);
    expect_bit("bad drop", pool_drop, 1'b1);
    idle();
    expect_bit("fec counted", ev_err_fec, 1'b1);
    expect_bit("fec only", ev_err_parity | ev_err_crc, 1'b0);
    expect_bit("bad strobe", flit_bad, 1'b1);
    expect_bit("bad forwards nothing", tx_rack_valid | tx_fc_valid, 1'b0);
    expect_bit("bad adds no correction", ev_fec_corr == 2'd0, 1'b1);
    flit_to_last(make_dlp(2'd1, 10'd106, 2'd0, 10'd0, 1'b0, 3'd0, 8'd0, 12'd0), 1'b1, 1'b0, 1'b0, 2'd0);
    idle();
    expect_bit("parity counted", ev_err_parity, 1'b1);
    expect_bit("parity only", ev_err_fec | ev_err_crc, 1'b0);
    flit_to_last(make_dlp(2'd1, 10'd106, 2'd0, 10'd0, 1'b0, 3'd0, 8'd0, 12'd0), 1'b0, 1'b0, 1'b0, 2'd0);
    idle();
    expect_bit("crc counted", ev_err_crc, 1'b1);
    expect_bit("crc only", ev_err_fec | ev_err_parity, 1'b0);

    // ------------------------------------------------------------ forwarding
    flit_to_last(make_dlp(2'd1, 10'd103, 2'd2, 10'd77, 1'b1, 3'd5, 8'hA5, 12'h123), 1'b0, 1'b1, 1'b0, 2'd0);
    idle();
    expect_bit("rack valid", tx_rack_valid, 1'b1);
    expect_bit("rack nak", tx_rack_nak, 1'b1);
    expect_bit("rack seq", tx_rack_seq == 10'd77, 1'b1);
    expect_bit("fc valid", tx_fc_valid, 1'b1);
    expect_bit("fc fields", {tx_fc_type, tx_fc_hdr, tx_fc_data} == {3'd5, 8'hA5, 12'h123}, 1'b1);
    idle();
    expect_bit("rack pulse", tx_rack_valid | tx_fc_valid, 1'b0);
    flit_to_last(make_dlp(2'd0, 10'd104, 2'd1, 10'd78, 1'b0, 3'd0, 8'd0, 12'd0), 1'b0, 1'b1, 1'b0, 2'd0);
    idle();
    expect_bit("nop rack", tx_rack_valid & ~tx_rack_nak & (tx_rack_seq == 10'd78), 1'b1);
    expect_bit("no fc", tx_fc_valid, 1'b0);
    flit_to_last(make_dlp(2'd3, 10'd120, 2'd1, 10'd79, 1'b1, 3'd0, 8'd0, 12'd0), 1'b0, 1'b1, 1'b0, 2'd0);
    expect_bit("type 3 known", flit_known | flit_extend, 1'b0);
    idle();
    expect_bit("type 3 framing", ev_framing, 1'b1);
    expect_bit("type 3 forwards nothing", tx_rack_valid | tx_fc_valid, 1'b0);

    // ------------------------------------------------------------ beat order
    beat(2'd0, 48'd0, 1'b0, 1'b1, 1'b0, 1'b0, 2'd0);
    #0.1;
    expect_bit("first load", pool_load, 1'b1);
    expect_bit("first drop", pool_drop, 1'b0);
    idle();
    expect_bit("frame error counted", ev_framing, 1'b1);
    beat(2'd1, 48'd0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0);
    beat(2'd0, 48'd0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0);
    #0.1;
    expect_bit("restart drops", pool_drop, 1'b1);
    expect_bit("restart loads", pool_load, 1'b1);
    beat(2'd2, 48'd0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0);
    #0.1;
    expect_bit("beat out of order ignored", pool_load | pool_drop, 1'b0);
    beat(2'd1, 48'd0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0);
    #0.1;
    expect_bit("assembly goes on", pool_load, 1'b1);
    beat(2'd0, 48'd0, 1'b0, 1'b0, 1'b0, 1'b0, 2'd0);
    #0.1;
    expect_bit("partial dropped", pool_drop, 1'b1);
    idle();
    expect_bit("partial not counted", ev_flit_good | ev_err_crc, 1'b0);

    // parity of an early beat spoils the flit
    flit_to_last(make_dlp(2'd1, 10'd105, 2'd0, 10'd0, 1'b0, 3'd0, 8'd0, 12'd0), 1'b1, 1'b1, 1'b0, 2'd0);
    expect_bit("parity blocks commit", flit_commit, 1'b0);
    idle();
    expect_bit("parity error", ev_err_parity, 1'b1);

    // ------------------------------------------------------------ core reset
    // A reset that arrives between edges withdraws a message at once.
    flit_to_last(make_dlp(2'd1, 10'd103, 2'd1, 10'd80, 1'b1, 3'd2, 8'h11, 12'h222), 1'b0, 1'b1, 1'b0, 2'd0);
    @(posedge clk);
    #0.2;
    expect_bit("rack before reset", tx_rack_valid, 1'b1);
    expect_bit("fc before reset", tx_fc_valid, 1'b1);
    core_reset = 1'b1;
    #0.01;
    expect_bit("rack at reset", tx_rack_valid, 1'b0);
    expect_bit("fc at reset", tx_fc_valid, 1'b0);
    #0.78;
    expect_bit("rack at the next edge", tx_rack_valid, 1'b0);
    expect_bit("fc at the next edge", tx_fc_valid, 1'b0);
    idle();
    expect_bit("rack in reset", tx_rack_valid | tx_fc_valid, 1'b0);
    idle();
    core_reset = 1'b0;
    flit_to_last(make_dlp(2'd0, 10'd104, 2'd1, 10'd81, 1'b1, 3'd0, 8'd0, 12'd0), 1'b0, 1'b1, 1'b0, 2'd0);
    idle();
    expect_bit("rack after reset", tx_rack_valid & (tx_rack_seq == 10'd81), 1'b1);
    expect_bit("fc after reset", tx_fc_valid, 1'b1);

    repeat (2) idle();
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $error("watchdog");
    $finish;
  end

endmodule
