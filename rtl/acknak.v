// ----------------------------------------------------------------------------
// acknak.v : cumulative ACK and selective NAK generation
// ----------------------------------------------------------------------------
module acknak (
  input  wire        clk,
  input  wire        core_reset,

  // receiver state
  input  wire        synced,
  input  wire [9:0]  received_ptr,
  input  wire        recv_settled,
  input  wire        gap_open,

  // flit events
  input  wire        flit_bad,
  input  wire        flit_dup,

  // NAK repeat interval, core cycles
  input  wire [15:0] nak_interval,

  // transmit layer
  output wire        tx_ack_valid,
  output reg         tx_ack_nak,
  output reg  [9:0]  tx_ack_seq,

  // events and status
  output reg         ev_nak_sent,
  output reg         ev_ack_sent,
  output reg  [9:0]  st_ack_seq
);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  reg        armed;
  reg        gap_seen;
  reg [9:0]  nak_seq;
  reg        bad_req;
  reg        ack_req;
  reg [15:0] timer;

  wire [9:0] ack_next    = received_ptr - 10'd1;
  wire       bad_pending = bad_req | flit_bad;
  wire       ack_pending = ack_req | flit_dup;
  wire       expired     = (nak_interval != 16'd0) & (timer >= nak_interval);

  // Messages wait while received walks, so that a NAK names a missing flit.
  wire ready    = armed & recv_settled;
  // a gap that opened, moved on, or outlived the repeat interval
  wire gap_news = gap_open & (~gap_seen | (received_ptr != nak_seq) | expired);
  wire send_nak = ready & (bad_pending | gap_news);
  wire send_ack = ready & ~send_nak & (ack_pending | (ack_next != st_ack_seq));

  always @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      gap_seen <= 1'b0;
      nak_seq <= 10'd0;
      bad_req <= 1'b0;
      ack_req <= 1'b0;
    end else begin
      armed <= synced;
      bad_req <= armed & bad_pending & ~send_nak;
      // Synchronization owes the far end an ACK of the boundary NOP's number.
      ack_req <= (armed & ack_pending & ~send_ack) | (synced & ~armed);
      if (ready) begin
        gap_seen <= gap_open;
      end
      if (send_nak) begin
        nak_seq <= received_ptr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Repeat timer
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (core_reset) begin
      timer <= 16'd0;
    end else if (send_nak) begin
      timer <= 16'd1;
    end else if (!expired) begin
      timer <= timer + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  reg ack_valid_q;

  always @(posedge clk) begin
    if (core_reset) begin
      ack_valid_q <= 1'b0;
      tx_ack_nak <= 1'b0;
      tx_ack_seq <= 10'd0;
      ev_nak_sent <= 1'b0;
      ev_ack_sent <= 1'b0;
      st_ack_seq <= 10'd0;
    end else begin
      ack_valid_q <= send_nak | send_ack;
      ev_nak_sent <= send_nak;
      ev_ack_sent <= send_ack;
      if (send_nak) begin
        tx_ack_nak <= 1'b1;
        tx_ack_seq <= received_ptr;
      end else if (send_ack) begin
        tx_ack_nak <= 1'b0;
        tx_ack_seq <= ack_next;
      end
      if (send_ack) begin
        st_ack_seq <= ack_next;
      end
    end
  end

  // The reset state is asserted as the pin falls, so a message already in
  // the register is withdrawn at once rather than at the next edge.
  assign tx_ack_valid = ack_valid_q & ~core_reset;

endmodule
