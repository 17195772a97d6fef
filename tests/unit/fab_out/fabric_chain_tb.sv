// ----------------------------------------------------------------------------
// fabric_chain_tb.sv : parser, header queue and fab_out together
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fabric_chain_tb;

  localparam MAX_BEATS   = 1024;
  localparam MAX_HEADERS = 512;
  localparam MAX_WORDS   = 8192;
  localparam WATCHDOG    = 30000;

  reg [513:0] beat_file   [0:MAX_BEATS-1];
  reg [127:0] header_file [0:MAX_HEADERS-1];
  reg [33:0]  word_file   [0:MAX_WORDS-1];
  reg [31:0]  count_file  [0:4];

  string  test_name;
  bit     inject;
  integer beat_count;
  integer header_count;
  integer word_count;

  // ---------------------------------------------------------------- design
  reg          clk_core = 1'b0;
  reg          core_reset = 1'b1;
  reg          scan_en = 1'b0;
  reg          rel_valid = 1'b0;
  reg  [511:0] rel_data = 512'd0;
  reg  [1:0]   rel_beat = 2'd0;
  reg          fab_hdr_ready = 1'b1;
  reg          fab_dat_ready = 1'b1;
  wire         rel_credit;
  wire         hdr_push;
  wire [127:0] hdr_push_data;
  wire         hdr_almost_full;
  wire         queue_valid;
  wire [127:0] queue_data;
  wire         queue_space;
  wire         dat_valid;
  wire [511:0] dat_data;
  wire [15:0]  dat_dwen;
  wire         dat_eop;
  wire [4:0]   dat_starts;
  wire         dat_space;
  wire [127:0] fab_hdr;
  wire         fab_hdr_valid;
  wire [511:0] fab_dat;
  wire         fab_dat_valid;
  wire         fab_dat_sop;
  wire         fab_dat_eop;
  wire [15:0]  fab_dat_dwen;
  wire         ev_tlp_out;

  tlp_parser u_tlp_parser (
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

  hdr_queue u_hdr_queue (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .scan_en     (1'b0),
    .push        (hdr_push),
    .push_data   (hdr_push_data),
    .almost_full (hdr_almost_full),
    .out_valid   (queue_valid),
    .out_data    (queue_data),
    .out_space   (queue_space)
  );

  fab_out u_fab_out (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .hdr_valid     (queue_valid),
    .hdr_data      (queue_data),
    .hdr_space     (queue_space),
    .dat_valid     (dat_valid),
    .dat_data      (dat_data),
    .dat_dwen      (dat_dwen),
    .dat_eop       (dat_eop),
    .dat_starts    (dat_starts),
    .dat_space     (dat_space),
    .fab_hdr       (fab_hdr),
    .fab_hdr_valid (fab_hdr_valid),
    .fab_hdr_ready (fab_hdr_ready),
    .fab_dat       (fab_dat),
    .fab_dat_valid (fab_dat_valid),
    .fab_dat_sop   (fab_dat_sop),
    .fab_dat_eop   (fab_dat_eop),
    .fab_dat_dwen  (fab_dat_dwen),
    .fab_dat_ready (fab_dat_ready),
    .ev_tlp_out    (ev_tlp_out)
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

  reg [31:0] random_state = 32'h7F4A7C15;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  integer     credits = 4;
  integer     requested = 0;
  reg         pipe_valid0 = 1'b0;
  reg         pipe_valid1 = 1'b0;
  integer     pipe_index0 = 0;
  integer     pipe_index1 = 0;
  integer     header_index = 0;
  integer     word_index = 0;
  integer     paid = 0;
  integer     starts = 0;
  integer     events = 0;
  integer     first_rel = -1;
  integer     first_header = -1;
  integer     first_data = -1;
  integer     fill;
  integer     position;
  bit         request;
  reg [127:0] expected_header;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "flow";
    end
    inject = $test$plusargs("inject");
    $readmemh("tests/cases/tlp_parser_mixed_beats.hex", beat_file);
    $readmemh("tests/cases/tlp_parser_mixed_headers.hex", header_file);
    $readmemh("tests/cases/tlp_parser_mixed_payload.hex", word_file);
    $readmemh("tests/cases/tlp_parser_mixed_counts.hex", count_file);
    beat_count   = count_file[0];
    header_count = count_file[1];
    word_count   = count_file[2];
    repeat (4) @(posedge clk_core);
    core_reset <= 1'b0;
  end

  // Fabric ports are checked for order, for the header-before-data rule and
  // for the latency of the first TLP; flow runs with both ready inputs high,
  // stall with both random.
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    random_state = next_random(random_state);

    if (!core_reset) begin
      if ((^{fab_hdr_valid, fab_dat_valid, fab_dat_sop, fab_dat_eop, fab_dat_dwen, ev_tlp_out, rel_credit}) === 1'bx) begin
        fail("control output unknown");
      end
      if (rel_credit) begin
        credits = credits + 1;
      end
      if (rel_valid && first_rel < 0) begin
        first_rel = cycle;
      end
      events = events + ev_tlp_out;

      if (fab_hdr_valid && fab_hdr_ready) begin
        if (first_header < 0) begin
          first_header = cycle;
        end
        expected_header = header_file[header_index];
        if (inject && header_index == 7) begin
          expected_header[31] = ~expected_header[31];
        end
        if (fab_hdr !== expected_header) begin
          fail($sformatf("fabric header %0d differs", header_index));
        end
        paid = paid + fab_hdr[30];
        header_index = header_index + 1;
      end

      if (fab_dat_valid && fab_dat_ready) begin
        if (first_data < 0) begin
          first_data = cycle;
        end
        fill = 0;
        while (fill < 16 && fab_dat_dwen[fill]) begin
          fill = fill + 1;
        end
        for (position = 0; position < fill; position = position + 1) begin
          if (fab_dat[32*position +: 32] !== word_file[word_index + position][31:0]) begin
            fail($sformatf("fabric payload word %0d differs", word_index + position));
          end
          starts = starts + word_file[word_index + position][33];
        end
        word_index = word_index + fill;
      end
      if (starts > paid) begin
        fail($sformatf("%0d data starts accepted against %0d headers", starts, paid));
      end
    end

    if (test_name == "stall") begin
      fab_hdr_ready <= random_state[1:0] != 2'd0;
      fab_dat_ready <= random_state[3:2] != 2'd0;
    end

    rel_valid <= pipe_valid1;
    if (pipe_valid1) begin
      rel_data <= beat_file[pipe_index1][511:0];
      rel_beat <= beat_file[pipe_index1][513:512];
    end
    pipe_valid1 <= pipe_valid0;
    pipe_index1 <= pipe_index0;
    request = !core_reset && credits > 0 && requested < beat_count;
    pipe_valid0 <= request;
    pipe_index0 <= requested;
    if (request) begin
      credits = credits - 1;
      requested = requested + 1;
    end
  end

  // ---------------------------------------------------------------- end
  initial begin
    wait (!core_reset);
    while (cycle < WATCHDOG && !(word_index >= word_count && header_index >= header_count)) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge clk_core);
    if (cycle >= WATCHDOG) begin
      fail($sformatf("watchdog: %0d of %0d headers, %0d of %0d words", header_index, header_count, word_index, word_count));
    end
    if (events != header_index) begin
      fail($sformatf("%0d events for %0d headers", events, header_index));
    end
    if (test_name == "flow" && (first_header - first_rel != 3 || first_data - first_rel != 4)) begin
      fail($sformatf("latency to the fabric: header %0d, data %0d cycles", first_header - first_rel, first_data - first_rel));
    end
    $display("checked %0d headers and %0d payload words at the fabric in %0d cycles; first header %0d, first data %0d cycles after rel_valid",
             header_index, word_index, cycle, first_header - first_rel, first_data - first_rel);
    if (errors == 0) begin
      $display("UNIT PASS fabric_chain test=%s", test_name);
    end else begin
      $display("UNIT FAIL fabric_chain test=%s errors=%0d", test_name, errors);
      $error("fabric chain test failed");
    end
    $finish;
  end

endmodule
