// ----------------------------------------------------------------------------
// hdr_queue_tb.sv : unit test of the header queue
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module hdr_queue_tb;

  localparam WATCHDOG = 6000;

  reg          clk_core = 1'b0;
  reg          core_reset = 1'b1;
  reg          push = 1'b0;
  reg  [127:0] push_data = 128'd0;
  reg          out_space = 1'b0;
  wire         almost_full;
  wire         out_valid;
  wire [127:0] out_data;

  hdr_queue dut (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .scan_en     (1'b0),
    .push        (push),
    .push_data   (push_data),
    .almost_full (almost_full),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_space   (out_space)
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

  reg [31:0] random_state = 32'h2545F491;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Scoreboard of headers pushed and not yet taken.
  reg [127:0] expected [0:1023];
  integer     head = 0;
  integer     tail = 0;
  integer     taken = 0;
  integer     most = 0;
  integer     serial = 1;
  integer     phase = 0;
  integer     phase_cycles = 0;
  integer     drain_first = -1;
  integer     drain_last = -1;
  bit         want;
  bit         in_reset = 1'b0;
  reg [127:0] check_value;

  // Phases: 0 one header through the bypass, 1 fill with no space,
  // 2 drain with space in every cycle, 3 random traffic, 4 reset in
  // traffic, 5 random traffic again.
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    phase_cycles = phase_cycles + 1;
    random_state = next_random(random_state);

    // The reset is synchronous, so the queue is empty from the second
    // cycle of a reset on.
    if (core_reset) begin
      if (out_valid !== 1'b0 && in_reset) begin
        fail("out_valid high in reset");
      end
      in_reset = 1'b1;
      head = 0;
      tail = 0;
    end else begin
      in_reset = 1'b0;
      if ((^{almost_full, out_valid}) === 1'bx) begin
        fail("control output unknown");
      end

      // bypass: an empty queue shows the pushed header at once
      if (push && head == tail) begin
        if (!out_valid || out_data !== push_data) begin
          fail("pushed header not bypassed to the output");
        end
      end
      if (push) begin
        expected[tail % 1024] = push_data;
        tail = tail + 1;
      end
      if (out_valid && out_space) begin
        check_value = expected[head % 1024];
        if (inject && taken == 5) begin
          check_value[64] = ~check_value[64];
        end
        if (head == tail) begin
          fail("header taken from an empty queue");
        end else if (out_data !== check_value) begin
          fail($sformatf("header %0d is %h, expected %h", taken, out_data, check_value));
        end
        head = head + 1;
        taken = taken + 1;
        if (phase == 2) begin
          if (drain_first < 0) begin
            drain_first = cycle;
          end
          drain_last = cycle;
        end
      end
      if (tail - head > most) begin
        most = tail - head;
      end
      if (tail - head > 129) begin
        fail("more than 129 headers held");
      end
    end

    // next phase
    case (phase)
      0: if (phase_cycles > 12) begin phase = 1; phase_cycles = 0; end
      1: if (phase_cycles > 200) begin
           phase = 2;
           phase_cycles = 0;
           if (most < 128) begin
             fail($sformatf("queue took only %0d headers", most));
           end
         end
      2: if (head == tail && phase_cycles > 4) begin
           phase = 3;
           phase_cycles = 0;
           if (drain_last - drain_first + 1 != most) begin
             fail($sformatf("%0d headers drained in %0d cycles", most, drain_last - drain_first + 1));
           end
         end
      3: if (phase_cycles > 1500) begin phase = 4; phase_cycles = 0; end
      4: if (phase_cycles > 4) begin phase = 5; phase_cycles = 0; end
      default: ;
    endcase

    // The parser pushes one cycle after it finds almost_full low.
    case (phase)
      0: want = phase_cycles == 4;
      1: want = 1'b1;
      2: want = 1'b0;
      default: want = random_state[1:0] != 2'd0;
    endcase
    push <= want && !almost_full && !core_reset && phase != 4;
    push_data <= {random_state, ~random_state, 32'd0 + serial, random_state ^ 32'h5A5A_A5A5};
    serial = serial + 1;
    case (phase)
      0: out_space <= 1'b1;
      1: out_space <= 1'b0;
      2: out_space <= 1'b1;
      default: out_space <= random_state[4:2] != 3'd0 && (phase_cycles % 500) >= 200;
    endcase
    core_reset <= (cycle < 4) || (phase == 4 && phase_cycles < 3);
  end

  // ---------------------------------------------------------------- end
  initial begin
    inject = $test$plusargs("inject");
    while (cycle < WATCHDOG && !(phase == 5 && phase_cycles > 1500)) begin
      @(posedge clk_core);
    end
    if (cycle >= WATCHDOG) begin
      fail($sformatf("watchdog in phase %0d", phase));
    end
    $display("checked %0d headers, most held %0d", taken, most);
    if (errors == 0) begin
      $display("UNIT PASS hdr_queue");
    end else begin
      $display("UNIT FAIL hdr_queue errors=%0d", errors);
      $error("hdr_queue test failed");
    end
    $finish;
  end

endmodule
