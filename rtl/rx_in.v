// ----------------------------------------------------------------------------
// rx_in.v : flit input register, parity and beat order
// ----------------------------------------------------------------------------
module rx_in (
  input  wire         clk_rx,
  input  wire         rx_reset,

  input  wire [511:0] rx_dat,
  input  wire         rx_valid,
  input  wire [1:0]   rx_beat,
  input  wire         rx_fec_uncorr,
  input  wire [1:0]   rx_fec_corr,
  input  wire [1:0]   rx_par,

  // from the beat FIFO: a flush is in progress
  input  wire         fifo_hold,

  // pin register, to the CRC
  output wire [511:0] pin_data,
  output wire [1:0]   pin_beat,

  // forwarded beat, to the CRC and the beat FIFO
  output reg          beat_valid,
  output reg  [511:0] beat_data,
  output reg  [1:0]   beat_index,
  output reg          beat_par_err,
  output reg          beat_frame_err,
  output reg          beat_fec_uncorr,
  output reg  [1:0]   beat_fec_corr
);

  // ---------------------------------------------------------------- pins
  // The pins feed flops only, so the input budget is spent on the wire.
  reg [511:0] in_data;
  reg         in_valid;
  reg [1:0]   in_beat;
  reg         in_fec_uncorr;
  reg [1:0]   in_fec_corr;
  reg [1:0]   in_par;

  always @(posedge clk_rx) begin
    in_data       <= rx_dat;
    in_valid      <= rx_valid;
    in_beat       <= rx_beat;
    in_fec_uncorr <= rx_fec_uncorr;
    in_fec_corr   <= rx_fec_corr;
    in_par        <= rx_par;
  end

  assign pin_data = in_data;
  assign pin_beat = in_beat;

  // ---------------------------------------------------------------- beat order
  // expected: index of the next beat, 0 while dropping
  // dropping: beats are discarded until a beat 0
  // lost:     the next beat 0 reports the framing error
  reg  [1:0] expected;
  reg        dropping;
  reg        lost;

  wire       first     = in_beat == 2'd0;
  wire       in_order  = in_beat == expected;
  wire       forward   = in_valid && (first || in_order);
  wire       misplaced = in_valid && !in_order && !dropping;

  // A beat 0 inside a flit ends that flit, which counts as a framing error.
  wire       cut_short = expected != 2'd0;

  always @(posedge clk_rx) begin
    if (rx_reset || fifo_hold) begin
      expected <= 2'd0;
      dropping <= 1'b1;
      lost     <= 1'b0;
    end else if (forward) begin
      expected <= in_beat + 2'd1;
      dropping <= 1'b0;
      lost     <= 1'b0;
    end else if (misplaced) begin
      expected <= 2'd0;
      dropping <= 1'b1;
      lost     <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- parity
  wire low_odd  = ^{in_data[255:0], in_par[0]};
  wire high_odd = ^{in_data[511:256], in_par[1]};

  // ---------------------------------------------------------------- forwarded beat
  always @(posedge clk_rx) begin
    if (rx_reset || fifo_hold) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= forward;
    end
  end

  wire last = in_beat == 2'd3;

  always @(posedge clk_rx) begin
    beat_data       <= in_data;
    beat_index      <= in_beat;
    beat_par_err    <= low_odd || high_odd;
    beat_frame_err  <= first && (lost || cut_short);
    beat_fec_uncorr <= last && in_fec_uncorr;
    beat_fec_corr   <= last ? in_fec_corr : 2'd0;
  end

endmodule
