// ----------------------------------------------------------------------------
// tb_acknak.sv : smoke test of ACK and NAK generation
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_acknak;

  reg         clk = 1'b0;
  reg         core_reset = 1'b1;
  reg         synced = 1'b0;
  reg  [9:0]  received_ptr = 10'd0;
  reg         recv_settled = 1'b1;
  reg         gap_open = 1'b0;
  reg         flit_bad = 1'b0;
  reg         flit_dup = 1'b0;
  reg  [15:0] nak_interval = 16'd0;
  wire        tx_ack_valid;
  wire        tx_ack_nak;
  wire [9:0]  tx_ack_seq;
  wire        ev_nak_sent;
  wire        ev_ack_sent;
  wire [9:0]  st_ack_seq;

  acknak dut (
    .clk          (clk),
    .core_reset   (core_reset),
    .synced       (synced),
    .received_ptr (received_ptr),
    .recv_settled (recv_settled),
    .gap_open     (gap_open),
    .flit_bad     (flit_bad),
    .flit_dup     (flit_dup),
    .nak_interval (nak_interval),
    .tx_ack_valid (tx_ack_valid),
    .tx_ack_nak   (tx_ack_nak),
    .tx_ack_seq   (tx_ack_seq),
    .ev_nak_sent  (ev_nak_sent),
    .ev_ack_sent  (ev_ack_sent),
    .st_ack_seq   (st_ack_seq)
  );

  always #0.5 clk = ~clk;

  integer errors = 0;
  integer cycle = 0;
  integer sent = 0;
  integer last_nak_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Each message is logged; the checks below count them. The event strobes
  // feed counters that a core reset clears, so they are not compared in it.
  reg [10:0] log_msg [0:255];
  integer    log_cycle [0:255];

  always @(negedge clk) begin
    if (tx_ack_valid) begin
      log_msg[sent] = {tx_ack_nak, tx_ack_seq};
      log_cycle[sent] = cycle;
      sent = sent + 1;
      if (ev_nak_sent !== tx_ack_nak || ev_ack_sent !== ~tx_ack_nak) begin
        errors = errors + 1;
        $display("MISMATCH event strobes at cycle %0d", cycle);
      end
    end else if ((ev_nak_sent | ev_ack_sent) && !core_reset) begin
      errors = errors + 1;
      $display("MISMATCH event without message at cycle %0d", cycle);
    end
  end

  task automatic step(input integer n);
    repeat (n) @(negedge clk);
  endtask

  task automatic pulse_bad;
    @(negedge clk);
    flit_bad = 1'b1;
    @(negedge clk);
    flit_bad = 1'b0;
  endtask

  task automatic pulse_dup;
    @(negedge clk);
    flit_dup = 1'b1;
    @(negedge clk);
    flit_dup = 1'b0;
  endtask

  // expects exactly these messages since index first
  task automatic expect_messages(input string what, input integer first, input integer count,
                                 input [10:0] m0, input [10:0] m1);
    if (sent - first != count) begin
      errors = errors + 1;
      $display("MISMATCH %s: %0d messages, want %0d", what, sent - first, count);
    end else begin
      if (count > 0 && log_msg[first] !== m0) begin
        errors = errors + 1;
        $display("MISMATCH %s: first %h, want %h", what, log_msg[first], m0);
      end
      if (count > 1 && log_msg[first + 1] !== m1) begin
        errors = errors + 1;
        $display("MISMATCH %s: second %h, want %h", what, log_msg[first + 1], m1);
      end
    end
  endtask

  localparam [10:0] NONE = 11'd0;

  function automatic [10:0] ack(input [9:0] seq);
    ack = {1'b0, seq};
  endfunction

  function automatic [10:0] nak(input [9:0] seq);
    nak = {1'b1, seq};
  endfunction

  integer mark;

  initial begin
    step(3);
    core_reset = 1'b0;

    // nothing before synchronization
    pulse_bad();
    pulse_dup();
    step(4);
    expect_messages("before sync", 0, 0, NONE, NONE);

    // a boundary NOP of 1023 sets received to 0 and is acknowledged
    synced = 1'b1;
    step(4);
    expect_messages("sync", 0, 1, ack(10'd1023), NONE);
    if (st_ack_seq !== 10'd1023) begin
      errors = errors + 1;
      $display("MISMATCH last ACKed number after sync: %0d", st_ack_seq);
    end

    // received moves: one ACK of received - 1 after it settles
    mark = sent;
    recv_settled = 1'b0;
    received_ptr = 10'd1;
    step(1);
    received_ptr = 10'd2;
    step(1);
    received_ptr = 10'd3;
    step(1);
    recv_settled = 1'b1;
    step(4);
    expect_messages("ack", mark, 1, ack(10'd2), NONE);

    // a gap opens: one NAK of received
    mark = sent;
    gap_open = 1'b1;
    step(6);
    expect_messages("gap opens", mark, 1, nak(10'd3), NONE);

    // received moves with the gap still open: NAK first, ACK next cycle
    mark = sent;
    recv_settled = 1'b0;
    received_ptr = 10'd4;
    step(1);
    received_ptr = 10'd5;
    step(1);
    recv_settled = 1'b1;
    step(4);
    expect_messages("advance in gap", mark, 2, nak(10'd5), ack(10'd4));
    if (sent - mark == 2 && log_cycle[mark + 1] != log_cycle[mark] + 1) begin
      errors = errors + 1;
      $display("MISMATCH ACK did not follow the NAK at once");
    end

    // repeats every nak_interval cycles while the gap stays open
    mark = sent;
    nak_interval = 16'd20;
    step(45);
    expect_messages("repeat", mark, 2, nak(10'd5), nak(10'd5));
    if (sent - mark == 2 && log_cycle[mark + 1] - log_cycle[mark] != 20) begin
      errors = errors + 1;
      $display("MISMATCH repeat after %0d cycles", log_cycle[mark + 1] - log_cycle[mark]);
    end

    // a walk holds messages back
    mark = sent;
    nak_interval = 16'd0;
    recv_settled = 1'b0;
    step(1);
    pulse_dup();
    step(3);
    expect_messages("held while walking", mark, 0, NONE, NONE);
    recv_settled = 1'b1;
    step(3);
    expect_messages("released after walk", mark, 1, ack(10'd4), NONE);

    // gap closes; a bad flit still asks for received
    mark = sent;
    gap_open = 1'b0;
    received_ptr = 10'd9;
    step(4);
    pulse_bad();
    step(4);
    expect_messages("bad flit", mark, 2, ack(10'd8), nak(10'd9));

    // no repeats without a gap, none with interval 0
    mark = sent;
    nak_interval = 16'd5;
    step(30);
    expect_messages("no gap", mark, 0, NONE, NONE);
    nak_interval = 16'd0;
    gap_open = 1'b1;
    step(40);
    expect_messages("interval 0", mark, 1, nak(10'd9), NONE);

    // A core reset that rises between edges withdraws the message at once
    // and forgets everything.
    mark = sent;
    @(negedge clk);
    flit_dup = 1'b1;
    @(posedge clk);
    #0.2;
    flit_dup = 1'b0;
    if (tx_ack_valid !== 1'b1) begin
      errors = errors + 1;
      $display("MISMATCH no message ahead of the reset");
    end
    core_reset = 1'b1;
    synced = 1'b0;
    #0.01;
    if (tx_ack_valid !== 1'b0) begin
      errors = errors + 1;
      $display("MISMATCH tx_ack_valid high as core_reset rises");
    end
    #0.78;
    if (tx_ack_valid !== 1'b0) begin
      errors = errors + 1;
      $display("MISMATCH tx_ack_valid high at the first edge in reset");
    end
    step(2);
    core_reset = 1'b0;
    step(4);
    expect_messages("reset", mark, 0, NONE, NONE);
    if (st_ack_seq !== 10'd0 || tx_ack_valid !== 1'b0) begin
      errors = errors + 1;
      $display("MISMATCH state after reset");
    end

    // a boundary NOP of 0 is acknowledged although 0 is the reset value
    mark = sent;
    gap_open = 1'b0;
    received_ptr = 10'd1;
    synced = 1'b1;
    step(4);
    expect_messages("sync at 0", mark, 1, ack(10'd0), NONE);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2000;
    $error("watchdog");
    $finish;
  end

endmodule
