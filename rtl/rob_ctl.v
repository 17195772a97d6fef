// ----------------------------------------------------------------------------
// rob_ctl.v : reorder bitmaps, pointers, release and bank grant
// ----------------------------------------------------------------------------
module rob_ctl (
  input  wire         clk,
  input  wire         core_reset,

  // decoded flit
  input  wire         flit_commit,
  input  wire [9:0]   flit_seq,
  input  wire         flit_extend,
  input  wire         flit_known,
  input  wire         flit_sync,

  // window state
  output reg  [9:0]   next_seq,
  output reg  [9:0]   highest_next,
  output reg  [127:0] slot_pending,
  output wire         spec_ok,
  output wire [6:0]   spec_slot,

  // write pool
  output wire [6:0]   release_slot,
  output reg  [6:0]   release_slot_next,
  input  wire [1:0]   wr_ready,
  input  wire         wr_oldest_bank,
  input  wire         wr_urgent,
  input  wire [7:0]   wr_addr,
  input  wire         wr_last,
  input  wire         wr_fills_release,
  input  wire         wr_fills_next,
  output wire         wr_go,
  output wire         wr_pick_oldest,
  output wire         wr_bank,

  // bank slices
  output wire [1:0]   mem_ce,
  output wire [1:0]   mem_we,
  output wire [7:0]   mem_addr0,
  output wire [7:0]   mem_addr1,
  output wire         rd_bank,

  // parser
  output reg          rel_valid,
  output reg  [1:0]   rel_beat,
  input  wire         rel_credit,

  // acknak
  output reg  [9:0]   received_ptr,
  output wire         recv_walk,
  output reg          recv_settled,

  // status and events
  output reg          st_synced,
  output reg          st_gap_open,
  output reg  [9:0]   st_release_ptr,
  output reg          ev_flit_released
);

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  wire [7:0] used = next_seq[7:0] - st_release_ptr[7:0];
  wire       full = used[7];

  assign spec_ok   = st_synced & ~full;
  assign spec_slot = next_seq[6:0];

  // --------------------------------------------------------------------------
  // Release decision
  // --------------------------------------------------------------------------
  reg [127:0] slot_present;
  reg         release_present;
  reg [1:0]   read_beat;
  reg [2:0]   credits;

  assign release_slot = st_release_ptr[6:0];

  // A credit can be spent in the cycle it returns. The parser sends it a
  // cycle after its beat leaves, and four credits then still cover a read
  // every cycle.
  wire read_req  = release_present & ((credits != 3'd0) | rel_credit);
  wire read_bank = st_release_ptr[0];

  // Once the pool holds 8 committed beats, its oldest beat takes its bank
  // even from the read, so that the pool cannot overflow. Without a read the
  // pool writes its oldest beat, else the oldest beat of the other bank.
  wire read_blocked = wr_urgent & (wr_oldest_bank == read_bank);
  wire read_go      = read_req & ~read_blocked;
  wire read_done    = read_go & (read_beat == 2'd3);

  assign wr_pick_oldest = wr_urgent | ~read_req;
  assign wr_go          = wr_pick_oldest ? (wr_ready[0] | wr_ready[1]) : wr_ready[~read_bank];
  assign wr_bank        = wr_pick_oldest ? wr_oldest_bank : ~read_bank;

  wire [7:0] read_addr = {st_release_ptr[6:1], read_beat};
  wire       read0     = read_go & ~read_bank;
  wire       read1     = read_go & read_bank;
  wire       write0    = wr_go & ~wr_bank;
  wire       write1    = wr_go & wr_bank;

  assign mem_ce    = {read1 | write1, read0 | write0};
  assign mem_we    = {write1, write0};
  assign mem_addr0 = read0 ? read_addr : wr_addr;
  assign mem_addr1 = read1 ? read_addr : wr_addr;
  assign rd_bank   = read_bank;

  always @(posedge clk) begin
    if (core_reset) begin
      read_beat <= 2'd0;
    end else if (read_go) begin
      read_beat <= read_beat + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      credits <= 3'd4;
    end else begin
      credits <= credits + {2'd0, rel_credit} - {2'd0, read_go};
    end
  end

  // --------------------------------------------------------------------------
  // Bitmaps
  // --------------------------------------------------------------------------
  // A presence bit is set one cycle after the write of its last beat. The
  // release decision does not wait for it, because release_present tracks
  // the bit of the release slot from the write itself.
  reg       set_present_q;
  reg [6:0] set_slot_q;

  wire [6:0] written_slot = {wr_addr[7:2], wr_bank};

  always @(posedge clk) begin
    if (core_reset) begin
      set_present_q <= 1'b0;
    end else begin
      set_present_q <= wr_go & wr_last;
    end
  end

  always @(posedge clk) begin
    set_slot_q <= written_slot;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      slot_pending <= 128'd0;
      slot_present <= 128'd0;
    end else begin
      if (flit_commit) begin
        slot_pending[flit_seq[6:0]] <= 1'b1;
      end
      if (set_present_q) begin
        slot_present[set_slot_q] <= 1'b1;
      end
      if (read_done) begin
        slot_pending[release_slot] <= 1'b0;
        slot_present[release_slot] <= 1'b0;
      end
    end
  end

  wire next_present = slot_present[release_slot_next] | (set_present_q & (set_slot_q == release_slot_next)) | (wr_go & wr_fills_next);

  always @(posedge clk) begin
    if (core_reset) begin
      release_present <= 1'b0;
    end else if (read_done) begin
      release_present <= next_present;
    end else begin
      release_present <= release_present | (wr_go & wr_fills_release);
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // received walks over pending slots, one a cycle. Presence implies
  // pending, so the pending bit alone marks a slot as received. next_seq
  // stops at the window's end, while highest_next also follows the flits
  // and NOP numbers seen ahead of the window.
  wire       walk     = slot_pending[received_ptr[6:0]] & (received_ptr != next_seq);

  assign recv_walk = walk;
  wire [9:0] seq_next = flit_seq + 10'd1;

  always @(posedge clk) begin
    if (core_reset) begin
      st_synced <= 1'b0;
      st_release_ptr <= 10'd0;
      release_slot_next <= 7'd1;
      received_ptr <= 10'd0;
      next_seq <= 10'd0;
      highest_next <= 10'd0;
    end else if (flit_sync) begin
      st_synced <= 1'b1;
      st_release_ptr <= seq_next;
      release_slot_next <= seq_next[6:0] + 7'd1;
      received_ptr <= seq_next;
      next_seq <= seq_next;
      highest_next <= seq_next;
    end else begin
      if (read_done) begin
        st_release_ptr <= st_release_ptr + 10'd1;
        release_slot_next <= release_slot_next + 7'd1;
      end
      if (walk) begin
        received_ptr <= received_ptr + 10'd1;
      end
      if (flit_extend) begin
        next_seq <= seq_next;
      end
      if (flit_known) begin
        highest_next <= seq_next;
      end
    end
  end

  // A gap is judged only once received has stopped walking.
  always @(posedge clk) begin
    if (core_reset) begin
      recv_settled <= 1'b0;
      st_gap_open <= 1'b0;
    end else begin
      recv_settled <= ~walk;
      if (!walk) begin
        st_gap_open <= (received_ptr != highest_next);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  reg       read_q;
  reg       read_qq;
  reg [1:0] beat_q;
  reg [1:0] beat_qq;

  always @(posedge clk) begin
    if (core_reset) begin
      read_q <= 1'b0;
      read_qq <= 1'b0;
      rel_valid <= 1'b0;
      ev_flit_released <= 1'b0;
    end else begin
      read_q <= read_go;
      read_qq <= read_q;
      rel_valid <= read_qq;
      ev_flit_released <= read_done;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      beat_q <= 2'd0;
      beat_qq <= 2'd0;
      rel_beat <= 2'd0;
    end else begin
      beat_q <= read_beat;
      beat_qq <= beat_q;
      rel_beat <= beat_qq;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  wire [9:0] received_lead = received_ptr - st_release_ptr;
  wire [9:0] next_lead     = next_seq - received_ptr;
  wire [9:0] known_lead    = highest_next - received_ptr;

  always @(posedge clk) begin
    if (!core_reset) begin
      assert ((slot_present & ~slot_pending) == 128'd0);
      assert (release_present == (slot_present[release_slot] | (set_present_q & (set_slot_q == release_slot))));
      assert (!read_go | slot_present[release_slot] | (set_present_q & (set_slot_q == release_slot)));
      assert (!set_present_q | (slot_pending[set_slot_q] & ~slot_present[set_slot_q]));
      assert (release_slot_next == release_slot + 7'd1);
      assert (credits <= 3'd4);
      assert (received_lead <= 10'd128);
      assert (next_lead <= 10'd128);
      assert (known_lead <= 10'd512);
      assert (next_lead <= known_lead);
      assert (!(read_go & wr_go & (read_bank == wr_bank)));
    end
  end

endmodule
