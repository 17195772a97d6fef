// ----------------------------------------------------------------------------
// tb_cdc_fifo.sv : unit test of the beat FIFO with resets
// ----------------------------------------------------------------------------
module tb_cdc_fifo;

  parameter DEPTH = 6;

  localparam RX_CYCLES  = 8000;
  localparam CORE_HALF  = 444;
  localparam MAX_BEATS  = 8192;

  // ---------------------------------------------------------------- clocks
  // Half periods of 444 and 445 ps give the core period of 889 ps.
  reg clk_rx = 1'b0;
  reg clk_core = 1'b0;

  always #500 clk_rx = ~clk_rx;

  initial begin
    #(137);
    forever begin
      #(CORE_HALF) clk_core = 1'b1;
      #(CORE_HALF + 1) clk_core = 1'b0;
    end
  end

  // ---------------------------------------------------------------- design
  reg          rx_reset = 1'b1;
  reg          core_reset = 1'b1;
  reg          wr_valid = 1'b0;
  reg  [511:0] wr_data = 512'd0;
  reg  [7:0]   wr_flags = 8'd0;
  wire         wr_hold;
  wire         beat_valid;
  wire [511:0] beat_data;
  wire [1:0]   beat_index;
  wire         beat_par_err;
  wire         beat_frame_err;
  wire         beat_crc_ok;
  wire         beat_fec_uncorr;
  wire [1:0]   beat_fec_corr;

  cdc_fifo #(
    .DEPTH (DEPTH)
  ) dut (
    .clk_rx          (clk_rx),
    .rx_reset        (rx_reset),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_index        (wr_flags[1:0]),
    .wr_par_err      (wr_flags[2]),
    .wr_frame_err    (wr_flags[3]),
    .wr_crc_ok       (wr_flags[4]),
    .wr_fec_uncorr   (wr_flags[5]),
    .wr_fec_corr     (wr_flags[7:6]),
    .wr_hold         (wr_hold),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_par_err    (beat_par_err),
    .beat_frame_err  (beat_frame_err),
    .beat_crc_ok     (beat_crc_ok),
    .beat_fec_uncorr (beat_fec_uncorr),
    .beat_fec_corr   (beat_fec_corr)
  );

  // ---------------------------------------------------------------- write log
  // Every accepted beat carries its number in bits 31:0. A generation starts
  // each time the rx side begins a flush.
  reg     [519:0] written    [0:MAX_BEATS-1];
  integer         generation [0:MAX_BEATS-1];
  time            written_at [0:MAX_BEATS-1];
  integer         first_of   [0:63];
  integer         accepted = 0;
  integer         current = 0;
  reg             hold_before = 1'b0;

  always @(posedge clk_rx) begin
    if (wr_hold && !hold_before) begin
      current = current + 1;
      first_of[current] = accepted;
    end
    hold_before <= wr_hold;
    if (wr_valid && !wr_hold) begin
      written[accepted] = {wr_flags, wr_data};
      generation[accepted] = current;
      written_at[accepted] = $time;
      accepted = accepted + 1;
    end
  end

  // ---------------------------------------------------------------- read check
  // Beats come out in order and unchanged. The output register loads within
  // four core cycles of the write, one of them for a late synchronizer, and
  // this check sees it one edge later.
  // Inside a generation no beat is lost, and once the core has flushed no
  // beat of an older generation may come out.
  integer errors = 0;
  integer reads = 0;
  integer oldest = 0;
  integer last_tag = -1;
  integer tag;
  time    slowest = 0;
  reg     reset_before = 1'b1;

  // No beat comes out after an edge that saw the core reset.
  always @(posedge clk_core) begin
    if (reset_before && beat_valid) begin
      $display("ERROR %0t: beat in a core reset", $time);
      errors = errors + 1;
    end
    reset_before <= core_reset;
  end

  always @(posedge clk_core) begin
    if (beat_valid) begin
      tag = beat_data[31:0];
      if (tag < 0 || tag >= accepted) begin
        $display("ERROR %0t: beat %0d was never written", $time, tag);
        errors = errors + 1;
      end else begin
        if ({beat_fec_corr, beat_fec_uncorr, beat_crc_ok, beat_frame_err, beat_par_err, beat_index,
             beat_data} !== written[tag]) begin
          $display("ERROR %0t: beat %0d changed", $time, tag);
          errors = errors + 1;
        end
        if (generation[tag] < oldest) begin
          $display("ERROR %0t: beat %0d of generation %0d read after a flush", $time, tag, generation[tag]);
          errors = errors + 1;
        end
        if (last_tag >= 0 && generation[tag] == generation[last_tag] && tag != last_tag + 1) begin
          $display("ERROR %0t: beat %0d follows %0d", $time, tag, last_tag);
          errors = errors + 1;
        end
        if ((last_tag < 0 || generation[tag] != generation[last_tag]) && tag != first_of[generation[tag]]) begin
          $display("ERROR %0t: generation %0d starts at beat %0d", $time, generation[tag], tag);
          errors = errors + 1;
        end
        if ($time - written_at[tag] > 5 * (2 * CORE_HALF + 1)) begin
          $display("ERROR %0t: beat %0d took %0t", $time, tag, $time - written_at[tag]);
          errors = errors + 1;
        end
        if ($time - written_at[tag] > slowest) begin
          slowest = $time - written_at[tag];
        end
      end
      last_tag = tag;
      reads = reads + 1;
    end
    if (dut.flush) begin
      oldest = current;
    end
  end

  // ---------------------------------------------------------------- writer
  integer cycle;
  integer core_pulse;

  initial begin
    first_of[0] = 0;
    repeat (4) @(negedge clk_rx);
    rx_reset = 1'b0;
    core_reset = 1'b0;

    for (cycle = 0; cycle < RX_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_rx);

      // Resets of each side alone and of both, in mid-traffic
      if (cycle % 100 == 30) begin
        rx_reset = 1'b1;
      end
      if (cycle % 100 == 32 + cycle / 100 % 3) begin
        rx_reset = 1'b0;
      end
      case (cycle % 1000)
        450: core_pulse = 2;
        731: core_pulse = 3;
        850: core_pulse = 6;
        default: ;
      endcase

      // Line rate in bursts, idle in between
      wr_valid = (cycle % 400) < 300 || $urandom % 4 == 0;
      wr_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, accepted};
      wr_flags = $urandom;
    end

    @(negedge clk_rx);
    wr_valid = 1'b0;
    repeat (20) @(negedge clk_rx);

    if (last_tag != accepted - 1) begin
      $display("ERROR: %0d beats accepted, last read %0d", accepted, last_tag);
      errors = errors + 1;
    end
    $display("cdc_fifo DEPTH %0d: %0d beats written, %0d read, %0d flushes, slowest %0t ps, %0d errors",
             DEPTH, accepted, reads, current, slowest, errors);
    if (errors != 0) begin
      $fatal(1, "cdc_fifo unit test failed");
    end
    $display("cdc_fifo unit test passed");
    $finish;
  end

  // Core reset pulses in core cycles, asked for by the writer
  initial begin
    core_pulse = 0;
    forever begin
      @(negedge clk_core);
      if (core_pulse != 0) begin
        core_reset = 1'b1;
        repeat (core_pulse) @(negedge clk_core);
        core_reset = 1'b0;
        core_pulse = 0;
      end
    end
  end

endmodule
