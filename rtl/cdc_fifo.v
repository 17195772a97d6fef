// ----------------------------------------------------------------------------
// cdc_fifo.v : asynchronous beat FIFO from rx to core
// ----------------------------------------------------------------------------
module cdc_fifo #(
  parameter DEPTH = 5
) (
  input  wire         clk_rx,
  input  wire         rx_reset,
  input  wire         clk_core,
  input  wire         core_reset,

  // write side, rx domain
  input  wire         wr_valid,
  input  wire [511:0] wr_data,
  input  wire [1:0]   wr_index,
  input  wire         wr_par_err,
  input  wire         wr_frame_err,
  input  wire         wr_crc_ok,
  input  wire         wr_fec_uncorr,
  input  wire [1:0]   wr_fec_corr,
  output wire         wr_hold,

  // read side, core domain
  output reg          beat_valid,
  output reg  [511:0] beat_data,
  output reg  [1:0]   beat_index,
  output reg          beat_par_err,
  output reg          beat_frame_err,
  output reg          beat_crc_ok,
  output reg          beat_fec_uncorr,
  output reg  [1:0]   beat_fec_corr
);

  // Pointers count 2 x DEPTH places as a lap bit and an address. Their Gray
  // code is the middle 2 x DEPTH codes of the reflected code, so the wrap also
  // changes one bit and any DEPTH from 4 to 8 works.
  localparam POINTER_BITS = DEPTH > 4 ? 4 : 3;
  localparam ADDRESS_BITS = DEPTH > 4 ? 3 : 2;
  localparam OFFSET       = (1 << (POINTER_BITS - 1)) - DEPTH;
  localparam WORD_BITS    = 520;
  localparam LAST         = DEPTH - 1;

  function automatic [POINTER_BITS-1:0] gray_of;
    input                    lap;
    input [ADDRESS_BITS-1:0] address;
    reg   [POINTER_BITS-1:0] place;
    begin
      place   = (lap ? DEPTH : 0) + address + OFFSET;
      gray_of = place ^ (place >> 1);
    end
  endfunction

  // ---------------------------------------------------------------- reset states
  // Either reset flushes both pointers. The core holds its flush until it has
  // seen the rx side flushing too, and the rx side holds while the core does,
  // so neither side runs on a pointer that the other has not yet cleared.
  reg  rx_busy;
  reg  core_busy;
  wire core_busy_rx;
  wire rx_busy_core;

  sync_2ff u_core_busy_sync (
    .clk      (clk_rx),
    .data_in  (core_busy),
    .data_out (core_busy_rx)
  );

  sync_2ff u_rx_busy_sync (
    .clk      (clk_core),
    .data_in  (rx_busy),
    .data_out (rx_busy_core)
  );

  always @(posedge clk_rx) begin
    rx_busy <= rx_reset || core_busy_rx;
  end

  always @(posedge clk_core) begin
    core_busy <= core_reset || (core_busy && !rx_busy_core);
  end

  assign wr_hold = rx_busy;

  // ---------------------------------------------------------------- write side
  // There is no full flag. The core takes an entry every core cycle, within
  // four core cycles of its write, and the writer comes back to it only
  // DEPTH rx cycles later. A flag from the synchronized read pointer would
  // lag by more than DEPTH beats at line rate and stop the writer.
  reg  [ADDRESS_BITS-1:0] wr_address;
  reg                     wr_lap;
  reg  [POINTER_BITS-1:0] wr_gray;

  wire                    write       = wr_valid && !rx_busy;
  wire                    wr_wrap     = wr_address == LAST;
  wire [ADDRESS_BITS-1:0] wr_next     = wr_wrap ? {ADDRESS_BITS{1'b0}} : wr_address + 1'b1;
  wire                    wr_lap_next = wr_lap ^ wr_wrap;

  // The pointer clears one cycle after rx_busy rises, so the core sees the
  // flush no later than the jump of the Gray code.
  always @(posedge clk_rx) begin
    if (rx_busy) begin
      wr_address <= {ADDRESS_BITS{1'b0}};
      wr_lap     <= 1'b0;
      wr_gray    <= gray_of(1'b0, {ADDRESS_BITS{1'b0}});
    end else if (write) begin
      wr_address <= wr_next;
      wr_lap     <= wr_lap_next;
      wr_gray    <= gray_of(wr_lap_next, wr_next);
    end
  end

  // ---------------------------------------------------------------- storage
  wire [WORD_BITS-1:0]       wr_word = {wr_fec_corr, wr_fec_uncorr, wr_crc_ok, wr_frame_err,
                                        wr_par_err, wr_index, wr_data};
  wire [DEPTH*WORD_BITS-1:0] words;

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
      reg [WORD_BITS-1:0] word;

      always @(posedge clk_rx) begin
        if (write && wr_address == slot) begin
          word <= wr_word;
        end
      end

      assign words[WORD_BITS*slot +: WORD_BITS] = word;
    end
  endgenerate

  // ---------------------------------------------------------------- read side
  wire [POINTER_BITS-1:0] wr_gray_core;

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_wr_gray_sync (
    .clk      (clk_core),
    .data_in  (wr_gray),
    .data_out (wr_gray_core)
  );

  reg  [ADDRESS_BITS-1:0] rd_address;
  reg                     rd_lap;
  reg  [POINTER_BITS-1:0] rd_gray;

  wire                    flush       = core_reset || core_busy || rx_busy_core;
  wire                    read        = !flush && wr_gray_core != rd_gray;
  wire                    rd_wrap     = rd_address == LAST;
  wire [ADDRESS_BITS-1:0] rd_next     = rd_wrap ? {ADDRESS_BITS{1'b0}} : rd_address + 1'b1;
  wire                    rd_lap_next = rd_lap ^ rd_wrap;

  always @(posedge clk_core) begin
    if (flush) begin
      rd_address <= {ADDRESS_BITS{1'b0}};
      rd_lap     <= 1'b0;
      rd_gray    <= gray_of(1'b0, {ADDRESS_BITS{1'b0}});
    end else if (read) begin
      rd_address <= rd_next;
      rd_lap     <= rd_lap_next;
      rd_gray    <= gray_of(rd_lap_next, rd_next);
    end
  end

  // An entry stays unchanged from its write until the core has read it,
  // because the synchronized pointer shows it only after the write.
  wire [WORD_BITS-1:0] rd_word = words[WORD_BITS*rd_address +: WORD_BITS];

  // The flush term of read clears beat_valid during a core reset.
  always @(posedge clk_core) begin
    beat_valid <= read;
  end

  always @(posedge clk_core) begin
    if (read) begin
      {beat_fec_corr, beat_fec_uncorr, beat_crc_ok, beat_frame_err,
       beat_par_err, beat_index, beat_data} <= rd_word;
    end
  end

endmodule
