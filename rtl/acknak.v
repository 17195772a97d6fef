// ----------------------------------------------------------------------------
// acknak.v : cumulative ACK and selective NAK generation
// ----------------------------------------------------------------------------
module acknak (
  input  wire        clk,
  input  wire        core_reset,

  // receiver state
  input  wire        synced,
  input  wire [9:0]  release_ptr,
  input  wire [9:0]  received_ptr,
  input  wire [9:0]  highest_next,
  input  wire [127:0] slot_pending,
  input  wire        recv_walk,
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
  reg        bad_req;
  reg        ack_req;
  reg [15:0] timer;
  reg [9:0]  last_received;

  wire [9:0] ack_next    = received_ptr - 10'd1;
  wire       bad_pending = bad_req | flit_bad;
  wire       ack_pending = ack_req | flit_dup;
  wire       expired     = (nak_interval != 16'd0) & (timer >= nak_interval);
  wire       moved       = received_ptr != last_received;

  // Messages wait while received walks, so that a NAK names a missing flit.
  // The walk itself is taken too, since recv_settled falls a cycle after a
  // slot at received turns pending.
  wire ready = armed & recv_settled & ~recv_walk;

  // --------------------------------------------------------------------------
  // NAK pointer
  // --------------------------------------------------------------------------
  // The pointer stays between received and highest + 1 and never passes the
  // window's end, so equality tests stand in for the lead and distance
  // compares. It steps with received over pending slots, which keeps it from
  // falling behind.
  reg  [9:0] nak_ptr;

  wire scan_known  = nak_ptr != highest_next;
  wire scan_inside = (nak_ptr[6:0] != release_ptr[6:0]) | (nak_ptr[9:7] == release_ptr[9:7]);
  wire recv_open   = (received_ptr[6:0] != release_ptr[6:0]) | (received_ptr[9:7] == release_ptr[9:7]);
  wire scan_open   = scan_known & scan_inside;
  wire scan_held   = slot_pending[nak_ptr[6:0]];

  // A repeat NAKs received at once and rescans the window behind it.
  wire repeat_due = ready & gap_open & expired;
  wire nak_recv   = ready & (bad_pending | (repeat_due & recv_open));
  wire scan_nak   = ready & ~repeat_due & scan_open & ~scan_held;
  wire send_nak   = nak_recv | scan_nak;
  wire [9:0] nak_seq = nak_recv ? received_ptr : nak_ptr;
  // A bad flit's NAK names received, so the pointer steps on only when it
  // stands at received.
  wire scan_step  = armed & ~repeat_due & scan_open
                  & (scan_held | (scan_nak & (~nak_recv | (nak_ptr == received_ptr))));
  wire send_ack   = ready & ~send_nak & (ack_pending | (ack_next != st_ack_seq));

  always @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      bad_req <= 1'b0;
      ack_req <= 1'b0;
      nak_ptr <= 10'd0;
      last_received <= 10'd0;
    end else begin
      armed <= synced;
      bad_req <= armed & bad_pending & ~send_nak;
      // Synchronization owes the far end an ACK of the boundary NOP's number.
      ack_req <= (armed & ack_pending & ~send_ack) | (synced & ~armed);
      last_received <= received_ptr;
      if (!armed) begin
        nak_ptr <= received_ptr;
      end else if (repeat_due) begin
        nak_ptr <= recv_open ? received_ptr + 10'd1 : received_ptr;
      end else if (scan_step) begin
        nak_ptr <= nak_ptr + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Repeat timer
  // --------------------------------------------------------------------------
  wire restart = moved | repeat_due | (send_nak & (nak_seq == received_ptr));

  always @(posedge clk) begin
    if (core_reset) begin
      timer <= 16'd0;
    end else if (restart) begin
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
        tx_ack_seq <= nak_seq;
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

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  wire [9:0] nak_lead   = nak_ptr - received_ptr;
  wire [9:0] known_lead = highest_next - received_ptr;
  wire [9:0] nak_dist   = nak_ptr - release_ptr;

  always @(posedge clk) begin
    if (!core_reset && armed) begin
      assert (nak_lead <= known_lead);
      assert (nak_dist <= 10'd128);
      assert (!send_nak | (nak_seq == received_ptr) | ~slot_pending[nak_seq[6:0]]);
    end
  end

endmodule
