// ----------------------------------------------------------------------------
// fab_out_tb.sv : unit test of the fabric output buffers
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fab_out_tb;

  localparam WATCHDOG = 8000;
  localparam ITEMS    = 4096;

  reg          clk_core = 1'b0;
  reg          core_reset = 1'b1;
  reg          hdr_valid = 1'b0;
  reg  [127:0] hdr_data = 128'd0;
  reg          dat_valid = 1'b0;
  reg  [511:0] dat_data = 512'd0;
  reg  [15:0]  dat_dwen = 16'd0;
  reg          dat_eop = 1'b0;
  reg  [4:0]   dat_starts = 5'd0;
  reg          fab_hdr_ready = 1'b0;
  reg          fab_dat_ready = 1'b0;
  wire         hdr_space;
  wire         dat_space;
  wire [127:0] fab_hdr;
  wire         fab_hdr_valid;
  wire [511:0] fab_dat;
  wire         fab_dat_valid;
  wire         fab_dat_sop;
  wire         fab_dat_eop;
  wire [15:0]  fab_dat_dwen;
  wire         ev_tlp_out;

  fab_out dut (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_space     (hdr_space),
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
  bit     inject;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  reg [31:0] random_state = 32'h1B873593;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ---------------------------------------------------------------- streams
  // Headers and beats of one traffic run. Every header with bit 30 set has
  // exactly one start in the beats, in order.
  reg [127:0] header_item [0:ITEMS-1];
  reg [533:0] beat_item   [0:ITEMS-1];
  integer     header_items;
  integer     beat_items;

  task automatic make_traffic(input bit burst);
    integer     paid;
    integer     starts;
    integer     index;
    reg [31:0]  value;
    reg [533:0] beat;

    paid = 0;
    header_items = 0;
    for (index = 0; index < 600; index = index + 1) begin
      random_state = next_random(random_state);
      value = random_state;
      header_item[index] = {value, ~value, value ^ 32'h0F0F_0F0F, (value[31] | burst) ? (value | 32'h4000_0000) : (value & ~32'h4000_0000)};
      if (header_item[index][30]) begin
        paid = paid + 1;
      end
      header_items = header_items + 1;
    end
    beat_items = 0;
    while (paid > 0) begin
      random_state = next_random(random_state);
      starts = burst ? {31'd0, random_state[0] | random_state[1]} : {30'd0, random_state[1:0]};
      if (starts > paid) begin
        starts = paid;
      end
      paid = paid - starts;
      beat = {534{1'b0}};
      beat[533:529] = starts[4:0];
      beat[528] = random_state[2];
      beat[527:512] = random_state[3] ? 16'hFFFF : 16'h00FF;
      for (index = 0; index < 16; index = index + 1) begin
        random_state = next_random(random_state);
        beat[32*index +: 32] = random_state;
      end
      beat_item[beat_items] = beat;
      beat_items = beat_items + 1;
    end
  endtask

  // ---------------------------------------------------------------- traffic
  integer header_sent = 0;
  integer paid_sent = 0;
  integer starts_sent = 0;
  integer beat_sent = 0;
  integer header_seen = 0;
  integer beat_seen = 0;
  integer paid_seen = 0;
  integer starts_seen = 0;
  integer events = 0;
  integer phase = 0;
  integer phase_cycles = 0;
  integer burst_first = -1;
  integer burst_beats = 0;
  bit     header_was_held = 1'b0;
  bit     beat_was_held = 1'b0;
  bit     header_accepted = 1'b0;
  reg [127:0] held_header;
  reg [533:0] held_beat;
  reg [533:0] expected_beat;

  // Phases: 0 random readiness, 1 reset while both outputs wait, 2 random readiness on
  // new traffic to its end, 3 both ready in every cycle on traffic with at
  // most one start a beat, which must carry a beat in every cycle.
  integer idle_cycles = 0;
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    phase_cycles = phase_cycles + 1;
    random_state = next_random(random_state);

    if (core_reset) begin
      if (cycle > 1 && (fab_hdr_valid !== 1'b0 || fab_dat_valid !== 1'b0)) begin
        fail("valid output high in reset");
      end
      header_was_held = 1'b0;
      beat_was_held = 1'b0;
      header_accepted = 1'b0;
    end else begin
      if ((^{fab_hdr_valid, fab_dat_valid, fab_dat_sop, fab_dat_eop, fab_dat_dwen, ev_tlp_out, hdr_space, dat_space}) === 1'bx) begin
        fail("control output unknown");
      end

      // held outputs stay unchanged
      if (header_was_held && (!fab_hdr_valid || fab_hdr !== held_header)) begin
        fail("header changed before it was accepted");
      end
      if (beat_was_held && (!fab_dat_valid || {fab_dat_sop, fab_dat_eop, fab_dat_dwen, fab_dat} !== held_beat[529:0])) begin
        fail("beat changed before it was accepted");
      end

      // one event for each header accepted
      if (ev_tlp_out !== header_accepted) begin
        fail("ev_tlp_out does not follow the accepted header");
      end
      events = events + ev_tlp_out;

      // headers in order
      header_accepted = fab_hdr_valid && fab_hdr_ready;
      if (header_accepted) begin
        if (fab_hdr !== header_item[header_seen]) begin
          fail($sformatf("header %0d out of order", header_seen));
        end
        paid_seen = paid_seen + fab_hdr[30];
        header_seen = header_seen + 1;
      end

      // beats in order, never ahead of their headers
      if (fab_dat_valid && fab_dat_ready) begin
        expected_beat = beat_item[beat_seen];
        if (inject && beat_seen == 3) begin
          expected_beat[0] = ~expected_beat[0];
        end
        if (fab_dat !== expected_beat[511:0] || fab_dat_dwen !== expected_beat[527:512]
            || fab_dat_eop !== expected_beat[528] || fab_dat_sop !== (expected_beat[533:529] != 5'd0)) begin
          fail($sformatf("beat %0d differs", beat_seen));
        end
        starts_seen = starts_seen + {27'd0, expected_beat[533:529]};
        beat_seen = beat_seen + 1;
        if (phase == 3) begin
          burst_beats = burst_beats + 1;
          if (burst_first < 0) begin
            burst_first = cycle;
          end
        end
      end
      if (starts_seen > paid_seen) begin
        fail($sformatf("%0d data starts accepted against %0d headers", starts_seen, paid_seen));
      end
      header_was_held = fab_hdr_valid && !fab_hdr_ready;
      beat_was_held = fab_dat_valid && !fab_dat_ready;
      held_header = fab_hdr;
      held_beat = {4'd0, fab_dat_sop, fab_dat_eop, fab_dat_dwen, fab_dat};

      // inputs taken
      if (hdr_valid && hdr_space) begin
        paid_sent = paid_sent + hdr_data[30];
        header_sent = header_sent + 1;
      end
      if (dat_valid && dat_space) begin
        starts_sent = starts_sent + {27'd0, dat_starts};
        beat_sent = beat_sent + 1;
      end
    end

    // next phase
    idle_cycles = (header_seen == header_items && beat_seen == beat_items) ? idle_cycles + 1 : 0;
    if (phase == 0 && phase_cycles > 200 && beat_was_held && header_was_held) begin
      phase = 1;
      phase_cycles = 0;
    end else if (phase == 1 && phase_cycles > 4) begin
      phase = 2;
      phase_cycles = 0;
    end else if (phase == 2 && idle_cycles > 4) begin
      phase = 3;
      phase_cycles = 0;
      if (events != header_seen) begin
        fail($sformatf("%0d events for %0d headers", events, header_seen));
      end
    end
    if (core_reset || (phase == 3 && phase_cycles == 0)) begin
      make_traffic(phase == 3);
      header_sent = 0;
      beat_sent = 0;
      paid_sent = 0;
      starts_sent = 0;
      header_seen = 0;
      beat_seen = 0;
      paid_seen = 0;
      starts_seen = 0;
      events = 0;
    end

    // drive the inputs and the fabric
    // In the block a header with payload leads its first data double word
    // by at most the five beats between the walker and the fabric.
    hdr_valid <= header_sent < header_items && (phase == 3 || random_state[1:0] != 2'd0)
                 && (paid_sent - starts_sent < 64 || !header_item[header_sent][30]);
    hdr_data <= header_item[header_sent];
    dat_valid <= beat_sent < beat_items && (phase == 3 || random_state[3:2] != 2'd0);
    dat_data <= beat_item[beat_sent][511:0];
    dat_dwen <= beat_item[beat_sent][527:512];
    dat_eop <= beat_item[beat_sent][528];
    dat_starts <= beat_item[beat_sent][533:529];
    fab_hdr_ready <= phase == 3 || random_state[6:4] > 3'd2;
    fab_dat_ready <= phase == 3 || random_state[9:7] > 3'd2;
    core_reset <= cycle < 4 || (phase == 1 && phase_cycles < 3);
  end

  // ---------------------------------------------------------------- end
  initial begin
    inject = $test$plusargs("inject");
    while (cycle < WATCHDOG && !(phase == 3 && beat_seen == beat_items && header_seen == header_items)) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge clk_core);
    if (cycle >= WATCHDOG) begin
      fail($sformatf("watchdog in phase %0d: %0d of %0d beats", phase, beat_seen, beat_items));
    end
    if (events != header_seen) begin
      fail($sformatf("%0d events for %0d headers", events, header_seen));
    end
    $display("checked %0d headers and %0d beats, last %0d beats in %0d cycles", header_seen, beat_seen, burst_beats, cycle - 4 - burst_first + 1);
    if (cycle - 4 - burst_first + 1 > burst_beats + 2) begin
      fail("fewer than one beat a cycle with both ready");
    end
    if (errors == 0) begin
      $display("UNIT PASS fab_out");
    end else begin
      $display("UNIT FAIL fab_out errors=%0d", errors);
      $error("fab_out test failed");
    end
    $finish;
  end

endmodule
