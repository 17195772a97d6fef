// ----------------------------------------------------------------------------
// wr_pool.v : 12-beat write pool with speculative bank writes
// ----------------------------------------------------------------------------
module wr_pool (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // beats from the FIFO, under flit_dec control
  input  wire [511:0] beat_data,
  input  wire [1:0]   beat_index,
  input  wire         pool_load,
  input  wire         pool_drop,
  input  wire         flit_commit,
  input  wire [6:0]   flit_slot,

  // slot predicted for a new flit
  input  wire         spec_ok,
  input  wire [6:0]   spec_slot,

  // bank grant
  input  wire [6:0]   release_slot,
  input  wire [6:0]   release_slot_next,
  output wire [1:0]   wr_ready,
  output wire         wr_oldest_bank,
  output wire         wr_urgent,
  input  wire         wr_go,
  input  wire         wr_pick_oldest,
  input  wire         wr_bank,
  input  wire         read_bank,

  // selected beat
  output wire [7:0]   wr_addr,
  output wire         wr_last,
  output wire         wr_fills_release,
  output wire         wr_fills_next,
  output reg  [511:0] wr_data
);

  localparam ENTRIES = 12;

  integer k;
  integer m;
  genvar  i;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  // An entry is committed (its flit is in the window, the beat waits for its
  // write) or belongs to the flit being assembled. An uncommitted entry with
  // spec set still waits for its speculative write.
  reg [ENTRIES-1:0]   valid;
  reg [ENTRIES-1:0]   committed;
  reg [ENTRIES-1:0]   spec;
  reg [ENTRIES*7-1:0] slot;
  reg [ENTRIES*2-1:0] beat;

  // prediction of the flit being assembled
  reg       predicted;
  reg [6:0] predicted_slot;

  wire first = pool_load & (beat_index == 2'd0);
  wire last  = pool_load & (beat_index == 2'd3);
  wire keep  = pool_load & (~last | flit_commit);

  wire       speculate   = first ? spec_ok : predicted;
  wire [6:0] target_slot = last ? flit_slot : (first ? spec_slot : predicted_slot);
  wire       hit         = predicted & (flit_slot == predicted_slot);

  always @(posedge clk) begin
    if (core_reset) begin
      predicted <= 1'b0;
      predicted_slot <= 7'd0;
    end else if (first) begin
      predicted <= spec_ok;
      predicted_slot <= spec_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Free entry
  // --------------------------------------------------------------------------
  reg [ENTRIES-1:0] free_pick;

  always @(*) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
      free_pick[k] = ~valid[k];
      for (m = 0; m < k; m = m + 1) begin
        free_pick[k] = free_pick[k] & valid[m];
      end
    end
  end

  wire [ENTRIES-1:0] alloc = free_pick & {ENTRIES{pool_load}};

  wire overflow = keep & (&valid);

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------
  // older[i][j] for i < j is set when entry i arrived before entry j.
  reg [ENTRIES*ENTRIES-1:0] older;
  reg [ENTRIES*ENTRIES-1:0] precedes;

  always @(posedge clk) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
      for (m = k + 1; m < ENTRIES; m = m + 1) begin
        if (alloc[m]) begin
          older[k*ENTRIES+m] <= 1'b1;
        end else if (alloc[k]) begin
          older[k*ENTRIES+m] <= 1'b0;
        end
      end
    end
  end

  always @(*) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
      for (m = 0; m < ENTRIES; m = m + 1) begin
        if (k < m) begin
          precedes[k*ENTRIES+m] = older[k*ENTRIES+m];
        end else if (k > m) begin
          precedes[k*ENTRIES+m] = ~older[m*ENTRIES+k];
        end else begin
          precedes[k*ENTRIES+m] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Oldest waiting beat
  // --------------------------------------------------------------------------
  reg [ENTRIES-1:0] in_bank1;
  reg [ENTRIES-1:0] waiting;

  always @(*) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
      in_bank1[k] = slot[k*7];
      waiting[k] = valid[k] & (committed[k] | spec[k]);
    end
  end

  wire [ENTRIES-1:0] waiting0 = waiting & ~in_bank1;
  wire [ENTRIES-1:0] waiting1 = waiting & in_bank1;

  reg [ENTRIES-1:0] oldest0;
  reg [ENTRIES-1:0] oldest1;
  reg [ENTRIES-1:0] oldest;

  always @(*) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
      oldest0[k] = waiting0[k];
      oldest1[k] = waiting1[k];
      oldest[k] = waiting[k];
      for (m = 0; m < ENTRIES; m = m + 1) begin
        if (m != k) begin
          oldest0[k] = oldest0[k] & (~waiting0[m] | precedes[k*ENTRIES+m]);
          oldest1[k] = oldest1[k] & (~waiting1[m] | precedes[k*ENTRIES+m]);
          oldest[k] = oldest[k] & (~waiting[m] | precedes[k*ENTRIES+m]);
        end
      end
    end
  end

  assign wr_ready = {|waiting1, |waiting0};
  assign wr_oldest_bank = |(oldest & in_bank1);

  // Committed beats are always older than those of the flit in assembly, so
  // a bank with a committed beat writes a committed beat.
  wire committed0 = |(valid & committed & ~in_bank1);
  wire committed1 = |(valid & committed & in_bank1);

  // --------------------------------------------------------------------------
  // Selected beat
  // --------------------------------------------------------------------------
  // The pool writes its oldest beat, or while the read holds a bank, the
  // oldest beat of the other bank. Both choices come from registers, so the
  // wide data multiplexer does not wait for the grant.
  wire [ENTRIES-1:0] oldest_free = read_bank ? oldest0 : oldest1;
  wire [ENTRIES-1:0] select      = wr_pick_oldest ? oldest : oldest_free;
  wire [ENTRIES-1:0] written     = select & {ENTRIES{wr_go}};

  // last beats of the flits at the release pointer and the one after it
  reg [ENTRIES-1:0] last_beat;
  reg [ENTRIES-1:0] at_release;
  reg [ENTRIES-1:0] at_next;

  always @(*) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
      last_beat[k] = (beat[k*2 +: 2] == 2'd3);
      at_release[k] = (slot[k*7 +: 7] == release_slot);
      at_next[k] = (slot[k*7 +: 7] == release_slot_next);
    end
  end

  reg [6:0] select_slot;
  reg [1:0] select_beat;

  always @(*) begin
    select_slot = 7'd0;
    select_beat = 2'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      select_slot = select_slot | ({7{select[k]}} & slot[k*7 +: 7]);
      select_beat = select_beat | ({2{select[k]}} & beat[k*2 +: 2]);
    end
  end

  assign wr_addr = {select_slot[6:1], select_beat};
  assign wr_last = (select_beat == 2'd3);
  assign wr_fills_release = |(select & last_beat & at_release);
  assign wr_fills_next = |(select & last_beat & at_next);

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (core_reset) begin
        valid[k] <= 1'b0;
        committed[k] <= 1'b0;
        spec[k] <= 1'b0;
      end else if (alloc[k]) begin
        valid[k] <= keep;
        committed[k] <= last;
        spec[k] <= ~last & speculate;
      end else if (committed[k]) begin
        if (written[k]) begin
          valid[k] <= 1'b0;
          committed[k] <= 1'b0;
        end
      end else if (pool_drop) begin
        valid[k] <= 1'b0;
        spec[k] <= 1'b0;
      end else if (flit_commit) begin
        // A beat already in its predicted slot is done. Any other beat is
        // written again to the slot of the flit's own number.
        if (hit & (~spec[k] | written[k])) begin
          valid[k] <= 1'b0;
        end else begin
          committed[k] <= valid[k];
        end
        spec[k] <= 1'b0;
      end else if (written[k]) begin
        spec[k] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
      if (alloc[k]) begin
        slot[k*7 +: 7] <= target_slot;
        beat[k*2 +: 2] <= beat_index;
      end else if (flit_commit & ~committed[k]) begin
        slot[k*7 +: 7] <= flit_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry data
  // --------------------------------------------------------------------------
  wire [ENTRIES*512-1:0] entry_data;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg [511:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= beat_data;
      end

      assign entry_data[i*512 +: 512] = data;
    end
  endgenerate

  always @(*) begin
    wr_data = 512'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      wr_data = wr_data | ({512{select[k]}} & entry_data[k*512 +: 512]);
    end
  end

  // --------------------------------------------------------------------------
  // Committed beats waiting
  // --------------------------------------------------------------------------
  // Counted rather than summed from the entries, so that the bank override
  // comes straight from a register.
  reg [3:0] commit_count;
  reg [1:0] held_count;
  reg [1:0] spec_count;

  wire write_committed = wr_go & (wr_bank ? committed1 : committed0);
  wire write_spec      = wr_go & ~write_committed;

  wire [1:0] spec_left = spec_count - {1'b0, write_spec};
  wire [1:0] converted = hit ? spec_left : held_count;
  wire [3:0] remaining = commit_count - {3'd0, write_committed};
  wire [3:0] grown     = remaining + {2'd0, converted} + 4'd1;

  always @(posedge clk) begin
    if (core_reset) begin
      commit_count <= 4'd0;
    end else begin
      commit_count <= flit_commit ? grown : remaining;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      held_count <= 2'd0;
      spec_count <= 2'd0;
    end else if (first) begin
      held_count <= 2'd1;
      spec_count <= {1'b0, spec_ok};
    end else if (pool_drop | flit_commit) begin
      held_count <= 2'd0;
      spec_count <= 2'd0;
    end else if (keep) begin
      held_count <= held_count + 2'd1;
      spec_count <= spec_left + {1'b0, predicted};
    end else begin
      spec_count <= spec_left;
    end
  end

  assign wr_urgent = commit_count[3];

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  reg [3:0] committed_entries;
  reg [3:0] held_entries;
  reg [3:0] spec_entries;
  reg       early_last;

  always @(*) begin
    committed_entries = 4'd0;
    held_entries = 4'd0;
    spec_entries = 4'd0;
    early_last = 1'b0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      committed_entries = committed_entries + {3'd0, valid[k] & committed[k]};
      held_entries = held_entries + {3'd0, valid[k] & ~committed[k]};
      spec_entries = spec_entries + {3'd0, valid[k] & ~committed[k] & spec[k]};
      for (m = 0; m < ENTRIES; m = m + 1) begin
        if (m != k) begin
          early_last = early_last | (written[k] & (beat[k*2 +: 2] == 2'd3) & valid[m] & committed[m] & (slot[m*7 +: 7] == slot[k*7 +: 7]));
        end
      end
    end
  end

  // The pool must never be full when a beat arrives, and the last beat of a
  // flit must be its last write, because that write sets the presence bit.
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!overflow);
      assert (!early_last);
      assert (commit_count == committed_entries);
      assert ({2'd0, held_count} == held_entries);
      assert ({2'd0, spec_count} == spec_entries);
      assert (!wr_go | (|select));
    end
  end

endmodule
