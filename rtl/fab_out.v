// ----------------------------------------------------------------------------
// fab_out.v : fabric header and data skid buffers
// ----------------------------------------------------------------------------
module fab_out (
  input  wire         clk_core,
  input  wire         core_reset,

  // headers from the header queue
  input  wire         hdr_valid,
  input  wire [127:0] hdr_data,
  output wire         hdr_space,

  // packed beats from the parser
  input  wire         dat_valid,
  input  wire [511:0] dat_data,
  input  wire [15:0]  dat_dwen,
  input  wire         dat_eop,
  input  wire [4:0]   dat_starts,
  output wire         dat_space,

  // fabric header stream
  output wire [127:0] fab_hdr,
  output wire         fab_hdr_valid,
  input  wire         fab_hdr_ready,

  // fabric data stream
  output wire [511:0] fab_dat,
  output wire         fab_dat_valid,
  output wire         fab_dat_sop,
  output wire         fab_dat_eop,
  output wire [15:0]  fab_dat_dwen,
  input  wire         fab_dat_ready,

  // event to the counters
  output wire         ev_tlp_out
);

  // Each stream has two entries, written only while one is free and read
  // through a multiplexer whose select is a flop. The ready inputs reach
  // only the pointer, occupancy, valid and count flops, never the entries.

  // --------------------------------------------------------------------------
  // Header stream
  // --------------------------------------------------------------------------
  reg  [127:0] header_slot0;
  reg  [127:0] header_slot1;
  reg          header_read;
  reg          header_write;
  reg          header_occupied;
  reg          header_full;
  reg          tlp_event;

  wire         header_take   = hdr_valid & ~header_full;
  wire         header_accept = header_occupied & fab_hdr_ready;

  always @(posedge clk_core) begin
    if (header_take & ~header_write) begin
      header_slot0 <= hdr_data;
    end
    if (header_take & header_write) begin
      header_slot1 <= hdr_data;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      header_read     <= 1'b0;
      header_write    <= 1'b0;
      header_occupied <= 1'b0;
      header_full     <= 1'b0;
      tlp_event       <= 1'b0;
    end else begin
      header_read     <= header_read ^ header_accept;
      header_write    <= header_write ^ header_take;
      header_occupied <= fab_hdr_ready ? header_full | header_take : header_occupied | header_take;
      header_full     <= ~fab_hdr_ready & (header_full | (header_occupied & header_take));
      tlp_event       <= header_accept;
    end
  end

  assign fab_hdr       = header_read ? header_slot1 : header_slot0;
  assign fab_hdr_valid = header_occupied & ~core_reset;
  assign hdr_space     = ~header_full;
  assign ev_tlp_out    = tlp_event;

  // --------------------------------------------------------------------------
  // Data stream
  // --------------------------------------------------------------------------
  reg  [511:0] data_slot0;
  reg  [511:0] data_slot1;
  reg  [15:0]  dwen_slot0;
  reg  [15:0]  dwen_slot1;
  reg  [4:0]   starts_slot0;
  reg  [4:0]   starts_slot1;
  reg          sop_slot0;
  reg          sop_slot1;
  reg          eop_slot0;
  reg          eop_slot1;
  reg          data_read;
  reg          data_write;
  reg          data_occupied;
  reg          data_full;
  reg          data_valid_q;
  reg  [6:0]   ahead;

  wire         data_take   = dat_valid & ~data_full;
  wire         data_accept = data_valid_q & fab_dat_ready;

  always @(posedge clk_core) begin
    if (data_take & ~data_write) begin
      data_slot0 <= dat_data;
    end
    if (data_take & data_write) begin
      data_slot1 <= dat_data;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      dwen_slot0   <= 16'd0;
      dwen_slot1   <= 16'd0;
      starts_slot0 <= 5'd0;
      starts_slot1 <= 5'd0;
      sop_slot0    <= 1'b0;
      sop_slot1    <= 1'b0;
      eop_slot0    <= 1'b0;
      eop_slot1    <= 1'b0;
    end else begin
      if (data_take & ~data_write) begin
        dwen_slot0   <= dat_dwen;
        starts_slot0 <= dat_starts;
        sop_slot0    <= dat_starts != 5'd0;
        eop_slot0    <= dat_eop;
      end
      if (data_take & data_write) begin
        dwen_slot1   <= dat_dwen;
        starts_slot1 <= dat_starts;
        sop_slot1    <= dat_starts != 5'd0;
        eop_slot1    <= dat_eop;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header before data
  // --------------------------------------------------------------------------
  // ahead counts the headers with payload accepted, less the TLP starts of
  // the data beats accepted. A beat is offered only when ahead covers its
  // starts, so every header is accepted in an earlier cycle than its first
  // data beat. Every TLP counted in ahead has its first payload double word
  // in one of at most five beats between the walker and the fabric, so
  // ahead stays below 5 x 16 + 2 and seven bits suffice.
  //
  // Each next value is prepared for both outcomes of both ready inputs, so
  // that the ready inputs drive only the final selection.
  wire [4:0]   head_starts  = data_read ? starts_slot1 : starts_slot0;
  wire [4:0]   other_starts = data_read ? starts_slot0 : starts_slot1;
  wire [4:0]   keep_starts  = data_occupied ? head_starts : dat_starts;
  wire [4:0]   pop_starts   = data_full ? other_starts : dat_starts;
  wire         keep_filled  = data_occupied | data_take;
  wire         pop_filled   = data_full | data_take;
  wire         header_paid  = header_occupied & fab_hdr[30];
  wire         header_plus  = header_paid & fab_hdr_ready;

  wire [6:0]   keep_ahead      = ahead;
  wire [6:0]   keep_ahead_plus = ahead + 7'd1;
  wire [6:0]   pop_ahead       = ahead - {2'd0, head_starts};
  wire [6:0]   pop_ahead_plus  = pop_ahead + 7'd1;

  wire         keep_ok      = keep_filled & (keep_ahead >= {2'd0, keep_starts});
  wire         keep_ok_plus = keep_filled & (keep_ahead_plus >= {2'd0, keep_starts});
  wire         pop_ok       = pop_filled & (pop_ahead >= {2'd0, pop_starts});
  wire         pop_ok_plus  = pop_filled & (pop_ahead_plus >= {2'd0, pop_starts});

  always @(posedge clk_core) begin
    if (core_reset) begin
      data_read     <= 1'b0;
      data_write    <= 1'b0;
      data_occupied <= 1'b0;
      data_full     <= 1'b0;
      data_valid_q  <= 1'b0;
      ahead         <= 7'd0;
    end else begin
      data_read     <= data_read ^ data_accept;
      data_write    <= data_write ^ data_take;
      data_occupied <= data_accept ? pop_filled : keep_filled;
      data_full     <= ~data_accept & (data_full | (data_occupied & data_take));
      if (data_accept) begin
        data_valid_q <= header_plus ? pop_ok_plus : pop_ok;
        ahead        <= header_plus ? pop_ahead_plus : pop_ahead;
      end else begin
        data_valid_q <= header_plus ? keep_ok_plus : keep_ok;
        ahead        <= header_plus ? keep_ahead_plus : keep_ahead;
      end
    end
  end

  assign fab_dat       = data_read ? data_slot1 : data_slot0;
  assign fab_dat_dwen  = data_read ? dwen_slot1 : dwen_slot0;
  assign fab_dat_sop   = data_read ? sop_slot1 : sop_slot0;
  assign fab_dat_eop   = data_read ? eop_slot1 : eop_slot0;
  assign fab_dat_valid = data_valid_q & ~core_reset;
  assign dat_space     = ~data_full;

endmodule
