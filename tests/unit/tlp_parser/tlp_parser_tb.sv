// ----------------------------------------------------------------------------
// tlp_parser_tb.sv : unit test of the TLP parser
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tlp_parser_tb;

  localparam MAX_BEATS   = 1024;
  localparam MAX_HEADERS = 512;
  localparam MAX_WORDS   = 8192;
  localparam MAX_PACKED  = 1024;
  localparam WATCHDOG    = 20000;

  // ---------------------------------------------------------------- cases
  reg [513:0] beat_file   [0:MAX_BEATS-1];
  reg [127:0] header_file [0:MAX_HEADERS-1];
  reg [33:0]  word_file   [0:MAX_WORDS-1];
  reg [533:0] packed_file [0:MAX_PACKED-1];
  reg [31:0]  count_file  [0:4];

  string  test_name;
  string  case_name;
  integer seed;
  bit     inject;
  integer beat_count;
  integer header_count;
  integer word_count;
  integer packed_count;
  integer flit_count;

  // ---------------------------------------------------------------- design
  reg          clk_core = 1'b0;
  reg          core_reset = 1'b1;
  reg          scan_en = 1'b0;
  reg          rel_valid = 1'b0;
  reg  [511:0] rel_data = 512'd0;
  reg  [1:0]   rel_beat = 2'd0;
  reg          hdr_almost_full = 1'b0;
  reg          dat_space = 1'b1;
  wire         rel_credit;
  wire         hdr_push;
  wire [127:0] hdr_push_data;
  wire         dat_valid;
  wire [511:0] dat_data;
  wire [15:0]  dat_dwen;
  wire         dat_eop;
  wire [4:0]   dat_starts;

  tlp_parser dut (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .rel_valid       (rel_valid),
    .rel_data        (rel_data),
    .rel_beat        (rel_beat),
    .rel_credit      (rel_credit),
    .hdr_push        (hdr_push),
    .hdr_push_data   (hdr_push_data),
    .hdr_almost_full (hdr_almost_full),
    .dat_valid       (dat_valid),
    .dat_data        (dat_data),
    .dat_dwen        (dat_dwen),
    .dat_eop         (dat_eop),
    .dat_starts      (dat_starts),
    .dat_space       (dat_space)
  );

  always #0.5 clk_core = ~clk_core;

  // ---------------------------------------------------------------- checking
  integer errors = 0;
  integer cycle = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  reg [31:0] random_state;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ---------------------------------------------------------------- stimulus
  // The released-beat source keeps 4 credits and delivers a beat two
  // cycles after requesting it, as the reorder buffer read does.
  integer credits = 4;
  integer requested = 0;
  reg     pipe_valid0 = 1'b0;
  reg     pipe_valid1 = 1'b0;
  integer pipe_index0 = 0;
  integer pipe_index1 = 0;
  integer header_index = 0;
  integer word_index = 0;
  integer packed_index = 0;
  integer first_rel = -1;
  integer first_header = -1;
  integer first_data = -1;
  integer last_credit = -1;
  integer returned = 0;
  bit     full_last = 1'b0;
  bit     request;
  reg     [127:0] expected_header;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "flow";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    inject = $test$plusargs("inject");
    random_state = 32'h9E3779B9 ^ seed;
    case_name = (test_name == "rate") ? "large" : "mixed";
    $readmemh({"tests/cases/tlp_parser_", case_name, "_beats.hex"}, beat_file);
    $readmemh({"tests/cases/tlp_parser_", case_name, "_headers.hex"}, header_file);
    $readmemh({"tests/cases/tlp_parser_", case_name, "_payload.hex"}, word_file);
    $readmemh({"tests/cases/tlp_parser_", case_name, "_packed.hex"}, packed_file);
    $readmemh({"tests/cases/tlp_parser_", case_name, "_counts.hex"}, count_file);
    beat_count   = count_file[0];
    header_count = count_file[1];
    word_count   = count_file[2];
    packed_count = count_file[3];
    flit_count   = count_file[4];
    if (test_name != "flow" && test_name != "stall" && test_name != "rate") begin
      fail({"unknown test ", test_name});
    end
    repeat (4) @(posedge clk_core);
    core_reset <= 1'b0;
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    random_state = next_random(random_state);

    if (!core_reset) begin
      // control outputs known
      if ((^{rel_credit, hdr_push, dat_valid, dat_dwen, dat_eop, dat_starts}) === 1'bx) begin
        fail("control output unknown");
      end

      // credits
      if (rel_credit) begin
        credits = credits + 1;
        returned = returned + 1;
        last_credit = cycle;
      end
      if (credits > 4) begin
        fail("more than 4 credits returned");
      end
      if (rel_valid && first_rel < 0) begin
        first_rel = cycle;
      end

      // header order
      if (hdr_push) begin
        if (first_header < 0) begin
          first_header = cycle;
        end
        if (full_last) begin
          fail("header pushed in the cycle after almost full");
        end
        if (header_index >= header_count) begin
          fail("header beyond the stream");
        end else begin
          expected_header = header_file[header_index];
          if (inject && header_index == 0) begin
            expected_header[0] = ~expected_header[0];
          end
          if (hdr_push_data !== expected_header) begin
            fail($sformatf("header %0d is %h, expected %h", header_index, hdr_push_data, expected_header));
          end
        end
        header_index = header_index + 1;
      end

      // packed payload
      if (dat_valid && dat_space) begin
        if (first_data < 0) begin
          first_data = cycle;
        end
        check_beat();
      end
    end
    full_last = hdr_almost_full;

    // flow control towards the parser
    if (test_name == "stall") begin
      dat_space <= random_state[2:0] != 3'd0 && random_state[3];
      hdr_almost_full <= random_state[7:4] == 4'd0;
    end

    // released beats
    rel_valid <= pipe_valid1;
    if (pipe_valid1) begin
      rel_data <= beat_file[pipe_index1][511:0];
      rel_beat <= beat_file[pipe_index1][513:512];
    end
    pipe_valid1 <= pipe_valid0;
    pipe_index1 <= pipe_index0;
    request = !core_reset && credits > 0 && requested < beat_count && (test_name != "stall" || random_state[9:8] != 2'd0);
    pipe_valid0 <= request;
    pipe_index0 <= requested;
    if (request) begin
      credits = credits - 1;
      requested = requested + 1;
    end
  end

  task automatic check_beat();
    integer fill;
    integer starts;
    integer position;
    bit     ends;
    reg [533:0] expected;
    reg [31:0]  mask;

    fill = 0;
    while (fill < 16 && dat_dwen[fill]) begin
      fill = fill + 1;
    end
    mask = (32'd1 << fill) - 32'd1;
    if (fill == 0 || dat_dwen != mask[15:0]) begin
      fail($sformatf("dwen %h not contiguous from DW 0", dat_dwen));
    end
    starts = 0;
    ends = 1'b0;
    for (position = 0; position < fill; position = position + 1) begin
      if (word_index + position >= word_count) begin
        fail("payload beyond the stream");
      end else begin
        if (dat_data[32*position +: 32] !== word_file[word_index + position][31:0]) begin
          fail($sformatf("payload word %0d is %h, expected %h", word_index + position,
                         dat_data[32*position +: 32], word_file[word_index + position][31:0]));
        end
        starts = starts + word_file[word_index + position][33];
        ends = ends | word_file[word_index + position][32];
      end
    end
    if (starts != {27'd0, dat_starts}) begin
      fail($sformatf("beat %0d has %0d starts, expected %0d", packed_index, dat_starts, starts));
    end
    if (ends != dat_eop) begin
      fail($sformatf("beat %0d eop %0d, expected %0d", packed_index, dat_eop, ends));
    end
    if (fill < 16 && !dat_eop) begin
      fail($sformatf("beat %0d partly filled without a TLP end", packed_index));
    end

    // exact beats when nothing stalls
    if (test_name != "stall") begin
      if (packed_index >= packed_count) begin
        fail("more beats than the golden packing");
      end else begin
        expected = packed_file[packed_index];
        if (dat_dwen != expected[527:512] || dat_starts != expected[533:529] || dat_eop != expected[528]) begin
          fail($sformatf("beat %0d dwen %h, golden %h", packed_index, dat_dwen, expected[527:512]));
        end
      end
    end
    word_index = word_index + fill;
    packed_index = packed_index + 1;
  endtask

  // ---------------------------------------------------------------- end
  initial begin
    wait (!core_reset);
    while (cycle < WATCHDOG && !(word_index >= word_count && header_index >= header_count && returned >= beat_count)) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    if (cycle >= WATCHDOG) begin
      fail($sformatf("watchdog: %0d of %0d headers, %0d of %0d words", header_index, header_count, word_index, word_count));
    end
    if (header_index != header_count || word_index != word_count) begin
      fail($sformatf("%0d headers and %0d words, expected %0d and %0d", header_index, word_index, header_count, word_count));
    end
    if (test_name == "flow") begin
      if (first_header - first_rel != 2 || first_data - first_rel != 3) begin
        fail($sformatf("latency to header %0d, to data %0d cycles", first_header - first_rel, first_data - first_rel));
      end
      $display("latency: header %0d, data %0d cycles from rel_valid", first_header - first_rel, first_data - first_rel);
    end
    if (test_name == "rate") begin
      $display("rate: %0d flits taken in %0d cycles", flit_count, last_credit - first_rel + 1);
      if (last_credit - first_rel + 1 > 4 * flit_count + 4) begin
        fail("parser slower than one flit every four cycles");
      end
    end
    $display("checked %0d headers, %0d payload words in %0d beats", header_index, word_index, packed_index);
    if (errors == 0) begin
      $display("UNIT PASS tlp_parser test=%s", test_name);
    end else begin
      $display("UNIT FAIL tlp_parser test=%s errors=%0d", test_name, errors);
      $error("tlp_parser test failed");
    end
    $finish;
  end

endmodule
