// ----------------------------------------------------------------------------
// tlp_parser.v : TLP extraction across flits and payload packing
// ----------------------------------------------------------------------------
module tlp_parser (
  input  wire         clk_core,
  input  wire         core_reset,
  input  wire         scan_en,

  // released beats
  input  wire         rel_valid,
  input  wire [511:0] rel_data,
  input  wire [1:0]   rel_beat,
  output wire         rel_credit,

  // header queue
  output wire         hdr_push,
  output wire [127:0] hdr_push_data,
  input  wire         hdr_almost_full,

  // packed payload
  output wire         dat_valid,
  output wire [511:0] dat_data,
  output wire [15:0]  dat_dwen,
  output wire         dat_eop,
  output wire [4:0]   dat_starts,
  input  wire         dat_space
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  reg  [1:0]    write_index;
  reg  [1:0]    read_index;
  reg  [2:0]    buffer_count;
  reg           credit_pulse;
  wire [2055:0] buffer_flat;
  wire          cur_free;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : gen_buffer
      wire        entry_clk;
      reg [513:0] entry_beat;

      // Every arriving beat is written at write_index, also one that
      // bypasses the buffer, so these enables never wait for the walker.
      clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (rel_valid & (write_index == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_beat <= {rel_beat, rel_data};
      end

      assign buffer_flat[514*entry +: 514] = entry_beat;
    end
  endgenerate

  wire         buffer_empty = buffer_count == 3'd0;
  wire         bypass       = rel_valid & buffer_empty & cur_free;
  wire         buffer_push  = rel_valid & ~bypass;
  wire         buffer_pop   = cur_free & ~buffer_empty;
  wire [513:0] source       = buffer_empty ? {rel_beat, rel_data} : buffer_flat[514*read_index +: 514];

  always @(posedge clk_core) begin
    if (core_reset) begin
      write_index  <= 2'd0;
      read_index   <= 2'd0;
      buffer_count <= 3'd0;
      credit_pulse <= 1'b0;
    end else begin
      write_index  <= write_index + {1'b0, buffer_push};
      read_index   <= read_index + {1'b0, buffer_pop};
      buffer_count <= buffer_count + {2'b0, buffer_push} - {2'b0, buffer_pop};
      credit_pulse <= buffer_pop | bypass;
    end
  end

  assign rel_credit = credit_pulse;

  // --------------------------------------------------------------------------
  // Header fields of every double word
  // --------------------------------------------------------------------------
  // For each position the advance is the position of the following header,
  // had a header started there, counted from the end of the beat. A negative
  // advance puts that header inside the same beat, which a header from DW 13
  // on can never do, so only DW 0 to 12 keep a sign bit.
  wire         source_last = source[513:512] == 2'd3;
  wire [15:0]  source_zero;
  wire [175:0] source_advance;
  wire [12:0]  source_inside;

  genvar word;
  generate
    for (word = 0; word < 16; word = word + 1) begin : gen_decode
      localparam [11:0] FROM_MIDDLE = word + 3 - 16;
      localparam [11:0] FROM_LAST   = word + 3 - 11;

      wire [31:0] dw      = source[32*word +: 32];
      wire [10:0] payload = ~dw[30] ? 11'd0 : (dw[9:0] == 10'd0) ? 11'd1024 : {1'b0, dw[9:0]};
      wire [11:0] offset  = (source_last ? FROM_LAST : FROM_MIDDLE) + {11'd0, dw[29]};
      wire [11:0] advance = {1'b0, payload} + offset;

      assign source_zero[word]             = dw[31:24] == 8'd0;
      assign source_advance[11*word +: 11] = advance[10:0];

      if (word < 13) begin : gen_inside
        assign source_inside[word] = advance[11];
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Current beat
  // --------------------------------------------------------------------------
  reg  [511:0] cur_data;
  reg  [1:0]   cur_beat;
  reg  [15:0]  cur_zero;
  reg  [175:0] cur_advance;
  reg  [12:0]  cur_inside;
  reg          cur_valid;
  wire         cur_clk;
  wire         cur_load = cur_free & (rel_valid | ~buffer_empty);

  clock_gate u_cur_gate (
    .clk         (clk_core),
    .enable      (cur_load),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always @(posedge cur_clk) begin
    cur_data    <= source[511:0];
    cur_beat    <= source[513:512];
    cur_zero    <= source_zero;
    cur_advance <= source_advance;
    cur_inside  <= source_inside;
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      cur_valid <= 1'b0;
    end else if (cur_free) begin
      cur_valid <= rel_valid | ~buffer_empty;
    end
  end

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------
  // next_header is the position of the next header, counted from DW 0 of the
  // current beat in TLP-area double words, and cursor is the first double
  // word of the beat not yet taken. A header that runs past the end of a beat
  // leaves header_rest of its double words at the start of the next one.
  reg  [10:0] next_header;
  reg  [3:0]  cursor;
  reg  [1:0]  header_rest;
  reg  [1:0]  header_got;
  reg         header_long;
  reg         first_pending;
  reg         padding;
  wire        pack_stall;

  wire        acting     = cur_valid & ~pack_stall & ~hdr_almost_full;
  wire        cur_last   = cur_beat == 2'd3;
  wire [4:0]  beat_end   = cur_last ? 5'd11 : 5'd16;
  wire [3:0]  here_pos   = next_header[3:0];
  wire        here       = (next_header[10:4] == 7'd0) & (~cur_last | (here_pos < 4'd11));
  wire        completing = header_rest != 2'd0;
  wire        take       = here & ~completing & ~padding;

  // header at here_pos
  wire [31:0] here_word    = cur_data[32*here_pos +: 32];
  wire [10:0] here_advance = cur_advance[11*here_pos +: 11];
  wire [15:0] inside_flags = {3'd0, cur_inside};
  wire        here_zero    = cur_zero[here_pos];
  wire        here_payload = here_word[30];
  wire        here_long    = here_word[29];
  wire [4:0]  header_end   = {1'b0, here_pos} + (here_long ? 5'd4 : 5'd3);
  wire        crossing     = header_end > beat_end;
  wire        stay         = inside_flags[here_pos];
  wire        ends_at_edge = ~stay & (here_advance == 11'd0);

  wire        case_tail      = ~padding & ~completing & ~here;
  wire        case_pad_start = take & here_zero;
  wire        case_cross     = take & ~here_zero & crossing;
  wire        case_header    = take & ~here_zero & ~crossing;

  // Run a is the payload before here_pos, run b the payload after a header
  // taken whole. While padding, next_header and cursor are both zero, so
  // run a is empty.
  wire [4:0]  run_end  = here ? {1'b0, here_pos} : beat_end;
  wire [4:0]  count_a  = run_end - {1'b0, cursor};
  wire [4:0]  count_b  = ~case_header ? 5'd0 : ~stay ? beat_end - header_end : here_payload ? {1'b0, here_word[3:0]} : 5'd0;
  wire [4:0]  count    = count_a + count_b;
  wire        has_a    = count_a != 5'd0;
  wire        has_b    = count_b != 5'd0;
  wire        start_a  = has_a & first_pending;
  wire        end_a    = has_a & (next_header <= {6'd0, beat_end});
  wire        end_b    = has_b & (stay | ends_at_edge);
  wire        end_last = has_b ? end_b : end_a;

  // beat done
  wire        consume = padding | case_tail | case_pad_start | case_cross | (completing & ~here) | (case_header & ~stay);

  assign cur_free = ~cur_valid | (acting & consume);

  // next walker state
  wire [10:0] after_beat = next_header - {6'd0, beat_end};
  wire [3:0]  stay_pos   = here_advance[3:0] + beat_end[3:0];
  wire [4:0]  cross_rest = header_end - beat_end;
  wire [4:0]  cross_got  = beat_end - {1'b0, here_pos};

  always @(posedge clk_core) begin
    if (core_reset) begin
      next_header   <= 11'd0;
      cursor        <= 4'd0;
      header_rest   <= 2'd0;
      header_got    <= 2'd0;
      header_long   <= 1'b0;
      first_pending <= 1'b0;
      padding       <= 1'b0;
    end else if (acting) begin
      if (padding | case_pad_start) begin
        next_header   <= 11'd0;
        cursor        <= 4'd0;
        first_pending <= 1'b0;
        padding       <= ~cur_last;
      end else if (case_cross) begin
        next_header   <= here_advance;
        cursor        <= cross_rest[3:0];
        header_rest   <= cross_rest[1:0];
        header_got    <= cross_got[1:0];
        header_long   <= here_long;
        first_pending <= here_payload;
      end else if (case_header) begin
        next_header   <= stay ? {7'd0, stay_pos} : here_advance;
        cursor        <= stay ? stay_pos : 4'd0;
        first_pending <= here_payload & ~has_b;
      end else begin
        next_header   <= here ? next_header : after_beat;
        cursor        <= here ? here_pos : 4'd0;
        header_rest   <= 2'd0;
        first_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header capture
  // --------------------------------------------------------------------------
  // A header that crossed into this beat takes its remaining double words
  // from DW 0 on, so the rotation then runs backwards by header_got.
  reg          header_ready;
  wire [3:0]   header_shift = completing ? 4'd0 - {2'd0, header_got} : here_pos;
  wire [127:0] header_words;
  wire         header_whole = acting & (case_cross | case_header);

  tlp_parser_rotate #(
    .OUT_WORDS (4)
  ) u_header_rotate (
    .data_in  (cur_data),
    .amount   (header_shift),
    .data_out (header_words)
  );

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_header
      wire        slot_clk;
      wire [31:0] slot_in;
      reg  [31:0] slot_word;

      if (slot == 3) begin : gen_fourth
        assign slot_in = header_words[127:96] & {32{completing ? header_long : here_long}};
      end else begin : gen_first
        assign slot_in = header_words[32*slot +: 32];
      end

      clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (header_whole | (acting & completing & (slot >= header_got))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_word <= slot_in;
      end

      assign hdr_push_data[32*slot +: 32] = slot_word;
    end
  endgenerate

  always @(posedge clk_core) begin
    if (core_reset) begin
      header_ready <= 1'b0;
    end else begin
      header_ready <= acting & (completing | case_header);
    end
  end

  assign hdr_push = header_ready;

  // --------------------------------------------------------------------------
  // Segment to the packing stage
  // --------------------------------------------------------------------------
  // The header gap is closed here, so that run b follows run a. Positions
  // past DW 12 never carry payload after a header and keep their word.
  wire [511:0] closed;

  genvar position;
  generate
    for (position = 0; position < 16; position = position + 1) begin : gen_gap
      wire [31:0] own = cur_data[32*position +: 32];

      if (position < 12) begin : gen_both
        wire        gap    = case_header & (here_pos <= position);
        wire [31:0] after3 = cur_data[32*(position+3) +: 32];
        wire [31:0] after4 = cur_data[32*(position+4) +: 32];
        assign closed[32*position +: 32] = ~gap ? own : here_long ? after4 : after3;
      end else if (position == 12) begin : gen_three
        wire        gap    = case_header & (here_pos <= position);
        wire [31:0] after3 = cur_data[32*(position+3) +: 32];
        assign closed[32*position +: 32] = gap ? after3 : own;
      end else begin : gen_none
        assign closed[32*position +: 32] = own;
      end
    end
  endgenerate

  reg  [511:0] seg_data;
  reg  [3:0]   seg_cursor;
  reg  [4:0]   seg_count;
  reg  [4:0]   seg_count_a;
  reg          seg_start_a;
  reg          seg_start_b;
  reg          seg_end_a;
  reg          seg_end_b;
  reg          seg_end_last;
  wire         seg_clk;

  clock_gate u_seg_gate (
    .clk         (clk_core),
    .enable      (acting),
    .test_enable (scan_en),
    .gated_clk   (seg_clk)
  );

  always @(posedge seg_clk) begin
    seg_data   <= closed;
    seg_cursor <= cursor;
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      seg_count    <= 5'd0;
      seg_count_a  <= 5'd0;
      seg_start_a  <= 1'b0;
      seg_start_b  <= 1'b0;
      seg_end_a    <= 1'b0;
      seg_end_b    <= 1'b0;
      seg_end_last <= 1'b0;
    end else if (~pack_stall) begin
      seg_count    <= acting ? count : 5'd0;
      seg_count_a  <= acting ? count_a : 5'd0;
      seg_start_a  <= acting & start_a;
      seg_start_b  <= acting & has_b;
      seg_end_a    <= acting & end_a;
      seg_end_b    <= acting & end_b;
      seg_end_last <= acting & end_last;
    end
  end

  // --------------------------------------------------------------------------
  // Packing stage
  // --------------------------------------------------------------------------
  tlp_parser_pack u_pack (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .seg_data     (seg_data),
    .seg_cursor   (seg_cursor),
    .seg_count    (seg_count),
    .seg_count_a  (seg_count_a),
    .seg_start_a  (seg_start_a),
    .seg_start_b  (seg_start_b),
    .seg_end_a    (seg_end_a),
    .seg_end_b    (seg_end_b),
    .seg_end_last (seg_end_last),
    .stall        (pack_stall),
    .dat_valid    (dat_valid),
    .dat_data     (dat_data),
    .dat_dwen     (dat_dwen),
    .dat_eop      (dat_eop),
    .dat_starts   (dat_starts),
    .dat_space    (dat_space)
  );

endmodule
