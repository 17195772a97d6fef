// ----------------------------------------------------------------------------
// tb_rx_in.sv : unit test of the flit input register
// ----------------------------------------------------------------------------
module tb_rx_in;

  reg clk_rx = 1'b0;
  always #500 clk_rx = ~clk_rx;

  reg          rx_reset = 1'b1;
  reg          fifo_hold = 1'b0;
  reg  [511:0] rx_dat = 512'd0;
  reg          rx_valid = 1'b0;
  reg  [1:0]   rx_beat = 2'd0;
  reg          rx_fec_uncorr = 1'b0;
  reg  [1:0]   rx_fec_corr = 2'd0;
  reg  [1:0]   rx_par = 2'd0;

  wire [511:0] pin_data;
  wire [1:0]   pin_beat;
  wire         beat_valid;
  wire [511:0] beat_data;
  wire [1:0]   beat_index;
  wire         beat_par_err;
  wire         beat_frame_err;
  wire         beat_fec_uncorr;
  wire [1:0]   beat_fec_corr;

  rx_in dut (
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
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_par_err    (beat_par_err),
    .beat_frame_err  (beat_frame_err),
    .beat_fec_uncorr (beat_fec_uncorr),
    .beat_fec_corr   (beat_fec_corr)
  );

  // ---------------------------------------------------------------- expected beats
  integer      cycle = 0;
  integer      errors = 0;
  integer      sent = 0;
  integer      checked = 0;
  reg  [511:0] exp_data  [0:255];
  reg  [1:0]   exp_index [0:255];
  reg  [6:0]   exp_flags [0:255];
  integer      exp_cycle [0:255];

  always @(posedge clk_rx) begin
    cycle <= cycle + 1;
  end

  // The pins are sampled at the edge after the drive, and the forwarded beat
  // is written into the FIFO two edges later.
  always @(posedge clk_rx) begin
    if (beat_valid) begin
      if (checked >= sent) begin
        $display("ERROR cycle %0d: beat %0d forwarded but expected dropped", cycle, beat_index);
        errors = errors + 1;
      end else if (beat_data !== exp_data[checked] || beat_index !== exp_index[checked]
                   || {beat_par_err, beat_frame_err, beat_fec_uncorr, beat_fec_corr, 2'd0} !== exp_flags[checked]
                   || cycle !== exp_cycle[checked] + 2) begin
        $display("ERROR cycle %0d: beat %0d flags %b, expected beat %0d flags %b at cycle %0d", cycle,
                 beat_index, {beat_par_err, beat_frame_err, beat_fec_uncorr, beat_fec_corr},
                 exp_index[checked], exp_flags[checked][6:2], exp_cycle[checked] + 2);
        errors = errors + 1;
        checked = checked + 1;
      end else begin
        checked = checked + 1;
      end
    end
  end

  // ---------------------------------------------------------------- driver
  // par_flip: halves with bad parity; forward and frame_err: expected outcome
  task send(input [1:0] beat, input [1:0] par_flip, input forward, input frame_err);
    reg [511:0] data;
    reg         uncorr;
    reg [1:0]   corr;
    begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      uncorr = $urandom;
      corr = $urandom;
      if ($urandom % 3 == 0) begin
        @(negedge clk_rx);
        rx_valid = 1'b0;
      end
      @(negedge clk_rx);
      rx_valid = 1'b1;
      rx_beat = beat;
      rx_dat = data;
      rx_par = {^data[511:256], ^data[255:0]} ^ par_flip;
      rx_fec_uncorr = uncorr;
      rx_fec_corr = corr;
      if (forward) begin
        exp_data[sent] = data;
        exp_index[sent] = beat;
        exp_flags[sent] = {par_flip != 2'd0, frame_err, beat == 2'd3 && uncorr, beat == 2'd3 ? corr : 2'd0, 2'd0};
        exp_cycle[sent] = cycle;
        sent = sent + 1;
      end
    end
  endtask

  task flit(input frame_err);
    begin
      send(2'd0, 2'd0, 1'b1, frame_err);
      send(2'd1, 2'd0, 1'b1, 1'b0);
      send(2'd2, 2'd0, 1'b1, 1'b0);
      send(2'd3, 2'd0, 1'b1, 1'b0);
    end
  endtask

  task idle(input integer cycles);
    begin
      repeat (cycles) begin
        @(negedge clk_rx);
        rx_valid = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------- cases
  initial begin
    repeat (3) @(negedge clk_rx);
    rx_reset = 1'b0;

    // After reset, beats are dropped up to a beat 0 without a framing error.
    send(2'd2, 2'd0, 1'b0, 1'b0);
    send(2'd3, 2'd0, 1'b0, 1'b0);
    flit(1'b0);
    flit(1'b0);

    // Parity of each half and FEC flags on beat 3 only
    send(2'd0, 2'd1, 1'b1, 1'b0);
    send(2'd1, 2'd2, 1'b1, 1'b0);
    send(2'd2, 2'd3, 1'b1, 1'b0);
    send(2'd3, 2'd2, 1'b1, 1'b0);

    // A beat out of order drops the rest of its flit.
    send(2'd0, 2'd0, 1'b1, 1'b0);
    send(2'd1, 2'd0, 1'b1, 1'b0);
    send(2'd3, 2'd0, 1'b0, 1'b0);
    send(2'd2, 2'd0, 1'b0, 1'b0);
    send(2'd3, 2'd0, 1'b0, 1'b0);
    flit(1'b1);

    // A beat 0 inside a flit starts a new one.
    send(2'd0, 2'd0, 1'b1, 1'b0);
    send(2'd1, 2'd0, 1'b1, 1'b0);
    send(2'd2, 2'd0, 1'b1, 1'b0);
    flit(1'b1);

    // A beat other than 0 after a whole flit
    send(2'd1, 2'd0, 1'b0, 1'b0);
    flit(1'b1);
    send(2'd0, 2'd0, 1'b1, 1'b0);
    send(2'd0, 2'd0, 1'b1, 1'b1);
    send(2'd2, 2'd0, 1'b0, 1'b0);
    flit(1'b1);

    // A FIFO flush drops the flit in progress, without a framing error.
    send(2'd0, 2'd0, 1'b1, 1'b0);
    send(2'd1, 2'd0, 1'b1, 1'b0);
    idle(2);
    @(negedge clk_rx);
    fifo_hold = 1'b1;
    send(2'd0, 2'd0, 1'b0, 1'b0);
    send(2'd1, 2'd0, 1'b0, 1'b0);
    @(negedge clk_rx);
    fifo_hold = 1'b0;
    send(2'd2, 2'd0, 1'b0, 1'b0);
    send(2'd3, 2'd0, 1'b0, 1'b0);
    flit(1'b0);

    // The same for an rx reset in mid-flit
    send(2'd0, 2'd0, 1'b1, 1'b0);
    idle(1);
    @(negedge clk_rx);
    rx_reset = 1'b1;
    idle(2);
    rx_reset = 1'b0;
    send(2'd1, 2'd0, 1'b0, 1'b0);
    flit(1'b0);

    // Flits with and without idle cycles
    repeat (4) begin
      flit(1'b0);
    end

    idle(4);
    if (checked != sent) begin
      $display("ERROR: %0d beats expected, %0d forwarded", sent, checked);
      errors = errors + 1;
    end
    $display("rx_in: %0d beats checked, %0d errors", checked, errors);
    if (errors != 0) begin
      $fatal(1, "rx_in unit test failed");
    end
    $display("rx_in unit test passed");
    $finish;
  end

endmodule
