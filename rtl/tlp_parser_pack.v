// ----------------------------------------------------------------------------
// tlp_parser_pack.v : payload packing into 16-DW beats
// ----------------------------------------------------------------------------
module tlp_parser_pack (
  input  wire         clk_core,
  input  wire         core_reset,
  input  wire         scan_en,

  // segment from the walker
  input  wire [511:0] seg_data,
  input  wire [3:0]   seg_cursor,
  input  wire [4:0]   seg_count,
  input  wire [4:0]   seg_count_a,
  input  wire         seg_start_a,
  input  wire         seg_start_b,
  input  wire         seg_end_a,
  input  wire         seg_end_b,
  input  wire         seg_end_last,
  output wire         stall,

  // packed beats
  output wire         dat_valid,
  output wire [511:0] dat_data,
  output wire [15:0]  dat_dwen,
  output wire         dat_eop,
  output wire [4:0]   dat_starts,
  input  wire         dat_space
);

  // --------------------------------------------------------------------------
  // Placement of the segment
  // --------------------------------------------------------------------------
  // The partial beat holds pack_fill double words. A closed partial beat
  // (full, or ending a TLP after a full beat left in the same cycle) is sent
  // before the segment, which then starts a new beat.
  reg  [511:0] pack_data;
  reg  [4:0]   pack_fill;
  reg  [4:0]   pack_starts;
  reg          pack_end;
  reg          pack_closed;
  reg  [511:0] out_data;
  reg  [15:0]  out_dwen;
  reg  [4:0]   out_starts;
  reg          out_end;
  reg          out_valid;

  wire         advance = ~(out_valid & ~dat_space);
  wire         flush   = pack_closed;
  wire [4:0]   base    = flush ? 5'd0 : pack_fill;
  wire [4:0]   total   = base + seg_count;
  wire [3:0]   shift   = seg_cursor - base[3:0];
  wire         full    = total[4];
  wire         emit    = flush | full | seg_end_last;
  wire [511:0] rotated;

  tlp_parser_rotate #(
    .OUT_WORDS (16)
  ) u_rotate (
    .data_in  (seg_data),
    .amount   (shift),
    .data_out (rotated)
  );

  // starts and ends past the beat boundary
  wire [4:0]   after_a     = base + seg_count_a;
  wire         start_over  = seg_start_b & after_a[4];
  wire         end_a_over  = seg_end_a & (after_a > 5'd16);
  wire         end_b_over  = seg_end_b & (total > 5'd16);
  wire [4:0]   starts_here = {4'd0, seg_start_a} + {4'd0, seg_start_b & ~start_over};
  wire         ends_here   = (seg_end_a & ~end_a_over) | (seg_end_b & ~end_b_over);
  wire [4:0]   emit_fill   = flush ? pack_fill : full ? 5'd16 : total;
  wire [15:0]  emit_dwen;

  genvar position;
  generate
    for (position = 0; position < 16; position = position + 1) begin : gen_dwen
      assign emit_dwen[position] = emit_fill > position;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Partial beat
  // --------------------------------------------------------------------------
  wire         pack_clk;
  wire [511:0] pack_next;

  generate
    for (position = 0; position < 16; position = position + 1) begin : gen_pack
      wire keep = ~emit & (pack_fill > position);
      assign pack_next[32*position +: 32] = keep ? pack_data[32*position +: 32] : rotated[32*position +: 32];
    end
  endgenerate

  clock_gate u_pack_gate (
    .clk         (clk_core),
    .enable      (advance & (seg_count != 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always @(posedge pack_clk) begin
    pack_data <= pack_next;
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      pack_fill   <= 5'd0;
      pack_starts <= 5'd0;
      pack_end    <= 1'b0;
      pack_closed <= 1'b0;
    end else if (advance) begin
      if (flush) begin
        pack_fill   <= seg_count;
        pack_starts <= {4'd0, seg_start_a} + {4'd0, seg_start_b};
        pack_end    <= seg_end_a | seg_end_b;
        pack_closed <= seg_count[4] | seg_end_last;
      end else if (emit) begin
        pack_fill   <= full ? {1'b0, total[3:0]} : 5'd0;
        pack_starts <= {4'd0, start_over};
        pack_end    <= end_a_over | end_b_over;
        pack_closed <= seg_end_last & (total > 5'd16);
      end else begin
        pack_fill   <= total;
        pack_starts <= pack_starts + starts_here;
        pack_end    <= pack_end | ends_here;
        pack_closed <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output beat
  // --------------------------------------------------------------------------
  wire         out_clk;
  wire [511:0] out_next;

  generate
    for (position = 0; position < 16; position = position + 1) begin : gen_out
      wire old = flush | (pack_fill > position);
      assign out_next[32*position +: 32] = old ? pack_data[32*position +: 32] : rotated[32*position +: 32];
    end
  endgenerate

  clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (advance & emit),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= out_next;
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      out_valid  <= 1'b0;
      out_dwen   <= 16'd0;
      out_starts <= 5'd0;
      out_end    <= 1'b0;
    end else if (advance) begin
      out_valid <= emit;
      if (emit) begin
        out_dwen   <= emit_dwen;
        out_starts <= flush ? pack_starts : pack_starts + starts_here;
        out_end    <= flush ? pack_end : pack_end | ends_here;
      end
    end
  end

  assign stall      = ~advance;
  assign dat_valid  = out_valid;
  assign dat_data   = out_data;
  assign dat_dwen   = out_dwen;
  assign dat_eop    = out_end;
  assign dat_starts = out_starts;

endmodule
