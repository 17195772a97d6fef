// ----------------------------------------------------------------------------
// rx_crc.v : CRC-64 of the flit, 512 bits a cycle
// ----------------------------------------------------------------------------
module rx_crc (
  input  wire         clk_rx,

  // pin register
  input  wire [511:0] pin_data,
  input  wire [1:0]   pin_beat,

  // forwarded beat, one cycle later
  input  wire         beat_valid,

  // beside beat 3 at the FIFO write, and meaningless on other beats
  output wire         crc_ok
);

  // ---------------------------------------------------------------- first stage
  // Beat 3 carries only flit bits 1536 to 1935 into the CRC. The rest of it is
  // zeroed, which advances the state by 112 zero bits, so the received CRC is
  // advanced by the same 112 bits before the compare.
  wire         last_pin = pin_beat == 2'd3;
  wire [511:0] masked   = last_pin ? {112'd0, pin_data[399:0]} : pin_data;

  wire [63:0]  data_part;
  wire [63:0]  state_part;
  wire [63:0]  check;
  reg  [63:0]  state;
  reg          first_q;

  // State all ones at beat 0
  wire [63:0]  state_in = state | {64{first_q}};

  rx_crc_matrix u_matrix (
    .data       (masked),
    .state      (state_in),
    .received   (pin_data[463:400]),
    .data_part  (data_part),
    .state_part (state_part),
    .check      (check)
  );

  reg [63:0] data_part_q;
  reg [63:0] check_q;

  // The beat 0 decode is registered here to keep it off the second stage.
  always @(posedge clk_rx) begin
    data_part_q <= data_part;
    check_q     <= check;
    first_q     <= pin_beat == 2'd0;
  end

  // ---------------------------------------------------------------- second stage
  wire [63:0] state_next = state_part ^ data_part_q;

  always @(posedge clk_rx) begin
    if (beat_valid) begin
      state <= state_next;
    end
  end

  assign crc_ok = state_next == check_q;

endmodule
