// ----------------------------------------------------------------------------
// tb_rx_crc.sv : unit test of the CRC against the reference flits
// ----------------------------------------------------------------------------
module tb_rx_crc;

  localparam FLITS = 42;

  reg clk_rx = 1'b0;
  always #500 clk_rx = ~clk_rx;

  reg          rx_reset = 1'b1;
  reg  [511:0] rx_dat = 512'd0;
  reg          rx_valid = 1'b0;
  reg  [1:0]   rx_beat = 2'd0;

  wire [511:0] pin_data;
  wire [1:0]   pin_beat;
  wire         beat_valid;
  wire [511:0] beat_data;
  wire [1:0]   beat_index;
  wire         beat_par_err;
  wire         beat_frame_err;
  wire         beat_fec_uncorr;
  wire [1:0]   beat_fec_corr;
  wire         crc_ok;

  rx_in u_rx_in (
    .clk_rx          (clk_rx),
    .rx_reset        (rx_reset),
    .rx_dat          (rx_dat),
    .rx_valid        (rx_valid),
    .rx_beat         (rx_beat),
    .rx_fec_uncorr   (1'b0),
    .rx_fec_corr     (2'd0),
    .rx_par          ({^rx_dat[511:256], ^rx_dat[255:0]}),
    .fifo_hold       (1'b0),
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

  rx_crc dut (
    .clk_rx     (clk_rx),
    .pin_data   (pin_data),
    .pin_beat   (pin_beat),
    .beat_valid (beat_valid),
    .crc_ok     (crc_ok)
  );

  // Per flit: beats 0 to 3, then the verdict of the reference
  reg [511:0] cases [0:5*FLITS-1];

  initial begin
    $readmemh("tests/cases/rx_crc_flits.hex", cases);
  end

  // ---------------------------------------------------------------- check
  // The verdict must stand beside beat 3 at the edge that writes the FIFO,
  // the third edge from the pins.
  integer cycle = 0;
  integer errors = 0;
  integer checked = 0;
  integer good = 0;
  integer last_cycle [0:FLITS-1];

  always @(posedge clk_rx) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_rx) begin
    if (beat_valid && beat_index == 2'd3) begin
      if (crc_ok !== cases[5*checked+4][0] || cycle !== last_cycle[checked] + 2) begin
        $display("ERROR flit %0d: crc_ok %b at cycle %0d, expected %b at cycle %0d", checked, crc_ok,
                 cycle, cases[5*checked+4][0], last_cycle[checked] + 2);
        errors = errors + 1;
      end
      good = good + crc_ok;
      checked = checked + 1;
    end
  end

  // ---------------------------------------------------------------- driver
  task drive(input [1:0] beat, input [511:0] data);
    begin
      if ($urandom % 4 == 0) begin
        @(negedge clk_rx);
        rx_valid = 1'b0;
      end
      @(negedge clk_rx);
      rx_valid = 1'b1;
      rx_beat = beat;
      rx_dat = data;
    end
  endtask

  integer flit;
  integer beat;

  initial begin
    repeat (3) @(negedge clk_rx);
    rx_reset = 1'b0;

    for (flit = 0; flit < FLITS; flit = flit + 1) begin
      // Some flits follow a flit cut short, whose state must not carry over.
      if (flit % 5 == 2) begin
        drive(2'd0, cases[0]);
        drive(2'd1, cases[1]);
      end
      for (beat = 0; beat < 4; beat = beat + 1) begin
        drive(beat[1:0], cases[5*flit+beat]);
      end
      last_cycle[flit] = cycle;
    end

    @(negedge clk_rx);
    rx_valid = 1'b0;
    repeat (4) @(negedge clk_rx);
    if (checked != FLITS) begin
      $display("ERROR: %0d flits checked of %0d", checked, FLITS);
      errors = errors + 1;
    end
    $display("rx_crc: %0d flits checked, %0d good, %0d errors", checked, good, errors);
    if (errors != 0) begin
      $fatal(1, "rx_crc unit test failed");
    end
    $display("rx_crc unit test passed");
    $finish;
  end

endmodule
