// ----------------------------------------------------------------------------
// cluster_bench.svh : beat source, parser model and release checker
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Cluster
  // --------------------------------------------------------------------------
  reg          clk = 1'b0;
  reg          core_reset = 1'b1;
  reg          scan_en = 1'b0;
  reg          beat_valid = 1'b0;
  reg  [511:0] beat_data = 512'd0;
  reg  [1:0]   beat_index = 2'd0;
  reg          beat_par_err = 1'b0;
  reg          beat_frame_err = 1'b0;
  reg          beat_crc_ok = 1'b0;
  reg          beat_fec_uncorr = 1'b0;
  reg  [1:0]   beat_fec_corr = 2'd0;
  reg          rel_credit = 1'b0;
  reg  [15:0]  nak_interval = 16'd1024;

  wire         rel_valid;
  wire [511:0] rel_data;
  wire [1:0]   rel_beat;
  wire         tx_ack_valid;
  wire         tx_ack_nak;
  wire [9:0]   tx_ack_seq;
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
  wire         ev_nak_sent;
  wire         ev_ack_sent;
  wire         ev_flit_released;
  wire         st_synced;
  wire         st_gap_open;
  wire [9:0]   st_release_ptr;
  wire [9:0]   st_ack_seq;

  reorder_cluster dut (
    .clk_core         (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_par_err     (beat_par_err),
    .beat_frame_err   (beat_frame_err),
    .beat_crc_ok      (beat_crc_ok),
    .beat_fec_uncorr  (beat_fec_uncorr),
    .beat_fec_corr    (beat_fec_corr),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .rel_beat         (rel_beat),
    .rel_credit       (rel_credit),
    .tx_ack_valid     (tx_ack_valid),
    .tx_ack_nak       (tx_ack_nak),
    .tx_ack_seq       (tx_ack_seq),
    .tx_rack_valid    (tx_rack_valid),
    .tx_rack_nak      (tx_rack_nak),
    .tx_rack_seq      (tx_rack_seq),
    .tx_fc_valid      (tx_fc_valid),
    .tx_fc_type       (tx_fc_type),
    .tx_fc_hdr        (tx_fc_hdr),
    .tx_fc_data       (tx_fc_data),
    .nak_interval     (nak_interval),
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
    .st_synced        (st_synced),
    .st_gap_open      (st_gap_open),
    .st_release_ptr   (st_release_ptr),
    .st_ack_seq       (st_ack_seq)
  );

  always #0.5 clk = ~clk;

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 20) begin
      $display("MISMATCH at cycle %0d: %s", cycle, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Flit content
  // --------------------------------------------------------------------------
  localparam [1:0] NOP      = 2'd0;
  localparam [1:0] PAYLOAD  = 2'd1;
  localparam [1:0] BOUNDARY = 2'd2;

  function automatic [47:0] dlp_of(input [1:0] kind, input [9:0] seq);
    dlp_of = {12'd0, 8'd0, 3'd0, 1'b0, 10'd0, 2'd0, seq, kind};
  endfunction

  // Every word names its flit and beat, so a beat in the wrong place shows.
  function automatic [511:0] flit_beat(input [1:0] kind, input [9:0] seq, input [1:0] index);
    for (int w = 0; w < 16; w++) begin
      flit_beat[32*w +: 32] = {6'h2B, seq, index, w[3:0], 8'hA5, kind};
    end
    if (index == 2'd3) begin
      flit_beat[399:352] = dlp_of(kind, seq);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Beat source, at most one beat a cycle
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [511:0] data;
    logic [1:0]   index;
    logic         par_err;
    logic         frame_err;
    logic         crc_ok;
    logic         fec_uncorr;
    logic [11:0]  tag;
  } beat_t;

  beat_t beat_queue[$];
  bit    line_rate = 1'b1;
  int    line_phase = 0;
  int    last_beat_cycle [0:1023];

  // Line rate is 8 beats in 9 core cycles.
  always @(negedge clk) begin
    beat_valid = 1'b0;
    beat_frame_err = 1'b0;
    if (!core_reset && beat_queue.size() > 0 && !(line_rate && line_phase == 8)) begin
      beat_t b;
      b = beat_queue.pop_front();
      beat_valid = 1'b1;
      beat_data = b.data;
      beat_index = b.index;
      beat_par_err = b.par_err;
      beat_frame_err = b.frame_err;
      beat_crc_ok = b.crc_ok;
      beat_fec_uncorr = b.fec_uncorr;
      beat_fec_corr = 2'd0;
      if (b.index == 2'd3 && b.tag[11:10] == PAYLOAD) begin
        last_beat_cycle[b.tag[9:0]] = cycle;
      end
    end
    line_phase = (line_phase + 1) % 9;
  end

  task automatic push_flit(input [1:0] kind, input [9:0] seq, input bit crc_ok);
    for (int i = 0; i < 4; i++) begin
      beat_t b;
      b.data = flit_beat(kind, seq, 2'(i));
      b.index = 2'(i);
      b.par_err = 1'b0;
      b.frame_err = 1'b0;
      b.crc_ok = crc_ok;
      b.fec_uncorr = 1'b0;
      b.tag = {kind, seq};
      beat_queue.push_back(b);
    end
  endtask

  task automatic wait_source_empty;
    while (beat_queue.size() > 0) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Parser model: four beats of buffer, a credit per beat that leaves
  // --------------------------------------------------------------------------
  // The credit of a beat is sent in the cycle after it leaves, as the parser
  // sends it from a register.
  bit   drain = 1'b1;
  bit   credit_due = 1'b0;
  int   buffered = 0;
  int   released_flits = 0;
  int   worst_latency = 0;
  bit   measure_latency = 1'b0;
  bit   expect_on = 1'b0;
  logic [9:0] expect_seq = 10'd0;
  logic [1:0] expect_beat = 2'd0;

  always @(negedge clk) begin
    rel_credit = credit_due;
    credit_due = 1'b0;
    if (!core_reset) begin
      if (rel_valid) begin
        if (!expect_on) begin
          fail("release before synchronization");
        end else begin
          if (rel_beat !== expect_beat) begin
            fail($sformatf("beat %0d released, %0d expected", rel_beat, expect_beat));
          end
          if (rel_data !== flit_beat(PAYLOAD, expect_seq, expect_beat)) begin
            fail($sformatf("data of flit %0d beat %0d", expect_seq, expect_beat));
          end
          if (expect_beat == 2'd0 && measure_latency) begin
            if (cycle - last_beat_cycle[expect_seq] > worst_latency) begin
              worst_latency = cycle - last_beat_cycle[expect_seq];
            end
          end
          if (expect_beat == 2'd3) begin
            expect_seq = expect_seq + 10'd1;
            released_flits = released_flits + 1;
          end
          expect_beat = expect_beat + 2'd1;
        end
        buffered = buffered + 1;
        if (buffered > 4) begin
          fail("parser buffer overrun");
        end
      end
      if (drain && buffered > 0) begin
        buffered = buffered - 1;
        credit_due = 1'b1;
      end
    end
  end

  task automatic expect_from(input [9:0] seq);
    expect_on = 1'b1;
    expect_seq = seq;
    expect_beat = 2'd0;
  endtask

  task automatic wait_released(input [9:0] seq, input int limit);
    int waited;
    waited = 0;
    while (expect_seq != seq && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (expect_seq != seq) begin
      fail($sformatf("release stopped at %0d, %0d expected", expect_seq, seq));
    end
  endtask

  // --------------------------------------------------------------------------
  // Pool occupancy, read from inside the cluster
  // --------------------------------------------------------------------------
  int pool_peak = 0;

  always @(negedge clk) begin
    if (!core_reset && $countones(dut.u_wr_pool.valid) > pool_peak) begin
      pool_peak = $countones(dut.u_wr_pool.valid);
    end
  end

  // --------------------------------------------------------------------------
  // ACK and NAK monitor
  // --------------------------------------------------------------------------
  int naks = 0;
  int acks = 0;
  logic [9:0] last_nak = 10'd0;
  logic [9:0] last_ack = 10'd0;
  logic [9:0] nak_list[$];

  always @(negedge clk) begin
    if (tx_ack_valid) begin
      if (tx_ack_nak) begin
        naks = naks + 1;
        last_nak = tx_ack_seq;
        nak_list.push_back(tx_ack_seq);
      end else begin
        acks = acks + 1;
        last_ack = tx_ack_seq;
      end
    end
  end

  task automatic finish_bench;
    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  endtask
